Implementation plan
===================

Sicuani-DEMOD is hardened as a top level (``sicuani_demod``) that holds four
placed copies of one hardened partition (``demod_branch``, instances
``u_branch0`` to ``u_branch3``) and ten SRAMs, in IHP SG13G2 at 115 MHz. Each
size and budget below is derived from the function and the PDK. Figures
marked (est.) are estimates, and the others name the run that measured them.

Levels and sizes
----------------

=================  ==========================  ============  ============  ===================
level              planned cells (estimate)    measured      registers     run
=================  ==========================  ============  ============  ===================
``demod_branch``   16,000                      20,647        3,165         r27
``sicuani_demod``  12,000 (own cells)          28,535        4,259         r52
=================  ==========================  ============  ============  ===================

The top's figures are those of release 1.10. Release 1.6's alignment
control, which keeps two earlier runs a branch (section Alignment
intervals), added about 5,350 logic cells and 208 registers to release
1.5's synthesis (16,035 and 3,541), which had already lost the FIFO's 66
capture registers and flags. Release 1.7 adds 156 registers (the pending
registers and the report delay line, less four flags) and takes 28 logic
cells off. Release 1.8 adds 184 registers, 93 a carrier, and 2,763 logic
cells for the corrected alignment rules (section Alignment intervals).
Release 1.9 adds 66 registers, the highest write of each branch's earlier
frames (17 a branch) less the turn flop of each carrier, and 1,377 logic
cells for the slot rule's compares and the restarted frame's test.
Release 1.10 adds 104 registers, each branch's previous sweep and the mark
of its earlier sweeps (18 a branch) and the first position of the read's
frame (16 a carrier), and 3,042 logic cells for the sweeps' compares. The
top is laid out from this synthesis, so layout and synthesis count the same
registers.

Cells are logic cells without buffers at the slow corner, as the size check
counts them. The first synthesis replaced the estimates: each partition plans
21,500 cells and the top 17,500, about 104,000 in all with the partitions,
against the requirements' estimate of 76,000. The difference lies in the
units, not in a single cause. The two Farrow rails need their own multipliers
because a strobe can come in every cycle (7,500 cells against 5,000), the SOF
correlator holds a 26-symbol history of 702 bits and a serial PLS decoder
(10,900 against 3,500), and the top's alignment control implements the
pairing, provisional-frame and removal rules exactly (3,500 per carrier). The
closing run of release 1.1 counted 103,039 logic cells over both levels
(r11). Release 1.2 synthesizes the partition at high effort (20,647 cells,
21,385 before) and the top with inferred clock gates (16,009 cells), 98,597
in all (r23). Release 1.3 synthesizes the top at 7.692 ns (16,086 cells)
and keeps the partition's netlist, 98,674 in all (r27). Release 1.6's
earlier runs take the top to 21,381 cells, 103,969 in all (r39), so the top
planned 21,500, and release 1.7's top had 21,353 (r42). Release 1.8's
top had 24,116 (r45), release 1.9's 25,493 (r49) and release 1.10's has
28,535 (r52), so the top plans 28,500 from here on, and the block, with the
partitions' 82,588, about 111,000.

``LAGS`` was set from the first synthesis to the allowed value nearest
16,000 cells. With 13 lanes the partition came to 21,448 cells and with 26 to
21,595, so ``LAGS`` is 13, and each symbol's SOF sum takes two cycles.

The value 52 is built and tested but not used. It adds a second
differential multiplier pair, a 702-bit history and a set of 26 lanes, which
form the SOF metric on the mid-point interpolants in the same cycle as the
on-time one. While the tracker searches, a mid-point hit without an
on-time hit drops one on-time strobe, so that the mid-points become the
symbols (the specification, section SOF correlator and frame tracker). This
recovers a timing phase that sits about half a symbol off before the loop
has pulled in, and the frame is then found at its next SOF. Starting the
frame at the slip itself would need the coherent reference and the PLS
slicer on the mid-point stream as well, and is not done. Synthesized at 52,
the partition comes to 26,774 logic cells and 4,072 registers against
21,385 and 3,165 at 13, with an estimated 0.11 ns of slack. The logic of 52
sits under generate conditions, so the partition at 13 synthesizes to the
same netlist as before it was added.

Floorplan
---------

The partition's outline followed from its cell area at 58% utilization
when the RTL froze. The synthesized partition held 345,182 um2 of cells,
the swap to scan flops added 45,941 um2, and 8% was kept for the clock tree
and timing repair, so the core needed 730,000 um2. Since release 1.2 the
outline is fixed at those 217 rows of 1,852 sites, because the top's
floorplan and the die area are built on it, and a later netlist must fit
it. At a near-square aspect this is 888.96 x 820.26 um of core
in 0.48 um sites and 3.78 um rows, and 896.64 x 827.82 um with its margin.
The ADC pins are on the north edge, spread over its middle half, and every
other pin is on the south edge with the clock pin at its middle.

The top places the four partitions in a row along the north edge in branch
order from west to east, in the same orientation, with 29.76 um channels
between them (the largest multiple of the 0.48 um track pitch under the
30 um limit). An 18.9 um margin above the partitions holds the ADC port
buffers. Below the row lies the strip:

* a clear row of 40 um under the partitions for the trunk's arms, the
  regional gates with their enable flops and the partitions' pin escapes
* from west to east the buffer stack of branch 0, combiner 0, the stack of
  branch 1, the APB registers and the trunk's middle, the stack of branch 2,
  combiner 1, the stack of branch 3, and the FIFO stack at the east edge
  beside the LDPC ports

A buffer stack is two 416.64 x 191.34 um single-port SRAMs with the lower
one mirrored, so that both pin edges face a 100 um channel that holds the
buffer's control and capture flops: 2 x 191.34 + 100 = 482.7 um. The FIFO
stack of two 685.49 x 219.77 um two-port SRAMs is 539.5 um high, so the strip
needs 540 um plus the clear row, about 600 um with margins. The outline is
3,725.76 x 1,447.74 um, 2.57 to 1, fixed from the partition's measured
area.

The stacks stand on the south edge of the core, which leaves a band of
free rows between their tops and the clear row. With the stacks' tops
against the clear row, its 40 um were the only way east and west under the
partitions, because an SRAM leaves little routing across its area, and the
first global route overflowed there (run top_congestion). SRAM halos are
20 um. The channels between partitions are blocked for cells, the clear row
is blocked softly, so that mainly the clock structure and buffers go there,
and over the FIFO stack it is blocked but for a 120 um window at partition
3's clock pin.

SRAM read path
--------------

The SRAMs' clock-to-output at the slow corner is 6.45 ns (single-port) and
6.62 ns (two-port). With the 5% late derate a single-port read arrives at
6.77 ns, against 8.695 ns less 0.25 ns of uncertainty and about 0.1 ns of
setup, which leaves about 1.5 ns for the wire and the skew between the
macro's clock pin and its capture flops. The capture flops therefore sit
against the macro's data pins with no logic between, and the FIFO's read
data is registered before the ``fec{c}_data`` ports, because 6.62 ns plus the
5.0 ns output delay exceeds the 10 ns period of ``clk_fec``.

Clock structure
---------------

The clock enters at the southwest corner. A trunk of the PDK's largest
buffers at a fixed pitch runs east in the clear row to the point where an H
splits, one arm to the channel between partitions 0 and 1 and one to the
channel between 2 and 3, then to the four partition clock pins. The split is
placed where the arms come out equal in length and delay, not at the
geometric middle, because the FIFO stack pushes the east stacks west. Trunk
wires use Metal5 and TopMetal1 at double width and spacing. The top's own
sinks hang from taps on the arms, with leaf trees balanced to the partitions'
flops.

