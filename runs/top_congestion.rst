top_congestion: overflow of the top's global route
===================================================

The first placement of the top (r02) left 29 overflowed gcell edges in the
global-route estimate, 13 of them on Metal3, 7 on Metal5 and 9 on
TopMetal1. The congestion report put almost all of them in the clear row
between x = 2,556 and 2,635 um, just above the west end of the stack of
branch 3, and a few more over the stack tops::

    violation type: Horizontal congestion
        srcs: net:_00440_ ... net:u_core_shadow.shadow\[83\] ...
        comment: capacity:19 usage:21 congestion:2
        bbox = (2556.0000, 561.6000) - (2563.2000, 568.8000) on Layer -

The nets through those edges were the symbol and estimate outputs of
partition 2, whose pins sit at the east end of its south edge right over
that stack, the configuration nets from the shadow registers to partitions 2
and 3, and the outputs of partition 3 on their way west to the alignment
control of carrier 1. With the stacks' tops at the clear row, the 40 um of
that row were the only way east and west under the partitions, since an
SRAM leaves only Metal5 across its area and barely any vertical layer to
reach it.

Two tries that kept ordinary cells out of the clear row did not help. An
exclusive region over the whole clear row pushed the repair buffers to the
columns at the die's ends and overflowed 135 edges there, and a region over
the clear row above the stacks alone still overflowed 21 edges in the same
place, so the cells were not the cause.

The stacks now stand on the south edge of the core, which moves the band of
free rows that lay under them up between their tops and the clear row, and
the overflow went to none. Three smaller faults showed once that was so,
each on a single edge:

* The cut of the rows around the partitions took the rows of the north
  margin as well, so the ADC port buffers of branches 1 and 2 were placed in
  the clear row and their nets ran down across the partitions and back. The
  margin's rows above the one against the partitions are now laid again.
* Three read-side capture flops of the FIFO landed in the clear row above
  the FIFO stack, whose halo reaches the clear row, and crowded the corner
  of partition 3. That part of the clear row is blocked but for a 120 um
  window at the partition's clock pin.
* TopMetal1 over an SRAM's top edge had a capacity of one track a gcell
  after the 15% cut, though two fit, and it is the only vertical way there.
  TopMetal1 now keeps its whole capacity, and the global route also gets up
  to 100 rounds for its overflow.

=====================================================  ==============  =====================
layout                                                 overflow        setup WNS at placement
=====================================================  ==============  =====================
stacks at the clear row (r02)                          29 edges        +0.235 ns
exclusive region over the whole clear row              135 edges
exclusive region over the clear row above the stacks   21 edges        +0.270 ns
stacks on the south edge                               0               +0.980 ns
north rows laid again, FIFO corner blocked             1 edge
TopMetal1 at its whole capacity (commit 2a28b87)       0               +1.074 ns
=====================================================  ==============  =====================

The last row is the layout that went on to the clock tree and routing
(top_routed). The floorplan check still passes on it. The plan's
description of the strip, with the stacks' tops at the clear row, no longer
holds and is not yet changed.
