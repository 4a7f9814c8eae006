r05: the project's checks on the final layouts
==============================================

The project's own checks were run on the final layouts of both levels with
the commands of ``make signoff-all``: the partition's final database, which
its recorded sign-off judged (r04), and the top's, rebuilt on commit 540c6ce
with clock nets named apart from their buffers. Scan shift ran through
every chain of the final netlists, the four-state reset check on the RTL,
the synthesized and the final netlists, the clock report on the routed
databases with extracted parasitics, flat timing on the final netlists and
parasitics in both modes at the slow and fast corners, and the floorplan
check on the placed layouts. Each check took under a minute with two
threads. The same checks on the top's database before the renaming gave the
same figures.

====================  ===================================================================  ======
check                 figures                                                              result
====================  ===================================================================  ======
scan shift            partition: 4 chains of 791 to 792 flops, each shifted in as many      pass
                      cycles as it has flops
scan shift            top: 20 chains, 16 through the partitions and 4 of 892 to 893 of     fail
                      the top's own flops
reset                 both levels as RTL, synthesized and final netlist: no control         pass
                      output unknown after reset
clock report          every clock target met (below)                                        pass
flat timing           no violation in either mode at either corner (below)                  pass
floorplan             every item of both placed levels                                      pass
IR drop sum           0.165% on VSS and 0.163% on VDD, against 3% (below)                   pass
====================  ===================================================================  ======

Scan shift of the top
---------------------

The top's scan shift fails on a name, not on a chain. The recipe of
``check-scan-top`` gives the partitions as ``branch[b].u_branch``, but the
RTL has named them ``u_branch0`` to ``u_branch3`` since commit 91ecfd3, so
each of the 16 partition chains is reported as passing the wrong instance::

    chain 0: 791 flops traced (0 of the level's own), 1 lock-up latches, through u_branch0 scan_in[0]; shifted in 791 cycles; runs through u_branch0 scan_in[0], not branch[0].u_branch scan_in[0]
    scan shift sicuani_demod: FAIL

The same script with ``--through u_branch0 u_branch1 u_branch2 u_branch3``
passes every chain, each shifted in as many cycles as it has flops, and
finds all 3,570 of the top's scan flops on its chains. Commit 3ea0dcc gave
the recipe these names, and ``make check-scan-top`` then passed::

    chain 19: 893 flops traced (893 of the level's own), 2 lock-up latches; shifted in 893 cycles
    3570 scan flops in the level's own netlist, 3570 on its chains; 1316 cycles shifted
    scan shift sicuani_demod: PASS

Clock report
------------

===========================================  ==========  ===========
target                                       limit       measured
===========================================  ==========  ===========
insertion delay, functional                  5.0 ns      2.976 ns
insertion delay, muxed groups in shift       5.0 ns      2.805 ns
skew inside a partition                      0.5 ns      0.176 ns
skew across the block                        0.8 ns      0.240 ns
spread of the partition pin arrivals         0.3 ns      0.022 ns
gate enable slack, setup and hold            0 ns        5.607 ns and 0.644 ns
flops behind a regional gate                 85%         85.6% (13,898 of 16,230)
===========================================  ==========  ===========

Delays are at the slow corner and the gate enable slack is the worst of
both corners. The partition pins are reached 1.838 to 1.860 ns after the
corner pin, against the 1.8 ns of source latency that the partition was
built for.

Flat timing
-----------

==========  ==========  ==========  ==================================================
session     setup WNS   hold WNS    worst hold path
==========  ==========  ==========  ==================================================
func slow   +1.055 ns   +0.331 ns   inside u_branch2, SOF correlator history
func fast   +2.559 ns   +0.102 ns   inside u_branch0, SOF correlator history
shift slow  +17.411 ns  +0.331 ns   inside u_branch2, SOF correlator history
shift fast  +19.274 ns  +0.080 ns   ``carrier[0].u_fifo.head[22]`` to ``fec0_data[22]``
==========  ==========  ==========  ==================================================

Paths through the partition ports keep at least 1.448 ns of setup slack
(``u_branch3/sym_index[1]`` into the alignment control of carrier 1) and
0.131 ns of hold. Linked flat, the partition is a little tighter than on its
own, where the trunk ahead of its clock pin is an ideal latency:

=====================================  =================  ==========
figure                                 partition alone    flat
=====================================  =================  ==========
setup WNS, func, slow                  +1.125 ns (r04)    +1.055 ns
hold WNS, func, fast                   +0.062 ns (r04)    +0.102 ns
=====================================  =================  ==========

The parasitics leave 64 drivers unannotated, which are the ``A_DOUT`` pins of
the two FIFO SRAMs. Those pins drive no net.

Hand-off views
--------------

``make views-top`` wrote the top's LEF, its Liberty at the slow, typical and
fast corners, its netlist, its parasitics at the three corners and the
constraints of both modes in five sessions and 30 s. The Liberty writer
warned that it leaves out exceptions given with an end point, which in the
functional constraints are the bounds between the three clocks. Every port
is registered in its own clock domain, so no port arc should cross such a
bound, but the views were not checked arc by arc. ``make handoff``
collected 24 files with their checksums (299 MB). Read back, the block's
GDS holds four ``demod_branch`` cells, eight single-port and two two-port
SRAMs in an outline of 3,725.76 um by 1,447.74 um.

IR drop
-------

The static drop of the partition and of the top, each from its own whole
sign-off on these databases, add up per rail to far less than the 3% of the
requirements:

======  =========  ========  ========
rail    partition  top       sum
======  =========  ========  ========
VDD     0.0820%    0.0806%   0.1626%
VSS     0.0848%    0.0798%   0.1646%
======  =========  ========  ========

The top's figure is optimistic. Its sign-off configuration names no feed
points, so the top's grid is fed over every TopMetal1 pin shape, where the
plan feeds it only at the crossings with TopMetal2 straps at a 150 um pitch.
The top drew 149.4 mW in that run.

Not run
-------

The two sign-off runs of ``make signoff-all`` were not run here. The top's
whole sign-off on the same database ended FAIL on the gate-level bench and
on crossings into the scan outputs, with the partition's level open, and
those results belong to other records.
