r27: closing run of release 1.3, both speed grades
==================================================

``make signoff`` built both levels from a clean checkout of commit 054d8f4
to GDS with the layout at the 130 MHz grade, then ran the sign-off of each
level in both grades (``demod_branch``, ``demod_branch_130``,
``sicuani_demod``, ``sicuani_demod_130``) and the project's own checks at
both grades. It took 80.5 minutes with six threads for the layout and
eight for each sign-off. Its figures went into runs/signoff.csv
(commit 8cd1a63).

A first closing run from 5ff537e was stopped after the top's 115 MHz
sign-off, which failed the crossings check: stage 2 of carrier 1's
read-pointer synchronizer fed a scan lock-up latch as well as stage 3. A
repair buffer that placement had put between the FIFO's read pointer and
the synchronizer's first stage hid that stage from the scan stitch, which
then let stage 2 end a clock group. The stitch now looks through buffers
and inverters (commit 054d8f4), which changed the scan order, and so the
layout, of both levels. Every other check of that run had passed.

Results
-------

=====================  ================  ======================================================
run                    verdict           open or failed
=====================  ================  ======================================================
``demod_branch``       OPEN, 27 passed   mutants (25 of 30), power goal (27.17 mW against 23.0)
``demod_branch_130``   OPEN, 28 passed   mutants (25 of 30)
``sicuani_demod``      OPEN, 29 passed   levels, the block's power goal (144.89 mW against 130)
``sicuani_demod_130``  OPEN, 28 passed   levels, power and IR (the workload fails at 7.692 ns)
=====================  ================  ======================================================

The own checks passed but one: scan shift through all 20 chains, both reset
checks, the clock report at both grades, flat timing at both grades, the
floorplan check of both levels and the IR sum at 115 MHz. The IR sum at
130 MHz failed, because the top's 130 MHz run has no IR figure::

    FAIL: cannot be summed: build/signoff/sicuani_demod_130.whole/report.json has no finished IR check

The top's 130 MHz power check, on the final netlist::

    error run: the workload test=workload,cases=top_workload +period_ns=7.692 fails on the final netlist:
    BENCH FAIL, after: MISMATCH 608323.3 ns top_workload: DROP_COUNT of carrier 1: register 158 reads
    00000004, expected 00000000

Figures
-------

=====================================  ==============  ==============  ==============  ==============  ==============
figure                                 partition r23   partition 115   partition 130   top 115         top 130
=====================================  ==============  ==============  ==============  ==============  ==============
setup, slow corner (ns)                +0.937          +1.253          +0.250          +0.899          +0.346
hold and removal, all corners (ns)     +0.046          +0.059          +0.059          +0.105          +0.105
flat setup and hold (ns)                                                               +0.846, +0.119  +0.182, +0.119
insertion delay (ns)                                                                   3.418           3.418
skew, partition and block (ns)         0.152           0.195           0.195           0.345           0.345
regional gate enables, setup, hold                                                     4.686, 0.848    3.683, 0.848
inferred gate enables, setup, hold                     2.003, 0.211    1.000, 0.211    1.933, 0.251    0.930, 0.251
utilization                            56.86%          57.60%          57.60%
IR drop, worst rail                    0.077%          0.085%          0.096%          0.068%          not measured
power (mW)                             26.862          27.171          30.717          144.889         163.794 (est.)
logic cells                            20,647          20,647          20,647          16,086          16,086
spares and ties                        330, 88         345, 92         345, 92         330, 88         330, 88
=====================================  ==============  ==============  ==============  ==============  ==============

The top's r23 figures were setup +0.596 ns, hold +0.090 ns, flat +0.564
and +0.018 ns, insertion 3.778 ns, block skew 0.364 ns and 143.939 mW.

Path classes at 130 MHz
-----------------------

``make path-classes`` on the final layouts, the project's own timing, at
the slow corner in the functional mode. No endpoint fails at either grade,
level or flat, in either mode at either corner.

=========================================  ===========  ===========
class, worst setup slack (ns)              r25          r27
=========================================  ===========  ===========
partition reg-to-reg                       -0.161       +0.182
partition outputs into the top (flat)      -0.439       +0.952
top reg-to-reg, ``carrier[*].u_align``     -0.356       +0.557
SRAM and FIFO pins                         -0.243       +0.341
clock-gate enables                         -0.076       +0.930
block ports (test inputs, flat)            -0.293       +0.378
=========================================  ===========  ===========

Power at 130 MHz
----------------

The partition's 130 MHz sign-off measures 30.717 mW on its workload with
``clk_core`` at 7.692 ns. The top's cannot measure, so ``make
power-breakdown-130`` estimates it from the 115 MHz sign-off, with each
cell's and SRAM's dynamic power times 8.695 / 7.692 and the partitions at
30.717 mW: 40.925 mW for the top's own cells and SRAMs and 163.794 mW for
the block. The same estimate of the partition from its 115 MHz run gives
30.715 mW. The top's estimate counts the FIFO read sides and the APB
registers as if their clocks sped up too, so it is high by their share.

Not run or not met: the top's power and IR at 130 MHz (above), the IR sum
at 130 MHz, the extra DRC rules and metal density, as in release 1.2.
