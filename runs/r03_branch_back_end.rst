r03: partition back end and its first sign-off
==============================================

The partition was taken from its placement to GDS by the new stages: the
clock tree from the pin at the middle of the south edge, repair at the slow
and fast corners, global and detailed routing on Metal2 to Metal4, an ECO
round on the extracted wires, plain fill, and the final DEF streamed to GDS
by KLayout. The stages from floorplan to views took 68 s with 8 threads.

==========  ===========  ==========  ===  ===============  ========  ==============
stage       utilization  setup WNS   TNS  hold             overflow  router markers
==========  ===========  ==========  ===  ===============  ========  ==============
3_place     55.3%        +1.328 ns   0    +0.202 (ideal)
4_cts       57.1%        +1.291 ns   0    +0.053 ns
5_1_grt     57.1%        +1.080 ns   0    +0.053 ns        0
5_2_route   57.1%        +1.149 ns   0    +0.040 ns                  0
6_final     57.1%        +1.149 ns   0    +0.040 ns                  0
==========  ===========  ==========  ===  ===============  ========  ==============

Setup is at the slow corner and hold the worse of the slow and fast
corners, both on estimated wires up to global route and on extracted wires
from detailed route on. The whole sign-off of this layout (commit 2543692)
failed on three checks, while routing, antennas, the grid, IR drop, DRC,
LVS and all 42 slack items passed (setup +1.254 ns, hold +0.016 ns)::

    FAIL  electrical   18 of 19 items passed, 101 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    FAIL  mutants      1 of 2 items passed, 823 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for demod_branch: run once with --record, and commit it

The scan stitch puts a buffer behind each scan input, but the setup repair
of the placement stage took all four out again, so that each scan input
drove the SCD pin of its first flop directly. Sign-off named scan_in[3],
whose net also carries an antenna diode from global route. The scan port
buffers are now kept from the repairs (commit d8df158), and
``signoff run --only electrical`` then passed 19 of 19 items.

The surviving mutants belong to the partition bench, and the row
``demod_branch:mutants:all`` stands in the pending list. The run was made
without ``--record``, so the record check had nothing to compare with. r04
is the recorded run on the mended layout.

=========================  ================  ================
                           before (2543692)  after (d8df158)
=========================  ================  ================
ports without a buffer     1 (scan_in[3])    0
sign-off setup WNS         +1.254 ns         +1.125 ns
sign-off hold              +0.016 ns         +0.029 ns
cell area                  416,470 um2       415,251 um2
signal wire                771,030 um        762,362 um
=========================  ================  ================

Metal density was not checked, because the configuration does not ask for
it.
