r06: whole sign-off of the rebuilt top and the project's checks
===============================================================

The top was synthesized again and rebuilt from its floorplan after three
RTL changes (every regional gate open while the core is in reset, the
six-cycle lock delay in the alignment control, and the NCO_STEP reset value)
and after the clock nets of the planned trunk were given names apart from
their buffers. The whole sign-off then ran once with ``--record`` on commit
431e0fa.

The previous whole run, on the layout of commit 540c6ce, had failed three
checks. Its netlist could not be read back, because a trunk buffer and the
net it drove shared a name::

    ERROR: Cannot add cell `\clock_east_arm_0' because a signal with the same
    name was already created

and the same clash left 23 clock nets partly unannotated in parasitics. Its
gatesim failed 24 of 24 items from random start states, because a partition
whose reset is low from power-up behind a closed gate sees no edge to reset
it (design review L-1). Both are fixed, and on the rebuilt top gatesim
passes 24 of 24 and parasitics 3 of 3.

============================  ==================  ==================
figure                        previous layout     rebuilt top
============================  ==================  ==================
checks passed                 27                  28
setup WNS (func, slow)        +1.172 ns           +0.581 ns
hold WNS (worst)              +0.062 ns           +0.113 ns
mutants (all, control)        not run             90%, 75%
coverage (lines, branches)    96.6%, 94.4%        96.9%, 94.5%
IR drop, VDD / VSS            0.081% / 0.080%     0.076% / 0.075%
DRC and LVS                   not reached         clean
============================  ==================  ==================

The only failing check was crossings, on an entry for the scan outputs that
matched no crossing any more: the new stitch ends every chain on a flop of
``clk_core``. With the entry removed, ``--only crossings`` passed 8 of 8.
``levels`` stays open because the partition's own run is open on its
mutants. The IR figures are fed at the crossings of the assumed TopMetal2
chip grid at a 150 um pitch.

The project's checks on the final layouts, run after it with the commands of
``make signoff-all``, all passed:

=====================  ===================================================================
check                  figures
=====================  ===================================================================
scan shift             20 chains through both levels' final netlists, each shifted in as many cycles as it has flops
reset                  RTL, synthesized and final netlists of both levels, no control output unknown
clock report           insertion 3.390 ns (5.0), skew across the block 0.308 ns (0.8), in a partition 0.176 ns (0.5), partition pin spread 0.019 ns (0.3), gate enable setup 3.403 ns and hold 0.816 ns at the fast corner, 85.51% of flops gated (85)
flat timing            func setup +0.528 ns at slow, hold +0.102 ns at fast; shift hold +0.102 ns at fast
floorplan              every item at both levels
=====================  ===================================================================

The gate enable setup slack fell from 5.6 ns to 3.4 ns at the slow corner,
because the enable flops that now reset to open hold the complement and
drive their gates through an inverter, and the gated share fell from 85.63%
to 85.51% with the 24 ungated flops of the lock delay.