Seven regional gates (``sg13g2_slgcp_1`` behind ``clock_gate``) sit on the
trunk: one at each partition clock pin, enabled while its carrier runs, one
per combiner, which also clocks its carrier's alignment control and FIFO
write side, open while the carrier is on or not yet off, a read is
requested or a stage holds a valid symbol, and one for the four alignment
buffers, open for a write, a waiting write and a read with its capture
edge. Each enable comes from a flop beside
its gate, clocked at leaf latency from an ungated tap, whose input is
computed from state registered one edge earlier. The gate is clocked 1.5 to
2.2 ns (est.) before that flop, so the short enable path has about 5 ns of
slack, and the latch in the gate takes the enable while its clock is high
without a glitch. Every enable flop resets to open, so that while the core
is in reset the flops behind the gates are clocked with their reset
asserted. The gates take their own enables from the first edge after the
reset synchronizer releases.

The trunk is built by script (run top_clock_trunk): a root buffer north of
the corner pin, ``sg13g2_buf_16`` buffers at 463.2 um (half the partition
pitch) along the clear row to the split at x = 1,862.9 um, two arms of
926.4 um to the channel points, and 463.2 um from each to its partition
gates, so the four arms are equal without padding. Each region is then
padded with small buffers behind its gate, or ahead of its tap, up to the
latest mean arrival, with each partition counted with its own tree from its
timing view. The test clock multiplexers are fed from the trunk, so that in
shift the FIFO read sides and APB registers are clocked with the rest.

=================================================  ===========  ============  ========
budget at the slow corner                          plan (est.)  measured      limit
=================================================  ===========  ============  ========
partition clock pin, from the corner pin           1.8 ns       2.24-2.29 ns
tree inside a partition                            1.2 ns       0.94-1.13 ns
insertion delay, corner pin to any clock pin       3.0 ns       3.418 ns      5.0 ns
spread of the four partition pin arrivals          0.1 ns       0.047 ns      0.3 ns
skew inside a partition                            0.3 ns       0.195 ns      0.5 ns
skew across the block                              0.6 ns       0.345 ns      0.8 ns
enable path slack, gate flop to gate (slow)        5 ns         3.683 ns      0 ns
enable hold slack (fast)                                        0.848 ns      0 ns
flops behind a regional gate                       86%          85.50%        85%
=================================================  ===========  ============  ========

The measured column comes from the project's clock report on the final
layouts of both levels with extracted wires (run r27, release 1.3), with
the partitions' flops timed as the top's arrival at each partition pin plus
the partition's own tree. The enable slack is at 130 MHz (4.686 ns at
115 MHz). Release 1.2 reached everything at 3.778 ns and release 1.1 at
3.314 ns; release 1.3's top, synthesized at 7.692 ns, pads its regions to
an earlier mean.

Flops outside the regional gates are the APB registers with their
``clk_core`` shadow, the FIFO read sides, the synchronizers, the reset
synchronizers, the carrier sequencers and the gate enable flops. Until
release 1.6 the whole alignment
control was ungated too, and the earlier runs of release 1.6 took the
share to 84.75% (r39), below the limit. From release 1.7 each carrier's
control runs behind its combiner gate. The combiner gate was chosen over
the buffer gate because the control belongs to one carrier, and because
the combiner gate is already open in nearly every cycle that its carrier
runs (a read is requested and issued in one of every two edges), so the control
adds little clock power. The buffer gate is shared by both carriers and
clocks the four SRAMs. The enable must also be known one edge ahead, which
the sequencer's state gives and a partition's strobe does not.

=========================================  =======  ==============
flops (layout of release 1.8, spares)      count    behind a gate
=========================================  =======  ==============
four partitions, with their spares         12,752   12,752
top, with its 32 spares                    4,121    2,854
alignment control, of those                1,586    1,584
all                                        16,873   15,606 (92.5%)
=========================================  =======  ==============

The share is 92.49% on the final layout of r45, 7.5 points above the
limit, as the clock report measures it. The alignment control's row
counts its registers in synthesis. Gates that synthesis
infers are not regional gates and do not count.

The control's enable is ``carrier_on`` or the sequencer outside OFF. The
enable flop follows one edge later, so the control is clocked through
DRAINING and STOPPING, takes its clear on the edge that ends the first
cycle in OFF, and is clocked again from the edge after ``carrier_on`` is
seen. In OFF with ``clear`` high no register of the control changes. The
lock and report delay lines take the clear as well: ``running`` falls at
least five edges before OFF, so they would have emptied on the clear edge
anyway, but with no edge to spare (review R8-3). In STARTING, before the enable
opens, the registers that follow the written position each cycle
(``kick_late_until``, ``kick_late_written``) would change, which is why the
open term takes ``carrier_on`` and not the state alone. A testbench
assertion in the alignment unit bench, the top cases and the traffic runs
compares the gated control with an ungated copy at every edge and fails on
the first register that would have changed while the gate was closed.

Trees behind the gates and taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below each regional gate and each tap the tree builder clusters the sinks
eight at a time and buffers each cluster, and every region is then padded
to the latest mean arrival. One late region therefore delays every other.
On two netlists of release 1.6 (the rejection taken seven cycles after
its report, and a registered push) combiner 1's region came out about
1.1 ns later than the rest, and the whole block was padded to 4.26 ns and
4.05 ns. The trees showed why (run r41): global placement had put small
groups of the top's flops in the north margin above the partitions, 1,150
um from the strip, among them six write-pointer flops of carrier 1's FIFO
with their incrementer. The builder reached them through a long branch and
balanced the region to it with a chain of twelve buffers at its root.
Release 1.6's own netlist had the same fault on a smaller scale: nine
synchronizer flops of carrier 0's FIFO lay in the north margin, and
combiner 0's region was the latest.

The north margin exists for the ADC port buffers alone. From release 1.7
these are placed under their pins and held there while a blockage keeps
every other cell out of the margin through global and detailed placement,
and the blockage is removed once the placement is legal. A soft blockage
during global placement alone was not enough, because the legalizer moved
cells that global placement had left over a partition's upper half into the
margin (review R8-1). The placement stage stops if a flop lies in the
margin, so every sink of every region lies in the strip. Each gate that synthesis inferred is
moved to the middle of its flops before the tree is built, so the builder
sees it where its sinks are, and its drive buffer stands beside it.

The band of a region's unpadded mean arrival follows from the trunk, the
cluster size and the strip, at the slow corner:

=====================================================  =============  ==============
part of the path                                       earliest       latest
=====================================================  =============  ==============
trunk to the region's root (tap or gate clock pin)     1.01 ns        1.51 ns
tap buffer or regional gate                            0.10 ns        0.20 ns
clusters of eight, 2 to 1,200 sinks                    1 level        5 levels
a level of the builder's tree (as a pad stage)         0.10 ns        0.11 ns
inferred gate and its drive buffer                     none           0.30 ns
wire across the region, at most half the strip         0.05 ns        0.65 ns
sum                                                    1.26 ns        3.21 ns
band, rounded outward                                  1.3 ns         3.3 ns
=====================================================  =============  ==============

The latest column allows one level more than ``ceil(log8 1,200)`` because
clusters are rarely full, and the wire of half the strip (1,860 um) at one
buffer stage per 300 um. The partitions, whose trees come from their
views, sit at 2.59 to 2.61 ns inside the band. The clock stage writes each
region's unpadded mean, its levels and its pads (``4_cts.levels.rpt``) and
stops when a region lies outside the band. A report of the seven-cycle
rejection's tree from before the change fails it, with combiner 1's region
at 4.258 ns (r41).

In shift, every gate is held open through its test enable, and the FIFO
read sides and the APB registers are clocked from ``clk_core`` through two
clock multiplexers. The reset synchronizers pass their pins in scan mode.
Chains are stitched by location, with a lock-up latch wherever a chain moves
between ungated, gated and multiplexed flops.

