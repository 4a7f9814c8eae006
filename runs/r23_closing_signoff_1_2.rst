r23: closing run of release 1.2
===============================

``make signoff PNR_THREADS=6 SYNTH_THREADS=6 SIGNOFF_CORES=8`` ran from a
clean checkout of commit 91f7964 with an empty build folder and ended with
exit 0 after 45 minutes (2,727 s). It built both levels to GDS, ran both
whole sign-offs with ``--record`` and ran every own check. The partition
keeps release 1.1's RTL, synthesized at high effort inside its released
outline. The top infers clock gates in synthesis and loads the alignment
buffers' capture registers only after a read.

=================  ==============================================================
level              verdict
=================  ==============================================================
``demod_branch``   OPEN on mutants (25 of 30 caught) and its power goal, 27 passed
``sicuani_demod``  OPEN on levels and the block's power goal, 29 passed
=================  ==============================================================

Both power goals are in signoff/pending with their cause. The partition's
mutants are drawn from the same text as in release 1.1, and the same five
survive. The top's new draw caught 26 of 30 (86.7%) and 15 of 20 in
control logic (75%), as before.

The own checks passed: scan shift through all 20 chains (3,165 flops of
the partition and 3,607 of the top, 22 spare flops at each level off the
chains), both reset checks on the RTL and the synthesized netlists of both
levels, the clock report, flat timing, the floorplan check of both levels
(330 spares in 22 clusters at each level, 1.47% and 1.50% of the other
cells) and the IR sum.

======================================  ===============  ===============  ===============  ===============
figure                                  partition r17    partition r23    top r17          top r23
======================================  ===============  ===============  ===============  ===============
setup, slow corner (ns)                 +1.106           +0.937           +0.941           +0.596
hold and removal, all corners (ns)      +0.041           +0.046           +0.114           +0.090
flat setup and hold (ns)                                                  +0.706, +0.089   +0.564, +0.018
utilization (%)                         57.95            56.86
cell area (um2)                         422,592          414,609          445,796          440,948
logic cells                             21,385           20,647           17,499           16,009
insertion delay (ns)                                                      3.314            3.778
skew in a partition, across (ns)        0.192                             0.259            0.152, 0.364
partition pin spread (ns)                                                 0.051            0.034
gate enables, setup slow, hold fast                                       4.297, 0.790     3.665, 0.983
flops behind a regional gate (%)                                          85.48            85.49
IR drop (%)                             0.084            0.077            0.087            0.079
power, typical corner (mW)              27.08            26.86            150.60           143.94
the top's own cells and SRAMs (mW)                                        42.28            36.49
======================================  ===============  ===============  ===============  ===============

==================================  ===============  ===============  ===============  ===============
power by class (mW)                 partition r17    partition r23    top r17          top r23
==================================  ===============  ===============  ===============  ===============
clock tree                          6.473            6.440            9.650            8.678
registers                           14.227           14.210           15.629           10.996
other logic                         6.381            6.212            3.464            3.276
SRAMs                                                                 13.533           13.540
partitions                                                            108.321          107.449
total                               27.080           26.862           150.596          143.939
==================================  ===============  ===============  ===============  ===============

=====================================  ===============  ===============
the top's units (mW, both carriers)    r17              r23
=====================================  ===============  ===============
alignment control                      5.76             3.94
alignment buffers, cells               2.75             1.80
alignment buffers, SRAMs               10.09            10.10
FIFOs, cells                           2.74             2.47
FIFOs, SRAMs                           3.44             3.44
combiners                              4.23             4.23
shadow registers                       1.55             0.42
APB registers                          1.33             1.33
clock tree buffers                     9.62             7.94
other                                  0.72             0.78
sum of the rows                        42.23            36.45
=====================================  ===============  ===============

The per-unit figures come from ``make power-analysis`` on both runs, which
counts each inferred gate and its buffer with the unit of its flops. Rows
are rounded to 0.01 mW and leave out units under 0.005 mW, so they sum to
a little less than the reports' 42.28 and 36.49 mW. The top's own power fell by 5.79 mW
(13.7%), against a goal of 4.28 mW: gating took 4.63 mW off its registers
and 0.97 mW off its tree, whose leaf buffers now stand behind the gates.
The partition fell by 0.22 mW, all from synthesis at high effort. The top's
clock reaches everything 0.46 ns later than in r17, because the regions
with inferred gates and their buffers are padded to a later mean, so the
partitions' pins arrive at 2.67 to 2.70 ns; every clock figure stays within
its limit.

The top's worst setup path now runs from partition 3's ``sts_frame_len[1]``
into the alignment control of carrier 1 (``report_next[31]``), at
+0.596 ns. Flat timing's worst hold is a shift-mode output path from
``u_apb_regs.prdata[27]`` to ``apb_prdata[27]`` at the fast corner, at
+0.018 ns. The clock report gives the inferred gates' worst enable slack as
+0.927 ns setup and +0.226 ns hold at the top, and +1.744 ns and +0.238 ns
in the partition.

Run beside it on the same RTL, in a build folder of its own:

* ``make release-equal``: the alignment buffer proved equal at its ports to
  release 1.1 from reset (1.2 s), and refuted with a capture flag that
  resets to 0.
* ``make lint`` passed, and ``make unit`` ran every unit bench of both
  levels with no failure (45 benches and case sets, each 0 failed).
* The locked model, run into a clean clone of 7056106, rewrote tests/cases
  byte for byte (r20).

Not run: ``make mutant-proofs``, since no survivor's unit changed, and the
extra DRC rules on the top.
