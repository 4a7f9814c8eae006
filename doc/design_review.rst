Design review
=============

The implementation plan was reviewed twice before design work, each time by
reviewers who had no part in it and who worked concrete cases through the
requirements and the plan. Every fault below was shown with its case and
fixed in the plan and the specification. The last column names the bench
run or flow run that covers it. A run that does not exist yet or still fails
is listed in the README's table of open items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A 32APSK normal frame with pilots has 13,338 symbols, which is 26 mod 1,024. With slots addressed by header index alone, a branch that leads by 27 to 1,023 symbols overwrites the last 26 symbols of every frame before they are read.
     - high
     - The write slot is a per-carrier frame base plus the PL index, and the base advances by each frame's length.
     - Top bench run ``dr1_leads`` (cases ``top_lead_0_27`` and ``top_lead_513_1000``): leads of 0, 27, 513 and 1,000 symbols over a 32APSK normal pilot frame and a QPSK short frame, word for word against the model.
   * - DR2
     - A branch that locks one frame late is combined with the other branch's previous frame, and a branch blocked mid-frame stops the combiner for good.
     - high
     - Per-carrier alignment control pairs starts of frame within a 768-symbol window, assigns the base and keeps an active set. A branch leaves on lock loss, carrier off or overrun and rejoins at a paired start of frame.
     - Top bench run ``dr2_late_lock`` (case ``top_late_and_blocked``), and the alignment unit bench.
   * - DR3
     - With wptr = 700 and rptr = 500, ``rst_core_n`` alone clears the write pointer. Its Gray code jumps by six bits and the read side sees 324 stale words.
     - high
     - Each FIFO side is reset by its own domain and cleared while the peer domain is in reset (see R2-2). ``fec{c}_valid`` stays low until both sides are out of reset.
     - Top bench runs ``reset_core`` and ``reset_fec``, and the FIFO unit bench.
   * - DR4
     - Enable flops at the trunk points (0.8 to 1.5 ns) against leaf flops at 3.0 ns break the 0.8 ns skew limit and fail shift-mode hold by about 0.6 ns.
     - high
     - Enable flops are clocked at leaf latency beside their gates. Chains are ordered by location with lock-up latches where they move between ungated, gated and multiplexed flops.
     - Clock report, gating slack at both corners in sign-off, shift-mode hold at the fast corner, and the scan shift simulation, in runs r06 (top) and r07 (partition): enable slack 3.403 ns at slow and 0.816 ns hold at fast, shift hold +0.113 ns at the top, every chain shifted.
   * - DR5
     - A carrier turned off and on resumes with stale loop state and sends up to a frame of mislabelled symbols.
     - high
     - One synchronized active state per carrier drives gates, partition resets and the combiner in a fixed off and on sequence.
     - Top bench run ``carrier_cycle``.
   * - DR6
     - With one carrier off, 22% of write slots are empty. A buffer gate driven by the access strobe blocks the capture edge after a read, and a combiner gated by its strobe strands its last symbols.
     - high
     - The buffer gate opens for a write, a waiting write and a read with its capture edge. The combiner gate stays open while any stage holds a valid symbol.
     - Top bench run ``dr6_one_carrier`` (case ``top_carrier1_off``).
   * - DR7
     - With the ``clk_core`` shadow registers behind a gate and both carriers off, configuration and status never move.
     - medium
     - The ``clk_core`` half of the APB registers is on an ungated clock.
     - Top bench run ``dr7_config_off``.
   * - DR8
     - A buffer stack (482.7 um) and the FIFO stack (539.5 um) do not fit a 480 um strip.
     - high
     - A strip of at least 600 um with a 40 um clear row, partitions sized from their measured area, H arms matched in length and delay.
     - Floorplan check in CI, the first top placement (r02) and the top's congestion run (top_congestion), whose stacks now stand on the south edge.
   * - DR9
     - ADC capture flops at about 3.0 ns of clock latency fail hold with a 0 ns minimum input delay, and the partition's own run does not see the 1.8 ns of trunk and gate.
     - medium
     - Inputs take their delay as both minimum and maximum. The partition's constraints carry the top's source latency, and its port budgets come from flat timing.
     - Sign-off timing at both levels with fast-corner hold (r06, r07), and the flat timing script (r06: hold +0.102 ns at fast across the boundary).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Both branches of carrier 0 lose lock in a tunnel and only branch 0 recovers. Rejoining needed a paired start of frame, so the carrier stayed silent. Power-up with one failed antenna did the same.
     - high
     - When the active set is empty, a locked branch joins alone at its own start of frame, and the combiner's read position moves to that frame.
     - Top bench run ``tunnel_recovery`` (case ``top_lost_and_failed``): each antenna recovering alone, and power-up with one failed antenna.
   * - R2-2
     - ``rst_core_n`` alone, asserted just before a ``clk_fec`` edge, cleared ``fec0_valid`` and the data register at an arbitrary point of the decoder's cycle.
     - high
     - The running domain clears its FIFO side synchronously from a synchronized copy of the peer's reset. Pointers cross through three stages, so the clear comes before the pointer jump.
     - Top bench runs ``reset_core`` and ``reset_fec``, with a read in the first ``clk_fec`` cycle after release, and the FIFO unit bench.
   * - R2-3
     - DVB-S2 scrambles everything after the PL header, pilots included. Pilot estimators that ignore it see pilots in all four quadrants, and the phase loop cannot lock.
     - high
     - A PL descrambler driven by the PL index and a per-carrier code precedes the derotator. Symbols at the LDPC interface are descrambled, and the test inputs are scrambled.
     - Partition bench, every case (scrambled inputs), and the model's self-test of the sequence by two methods.
   * - R2-4
     - A false start of frame from an antenna outside the active set took the carrier's next base, so the good antenna's next frame went to slot 284 instead of 26.
     - high
     - A start of frame from a branch outside the set is provisional, and only in-set frames advance the base.
     - Top bench run ``false_sof`` (case ``top_false_sof``).
   * - R2-5
     - A branch that stops delivering without losing lock is removed only once the leader has overwritten unread slots.
     - medium
     - The lagging branch leaves when the other has written 960 positions past the one it waits on (1,024 less a 64-symbol margin for removal and read start-up).
     - Alignment unit bench, cases ``stall`` and ``short_stall``. A real partition cannot stop while locked, so no top case exists.

Review of the power changes
---------------------------