The partitions' own stitch puts 791 or 792 flops on each of their 16
chains, and the top holds 4,259 flops of its own in release 1.10 (r52).
Each of chains 0 to 15 therefore runs on from its partition's scan output
through a segment of the top's flops, and chains 16 to 19 take the rest.
The segment length balances all 20 chains: (4,259 + 16 x 792) / 20,
rounded up, is 847 flops, so a segment takes 847 - 792 = 55 flops, chains
0 to 15 hold 846 or 847 and chains 16 to 19 hold 844 or 845. The stitch
computes the length from the flops that it finds, so the top's growth
spreads over all 20 chains, and the limit of 1,000 is
reached only with some 3,100 flops more at the top. A segment takes the
flops nearest its partition's scan output among the top's gated
``clk_core`` flops, the clock group of the partition's own flops, and no
synchronizer stage, so it needs no lock-up latch and ends on ``clk_core``.
The partition's scan output then drives a top register beside its pin
instead of a block port.

Timing budgets at the boundaries
--------------------------------

Every partition input and output is registered inside it. The partition's
constraints give its clock pin the source latency that the top puts in
front of it (1.8 ns, est.), so that hold and setup across the boundary show
at the partition's own level. Each port group has a minimum and a maximum
budget, counted from the mean clock arrival at the partition's registers.
Release 1.5 derives them from the released layouts, as the section
"Port budgets of release 1.5" below gives. The ADC's 3.75 ns holds at the
block's pins, and its budget at the partition's pins follows from that
figure and the top's path. Flat timing across the hierarchy judges the
boundary paths once both levels are routed, and the project's budget check
compares the top's outside times with the budgets at both grades.

Speed grade: 130 MHz
--------------------

Release 1.3 adds a second grade with ``clk_core`` at 130 MHz (7.692 ns), for
a 130 MS/s ADC, on the same RTL, outline, pins, partition placement, SRAMs
and floorplan. ``clk_fec``, ``clk_apb`` and ``scan_clk``, the uncertainties
(setup 0.25 ns, hold 50 ps), the 5% derates and the block's port budgets
(ADC 3.75 ns, LDPC 5.0 ns out and 4.5 ns in, APB 9 ns) stay as they are in
absolute terms. One layout per level is closed at 7.692 ns and signed off
twice: ``demod_branch`` and ``sicuani_demod`` at 115 MHz and
``demod_branch_130`` and ``sicuani_demod_130`` at 130 MHz. Each
configuration gives its mode the grade's variables (``CORE_PERIOD_NS``, the
partition's ``BRANCH_INPUT_MAX_NS`` and ``BRANCH_OUTPUT_MAX_NS``, and the
top's ``TOP_TEST_INPUT_MAX_NS`` and ``TOP_TEST_OUTPUT_MAX_NS``), and the
constraints read them, with no default, so that each configuration times
the same GDS at its own period; the build takes the same figures from the
Makefile's ``GRADE_115`` and ``GRADE_130``. The crossings' and resets'
``set_max_delay`` follow the ``clk_core`` period, the shorter of each pair,
and so tighten from 8.695 to 7.692 ns. The bench's ``carrier_mbaud`` stays
scaled to 115 MHz, so the grade's rate is that figure times 130/115.

Analysis of release 1.2 at 7.692 ns (run r25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path-classes`` timed r23's final layouts at 7.692 ns with release
1.2's budgets, at both levels and flat, in both modes at both corners.
Only setup at the slow corner failed; hold, the fast corner and shift
passed everywhere, since the period does not enter them.

======================================  ==========  =======  ========  ===================================================
class (func, slow)                      level       failing  WNS (ns)  worst path
======================================  ==========  =======  ========  ===================================================
partition reg-to-reg, by unit           partition   20       -0.161    ``u_correlator.u_diff.stage[1]`` to ``u_sof.history[12]``
  (u_sof 6, u_phase 5, u_timing 4,
  u_snr 2, u_interp 2, u_slicer 1)
ADC inputs                              all         0        (passes)
partition outputs into the top          top         7        -0.513    ``u_branch3/scan_out[1]`` to ``scan_out[13]``
                                        flat        4        -0.439    ``u_branch3/sts_frame_len[1]`` to ``carrier[1].u_align.report_next[31]``
top reg-to-reg, ``carrier[*].u_align``  top, flat   2        -0.356    ``report_len[4]`` to ``kick_late``
SRAM and FIFO pins                      top, flat   24       -0.243    ``u_buffer_one.u_high`` ``A_DOUT[28]`` to ``capture_high[28]``
clock-gate enables                      top, flat   3        -0.076    ``carrier[1].u_align.frame_open[1]`` to ``clockgate$_75``
block ports (test inputs)               top / flat  1        -0.147 /  ``scan_in[18]`` to ``u_apb_regs.prdata[29]`` (SCD)
                                                             -0.293
======================================  ==========  =======  ========  ===================================================

The worst path of each class, in ns (launch and capture are the clock
arrivals at the start and end registers, derate is the slack that the 5%
derates take from the path):

- partition reg-to-reg: launch 3.143, cells 6.877, wires 0.004, capture
  2.747, CRPR 0.021, setup 0.346, derate 0.420. The logic between two
  registers is 6.6 to 6.9 ns deep at the slow corner in every failing unit,
  against 7.692 - 0.25 - 0.35 - 0.38 of skew = 6.7 ns.
- partition outputs into the top (flat): launch 4.056 at the partition's
  flop, cells 6.793 in the top's alignment report logic, capture 3.219,
  CRPR 0.126, derate 0.562. The partition's flops are clocked 0.71 ns later
  than the top's capture flops once the derates are applied (launch late,
  capture early), and the common path ends at the trunk.
- ``scan_out`` (top): 4.537 at the partition pin, 1.46 ns to the port, and
  5.2 ns of output delay, a budget of release 1.2 that is the partition's
  split of an 8.695 ns period.
- top reg-to-reg ``u_align``: cells 6.724, skew -0.723, derate 0.599.
- SRAM read: the macro's data at 10.297 ns (its clock arrival and its
  clock-to-output of 6.45 ns, derated), 0.42 ns of cells ahead of the
  capture flop, capture 3.218, setup 0.437.
- clock-gate enables: cells 5.931 from ``frame_open[1]`` to the gate, whose
  clock arrives 1.15 ns before its enable flop's.
- ``scan_in[18]`` to ``prdata[29]``: the input delay counts from the mean
  arrival (3.77 ns) plus 3.5 ns, against the crossing's ``set_max_delay`` of
  one ``clk_core`` period, which is 1.0 ns shorter now. The bound ignores the
  capture clock's latency but not the reference pin's arrival that the
  input delay carries, so the slack of this path measures the tree's
  insertion more than its 0.83 ns of logic. ``scan_in`` has no function in
  this mode, where ``scan_en`` is held low, and shift mode times it on
  ``clk_core``.

Causes and fixes, in the order of the levers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================================  ==========  ==============
class                                  fix                                                         budget      measured (r26)
=====================================  ==========================================================  ==========  ==============
block ports (test inputs)              constraints: the top's test inputs at 3.0 ns in the         +500 ps     +0.211 (flat)
                                       functional mode, from the measured path to the APB flops
``scan_out`` through the partitions    constraints: the top's test outputs at 4.6 ns               +600 ps     +0.770 (flat)
partition reg-to-reg                   layout repair at the new period; synthesis at it was        +200 ps     +0.173
                                       measured and not taken (utilization 58.1%)
partition outputs into the top         synthesis of the top at 7.692 ns (the alignment report      +300 ps     +0.356
                                       logic), and the partition's output budget at 6.4 ns,
                                       which keeps its output flops beside the pins
top reg-to-reg ``u_align``             synthesis of the top at 7.692 ns                            +300 ps     +0.429
SRAM read                              synthesis and repair at 7.692 ns with no buffer ahead of    +300 ps     +0.290
                                       the capture flops; the tree reaches the SRAMs 0.55 ns
                                       earlier (insertion 3.04 against 3.78 ns)
clock-gate enables                     synthesis of the top at 7.692 ns                            +100 ps     +0.573
=====================================  ==========================================================  ==========  ==============

