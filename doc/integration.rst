Integration notes
=================

Sicuani-DEMOD is delivered as one hard block, ``sicuani_demod``, which
contains four copies of the hard partition ``demod_branch``. The chip sees
only the top level. This chapter lists what the chip needs from the block
and what the block assumes of the chip.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. Nothing there is committed, because each view is
generated from the committed sources. The views of both levels are written
from their final databases, each corner's timing view in a session of its
own, so that no other corner's delays reach it. ``SHA256SUMS`` holds a
checksum of every file.

==============================  ==============================================================
file                            content
==============================  ==============================================================
``sicuani_demod.gds``           layout of the block with the four partitions and the ten SRAMs merged in
``sicuani_demod.lef``           abstract of the block, pins on their edges, supply pins and obstructions up to TopMetal1
``sicuani_demod_slow.lib``      timing view of the block at the slow corner (1.08 V, 125 C)
``sicuani_demod_typ.lib``       timing view at the typical corner (1.2 V, 25 C)
``sicuani_demod_fast.lib``      timing view at the fast corner (1.32 V, -40 C)
``sicuani_demod.v``             netlist of the block after routing, with scan and without fill cells
``sicuani_demod_CORNER.spef``   parasitics of the block's own nets at each of the three corners
``sicuani_demod.func.sdc``      constraints of the functional mode as they resolve on the final layout
``sicuani_demod.shift.sdc``     constraints of scan shift as they resolve on the final layout
``sicuani_demod_clock.txt``     clock report: insertion delay and skew per region, partition pin arrivals, gate enable slack and the gated share
``demod_branch.gds``            layout of the partition, as it is merged into the block
``demod_branch.lef``            abstract of the partition
``demod_branch_CORNER.lib``     timing views of the partition at the three corners
``demod_branch.v``              netlist of the partition after routing
``demod_branch_CORNER.spef``    parasitics of the partition's nets at the three corners
``demod_branch.func.sdc``       constraints of the partition in the functional mode
``demod_branch.shift.sdc``      constraints of the partition in scan shift
==============================  ==============================================================

The timing views cover the functional mode with ``scan_en`` left free, so
the scan ports have arcs as well. In the written constraints each port delay
counts from a named register clock pin, which stands for the mean clock
arrival at the slow corner. The block's netlist instantiates the partition
as ``demod_branch``, so flat timing at the chip level links both netlists
and reads the partition's parasitics once for each instance (``u_branch0``
to ``u_branch3``).

Placement at the chip
---------------------

The block's long side runs east to west. Its pins are placed for this
orientation: the ADC groups on the north edge, each above its partition;
the LDPC interface of both carriers with ``clk_fec`` and ``rst_fec_n`` on the
east edge beside the FIFOs; the APB interface with ``clk_apb``, ``rst_apb_n``
and ``rst_core_n`` on the south edge near its middle; the test ports on the
west half of the south edge; and ``clk_core`` on the south edge at the
southwest corner. The block may be mirrored about its vertical axis only if
the chip's ADC and LDPC routes allow it; it is signed off as drawn.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its
grid ends in TopMetal1 straps running north to south over the whole block,
and TopMetal2 is left free for the chip's grid. The block's static IR
analysis assumes that the chip feeds every TopMetal1 strap from TopMetal2
straps at a 150 um pitch or finer, with vias at each crossing. The 3% drop
limit is shared as 1.5% in the top level and 1.5% in a partition, so the
chip's grid must hold its own drop to the block's TopMetal2 crossings
separately.

Clocks and resets
-----------------

``clk_core`` must reach the block's corner pin from the chip's clock divider
with no further balancing: the block's own tree takes it from there to every
flop and SRAM, and its insertion delay is given in the clock report. The
chip must balance its other sinks of ``clk_core`` against that insertion
delay if they exchange data with the block; the ADC interface is timed
against the block's pin. ``clk_fec`` and ``clk_apb`` are asynchronous to
``clk_core`` and to each other. Each reset may be asserted and released at
any time; the block synchronizes every release itself.

Interface timing
----------------

The block's SDC states the budgets that the chip must meet at the block's
pins: ADC inputs 3.75 ns after ``clk_core``, LDPC outputs 5.0 ns and input
4.5 ns on ``clk_fec``, APB inputs and outputs 9.0 ns on ``clk_apb``. Inputs
take the budget as both minimum and maximum delay, and outputs take 0 ns as
their minimum.

Test
----

Scan shift runs at 25 MHz on ``clk_core`` with ``scan_mode`` and ``scan_en``
at 1. There are 20 chains of at most 1,000 flops. Chains 0 to 15 run
through the partitions (four each) and 16 to 19 through the top's own logic.
Every regional clock gate is held open in shift, and the ``clk_fec`` and
``clk_apb`` flops are clocked from ``clk_core`` through the block's clock
multiplexers, so the chip needs no other test clock. In functional use both
test inputs must be tied to 0.

Software
--------

The host writes a carrier's configuration (NCO_STEP to SCRAMBLE_SEED) while
the carrier is off and then sets its CONTROL bit. The scrambling code is
given as the start state of the x register: for code n the host steps the
x sequence of the standard n times from its initial state and writes bits
x(n) to x(n + 17). The LDPC decoder must drop a frame that ends without its
last flag, which happens when every branch of a carrier loses lock in mid-
frame or the carrier is turned off.
