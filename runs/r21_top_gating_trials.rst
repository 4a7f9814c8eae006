r21: clock gates inferred at the top
====================================

The analysis of release 1.1 (r20) found no flop of the top behind a gate
of synthesis. These trials took release 1.1's RTL and partition views
(r17) and built the top with gating on, to find why synthesis gated
nothing, and how the clock tree should take the new gates. Each trial ran
from a clean worktree of 7056106 with the flow's edits of the trial, with
four or six threads.

Synthesis
---------

With ``-clock_gate sg13g2_slgcp_1`` synthesis reported "no clock gates: no
enable can be taken". The trials changed one thing each:

===========================================================  ======================
trial                                                        inferred gates
===========================================================  ======================
gating only                                                  none
gates that no asynchronous reset reads (an option)           none
gates that the reset shuts (an option)                       none
no exception on the reset pins, and no input delay           none
no reset pins named                                          none
reset synchronizers without their test bypass (trial copy)   172 for 1,282 flops
reset pins as inputs timed to their clocks, no exception     156 for 1,154 flops
the same input delays beside the exception                   none
===========================================================  ======================

Synthesis takes a register's enable only behind a reset that is timed, and
the top's resets reach the flops through the synchronizers' test bypass
from pins that only an exception bounds. The constraints therefore keep a
branch for synthesis alone, in which each reset pin is an input delayed by
0 ns from its own clock, which bounds it about as the exception does. The
layout and the sign-off read the exception as before.

Clock tree
----------

The trunk, taps and regional gates stay as released. Each inferred gate
hangs from the nearest tap like a flop.

====================================================  ===========  =======  =========  ==============================
tree behind an inferred gate                          skew (ns)    insert   own power  result
====================================================  ===========  =======  =========  ==============================
a tree of its own (listed to the tree builder)        0.716 (CTS)  3.163                gated flops 0.4 ns late
none, the gate drives its flops                       0.202 (CTS)  2.872               9 tracks of overflow at 0.60
the same, placement density 0.55                                            36.72 mW   routed, clocks not checked
one buf_4 at the flops' middle                        0.201 (CTS)  2.973    37.39 mW   routed, fanout over 8 at 2 pins
one buf_4, lock-up latches on the gate, nets split    0.334 (CTS)  3.129                fanout met
====================================================  ===========  =======  =========  ==============================

A gate that drives its flops alone gave 0.73 ns of slew at the slow corner
in the partition's trial (r20), against the sign-off's 150 ps at typical,
so that tree was not taken. Power is the sign-off's, on the routed layout with release 1.1's partitions
counted at 27.08 mW each, less those 108.32 mW. The routed trial with one
buffer a gate passed slack (setup +0.540 ns, hold +0.105 ns), power and
clocks, and failed electrical on two fanouts: the tree builder left ten
loads on clock_tap_4, and a gate drove a scan lock-up latch besides its
eight flops, so its buffer had nine.

Three more rounds on release 1.2's RTL (the alignment buffers' capture
loads, 188 gates) settled the flow. With the lock-up latches left on the
gate itself, the whole sign-off of the top failed clocks: 17 clock pins saw
up to 449 ps of slew at the typical corner against 150 ps, the latches on
the bare gate output. With a buf_2 of their own, 16 flops behind two gates
of ``core_shadow.status``, whose flops stand far apart, still saw 193 ps
behind their buf_4. The flow now gives each latch its own buffer, and after
the tree takes every buffer behind an inferred gate whose loads see more
than 0.15 ns at the slow corner to the next size, on the nearest free site
(ten of them went up a size). Any clock net over eight loads is split with
a buf_8. The first try of the resizing left the larger cells where they
stood, one of them over a blockage, and the fill stage's placement check
stopped it.

The placement density of the top dropped from 0.60 to 0.55, because the
first routed trial left 9 tracks of overflow in the clear row at two places
(x 2,175 to 2,333 um and x 3,701 to 3,715 um, y 547 to 605 um). With the
buffers behind the gates one horizontal track was still short at x 2,326
to 2,333 um, y 590 to 598 um, under partition 2's gate, and Metal3's
global-route adjustment went from 0.5 to 0.45.

Not done here: the trials ran release 1.1's RTL, so they carry none of the
load conditions of release 1.2, and no trial ran the whole sign-off.