The budget column is the estimate from r25's stage delays. This section
was written after the first two trial layouts of r26, which the flow
builds to GDS in four minutes, so the budgets were not fixed before any new
layout as the plan's order asks. The measured column is the worst slack of
the class at 7.692 ns in the trial layout of r26 (b2) from the project's
own timing, whose extraction reads
0.1 to 0.13 ns worse than the sign-off's for the partition. Placement
regions, useful skew, extra sizing, routing changes and the ECO stage were
not needed: every class passed after the constraints, the budgets and the
choice of synthesis period, so none was made, and no RTL changed.

Synthesis period. At 7.692 ns the partition's netlist took 1.5% more cell
area (344,101 against 338,855 um2, 21,244 logic cells against 20,647) and
the layout 58.1% utilization, over the limit of 58%. Synthesized at 8.695 ns
(release 1.2's netlist) and laid out and repaired at 7.692 ns it came to
57.7% with setup +0.306 ns at the sign-off, so the partition is synthesized
at the 115 MHz period (``BRANCH_SYN_GRADE``). The top is synthesized at
7.692 ns: its logic cells rose from 16,009 to 16,086.

Port budgets at 130 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets count from the mean clock arrival at its flops. r25
measured, in flat timing, the time that the top takes outside each port
group (its launching flop's clock, the wires and the top's buffers to the
pin, counted from the partition's capturing clock; or from the pin to the
top's capture flop, counted from the partition's launching clock) and the
time that the partition takes inside:

===========================  ===============  ===============  ===============  ===============
port group                   outside, r25     inside, r25      outside, r26     inside, r26
===========================  ===============  ===============  ===============  ===============
``cfg_*`` (worst group)      3.988 ns         1.088 ns         3.595 ns         1.083 ns
``rst_core_n``               2.322 ns         3.791 ns         1.558 ns         3.327 ns
``sym_*``                    6.573 ns         0.731 ns         6.378 ns         0.755 ns
``sts_frame_*``              7.484 ns         0.711 ns         6.988 ns         0.669 ns
``snr_*``                    3.407 ns         0.805 ns         2.881 ns         1.097 ns
===========================  ===============  ===============  ===============  ===============

- Inputs: 4.0 ns. It covers the configuration words as the top delivers
  them (3.99 ns at worst in r25, 3.60 ns in r26) and leaves the partition
  3.69 ns, against at most 1.09 ns that they take inside.
- The reset shares the 4.0 ns, which leaves its tree inside 3.69 ns. The
  top's reset synchronizer reaches the partitions within 1.56 to 2.32 ns,
  and the tree took 3.79 ns in r25 and 3.33 ns in r26, whose recovery
  passes at +0.44 ns. A budget of its own (2.5 ns) was tried in r26 (b4):
  it took the partition's utilization to 58.1%, over the limit of 58%,
  through the repairs after the tree and at global route, so it was
  withdrawn, and the partition's sign-off judges the reset's recovery at
  the 4.0 ns budget.
- Outputs: 6.4 ns. It leaves the partition 1.04 ns from its mean clock to
  the pin and gives the top most of the period, which its alignment report
  logic needs. Alone the partition meets it with +0.32 ns on its outputs
  (r26); in flat timing the slowest output takes 1.10 ns (``snr_*``) from
  its own flop, which is clocked later than the mean.
- The top's test ports in the functional mode, which carry no function
  there: 3.0 ns in and 4.6 ns out, from the paths through the partitions to
  the scan ports and from ``scan_in`` to the APB flops.

Several port groups take more outside the partition than its budgets
allow, in the closing layout (r27, flat, func, slow):

=====================  ================  ============  ============
port group             outside           130 MHz       115 MHz
=====================  ================  ============  ============
``adc_*``              4.829 ns          3.75 ns       3.75 ns
``cfg_nco_*``          4.266 ns          4.0 ns        3.5 ns
``cfg_timing_*``       4.122 ns          4.0 ns        3.5 ns
``cfg_phase_*``        3.917 ns                        3.5 ns
``scan_in``            5.039, 5.539 ns   4.0 ns        3.5 ns
``scan_out``           6.953 ns                        5.2 ns
``sts_frame_*``        6.324 ns                        5.2 ns
``sym_*``              6.280 ns                        5.2 ns
=====================  ================  ============  ============

The two figures of ``scan_in`` and the one of ``scan_out`` hold the top's
test-port budget of the grade (``scan_out`` takes 6.353 ns at 130 MHz).
These paths pass because the partition's side of them is short: its output
flops drive the pins within 0.54 to 0.82 ns, and its ADC, configuration
and scan inputs reach their flops within 1.14 ns. In r26 the
``sts_frame_*`` ports took 6.988 ns outside, more than any output budget
could give while leaving the partition its 0.67 ns inside. The outside
times move with each layout of the top by some 0.5 ns, so the partition's
budgets do not bound the boundary on their own. The top's timing with the
partition's views and flat timing of both levels judge these paths, at both
grades, and ``make signoff`` runs flat timing at both; a partition rebuilt
or changed by an ECO must pass both again with the top, not only its own
sign-off.

Release 1.5 replaced these budgets with the section "Port budgets of
release 1.5", and the table above stands as the record of release 1.3.
The 115 MHz grade kept release 1.2's budgets (3.5 and 5.2 ns at both
levels) until then. The partition closed at 130 MHz meets them: its inside times are
bounded by 7.692 - 4.0 = 3.69 ns and 7.692 - 0.25 - 6.4 = 1.04 ns, shorter
than the 5.20 and 3.25 ns that the 115 MHz budgets leave.

Clock, floorplan and one layout for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk, the taps, the regional gates, the pads that bring each region
to the latest and the partition placement are those of release 1.2. No
useful skew is used. In r26 (b2) the clock report gave insertion 3.041 ns,
skews 0.140 and 0.274 ns and pin spread 0.051 ns. The closing layout
(r27), whose scan stitch changed after r26, gives insertion 3.418 ns,
skews 0.195 and 0.345 ns, pin spread 0.047 ns and 85.50% of flops behind a
regional gate. The regional gates' enables have +3.683 ns setup at 130 MHz
(+4.686 ns at 115 MHz) and +0.848 ns hold; the gates that synthesis
inferred have +0.930 ns setup at the top and +1.000 ns in the partition at
130 MHz, and +0.251 and +0.211 ns hold. In r26 the worst inferred enable
was +0.573 ns. The worst regional
enable, ``combiner_enable[0]``, stands beside its gate, but its output runs
east through two small inverters to a large one beside a scan load over
1,650 um away and back, 2.19 ns of cells, where the plan expected about
5 ns of slack. It passes at both grades, and the scan stitch's placement of
that inverter is left as it is. The clock builder now puts the
buffer of an inferred gate whose flops lie on both sides of an SRAM at the
flop nearest their middle (at 7.692 ns the top's synthesis gave one such
gate, ``clockgate$_168``, whose middle fell on the macro), and global route
leaves to detailed routing an edge over the adjusted capacity where the
router reports free tracks (one edge of one track over an SRAM in r26).

What the 130 MHz layout costs the 115 MHz grade is measured at the closing
run against release 1.2 (r23). A target that it misses, or a figure that
it worsens by more than 2% (power in particular), is named here with its
cost and decided. In the closing run (r27) every 115 MHz target holds.
Setup at 115 MHz is +1.253 and +0.899 ns (partition and top), better than
release 1.2's +0.937 and +0.596 ns, and hold +0.059 and +0.105 ns against
+0.046 and +0.090 ns. Figures that moved by more than 2%:

=====================================  ===============  ===============  ========  ==========
figure at 115 MHz                      release 1.2      release 1.3      change    limit
=====================================  ===============  ===============  ========  ==========
partition utilization                  56.86%           57.60%           +1.3%     58%
skew inside a partition                0.152 ns         0.195 ns         +28%      0.5 ns
partition IR drop, worst rail          0.077%           0.085%           +10%      1.5%
insertion delay                        3.778 ns         3.418 ns         -10%      5.0 ns
partition power                        26.86 mW         27.17 mW         +1.2%     23.0 mW goal
block power                            143.94 mW        144.89 mW        +0.7%     130 mW goal
=====================================  ===============  ===============  ========  ==========