The changes of release 1.2 were reviewed by a reviewer who had no part in
them, against the requirements, the plan's clock structure and power
sections and the RTL as it then stood, which still held load conditions in
the combiner and the partition that were later withdrawn. The reviewer ran
the project's four-state reset check on both views with the top's gating
on, with the combiner and the alignment buffer swapped back to release 1.1
one at a time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The combiner's stages loaded only when their inputs differed. After reset the buffers' capture registers hold the SRAM's unknown output, so the compares are unknown, and in the netlist each compare drives a clock gate. The registers went unknown and kept themselves so through their own compare, and ``fec0_data`` and ``fec1_data`` were unknown while valid in 3,010 and 5,181 samples of the synthesized top. The RTL view passed.
     - high
     - The combiner's load conditions were withdrawn, and the combiner is release 1.1's.
     - Four-state reset check on the synthesized top in the closing run (r23), and the reviewer's run with only the alignment buffer changed, which passed.
   * - R3-2
     - A load ``if (next != value)`` keeps the register where ``next`` is unknown in RTL, where the gated netlist goes unknown, so the RTL view of the reset check no longer stands for the netlist.
     - medium
     - No such load remains: the partition keeps release 1.1's RTL, and the alignment buffer's condition is a flag flop that resets to 1. The reset check runs on the RTL and on the synthesized netlist of both levels.
     - Four-state reset check, both views, both levels, in the closing run (r23).
   * - R3-3
     - The scan stitch puts flops behind a regional gate and flops behind a gate that synthesis inferred on an ungated tap in one clock group, so a chain can pass between them without a lock-up latch, while the inferred gate and its buffer clock the second later.
     - medium
     - None in the stitch. Shift paths are repaired for hold in the flow with the scan enable free, and the sign-off times shift mode at the fast corner.
     - Sign-off slack in shift mode at both corners, and the scan shift simulation through every chain of the routed top, in the closing run (r23).
   * - R3-4
     - With the combiner's terms gated, its multiplier stage launched from late-clocked flops and was the top's worst endpoint in synthesis (-0.839 ns with ideal clocks).
     - medium
     - Withdrawn with R3-1.
     - Sign-off slack of the top in the closing run (r23).
   * - R3-5
     - The project's clock report gave enable slack for the seven regional gates only, not for the gates that synthesis infers.
     - low
     - The report gives the worst enable slack of the inferred gates of each level at both corners, and fails on a miss.
     - Clock report in the closing run (r23). The sign-off times every gate's enable through the cell's own checks as well.
   * - R3-6
     - The combiner's change flags did not clear a state that a scan session left, so traffic after scan without a core reset could carry a wrong product.
     - low
     - Withdrawn with R3-1.
     -

Review of the 130 MHz grade
---------------------------

The plan's speed-grade section (budgets, clock and floorplan) was read by a
reviewer who had no part in it, with the constraints, the grade's
configurations and the RTL of the paths in question. The reviewer timed
the trial layout of r26 at both grades with the project's path classes and
a few flat sessions of its own, and did not run the sign-off. The review
came after the two trial layouts of r26, which the flow builds in four
minutes, and before the closing layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Several port groups take more outside the partition than its budgets allow, at both grades (``sts_frame_*`` 6.99 ns against 6.4, ``scan_out``, ``scan_in``, ``adc_*`` against 3.75, and at 115 MHz ``sym_*`` and ``sts_*``), so a partition rebuilt alone or changed by an ECO could pass its own sign-off and fail at the top.
     - medium
     - Release 1.5 gives each group a minimum and a maximum budget at each grade, derived from the released layouts with margins from the movement over three layouts (plan, port budgets of release 1.5), and checks every pin against them. Release 1.6's top, laid out again (r39), closes two of release 1.5's three splits: the status group keeps 5.09 ns at 130 MHz (1.61 ns outside against 6.70), since no adder follows its pins now, and the ADC inputs' shift minimum keeps 0.19 ns (0.157 ns against -0.03). Open for the test inputs' functional minimum (0.052 ns against -0.04, 0.092 ns of margin against the 0.10 ns floor) and for three maximums that the new layout brings inside their budgets with less than their derived margin: the ADC inputs (4.859 ns against 4.95, 0.09 ns against a movement of 0.25), the configuration (4.125 against 4.50, 0.375 against 0.39) and the scan outputs at 130 MHz (6.017 against 6.65, 0.63 against 0.67). Release 1.7's top, laid out again (r42), leaves the same four open and the rest closed: test inputs' functional minimum 0.011 ns against -0.04 (0.051 ns of margin), ADC inputs 4.779 against 4.95 (0.171), configuration 4.141 against 4.50 (0.359) and scan outputs at 130 MHz 6.281 against 6.65 (0.369), while the status group keeps 4.99 ns and the ADC inputs' shift minimum 0.108 ns (0.078 ns against -0.03).
     - The budget check at both grades in ``make signoff`` (r34, r36, r39, r42), the partition's sign-off at both grades, flat timing.
   * - R4-2
     - The 4.0 ns input budget left the reset tree 3.69 ns, less than the 3.79 ns that it took in r25, so a closing layout with as deep a tree would fail recovery inside the partition.
     - medium
     - A reset budget of its own, 2.5 ns against the 1.56 to 2.32 ns that the top takes, was built (r26, b4) and withdrawn: the partition's utilization rose to 58.1%, over its limit. Release 1.5 gives the reset a budget of its own on the released layout, 0.20 to 3.30 ns against the 0.32 to 2.88 ns that the top takes, which leaves the tree 4.14 ns at 130 MHz against the 2.50 ns it takes (recovery +1.64 ns with the flow's parasitics).
     - Sign-off of the partition at both grades in the closing run, which judges the recovery at the 3.30 ns budget, and the budget check.
   * - R4-3
     - The test inputs' slack to the APB flops measures the tree's insertion, because the input delay carries the reference pin's arrival while the crossing's bound ignores the capture latency.
     - low
     - Noted in the plan; the 3.0 ns budget stands, since a false path would take the crossing's bound away, which the sign-off requires.
     - Sign-off timing of the top at both grades.
   * - R4-4
     - The plan gave the regional gates' enable slack as that of every gate; the inferred gates' worst is +0.573 ns at the top. The enable of ``combiner_enable[0]`` runs 1,650 um east to a scan load and back (2.19 ns of cells).
     - low
     - The plan gives both kinds apart and the route of that enable.
     - Clock report at both grades, which fails on a missed enable.
   * - R4-5
     - The 130 MHz configurations would have measured power on the workload at 8.695 ns, the bench's default, where the sign-off runs the busiest clock at the constraints' period.
     - high
     - Each 130 MHz configuration and its ECO variant run the workload with ``+period_ns=7.692``.
     - Power and IR checks of the 130 MHz runs.
   * - R4-6
     - The metal-only ECO configurations timed only the 115 MHz grade.
     - medium
     - ``demod_branch_130.eco`` and ``sicuani_demod_130.eco`` add the 130 MHz grade.
     - Not run: no ECO is made in this release.
   * - R4-7
     - The plan quoted figures of r26 before its record existed, left the 2% rule undefined, gave one scan output slack from another measure, and kept the 115 MHz wording in its boundary section.
     - low
     - Record r26 written, the rule defined and the passages corrected.
     -
   * - R4-8
     - The Gray pointers' bound of one period limits each bit's delay, not the spread between them, which at 130 MHz equals the source period.
     - low
     - Noted in the plan with the measured spread of 0.37 ns at most.
     -

