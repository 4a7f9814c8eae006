r17: closing run of release 1.1
===============================

``make signoff SIGNOFF_CORES=8`` ran from a clean checkout of commit 0c0877d
with an empty build folder and ended with exit 0 after 45 minutes (2,715 s).
It built both levels with their spare cells to GDS, ran both whole
sign-offs with ``--record``, and ran every own check.

=================  =========================================================
level              verdict
=================  =========================================================
``demod_branch``   OPEN on mutants (25 of 30 caught, 26 needed), 28 passed
``sicuani_demod``  OPEN on levels alone, 30 passed
=================  =========================================================

The own checks passed: scan shift through all 20 chains (23 spare flops
of the partition and 23 of the top counted off the chains), both reset
checks (437 spare and tie cells in the partition's final netlist and 874
in the two netlists of the top), the clock report, flat timing (2,185
spare and tie cells timed with the rest), the floorplan check of both
levels (345 spares in 23 clusters, 1.47% of the other cells, at each level)
and the IR sum. The layouts are byte for byte those of r16 and of the build on
which the spare stage was developed, and the top's planted faults now fail
their checks as they should.

======================================  ===============  ===============  ===============  ===============
figure                                  partition r11    partition r17    top r11          top r17
======================================  ===============  ===============  ===============  ===============
setup, slow corner (ns)                 +1.125           +1.106           +1.135           +0.941
hold and removal, all corners (ns)      +0.029           +0.041           +0.063           +0.114
flat setup and hold (ns)                                                  +1.055, +0.095   +0.706, +0.089
utilization (%)                         56.95            57.95
cell area (um2)                         415,251          422,592          432,154          445,796
insertion delay (ns)                                                      3.392            3.314
skew in a partition, across (ns)        0.176                             0.284            0.192, 0.259
partition pin spread (ns)                                                 0.027            0.051
flops behind a regional gate (%)                                          85.48            85.48
IR drop (%)                             0.085            0.084            0.094            0.087
power, typical corner (mW)              26.86            27.08            148.34           150.60
======================================  ===============  ===============  ===============  ===============

The top's setup figure falls by 0.19 ns. Its worst path is now the
functional-mode output path from partition 3's ``scan_out[3]`` to the
top's ``scan_out[15]``, against its 5.2 ns budget, with 0.941 ns to spare.
Its worst path between registers, in the alignment unit of carrier 1,
keeps 1.022 ns. Flat timing finds the same kind of path worst, from a
register of partition 3 to ``scan_out[15]``, at +0.706 ns. The top's worst
hold path is now a combiner's write into its FIFO SRAM at the fast corner.

The flat report now lists 1,789 drivers without parasitics in each
session, all in the class that drives no load: the 64 write-only SRAM
outputs, and the 345 spare outputs of each partition instance and of the
top.