Power, the figure that the rule names first, moves by less than 2%, and
every other figure that moves stays far inside its limit, so one layout for
both grades is kept. The partition's power goal was already missed at
release 1.2 and stays pending.

Power at 130 MHz is measured on the same workloads with ``clk_core`` at
7.692 ns: each 130 MHz configuration runs its workload with
``+period_ns=7.692``, since the sign-off runs the clock with the most
registers at the constraints' period.

Failure cases for review
~~~~~~~~~~~~~~~~~~~~~~~~

- Boundary paths: ``sts_frame_*`` and ``sym_*`` into the alignment buffers
  take more than the partition's output budget (above).
- Hold after upsizing: the repairs at 7.692 ns upsize cells; hold at the
  fast corner is judged at both grades, since the constraints' minimum
  delays and hold uncertainty do not change with the period.
- Scan shift: 25 MHz, unchanged; the top's test-port budgets in the
  functional mode changed.
- The FIFO crossing: the Gray pointers' ``set_max_delay`` is one
  ``clk_core`` period, 7.692 ns at 130 MHz, and at 115 MHz 8.695 ns as before.
  It bounds each bit's delay, and so the spread between the bits to less
  than a period; the measured spread is at most 0.37 ns.
- The regional gates' enables: computed from state registered one edge
  earlier; their slack at 7.692 ns is in the clock report of each grade.

Port budgets of release 1.5
---------------------------

A partition's budgets bound the boundary only if each holds the time that
the top takes outside it and leaves the partition what it needs inside.
Run r34 measured both on the released layouts (r31) for every port group,
in both modes, at the slow and fast corners and at both grades, and the
same on the layouts of r23 and r27.

The outside time of a pin is the budget that would give the partition's own
timing the slack that flat timing shows at that pin: the budget the session
ran with, plus the partition's slack at the port, less the flat slack at
the pin. It holds the top's path and what the partition's constraints do
not see of the top. Those are the spread between the early and late
arrival at the partition's clock pin (0.21 ns at the slow corner, 0.09 ns
at the fast one), which an ideal source latency leaves out, and the real
load and slew at the pin (the top hangs 45 fF on the median output and up
to 198 fF, against the 10 fF of the partition's constraints). A pin fed
from a block port, or feeding one, counts from two references: the top's
own register, as the top's sign-off counts, since it times the partitions
as macros, and the register that flat timing picks among all registers,
0.19 ns later at the slow corner (0.12 ns at the fast one). The worse of
the two holds, so that the budgets bound both the top's sign-off and flat
timing.

Margins come from the movement of each group's worst outside time over the
layouts of r23, r27 and r31, with a floor of 0.10 ns, the amount by which
the flow's extraction reads the partition's paths worse than the
sign-off's. The top of r23 was synthesized at 8.695 ns and that of r27 at
7.692 ns, on the partition of release 1.2 and of release 1.3. Between r27
and r31 no boundary time moved by more than 1 ps, since the FIFO read ECO
touched no boundary net. A maximum budget must hold the top's outside time
plus its margin and leave the partition its inside time within the period
less the setup uncertainty. A minimum budget must lie at or below the top's
shortest outside time less its margin and at or above the partition's hold
need. The released layouts pass every budget below, so they stay as they
are.

==========================  =============  =============  =====================================================
group (variable)            115 MHz        130 MHz        derivation (r34, worst pin, ns)
==========================  =============  =============  =====================================================
ADC (``BRANCH_ADC_NS``)     3.40 : 4.95    3.40 : 4.95    outside 3.67 to 4.71 (moved 0.25, 0.20); inside 0.77;
                                                          3.75 at the block pin, 0.77 of buffer and wire, the
                                                          partition's clock 0.22 later than the top's, and its
                                                          clock pin's spread
configuration               0.00 : 4.50    0.00 : 4.50    outside 0.12 to 4.22 (moved 0.39); inside 0.80; hold
(``BRANCH_CONFIG_NS``)                                    need -0.06
reset (``BRANCH_RESET_NS``) 0.20 : 3.30    0.20 : 3.30    outside 0.32 to 2.88 (moved 0.40); recovery inside
                                                          2.50
test inputs                 -0.04 : 5.70   -0.04 : 5.20   outside -0.02 to 5.05 at 130 MHz, 5.55 at 115 MHz
(``BRANCH_TEST_NS``)                                      (moved 0.10); inside 0.75; hold need -0.07
symbols                     0.05 : 6.05    0.05 : 6.05    outside 0.15 to 5.92 (moved 0.56); inside 0.71
(``BRANCH_SYMBOL_NS``)
status                      -0.07 : 7.25   -0.07 : 6.70   outside 0.14 to 5.86 (moved 1.39, ``sts_frame_len``);
(``BRANCH_STATUS_NS``)                                    inside 0.61; hold need -0.10
scan outputs                -0.05 : 7.25   -0.05 : 6.65   outside 0.07 to 5.97 at 130 MHz, 6.57 at 115 MHz
(``BRANCH_SCAN_OUT_NS``)                                  (moved 0.67); inside 0.71; hold need -0.13
shift inputs                -0.03 : 19.25  -0.03 : 19.25  outside -0.01 to 19.12 (moved 0.21); inside 2.50
(``BRANCH_SHIFT_INPUT_NS``)
shift outputs               0.00 : 17.95   0.00 : 17.95   outside 0.10 to 17.22 (moved 0.70); inside 0.71
(``BRANCH_SHIFT_OUTPUT_NS``)
==========================  =============  =============  =====================================================

In the shift mode ``scan_en`` is timed as an input with the shift budgets
at both levels, so that its change between shift and capture is checked,
and only ``scan_mode`` is held. Release 1.5's layout held ``scan_en`` high
in the top's shift hold repair, as its layout had been built. Release
1.6's top, laid out again, times it there as the sign-off does. In the
functional mode both are held, and the test inputs' budget bounds
``scan_in``.

The 1.4 budgets failed the measured outside times in several groups at
both grades, among them every minimum that the top's fast corner reaches:
the scan inputs reach the partition 0.02 ns before its mean clock in the
functional mode, and the ADC inputs 0.01 ns before it in the shift mode,
both under the old minimum of 0.0 ns. The ADC's 3.75 ns as both minimum and
maximum never held at the partition's pins.

Three splits hold both sides only without the full margin:

- Status at 130 MHz. ``sts_frame_len`` takes 5.86 ns outside, into the
  alignment report logic, and moved 1.39 ns between r23 and r27. The
  budget of 6.70 ns leaves the partition 0.14 ns and the top 0.84 ns, short
  of that movement by 0.54 ns. The movement came from synthesizing the
  top at 8.695 ns in r23. The partition's side, an output flop and its pin
  buffer, cannot give 0.54 ns, and shortening the top's path needs a new
  synthesis of the top or a register stage, which changes function. At
  115 MHz the 7.25 ns budget holds both sides with their margins.
- Test inputs, minimum. The top delivers ``scan_in`` 0.02 ns before the
  partition's mean clock at the fast corner, and the partition needs no
  earlier than -0.07 ns. The budget of -0.04 ns leaves 0.02 and 0.03 ns.
  The hold is that of the scan input of the partition's first chain flops
  in the functional mode, where ``scan_en`` is held low and the flop takes
  its functional input.
- Shift inputs, minimum. The ADC inputs reach the partition 0.01 ns before
  its mean clock at the fast corner in the shift mode (0.08 ns at the slow
  one, which moved 0.21 ns), and the partition needs no earlier than
  -0.05 ns. The budget of -0.03 ns leaves 0.02 ns to the partition and
  0.02 ns to the top at the fast corner, 0.11 ns at the slow one. The hold
  is that of the functional input of the ADC's input flops in the shift
  mode, which those flops do not take while ``scan_en`` is high.

A change to the partition's side of the two minimums is a new partition
layout with hold buffers on 16 or 96 inputs, and one to the top's side is
an ECO with delay on the same nets. Neither was made in this release,
whose subject is the budgets and the views, so design review R4-1 stays
open for these three splits.

The layouts are built with release 1.4's budgets (``GRADE_130_14`` for the
layout and ``GRADE_115_14`` for the partition's synthesis), so that make
reproduces them. Rebuilt with the constraints in their new form, both
levels came out byte-equal to those of r31. The sign-off configurations and
the views' constraints take the budgets above.

FIFO read rate (release 1.4)
----------------------------

Release 1.3 drops four words of carrier 1 near the end of the locked top
workload with ``clk_core`` at 7.692 ns. Run r29 traced both FIFOs and the
alignment buffers through that workload (``make occupancy``) and found the
cause on the FIFO's read side, not in the combiner.

Rates
~~~~~

The alignment control issues at most one buffer read in two ``clk_core``
cycles, so the combiner writes at most one word every two cycles: 0.5 words
per ``clk_core`` cycle, 57.5 M words/s at 115 MHz and 65.0 M at 130 MHz. On
the workload it writes 0.47 to 0.49 words per cycle through every frame,
since headers, pilots and dummy frames are not written, and the alignment
buffers catch up during them. There are no bursts above that rate.

The FIFO of release 1.3 read its SRAM into a capture register and from
there into the two port registers (``head`` and ``second``). A read took
three ``clk_fec`` edges from request to port, and with two port words in
flight at most the read side served two words in three cycles, 66.7 M
words/s. With the bench's decoder ready in 85.2% of cycles at random, a
cycle model of the read side serves 0.612 words a cycle, 61.2 M words/s.
That is above the write rate at 115 MHz and below it at 130 MHz.

=============================  ==================  ==================
figure (locked workload)       115 MHz             130 MHz
=============================  ==================  ==================
write rate, during frames      54.0 to 56.4 M/s    61.0 to 63.7 M/s
read rate, release 1.3         61.2 M/s            61.2 M/s
FIFO highest, release 1.3      11 and 8 words      388 and 512 words
drops, release 1.3             0                   4 (carrier 1)
read rate, release 1.4         85.2 M/s            85.2 M/s
FIFO highest, release 1.4      7 and 6 words       7 and 8 words
alignment buffers highest      102 positions       102 positions
=============================  ==================  ==================

At 130 MHz every 50 us of frames builds 20 to 136 words in the FIFO, more
where a carrier's frames carry more data symbols; it falls only while a
carrier has nothing to write (carrier 1 between 161 and 214 us, while it
acquires again). The alignment buffers stay within 102 positions of the
read position in both grades, against 1,024 slots and the kick margin of
960, and the fix does not change them. Release 1.3 drops nothing down to
7.693 ns. The grade's margin after the fix is in the run record.

Fix
~~~

The port registers take the SRAM output at the edge after the read, so a
read issued as a word leaves lands in time for the next, and the two port
words serve one word in every ``clk_fec`` cycle. The count of words in
flight loses the captured word, and the capture register goes. Nothing
else changes: the FIFO still holds 514 words (512 in the SRAM and two at
the port), a full FIFO drops the word and counts it, full and empty are
judged on the same pointers, and the write side, the crossings and the
resets are those of release 1.3.

The read path is now the SRAM's clock-to-output (6.62 ns, two-port, slow
corner, about 7.0 ns with the 5% derate at the new loads) and one mux into
the port registers, against the 10 ns ``clk_fec`` period less 0.25 ns of
uncertainty and about 0.35 ns of setup, which leaves about 2.4 ns for the
wire, the mux and the skew. The port registers stay at the east edge, so
``fec{c}_data`` still leaves flops. Where a macro output's route to them
exceeds the SRAM's output capacitance limit of 0.064 pF, a spare buffer
carries it.