Two more cases of the grade were found after the review:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L-10
     - With ``clk_core`` at 7.692 ns the top's workload run drops 4 of carrier 1's symbols near its end (at about 590 us), with the FIFO full while the bench's decoder takes 85% of its ``clk_fec`` cycles at random. At 7.9 and 8.2 ns the same run drops none. The combiner fills the FIFO at up to one word a ``clk_core`` cycle in bursts, so at 130 MHz a decoder that accepts 85.2 M words/s in random cycles falls behind during a burst.
     - medium
     - None in release 1.3. The cause given here was wrong: run r29 showed that the combiner writes at most one word in two cycles, and that the FIFO's read side, at two words in three ``clk_fec`` cycles, fell behind. Release 1.4 fixes the read side (R5-1 to R5-3, runs r29 to r31).
     - The workload run at 7.692 ns in the locked bench, in the 130 MHz power check and in ``make occupancy``.
   * - L-11
     - The lower bound on ``clk_apb`` comes from 17 ``clk_core`` periods after a core reset, which shrink from 147.8 to 130.8 ns at 130 MHz.
     - low
     - At 130 MHz ``clk_apb`` must run at 25.9 MHz or more (3 T_apb + 15 ns <= 130.8 ns); the interface gives both bounds.
     - Derived, not simulated.

Review of the FIFO read change
------------------------------

The FIFO read change of release 1.4 (the plan's FIFO read section, the
RTL patch, the edits of its metal-only ECO and the specification's FIFO and
reset text) was read by a reviewer who had no part in it. The reviewer
simulated the patched RTL and the ECO netlist on the locked bench at both
periods (24 runs each, and the ECO netlist in lockstep with the RTL with no
mismatch at the ports), a FIFO unit bench of its own over stalls, single
reads while full, each reset in mid-traffic and short reset pulses, the
scan shift check on the ECO netlist, and timing of the new paths with a
reduced SDC of its own. It did not run the sign-off. The review came after
the first ECO trials of r30 and before the closing layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The ECO's edits moved ``rebuffer6409/A``, a buffer of scan chain 19 behind ``carrier[0].u_fifo.capture[6]``, onto the SRAM output, so the chain ended after 758 of its 902 flops and 144 scan flops were on no chain. The scan shift simulation of the ECO netlist fails on it.
     - high
     - The edit generator leaves on the register every load that feeds only scan pins and refuses one that feeds both, and the ECO counts as built only when the scan shift simulation of its netlist passes.
     - ``make eco-top-release`` and the scan check of ``make signoff`` (r30, r31).
   * - R5-2
     - A reset pulse shorter than the other FIFO side's synchronizer can see lets one side restart with its old pointer: a 0.5 ns ``rst_fec_n`` pulse at 8.695 ns gave 1,018 old or repeated words, and a 0.1 ns ``rst_core_n`` pulse at 7.692 ns left the read side uncleared. Over 201 phases a 100 ps ``rst_fec_n`` pulse failed at 12 in release 1.3 and at 37 with the faster read side. The specification claimed that the peer's pointer jump never reaches a side before its clear.
     - medium
     - Older than this change. The interface and specification now require ``rst_core_n`` and ``rst_fec_n`` to be held low for at least 40 ns, four ``clk_fec`` periods, which covers the peer's clear at its third or fourth edge in both grades; the RTL is unchanged.
     - A reset-pulse sweep in the FIFO unit bench (``make unit``).
   * - R5-3
     - The plan gave the new read rate as 85.1 M words/s (it is 85.2, the ready share times 100 MHz), the SRAM's output limit as 0.06 pF (0.064 in its Liberty view) and its derated clock-to-output as 6.95 ns (7.02 at the new loads), and the generator chose spare buffers by their distance from the capture flop, not from the SRAM pin.
     - low
     - Figures corrected; the generator measures from the SRAM pin (the same two buffers are chosen).
     - The ECO stage's limit count and the sign-off's electrical check.

The reviewer's cases that held: 514 words kept with the decoder stalled from
the start and after 20,000 cycles of random ready, at both periods and
several clock phases; one word for one read while full; each reset alone
in mid-traffic with a read in the first ``clk_fec`` cycle after it; a carrier
turned off and on with a full FIFO; a word into an empty FIFO shown at the
second ``clk_fec`` edge after the synchronizer; the four-state reset check
on the RTL and the ECO netlist; and the rates of the plan.

Review of the port budgets and views
------------------------------------

