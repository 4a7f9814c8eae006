r38: alignment intervals, the top laid out again
================================================

The alignment control of release 1.5 kept one counting interval a branch
(L-13). This run derived the bound on live intervals (plan, section
Alignment intervals), changed the control to keep each branch's latest
interval and two earlier runs, folded release 1.4's FIFO read patch into
the sources and laid the top out again on release 1.5's floorplan. The
partitions were not rebuilt: every one of their stamps stayed as in
release 1.5. Trial layouts ran from the release 1.5 build with eight
layout threads and were judged by the sign-off's slack and electrical
checks (``--only slack,electrical``) and the budget check. The closing run
is r39.

RTL and cases
-------------

Synthesis of the top, 130 MHz period:

==========================  ============  =========  ===========
RTL                         logic cells   registers  clock gates
==========================  ============  =========  ===========
release 1.5 (with patch)    16,035        3,541      195
first earlier runs          20,613        3,813      227
no compare of runs' ends    20,396        3,813      227
after the review            21,381        3,749      227
==========================  ============  =========  ===========

The five cases of r35 pass on the new control and fail on release 1.5's,
as does ``rejoin_at_bound``, which reaches two live earlier runs:

.. code-block:: text

   monitor_fails: BENCH FAIL intervals branch 0 cycle 27773: 2 live earlier runs, 1 kept, runs 90..13607 13698..13797, read position 13226
   monitor_fails: FIGURE live_earlier_runs branch0 2 branch1 0 kept 1

On release 1.5's control ``rejoin_at_bound`` gives 9,720 differing words
and 22,169 of 22,680. Every top case and traffic run reaches at most one
live earlier run. The sign-off's mutant check on the new RTL (top
configuration at 115 MHz, ``--only mutants``) caught 26 of 30, 75% in
control logic, as in release 1.5.

The review (design review, R7) found that runs of 32,768 positions or more
were dropped at a join, which the release fixes, and two differences from
the model that release 1.5 shares, which stay as listed misses with their
cause.

Layout trials
-------------

==============================  ============  ===================================================
trial                           setup, 130    budget check at 130 MHz
==============================  ============  ===================================================
release 1.5 RTL, pins placed    +0.112        sym_valid 6.436 against 6.05, adc_q shift -0.033,
                                              rst_core_n shift 19.552 (the pin moved 309 um)
new control, 1.5's pins         +0.143        scan_in[2] 5.409 against 5.2, sts_frame_len[1]
                                              6.755 against 6.70
next base from the register     +0.082        scan_in[2] 5.396, adc_q[6] shift -0.036
layout holds scan and ADC       +0.082        pass (both grades)
review fixes                    (stopped)     clock tree: insertion 4.37 ns, global route -0.94
review fixes, rejection as 1.5  +0.122        six cfg pins up to 5.030 against 4.5,
                                              rst_core_n shift 19.367 against 19.25
layout holds configuration      not run       rst_core_n shift 19.367
layout holds the reset in shift not run       pass
==============================  ============  ===================================================

The pin placer put 159 of the 295 pins elsewhere for the new netlist, so
the pins are now placed from a list taken from release 1.5's final DEF.
The status adder left the partition's pins (plan, Alignment intervals).
The remaining misses all lay at partition 3, 2 mm from the ports, the
shadow registers and the reset's input, where the top's timing has slack
and the repair leaves the smallest buffers. The top's setup slack at a
partition input came to the period less 0.94 ns less the outside time
(1.722 ns of slack for 5.025 ns at ``cfg_nco_step[3]``, 5.571 for 1.176 at
partition 0), so the layout's eco stage holds scan inputs at 1.7 ns and
configuration at 2.4 ns of slack, and its shift stage the ADC pins 0.1 ns
beyond the views' hold and the reset pins at 18.3 ns of shift setup slack.
These constraints live in the layout's stages alone.

With the rejection taken seven cycles after its report (R7-3), the clock
tree builder chained 13 buffers behind combiner 1's gate, rooted at three
inferred gates of the FIFO's write side 600 um east of the gate, and every
region was padded to 4.26 ns. The same gate and sinks took 10 levels in
release 1.5. The fix was taken out again rather than the tree builder
steered for one netlist.

The worst setup path at 130 MHz is now a reset recovery path to the
alignment control (``u_core_reset.stage2`` to ``report_pls``), which
gained 272 registers on the same reset tree. The layout's own final
report shows ``scan_en`` to the APB registers' scan enables at -0.285 ns:
the layout leaves ``scan_en`` free in the functional mode, the shift repair
now buffers it, and every sign-off mode holds it by case analysis.

Not run here: the whole sign-off, flat timing, the clock report and the
view check, which the closing run makes.