Implementation
~~~~~~~~~~~~~~

The change is a metal-only ECO of release 1.3's top (``eco/fifo_read``),
with no new cell. In the netlist each function of the old capture flag
(``captured``) is kept and fed another net: the read request's count takes
a spare tie-low net, and the port registers' loads take the read flag
(``issued``), which is exactly the new RTL. Each input that read a capture
register takes the SRAM output. The capture registers and flag stay
placed, in their scan chains, and read by nothing else. The partitions keep
their release 1.3 RTL, netlist, layout and views.

Failure cases for review
~~~~~~~~~~~~~~~~~~~~~~~~

- Capacity: a stalled decoder must still see 514 words kept, since a third
  word in flight would break the locked overflow run's bounds.
- The read side's first word after each reset and after a carrier is turned
  on again, and a decoder that is ready in the first cycle after
  ``rst_fec_n``.
- A full FIFO with a single read: the slot freed takes exactly one word.
- Scan: the capture registers stay in their chains with their data from
  the SRAM, so shift is unchanged and capture still observes the SRAM. A
  capture register's output that feeds a buffer of the chain must stay
  where it is.
- Timing and electrical limits of the new SRAM-to-port paths, at both
  grades (the ``clk_fec`` side does not change with the grade).

Alignment intervals (release 1.6)
---------------------------------

A branch counts for every position that it wrote while in its carrier's
active set, over all its intervals between joins and departures, whether
or not the combiner has read them when the branch joins again. Release
1.5's alignment control kept one interval a branch and dropped it at each
join, so a branch that rejoined early lost positions (L-13, r35). The
control of release 1.6 keeps a bounded number of intervals, derived here
from the specification's rules and the partition's interface.

An interval runs from the first position that a join makes the branch
count to the last position that it wrote before it left, and it is live
while the combiner's read position is at or before that last position.
Intervals of one branch that overlap or adjoin count exactly as their
union, so the control keeps the branch's latest interval and, beside it,
earlier runs: unions of its older intervals.

Rules and interface used
~~~~~~~~~~~~~~~~~~~~~~~~

- A join needs a first symbol (index 90). A frame rejected at its header
  delivers indices 90 to 189, and its tracker searches again from the
  symbol after index 190. A hit gives index 25, so a branch's first
  symbols lie at least 166 symbols apart.
- ``sts_lock`` rises only at index 190 and falls only at index 25 of a
  frame with a second missed SOF, or at index 190 of a locked frame whose
  header is rejected. A branch whose frame passes its header therefore
  stays in the set for at least L - 65 = 3,265 symbols after that frame's
  first symbol (shortest frame 3,330), unless the window or the removal
  margin ends it, and both need the other branch in the set.
- A branch delivers at most one symbol every two cycles, and the combiner
  reads at most one position every two cycles, so a backlog that the read
  gathers while it waits for a branch or a report drains only over the
  headers. A branch counts for a position at its read only while the
  specification's slot rule finds its slot not written over, so the
  combiner never reads a slot that its branch has written over, however
  far it trails.
- A frame takes ``next_base``, or the base of the other branch's open
  frame, which took ``next_base`` when it opened. ``next_base`` moves only
  with the counted report of an in-set branch's frame.

Bound
~~~~~

Two live earlier runs of a branch need three intervals, the older two
apart, and the combiner short of the end of the oldest when the third
begins. The join that begins the third interval is of one of two kinds.

A join by pairing, with the other branch in the set, takes one open and
unpaired frame of the other branch. While the other branch stays in the
set it opens frames at least 3,265 symbols apart and writes forward all
that time, and each pairing join takes another of its frames. This
branch's frame of the next pairing join therefore starts at least 3,265
positions past every run of its own that closed before the first. The
combiner trails the branches that it waits for by less than two removal
margins (see the join alone below), and the other branch has written
that frame's first symbol, so the combiner has read past those runs. If
the other branch left and joined again between the two joins, it joined
alone, which is the second kind, or it paired a frame that this branch
opened after its own join. That frame needs a header of this branch that
passed, and this branch then stayed in the set for 3,265 symbols.