The partition's port budgets of release 1.5, their derivation, the budget
check and the view check were read by a reviewer who had no part in them,
with the constraints, the grades' configurations, the measured sessions of
r34 and the sign-off's timing runs of the partition at the first budgets.
The reviewer ran one flat session of its own and did not run the sign-off.
The review came after r34 and before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - The partition's sign-off failed its SDC check on the first budgets: the grade's generic port entry stood before the groups' own and was looser than the ADC, reset and scan-output minimums and tighter than the reset maximum, so the named entries could only tighten it.
     - high
     - Each group's entry stands before the generic one, so that it binds for its ports, and the budget check fails where a configuration's port limit differs from its budget.
     - ``signoff run --only timing`` on both partition configurations (r36), and the closing run.
   * - R6-2
     - The budget check counted port-fed pins from the top's own reference only. Flat timing picks its reference among all registers, 0.19 ns later at the slow corner, and from it ``adc_i`` takes 4.71 ns against 4.70, ``scan_in`` 5.05 against 5.00 and ``scan_out`` 0.065 ns at least against 0.10, so a partition that passed both checks could fail flat timing.
     - medium
     - The check counts such pins from the worse of the two references, and the budgets were derived again from it: ADC 3.40 to 4.95 ns, test inputs up to 5.20 and 5.70 ns, scan outputs from -0.05 ns.
     - The budget check at both grades (r36).
   * - R6-3
     - ``scan_en`` was held by case analysis in both modes at both levels, so its change between shift and capture reached the scan enables of 16,393 flops and the regional gates' test enables untimed.
     - medium
     - The shift mode times ``scan_en`` as an input with the shift budgets at both levels, and holds only ``scan_mode``. The top's shift hold repair in the layout flow keeps it held, as the released layout was built, so that make reproduces that layout; timed with ``scan_en`` free, the released layouts pass (hold +0.105 ns at the top and +0.019 ns in the partition, the latter on the test inputs' functional hold).
     - The shift mode of both levels' sign-off at both grades (r36), and the budget check's shift sessions.
   * - R6-4
     - The partition's constraints load each output with 10 fF, where the top hangs 45 fF on the median pin and up to 198 fF (``scan_out[1]`` of ``u_branch2``), so an ECO that weakened a pin buffer would pass the partition's own sign-off.
     - medium
     - Not changed in this release: the budget check counts the extra delay of the real load as the top's, so such an ECO fails it. A load of each group's own, taken from the top's measured nets, is left for the next partition layout, whose build would take it too.
     - The budget check in ``make signoff``.
   * - R6-5
     - The view check could pass unseen: the hand-off ignored its exit, the manifest only warned, stale reports survived a run, it was not among the final checks, and its boundary table left out the shift mode.
     - medium
     - The hand-off fails after writing its manifest when the check fails, the check clears its reports first, ``make signoff`` runs it as a final check, and the table covers the shift mode.
     - ``make signoff`` and ``make handoff`` (r36).
   * - R6-6
     - The view check excused every ``rst_*`` arc at either level and against any clock, and called the ``scan_in`` arcs against ``clk_apb`` stricter than the crossing bound, which holds only for hold.
     - low
     - Each excused arc names its level, port and clock (each reset against its own domain's clock, ``scan_en`` and ``scan_in`` against ``clk_fec`` and ``clk_apb`` only), and the reasons were corrected. The reset ports were traced in the netlist to the synchronizers' clears and the bypass muxes.
     - The view check (r36).
   * - R6-7
     - The budget check did not fail on a missing partition, on a partition port absent from flat timing, or on a pin that it skipped as held which had gained a load.
     - low
     - It fails on each: four partitions must be present with every port, and a held pin is skipped only without any path or arrival.
     - The budget check.
   * - R6-8
     - The derivation showed no movement for the shift mode at 115 MHz, whose older sessions had no shift rows.
     - low
     - The shift sessions of r23 and r27 were run at 115 MHz as well.
     - r34.
   * - R6-9
     - R4-1 and R4-2 still gave the budgets of release 1.4.
     - low
     - Both rows updated.
     -

Review of the alignment intervals
---------------------------------

The bound on a branch's intervals, the alignment control's earlier runs,
the interval monitor, the case at the bound and the decision to lay the top
out again were read by a reviewer who had no part in them, with the
specification, the model and the unit benches. The reviewer ran the
alignment and top cases, scratch cases of its own and 300 random sequences
that keep the partition's interface, and ran no synthesis, layout or
sign-off. The review came after the first trial layouts of r38 and before
the closing run. No sequence within the interface needed a third live
earlier run, and 7 of the 300 reached two.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - A closed interval of 32,768 positions or more was not kept at a join, because its ends were compared by a 16-bit distance. Antenna 1 counting 33,928 positions before a lock loss and rejoin lost 9 words, as in L-13, and so did a single QPSK normal frame in the set. The monitor did not see it.
     - high
     - Once the read has passed a run's start, the read position stands for the start in every compare of the push and the merge.
     - Alignment cases ``long_10``, ``normal_1``, ``bound_plus_14`` and ``bound_plus_16`` (past position 65,535), r38.
   * - R7-2
     - The model takes the last symbol written at a position, and the RTL the symbol in the buffer when it reads. A branch that counts a position through an earlier interval and writes it again in a new frame at the same base later gives other words. With antenna 1 300 symbols behind, its rejected false start and later pairing rewrite positions 90 to 189 after the combiner read them, and 100 words differ. Of the 300 random sequences, 69 gave other words on the reviewed RTL, 68 of them by this pattern, and 147 on release 1.5's.
     - medium
     - The specification ends every earlier run at a join alone or of both branches from the new frame's first position on (L-19), so a branch no longer counts a position that a new frame at that base writes again through an older interval. A closed run that the same branch's later provisional frame writes again at a base that no report counted still differs (R9-4), and so does a position written again after the read (R9-5).
     - ``stale_300`` and ``stale_60`` (r44).
   * - R7-3
     - A rejection took effect once the frame's symbol of index 189 had arrived, two cycles before its symbol of index 190 would have under partition timing, where the model takes it. A true first symbol of the other antenna in that gap joined alone instead of pairing, and 100 words differ. Release 1.5 has the same fault.
     - medium
     - Taking the rejection seven cycles after the report, as the lock, passed every case, but the top's netlist then led the clock tree builder to a 19-level tree behind combiner 1's gate (r38), so the fix waited for release 1.7, which takes it (L-17) once the tree's cause was removed (r41).
     - ``reject_pair_421`` and ``reject_pair_419`` pass from release 1.7 (r41).
   * - R7-4
     - The release's alignment cases ran only in ``make unit``, and the locked bench reaches one live earlier run at most.
     - medium
     - CI runs the alignment cases and both monitor checks.
     - CI (r40).
   * - R7-5
     - The monitor counted runs from the control's own events and never compared what the control counts, so it missed R7-1.
     - medium
     - At every read the monitor compares the branches that the control counts with its own union of intervals, on unwrapped positions, and a copy without the R7-1 fix fails it.
     - Alignment unit bench, the top cases and the traffic runs, and the make target that shows the check failing (r38).
   * - R7-6
     - A slot that the read was passing still counted as taken in that cycle, so a join then could replace the other run.
     - low
     - A slot whose run the read has passed counts as free.
     - Every alignment case (r38). The gap was not reached within the interface.
   * - R7-7
     - The monitor takes an end before a start in one cycle, while the control takes the upper branch's join by pairing before its own lock loss.
     - low
     - None. The reviewer found it unreachable, because the frame closes at least two cycles before the delayed lock falls.
     -
   * - R7-8
     - No timing or area of the change had been measured, on a floorplan that routed only at a density of 0.55.
     - medium
     - Measured in r38 and the closing run r39.
     - r38, r39.
   * - R7-9
     - The plan gave 23 spare flops to the top, the README and integration notes named targets and a top that are gone, and the specification did not say what happens beyond the bound.
     - low
     - Corrected. The plan states the effect beyond the bound, and the specification points to it.
     - This release's documents.

Review of release 1.7
---------------------

The gating of the alignment control with its enable and its assertion,
the registered push, the rejection taken seven cycles after its report,
and the layout's change to the trees behind the gates were read by a
reviewer who had no part in them, with the specification, the model and
the unit benches. The reviewer ran the alignment unit bench on the cases,
scratch cases of its own and 74 random runs of 400,000 cycles beside a
copy of the control with the old same-cycle push, and read the layouts of
the trials. It ran no synthesis, layout, timing or sign-off. The review
came after the trials of r41 and before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R8-1
     - The north margin still received flops and tree buffers in two trial layouts, 14 of them of carrier 0's alignment control behind combiner 0's gate. The soft blockage held global placement out, but the legalizer moved six flops that global placement had left over a partition's upper half into the margin.
     - high
     - The blockage is hard and stays through detailed placement, and the placement stage stops on a flop in the margin.
     - The last trial of r41 and the closing run r42: no flop or clock cell lies in the margin.
   * - R8-2
     - The join monitor failed a case within the interface (``close_joins_20``): a branch can join by pairing and again on its own first symbol 146 symbols later. The merge needs no spacing of joins.
     - medium
     - The monitor asserts the interface's rule that the bound relies on, first symbols of a branch at least 166 symbols apart. The RTL comment and the plan were corrected.
     - ``close_joins_20`` as an ordinary case, and ``first_symbols_fails`` on a case outside the interface (96 symbols).
   * - R8-3
     - The lock and report delay lines emptied on the last edge that the gate passes, with no edge to spare. A copy whose STOPPING is one edge shorter passed every committed restart case and failed the reviewer's ``off_locked``.
     - medium
     - The delay lines and their outputs take the clear.
     - The case ``off_locked``. A copy whose STOPPING is one edge shorter fails it on the RTL before the fix and passes it after.
   * - R8-4
     - ``enable_fails`` showed the compare catching only a register without effect after the clear.
     - low
     - A second mutant target, ``enable_fails_stopping``, holds back the clear edge, which the delay lines need.
     - ``enable_fails_stopping`` fails ``off_locked`` on ``lock_line``.
   * - R8-5
     - The list of compared registers came from a pattern that would drop names with digits or a concatenated left side from both lists alike.
     - low
     - The extraction fails on any assignment it cannot parse and accepts digits.
     - A copy with a register renamed with a digit fails the list check.
   * - R8-6
     - The commits that changed the rejection failed ``make align`` until the case list followed, and the README still listed ``reject_pair_421``.
     - low
     - The README is corrected. RTL and case list change together.
     - CI on the release commit.
   * - R8-7
     - The documents of the reviewed commits did not match the RTL and flow.
     - low
     - The plan, specification, design review and r41 were committed before the closing run.
     - This release's documents.
   * - R8-8
     - None: the registered push gave the same reads as the same-cycle push on every case and in every random run within the bound. Beyond the bound the overwrite of the first slot comes one cycle later.
     - note
     -
     - The reviewer's side-by-side runs.
   * - R8-9
     - None: the rejection, a lock loss at index 190 and a would-be symbol of index 190 fall in one cycle, in the model's order. A report in flight when the carrier stops is dropped by the clear. Only the cases built with partition timing check R7-3's timing.
     - note
     -
     -
   * - R8-10
     - None: the enable covers every edge at which a register changes, but for the delay lines of R8-3. The sequencer's comment on the first clocked edge was wrong.
     - note
     - Comment corrected.
     -
   * - R8-11
     - The placement held every load of an ADC port under its pin, which could have moved a partition if a port were unbuffered.
     - low
     - The stage stops unless each ADC port drives exactly one buffer.
     - The closing run's placement.
   * - R8-12
     - The north blockage stayed in every later layout, and the band check reads only a region's mean, so a region with a few far sinks passes.
     - low
     - The blockage is removed once the placement is legal. The band on the mean stays, and the placement's check on flops in the margin removes the cause of far sinks.
     - r41, r42.
   * - R8-13
     - An inferred gate moved to its flops' middle avoids only macro interiors, and the move can lengthen its enable path.
     - low
     - None. The clock report gives every inferred gate's enable slack, +0.158 ns at worst at 130 MHz in the last trial, and the floorplan check reports a cell in a hard blockage.
     - The clock report and the floorplan check in the closing run.
   * - R8-14
     - The partition's stages rerun on any change of the shared flow library.
     - note
     - None. Its DEF, netlist and views were compared with those built by release 1.6's flow and found equal.
     - r41, r42.
   * - R8-15
     - Held in the functional mode, ``scan_en`` got a tree built for fanout alone.
     - medium
     - The placement's repairs time it as a test input, and the shift stage repairs limit violations.
     - The budget check in the closing run.
   * - R8-16
     - The alignment bench passed a case folder that does not exist.
     - low
     - It fails on a missing case.
     - Its failing demonstration.

Review of release 1.8
---------------------

The two corrected alignment rules and the control's mend of them (the
first mend, before R9-1) were read by a reviewer who had no part in them,
with the specification, the model and the alignment unit bench. The
reviewer ran the bench on targeted cases of its own and on 2,000 random
sequences of random leads and drifts, lost, rejected and false-start
frames, headers that give another length than their body and stalls, in
both case formats. The interval monitor then still applied the old rule,
so its count reports were set aside and the words compared. It ran no
synthesis, layout or top bench. The review came after the layout trials of
r44 and before the closing run. A second pass over the bound on earlier
runs, with a random search of 474 plans, gave R9-8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R9-1
     - A lower branch trailing by exactly 100 symbols, whose first symbol paired the upper branch's frame in the cycle in which that frame's report counted, still held its report of the previous frame and was removed for its length: 19,979 of 23,220 words differed, and one random sequence.
     - high
     - The lower branch's first symbol in that cycle masks its remembered report, as the model forgets it at the first symbol. The upper branch's own first symbol comes after the lower branch's report in a cycle, so its test needs no such term.
     - ``pair_at_report_100``, which fails on the first mend.
   * - R9-2
     - A branch that has left goes on writing its own buffer, and with the other branch alone in the set and stalled, no removal test applies. Once it leads the read by 1,024 positions it overwrites slots of its own closed run that the read has not reached (4 of 2,000 random sequences, one of them also on release 1.7's RTL).
     - high
     - Closed by the slot rule of L-20: a branch no longer counts for a position at its read once its writes may have reached the slot again.
     - ``overwrite_after_departure`` and its mirror (L-20).
   * - R9-3
     - The removal margin of 960 does not count the jump of 91 positions over a header. A branch's first symbol overwrote the slot of a position that the read still waited on in the cycle in which the lagging branch was removed, and 543 reads returned a later position's data (one random sequence, also on release 1.7's RTL).
     - medium
     - Closed by the slot rule of L-20, which excludes the lagging branch's overwritten slot at the read however the removal came.
     - The slot rule's cases (L-20). No case of its own reaches the header jump in the removal cycle.
   * - R9-4
     - A branch rejected after a join at a base that no report counts writes that base again with its later provisional frames. Its closed run then counts positions written twice, and the control reads the first write where the model takes the last (one random sequence of the review, and 42 of the 474 plans of the bound search, 100 words in the one studied).
     - medium
     - Closed by L-21: a frame that a branch starts at its own uncounted base ends every closed interval and earlier run there.
     - ``same_base_restart`` and ``rejoin_within_frame`` (L-21).
   * - R9-5
     - A position written again after the read, where the control used the write of the counting interval, as the specification asks, and the model combines with the last write of the whole run (19 of 2,000 sequences, mostly 100 words of index 90 to 189 of a rejected frame).
     - note
     - Closed in the model, which now keeps each interval's own writes, so a closed interval gives the symbol written before the branch left (L-21).
     - Every alignment case, on words and on the time of every read.
   * - R9-6
     - ``stale_300`` kept its listed-miss marker after it gave its model words.
     - note
     - Taken off the list.
     - The unit Makefile, which fails a listed case that passes.
   * - R9-7
     - In the older case format a rejected report sits in its symbol's line, and the control takes it seven cycles later than the model, so one random sequence joined in another order. The same sequence passes with partition timing.
     - note
     - None needed. New cases use partition timing.
     - The partition-timing cases.
   * - R9-8
     - Under the corrected rule no case inside the interface reaches two live earlier runs, so ``monitor_fails`` passed its case on the control with one run fewer.
     - medium
     - The plan argues a bound of one earlier run (section Alignment intervals), the three bound cases expect one, and ``monitor_fails`` uses ``header_then_loss``, outside the interface, which reaches two.
     - ``monitor_fails``.

What held: two joins in successive cycles at the same base, with the
second pairing in the cut cycle, cuts while the read lags by 200 to 990
positions, 22 reads issued in a cut cycle (all before the cut position),
556 pending runs held through a cut, and every ``length_one`` and
``length_zero`` event but R9-1. Not exercised by any case of the review:
the frame counted before the latest (never taken up in 918 probed cases),
a change of a read decision by the previous frame's end, a push cut rather
than dropped in the cut cycle, a read at or beyond the cut position in the
join or cut cycle, and a read more than 4,096 positions behind.

Review of release 1.9
---------------------

The slot rule, the read's timing, the restarted frame's rule and their
cases (specification, model, RTL and the alignment bench) were reviewed by
a reviewer who had no part in them. The reviewer ran 2,194 random
sequences within the partition's interface, 98 at slower symbol rates (one
symbol every 4 to 10 cycles) and 318 beyond it on the alignment bench,
checked every read of the model against the slots' contents, and ran no
synthesis, layout or sign-off. The review came after the first closing
layout of release 1.9 (r48) and before the second (r49). Within the
interface, 32 sequences failed the bench and 87 of the slower ones, and
no sequence needed more earlier runs than the control keeps while its
read went on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R10-1
     - The slot rule's test of a position before the current frame took the sign of a 16-bit difference, so in a frame of 33,282 positions (QPSK, normal, pilots) the positions from index 32,858 on looked as if they lay before it, the earlier frames' highest write excluded every branch there, and the read stopped until the next join alone (``long_frames``: 414 words fewer, and the frames after it never read).
     - high
     - The test takes positions 1 to 1,023 before the frame's first position, in the specification, the model and the RTL.
     - ``long_frames``, which fails on the RTL of r48.
   * - R10-2
     - The read takes its slots in the cycle after its decision, and the buffers' gate enable, which opens one edge ahead, did not count the decision. A read after two or more quiet cycles took the previous read's word (81 of the 98 slower sequences, and ``quiet_read``: word 3,240 wrong).
     - high
     - The decision counts in the buffers' activity.
     - ``quiet_read``, which fails on the RTL of r48.
   * - R10-3
     - The earlier frames' highest write is a maximum over every earlier frame, also those written before the position, so a branch is excluded from positions that it wrote again afterwards, whose slots hold their symbols. Where that branch alone counts, the frame is abandoned and the read waits for a join alone (63 sequences lost a branch's weight on some reads; in ``stale_highest_lead_-300`` the read stopped after 20,780 of 43,470 words).
     - high
     - Closed by L-24: a position that the branch's current or previous sweep holds is decided by that sweep alone, and the highest write stands only for older sweeps.
     - ``far_false_start``, ``far_false_start_tracking`` and ``far_false_start_paired`` (L-24).
   * - R10-4
     - A frame abandoned with no join alone waiting stops the read for good, while branches in the set go on counting, and the last-write test also excludes a branch whose writes jumped ahead by a whole frame without reaching the slot (``false_start_at_acquisition_13``: 31 words in 43,890 cycles from two locked antennas).
     - high
     - Closed by L-25, where a frame that no branch counts gives way to the latest counted frame, and by L-24, whose test of a sweep that has not reached the slot keeps a branch that jumped ahead.
     - ``overwrite_after_departure`` and its mirror, whose expected words change (L-24), and ``uncounted_start`` with ``move_fails`` for the move (L-25).
   * - R10-5
     - A provisional frame at a base 32,768 positions or more ahead of the read, which a counted normal frame can give within the interface, makes the control's written test of a closed interval alias, so the read waits for ever (``far_734_20``: 13,046 of 44,936 words), and the slot rule's range of 1,024 to 32,767 misses such writes.
     - high
     - Closed by L-24 and L-25: closed intervals count as written, and a sweep's reach is tested on the slot, at any distance.
     - No case of its own. The sequence of the review was not kept.
   * - R10-6
     - Once a stopped read falls 32,768 positions or more behind, the model reads again from slots written over long ago and the RTL does not (20 sequences).
     - medium
     - The stops of R10-3 to R10-5 are closed by L-24 and L-25, and the slot rule is the same 16-bit rule in the specification, the model and the RTL. The RTL still compares the ends of intervals as 16-bit positions, where the model does not, so a read that fell 32,768 positions behind would still differ.
     - Listed in the README. No case reaches it.