A join alone, or of both branches with the set empty, ends every interval
of either branch from the new frame's first position on, at
``next_base`` + 90. An interval that began at an earlier join keeps a
position below that only if ``next_base`` has moved since that join, and
this takes the counted report of a frame of an in-set branch. That branch
then stays in the set for 3,265 symbols or more, writing forward, and the
set is empty again only after it has left. By then the combiner has read
past every run that closed before that frame's join, because it trails
the branches that it waits for by the removal margin at most, and a
backlog that a departure leaves is smaller than that margin as well,
which together fall short of the shortest frame of 3,330 symbols. Two joins alone with
no counted report between them start at the same position, so the second
ends the whole interval of the first.

A branch therefore has at most one live earlier run, and with its latest
interval at most two intervals that count. The control keeps two earlier
runs (``EARLIER`` = 2), one more than the argument needs, so that a case
that the argument misses still counts every position. The argument runs
over the event rules and is not a formal proof. A monitor in the alignment
unit bench, the top cases and the traffic runs keeps every interval
without limit and fails the run when a branch would need more earlier runs
than the control keeps.

The case ``rejoin_at_bound`` reaches the bound. Antenna 1 trails antenna
0 by about 700 symbols, so the combiner trails antenna 0 by several
hundred positions. Antenna 1 then loses lock, and one frame later so does
antenna 0, whose interval ends at the end of a counted frame. Antenna 0
then makes two false starts that their headers reject, 166 symbols apart,
each joining alone at the new ``next_base``. At the second join the
combiner has not yet read the end of the interval that ended with the
counted frame, so that run is live. The second join ends the first false
start's interval, which begins at the same position.

Beyond the interface
~~~~~~~~~~~~~~~~~~~~

A partition that breaks its interface (first symbols closer than 166
symbols, a lock that rises or falls at other indices, or symbols faster
than one every two cycles) can make a branch need more runs. The control
then puts the new run in its first slot, so positions of the run that was
there count without the branch. Words of those positions come from the
other branch alone, or, where no branch counts, the combiner moves to the
pending restart and the frame loses words and its last flag, as in release
1.5. The monitor reports it in simulation. The block has no status bit for
it.

The case ``header_then_loss`` is ``rejoin_at_bound`` with a first false
start whose header passes and whose lock falls at the next symbol. Its
report is counted, so the second false start joins alone one frame further
on and both earlier runs stay live. A copy of the control with one earlier
run fewer fails the monitor on this case.

Implementation and cost
~~~~~~~~~~~~~~~~~~~~~~~

At a join the branch's closed interval becomes an earlier run. It merges
with every earlier run that it overlaps or adjoins into one, or takes a
free slot. A run is dropped once the read position has passed its last
position. The combiner counts a branch for a position in its latest
interval or in any of its runs. The removal test still reads the latest
interval alone, as the specification's test on the open interval says.

Each run holds its first and last position and two flags, 34 registers,
and the top gains 272 registers and about 4,360 logic cells in synthesis
(20,396 against release 1.5's 16,035, with the FIFO capture registers
already gone there). The compares sit on the read position, and none of
them on a partition's pins. The top's spares hold 22 flops, off the scan
chains, so a metal-only ECO cannot carry the change, and the top is laid
out again from its corrected RTL on release 1.5's floorplan (run r38).

The earlier runs took the top's synthesis from 16,035 to 21,381 logic
cells, so a quarter of the top's logic is the runs' compares of their
ends with the read position and with a closed interval, and the merge
multiplexers. No saving that keeps the function was found in the path
reports of release 1.7, which synthesizes to 21,353 logic cells, 3,905
registers and 247 inferred gates.

Release 1.7 changed the control in three ways. A join's closed interval
first goes to a pending register of its branch (valid, passed, first and
last position, 34 registers), which counts for the read as an earlier run
does, and merges into the runs on the next edge. The load enables of the
runs then start at registers, where in release 1.6 the join logic, the
merge compares and the slot choice reached an inferred gate's enable and
missed setup by 0.015 ns in flat timing at 130 MHz (r39). The merge needs
no spacing of a branch's joins, because a join in the cycle after another
loads the register on the edge at which the first merges. A branch can
join twice within 166 symbols, once by pairing on the other branch's first
symbol and once on its own, and the case ``close_joins_20`` does so. The
bound of this section relies on the interface's spacing of a branch's
first symbols, at least 166 symbols, and a testbench assertion in the
alignment unit bench and the top cases fails any run that breaks it. A rejected header takes effect seven cycles
after its report, where the frame's symbol of index 190 would have been
taken, as the specification and the model take it (design review R7-3).
The control runs behind its carrier's combiner gate (section Clock
structure).

Release 1.8 follows two corrected rules of the specification and mends
the written test and the taking up of a frame. Each branch remembers its
fired report until its next first symbol or report (2 registers), and a
paired branch whose remembered report gives another length leaves when
the other branch's report counts. A join alone or of both branches
registers its first position (17 registers), and on the next edge every
closed interval, pending run and earlier run of both branches is cut
before it or dropped. The pending run waits through that edge, a push in
that cycle is cut as it is made, and until the cut is in place the closed
runs do not count from the position, so no compare with the cut reaches a
join's logic. A branch in the set that counts through its latest interval
has written a position before its current frame only up to the end of its
previous frame in that interval (34 registers). The read stays within
4,096 positions of the writes, because a lagging branch leaves at 960, so
a 12-bit test on the distance to the current frame's first position tells
the frames apart. The frame counted before the latest stays known (40
registers), so a read that reaches a frame after a later one was counted
takes it up. The compares cost 2,763 logic cells at the top.

A frame's next base was the sum of the frame's base and ``sts_frame_len``,
taken at the partition's pin, and in the relaid top that adder put
partition 3's ``sts_frame_len[1]`` 6.755 ns outside against the status
group's 6.70 ns (r38). The base now adds the registered length where the
report is counted, and the status group's outside time falls to 1.70 ns.

Layout
~~~~~~

The top keeps release 1.5's outline, macro places, power grid, clock
trunk, regional gates and spare plan, which its scripts build, and its
pins, which a list taken from release 1.5's final layout places (the pin
placer had moved 159 of 295 pins for the new netlist). It is built with
the constraints that its sign-off reads. From release 1.7 its functional
mode holds ``scan_en`` by case analysis, as the sign-off does, and its
shift stage repairs the shift paths, where ``scan_en`` is timed.

The partitions' budgets count from their mean register arrival, inside
the views' checks, so the top's own timing cannot see them. Four groups of
partition 3, 2 mm from their ports, came out over their budgets in the
layouts of r38, and the layout holds them further in, with constraints of
its own stages that the sign-off never reads. They stay as implementation
margins in release 1.7, whose north margin change does not move the ports
or partition 3. Release 1.7 adds a fifth, for the symbol outputs, whose
capturing registers moved behind the combiner gates (r41):

========================  ====================  =================================  =====================
pin (worst)               budget                before                             layout holds
========================  ====================  =================================  =====================
``u_branch3/scan_in[2]``  test input, 5.2 ns    5.396 ns (buffers of the smallest  1.7 ns of setup slack
                                                drive over 2 mm from the port)     at the top
``u_branch3/adc_q[6]``    shift input, -0.03    -0.036 ns (0.108 ns of shift       0.1 ns of shift hold
                                                hold slack at the top)             beyond the views'
``u_branch3/cfg_*``       configuration, 4.5    5.030 ns on six pins (shadow       2.4 ns of setup slack
                          ns                    registers 2 mm away)               at the top
``u_branch3/rst_core_n``  reset in shift,       19.367 ns (the reset's input       18.3 ns of shift setup
                          19.25 ns              buffer far from the partition)     slack at the top
``u_branch3/sym_index``   symbol output, 6.05   6.176 ns (a buffer of the          paths from the pins
                          ns                    smallest drive on 1 mm of wire     bounded at the period
                                                to carrier 1's control)            less 4.6 ns
========================  ====================  =================================  =====================

Release 1.8's alignment logic sits in the channel beside carrier 1's
SRAMs, where the global route stood 604 tracks over its adjusted capacity,
and the detailed route took 0.43 ns of setup slack from the global route's
on the control's paths. The repair on the global route therefore keeps
0.5 ns in hand, where the other repairs keep 0.15 ns. The shift stage's
hold repair cannot see the functional constraints and overshot on the
test inputs (1.1 ns at the slow corner on ``scan_in[18]``, where 0.14 ns
at the fast corner was missing), so the stage then takes out the pads
that it added on a test input's path, where every net from the pad to the
path's end has a single load, as long as the path keeps 0.03 ns over the
shift hold margin (r44, r45).

Release 1.9's scan stitch drives each partition chain's first flop from its
port through the input buffer and a hold pad. The ECO stage's repair sized
that pad to the views' hold with its 0.1 ns margin, and the minimum of
``u_branch0/scan_in[0]`` came to -0.066 ns (slow) outside the partition,
under the test inputs' -0.04 ns (r49, r50). The ECO stage now holds the
scan inputs 0.05 ns beyond the views' hold, a sixth implementation margin
of the same kind, which keeps every scan input's minimum at +0.065 ns or
more and their maximum at 4.757 ns against 5.2 ns at 130 MHz (r51).

Power
-----

Power is measured by the sign-off at the typical corner on each level's
workload, as the integration notes describe. Release 1.1 measured 27.08 mW
for a partition and 42.28 mW for the top's own cells and SRAMs (r17).
Release 1.2 sets goals of 23.0 mW and 38.0 mW in each level's own sign-off
configuration. Registers and the clock tree take three quarters of the
partition and over half of the top, and symbols arrive at most every second
cycle, so the budget goes to clocking registers only when they load:

================================================  ============  ============  ============  ============
lever                                             partition     partition     top           top
                                                  estimate      measured      estimate      measured
================================================  ============  ============  ============  ============
load conditions on registers clocked every cycle  1.2 mW        0.16-0.30     1.5 mW        with the gates
clock gates inferred at the top                                               3.5-4.5 mW    5.79 mW
synthesis at high effort                                        0.22 mW
================================================  ============  ============  ============  ============

The estimates come from the analysis of release 1.1 (run r20), the
measurements from the trials (r21, r22) and the closing run (r23). At the
top, the alignment buffers' capture loads and the inferred gates were
measured together: the top's own cells and SRAMs fell from 42.28 to
36.49 mW. In the partition, load conditions saved 0.16 to 0.30 mW, because
the tree puts a chain of inverters behind every new gate, and took the
utilization to 57.77 to 58.04%, so the partition keeps release 1.1's RTL
and ends at 26.86 mW against its goal of 23.0 mW. The correlator's shift
registers and the interpolator's datapath are busy in every symbol or
sample by their function, and hold most of the partition's idle clocking.
The partition keeps its clock tree: four other trees were either dearer or
broke the 150 ps limit on clock slew. The trunk costs under 1 mW and is
left as it is, and each SRAM already asserts its chip enable only for an
access.

A register gets a load condition only where the unit's ports stay equal in
every cycle from reset, which the equivalence checker proves against
release 1.1 unit by unit. Synthesis replaces each enable of eight flops or
more by a gate (``sg13g2_slgcp_1``) beside its flops, whose test enable is
joined to ``scan_en``. The top's synthesis sees its reset pins as inputs
timed to their own clocks, because it gates no enable behind a reset that
only an exception constrains; the layout and the sign-off keep the
exception. Inferred gates are not regional gates, and the share of flops
behind a regional gate does not count them.

Power grid and IR drop
----------------------

In this PDK Metal1 and Metal5 both run east-west, so the partition's grid
joins its Metal1 followpins to Metal5 straps (4 um every 45.36 um, its supply
pins) through Metal4 straps (1.6 um every 80 um, about 4% of Metal4). The
partition's signals use Metal1 to Metal4. The top's grid has TopMetal1 straps
(2.2 um every 75.6 um) running north to south over the whole block, joined
to the partitions' Metal5 and to Metal5 straps over the SRAMs (2 um every
20.16 um), whose supply pins are on Metal4. TopMetal2 is left to the chip.

The 3% static drop is shared as 1.5% inside a partition and 1.5% in the top,
because the drops of the two levels add. The top's analysis is fed at the
crossings of its TopMetal1 straps with an assumed chip grid of TopMetal2
straps at a 150 um pitch, as stated in the integration notes.

Spare cells
-----------

Both levels hold spare cells, so that a late change of function can go in
through the metal layers alone. They are placed in a stage of their own
after global placement and before the clock tree, about 1.5% of each
level's placed cells, in clusters of 15:

==================  ======================  =====
kind                cell                    count
==================  ======================  =====
inverter            ``sg13g2_inv_1``        3
NAND2               ``sg13g2_nand2_1``      2
NOR2                ``sg13g2_nor2_1``       2
AOI                 ``sg13g2_a21oi_1``      1
AOI                 ``sg13g2_a22oi_1``      1
OAI                 ``sg13g2_o21ai_1``      1
XOR2                ``sg13g2_xor2_1``       1
MUX2                ``sg13g2_mux2_1``       1
buffer              ``sg13g2_buf_2``        1
buffer              ``sg13g2_buf_4``        1
scan flop, reset    ``sg13g2_sdfrbpq_1``    1
==================  ======================  =====

The kinds follow the netlists' own mix. In the partition, inverters,
NAND, NOR and OAI cells are each about a tenth of the cells, AOI cells a
fifth, XOR and XNOR 15%, and flops 13.5%, and nearly all of them are of the
smallest drive. An XNOR is an XOR and an inverter. Each cluster holds one
flop, because a spare flop also takes a share of the clock tree and the
partition must stay within its 58% utilization.

The clusters follow the placed logic. The placed cell area is cut in
halves along the longer side, again and again, each half receiving
clusters in proportion to its area, and each cluster stands on the
occupied 20 um bin nearest the middle of its part. The partition gets 23
clusters spread over its core, and the top 23, all in the strip, beside the
alignment units, combiners, APB registers, shadow, FIFOs and buffers'
capture in proportion to their cells. Every input is tied low through an
``sg13g2_tielo`` cell of at most eight loads, which is the PDK's fanout
limit. Outputs are open, and the gates and tie cells are kept from the
repairs.

A spare flop takes the clock and the reset of the nearest functional flop
that hangs on an ungated clock (the partition's clock, or the clock of a
region at the top) and whose reset comes from logic or the partition's
synchronized reset port, and it is placed beside that flop. The tree
builder then reaches it within that flop's sink cluster. An ECO that takes
it connects only D and Q, and it keeps scan enable and scan data tied low,
so a register added by an ECO is not on a scan chain. The partition's
tree had 903 buffers without spares. With the spare flops at the clusters'
middles it grew to 1,215 and took the partition past 58%, and beside their
functional flops it grows to 1,025 (run r13). In the clock figures of the
closing run of release 1.1 the cost is small: the share of flops behind a
regional gate stays at 85.48%, since the partitions' spares are behind
their partitions' gates and 17 of the top's 23 are not, and the skew inside
a partition is 0.192 ns against 0.176 ns without spares (r17). Release 1.2
holds 22 clusters at each level (330 spares) and the partition's
utilization with spares is 56.86% (r23).

A metal-only ECO starts from a level's released routed database and a
list of edits that connect spares into named nets and disconnect pins. It
reroutes only the nets it touches, and has a sign-off configuration of its
own whose frozen table holds the base layers, pins, pin order and outline
to the release. A change of function is first made in the RTL and
synthesized, and its new logic is then mapped by hand onto the spares
nearest the change, as the integration notes describe.