What held: no read of the model took a slot that did not hold its
interval's symbol while the positions stayed within 32,767 of the read,
and the earlier frames' highest decided reads in 10 sequences, each a
real overwrite. The case ``earlier_highest`` makes that condition decide
75 reads within the interface (with a stall), and a copy of the RTL
without it fails the case. Words that combine different transmitted
frames came up in 82 sequences, each with the antennas 1,426 symbols or
more apart by rate differences and stalls, beyond the pairing window.

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - A partition's reset is held low from power-up with its clock gate closed, so in a simulation from a random start its flops see neither a falling reset edge nor a clock edge and keep their start state. The synthesized top failed 24 of 48 gate-level runs from random starts, with a false header report from branch 2.
     - medium
     - Every regional gate's enable flop resets to open, so the gated flops are clocked while their reset is asserted. Normal operation and the on sequence are unchanged.
     - Gate-level simulation from random starts in sign-off (gatesim), and the four-state reset check.
   * - L-2
     - A branch that rejects a frame loses lock 15 cycles after the strobe of index 190, ahead of its symbols 187 to 189 (21 cycles), so the top combined those positions from the other branch alone where the model counted both.
     - low
     - The alignment control delays each lock by six cycles, so that events are taken in strobe order.
     - Top bench run ``false_sof`` with case ``top_second_start``.
   * - L-3
     - The status copy reaches the APB side in two halves, and BRANCH_FREQ of branch 1 lay across them, so a read while the word changed could join bits 12:0 of one snapshot to bits 19:13 of the next and give a value the branch never held.
     - medium
     - The snapshot is laid out so that no register crosses the halves. Widths, addresses and contents are unchanged.
     - Register unit bench, test ``status_reads``, which fails on 102 reads of that register with the layout before.
   * - L-4
     - After a core reset the shadow took its first configuration copy 26 ns after the release, while the APB side went on reloading the copy until its synchronizer saw the release, up to 60 ns later, so a write at that moment could reach the shadow torn.
     - medium
     - The shadow's first load waits 16 more ``clk_core`` edges (edge 18, 147.8 ns), and ``D_START`` grows from 7 to 21. ``clk_apb`` must run at 22.6 MHz or more.
     - Register unit bench, test ``reset_copy`` (88 resets at eight clock phases), and every top case, generated again for the new ``D_START``.
   * - L-5
     - With the status copy laid out anew, three of the top's scan chains ended on flops of ``clk_fec`` or ``clk_apb``, and their scan outputs crossed domains in functional mode.
     - low
     - The scan stitch ends every chain on a ``clk_core`` group where the chain holds one. The partition's chains are unchanged.
     - Sign-off crossings check on the rebuilt top.
   * - L-6
     - ``LAGS`` = 52, which the specification accepts, behaved as 26.
     - low
     - A second set of lanes correlates the mid-point interpolants, and a mid-point hit while searching slips the strobe by half a symbol. All of it sits under ``LAGS`` = 52, and the built partition at 13 synthesizes to the same netlist.
     - Correlator and timing unit benches at ``LAGS`` 13, 26 and 52 against the reference model, and the equivalence check of the netlist at 13.

   * - L-7
     - The alignment buffers' capture registers (256 flops) were clocked in 98.5% of cycles and changed in 7% (run r20, where the power of release 1.1 is analysed).
     - low
     - Each capture register loads only in the cycle after a read of its macro, from a flag flop set in reset, so that synthesis gates it. The macro's output moves only on a read.
     - The unit proved equal at its ports to release 1.1 from reset (``make release-equal``), the top bench, the reset check on both views and the sign-off, in the closing run (r23).
   * - L-8
     - Synthesis gated none of the top's flops, because their resets reach them through the synchronizers' test bypass from pins that only an exception bounds (runs r20 and r21).
     - low
     - The top is synthesized with clock gating, and the constraints give synthesis alone the reset pins as inputs timed to their own clocks. Each inferred gate hangs from the nearest tap and drives its flops through one buffer, and clock nets over the fanout limit are split.
     - Equivalence of the netlist with the RTL, sign-off slack, clocks and electrical, and the clock report, in the closing run (r23).
   * - L-9
     - The partition's power could only fall with load conditions that took its utilization past 58% (run r22).
     - low
     - The partition keeps release 1.1's RTL, is synthesized at high effort, and keeps its released outline.
     - Equivalence of the netlist with the RTL and the partition's sign-off in the closing run (r23).
   * - L-12
     - With ``clk_core`` at 7.692 ns the locked top workload ended with ``DROP_COUNT of carrier 1: register 158 reads 00000004, expected 00000000`` (r27, r28). The FIFO's read side served at most two words in three ``clk_fec`` cycles, 0.612 at the bench's decoder, against the combiner's 0.47 to 0.49 words a ``clk_core`` cycle (r29).
     - high
     - Release 1.4 changes the RTL late, as a patch to a copy: the port registers take the SRAM output at the edge after the read, so the read side serves one word a cycle and still holds 514 words. It is built as a metal-only ECO of release 1.3's top (r30), reviewed (R5-1 to R5-3).
     - The locked bench at both periods, the FIFO and top unit cases at the limits, and the sign-off of both grades with power and IR at 130 MHz, in the closing run (r31).
   * - L-13
     - A branch that leaves and joins again before the combiner has read what it wrote before leaving loses those positions, because the alignment control keeps one counting interval a branch, where the specification and the model keep every interval. After a rejected frame and a false start at a lead of 120 symbols, 56 words take one branch where the model combines two; after a lock loss and a false start, 8 or 9 words do, and when both branches had left 9 words (3 at the top) are lost with the frame's last flag (r35).
     - medium
     - Closed in release 1.6 by L-14. Release 1.5 kept its RTL, and its specification stated that a join does not end the earlier interval.
     - Alignment cases ``rejoin_within_frame``, ``rejoin_after_lock_loss``, ``rejoin_at_partner_sof``, ``rejoin_after_both_left`` and ``rejoin_at_bound``, and the top case ``top_rejoin``, which pass on release 1.6's RTL and fail on release 1.5's (r38).
   * - L-14
     - The cases of L-13 fail on the released RTL, whose top therefore breaks its own specification (r35).
     - medium
     - Release 1.6 changes the top late: the alignment control keeps each branch's latest interval and two earlier runs, merged where intervals overlap or adjoin, as the plan derives (section Alignment intervals). The FIFO read patch of release 1.4 is folded into the sources, and the top is laid out again on release 1.5's floorplan with its pins, because the spares cannot carry 272 registers. A frame's next base now adds the registered length, which takes an adder off the status pins.
     - A monitor of every interval in the alignment unit bench, the top cases and the traffic runs, seen failing on a control built with one earlier run (``monitor_fails``, on the case ``header_then_loss`` outside the interface), the case ``rejoin_at_bound``, the locked bench at both periods, and the closing sign-off of both grades (r38).
   * - L-15
     - The earlier runs of release 1.6 added 208 net registers on the ungated clock, and the share of flops behind a regional gate fell to 84.75% against the specification's 85% (r39).
     - medium
     - Release 1.7 clocks the alignment control, all but its turn flop, behind its carrier's combiner gate, whose enable also holds while the carrier is on or not yet off. The specification says what the control holds while its clock is stopped (section Alignment buffers and control), and the plan derives the share, 92.3% (section Clock structure).
     - A testbench assertion that compares the gated control with an ungated copy at every edge, in the alignment unit bench, the top cases and the traffic runs, seen failing on a copy whose enable lacks ``carrier_on`` (``enable_fails``), the case ``restart_with_runs``, the clock report and the closing sign-off (r41, r42).
   * - L-16
     - The push of a joining branch's closed interval into an earlier run reached an inferred gate's enable through the join logic, the merge compares and the slot choice, and flat timing at 130 MHz missed setup by 0.015 ns (r39).
     - medium
     - The closed interval waits one cycle in a pending register of its branch, which counts for the read, and merges on the next edge (plan, section Alignment intervals).
     - Every alignment case and both monitor checks, a monitor that holds a branch's first symbols 166 symbols apart, as the interface does, seen failing on a case outside it (``first_symbols_fails``), the case ``close_joins_20``, flat timing and the clock report at both grades (r41, r42).
   * - L-17
     - R7-3: a rejection took effect two cycles before the model takes it, and a true first symbol of the other antenna in that gap joined alone instead of pairing (``reject_pair_421``).
     - medium
     - A rejected header takes effect seven cycles after its report, as a lock change does.
     - ``reject_pair_421``, now an ordinary passing case, and every alignment and top case (r41).

   * - L-18
     - A paired branch whose report, given before it joined, carried another length than the counted report stayed in the set. It opened its next frame at the false base, the read took the positions that it skipped as written, and once the read reached a frame after a later one was counted the carrier sent no more words (``lengths_differ_before_join``: 32,000 of 72,900 words differ, nothing after frame 3).
     - high
     - A fired report is remembered until the branch's next first symbol, and the branch leaves when the counted report gives another length. A branch in the set has written a position before its current frame only up to the end of its previous frame in the same interval, and the frame counted before the latest stays known to the read.
     - ``lengths_differ_before_join`` (r44), which fails on release 1.7's RTL.
   * - L-19
     - A join alone or of both branches reused a base that no counted report had passed and kept the earlier runs and closed intervals there, so the combiner weighted the new frame with a rejected frame or a false start (100 words in ``close_joins_20``, ``random_3``, ``random_4`` and ``stale_300``, 61 in ``stale_60``, 93 in carrier 1 of the top case ``impaired``). This was also the cause of R7-2.
     - medium
     - Such a join cuts every closed interval, pending run and earlier run of both branches before its first position, on the edge after the join, and the closed runs do not count from that position until then.
     - The six cases, with the reference model's words for the rule, ``stale_300`` off the list of misses, and ``cut_fails`` for the monitor (r44).

   * - L-20
     - A read that waited on a lagging branch, or that a departure left behind, does not catch up at the top symbol rate, because the combiner reads one position every two cycles. With antenna 1 ahead by 734 symbols, departures of both branches and a join alone of antenna 0, antenna 1 joined ahead by pairing 1,224 positions before the read and wrote position 18,124 into the slot of 17,100, which the read reached 222 cycles later: the word combined antenna 0's symbol of 17,100 with antenna 1's of 18,124. R9-2 and R9-3 have the same cause.
     - high
     - The specification defines the read's timing cycle by cycle, and a branch no longer counts for a position at its read when its last write, or for a position before its current frame the highest write of its earlier frames, is 1,024 or more positions ahead. The buffers drop their write and read turns: a read takes its slots in the next cycle and a write due then waits one cycle, so every write that can reach a slot before the read is seen by the rule. The model steps the read cycle by cycle, and the alignment bench compares every read's cycle, slot and branches with it.
     - ``overwrite_after_departure`` and ``overwrite_after_departure_mirror``, which fail on release 1.8's RTL at word 13,545, the read check in every alignment case and ``reads_fails``.
   * - L-21
     - A branch outside the set started a provisional frame, joined by pairing, and its partner's header was rejected. With no report of that base counted, its next frame took the same base, and the combiner weighted that later frame with the partner's closed run of the rejected frame. R9-4 and R9-5 are the same pattern.
     - medium
     - A frame that a branch starts at the base of its own previous frame, while no report of that base has counted, ends every closed interval and earlier run of either branch from its first position on, with the cut of a join alone, and the model keeps each interval's own writes.
     - ``same_base_restart``, which fails on release 1.8's RTL at word 6,480, and ``rejoin_within_frame`` and ``top_rejoin``, whose expected words change by 56 each.
   * - L-22
     - Release 1.8's mend took the top to 4,089 flops, and its four scan chains held 1,022 and 1,023 flops against the interface's 1,000, so the project's scan shift and floorplan checks failed (r45).
     - medium
     - The scan stitch puts part of the top's flops on the partitions' chains, ahead of or behind each partition's own segment.
     - The scan shift check and the floorplan check of the closing run.
   * - L-23
     - With the new stitch, ``u_branch0/scan_in[0]`` is driven from its port through the input buffer and one hold pad, which the ECO stage's repair sized to the views' hold with its 0.1 ns margin. The pin then took -0.066 ns (slow) and -0.054 ns (fast) outside the partition at least, under the test inputs' budget of -0.04 ns, and the project's budget check failed at both grades (r49, r50).
     - low
     - The ECO stage holds the partitions' scan inputs 0.05 ns beyond the views' hold, as the shift stage holds the ADC inputs.
     - The budget check at both grades on the rebuilt top (r51).
   * - L-24
     - The slot rule's highest write of the earlier frames could not follow a frame longer than 32,767 positions, and it counted writes made before a position was written again. A branch in the set that counted alone was taken out of positions whose slots still held its symbols, and the read stood still for as long as the branch stayed in the set. With QPSK normal frames and antenna 1 leaving after trailing by 488 symbols, the read stopped about 420 positions before antenna 0's third frame. After a provisional false start had written 8,369 positions past a base that a shorter counted frame then moved behind, it stopped 10 positions before antenna 0's next frame. R10-1 left the first cause in the highest's update, and R10-3 is the second.
     - high
     - The control keeps each branch's current and previous sweeps, the writes from one first symbol to the next, with the highest write of the older sweeps and a mark that they have gone back. A position that either sweep holds counts until that sweep's last write is 1,024 or more past it, and a sweep that has written a slot that the position shares writes it over, at any distance. Closed intervals count as written. The specification, the model and the RTL change together.
     - ``long_trailing_loss``, ``long_trailing_removal``, ``far_false_start``, ``far_false_start_tracking``, ``far_false_start_paired`` and the top case ``top_long_frames``, which fail on release 1.9's RTL, and ``long_frames``, which now reads its four frames whole (71,280 words against 64,790). In ``overwrite_after_departure`` and its mirror 105 reads now combine both branches, because the other branch's next writes to those slots would be header positions, which it never writes.
   * - L-25
     - A frame at which no branch counted waited for a join alone or of both branches, which cannot come while a branch stays in the set, so a read that the slot rule stopped stood still for good (R10-4). The interval rules can do the same on clean carriers: antenna 1 joins alone on a false start, antenna 0 pairs it 85 symbols later and counts from the position after antenna 1's last write, and antenna 1's next false start at its own uncounted base ends what antenna 1 wrote, so no branch counts the frame's first positions while antenna 0 stays in the set.
     - high
     - When no branch counts at the read, the combiner moves to the latest counted frame if that is not its own, and only otherwise to a later join. The frame that it leaves sends no word, also where a branch in the set counts its later positions.
     - ``uncounted_start``, whose read stood still at position 90 for good without the move, and ``move_fails``, which holds the move off in a copy of the RTL and requires the case to fail there. In ``overwrite_after_departure`` and its mirror the move goes to the same frame as the join that it replaced.
