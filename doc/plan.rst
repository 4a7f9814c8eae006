Implementation plan
===================

Sicuani-DEMOD is hardened as a top level (``sicuani_demod``) that holds four
placed copies of one hardened partition (``demod_branch``, instances
``u_branch0`` to ``u_branch3``) and ten SRAMs, in IHP SG13G2 at 115 MHz. Each
size and budget below is derived from the function and the PDK. Figures
marked (est.) are estimates, and the others name the run that measured them.

Levels and sizes
----------------

=================  ==========================  ============  ============  ===================
level              planned cells (estimate)    measured      registers     run
=================  ==========================  ============  ============  ===================
``demod_branch``   16,000                      20,647        3,165         r23
``sicuani_demod``  12,000 (own cells)          16,009        3,607         r23
=================  ==========================  ============  ============  ===================

Cells are logic cells without buffers at the slow corner, as the size check
counts them. The first synthesis replaced the estimates: each partition plans
21,500 cells and the top 17,500, about 104,000 in all with the partitions,
against the requirements' estimate of 76,000. The difference lies in the
units, not in a single cause. The two Farrow rails need their own multipliers
because a strobe can come in every cycle (7,500 cells against 5,000), the SOF
correlator holds a 26-symbol history of 702 bits and a serial PLS decoder
(10,900 against 3,500), and the top's alignment control implements the
pairing, provisional-frame and removal rules exactly (3,500 per carrier). The
closing run of release 1.1 counted 103,039 logic cells over both levels
(r11). Release 1.2 synthesizes the partition at high effort (20,647 cells,
21,385 before) and the top with inferred clock gates (16,009 cells), 98,597
in all (r23).

``LAGS`` was set from the first synthesis to the allowed value nearest
16,000 cells. With 13 lanes the partition came to 21,448 cells and with 26 to
21,595, so ``LAGS`` is 13, and each symbol's SOF sum takes two cycles.

The value 52 is built and tested but not used. It adds a second
differential multiplier pair, a 702-bit history and a set of 26 lanes, which
form the SOF metric on the mid-point interpolants in the same cycle as the
on-time one. While the tracker searches, a mid-point hit without an
on-time hit drops one on-time strobe, so that the mid-points become the
symbols (the specification, section SOF correlator and frame tracker). This
recovers a timing phase that sits about half a symbol off before the loop
has pulled in, and the frame is then found at its next SOF. Starting the
frame at the slip itself would need the coherent reference and the PLS
slicer on the mid-point stream as well, and is not done. Synthesized at 52,
the partition comes to 26,774 logic cells and 4,072 registers against
21,385 and 3,165 at 13, with an estimated 0.11 ns of slack. The logic of 52
sits under generate conditions, so the partition at 13 synthesizes to the
same netlist as before it was added.

Floorplan
---------

The partition's outline followed from its cell area at 58% utilization
when the RTL froze. The synthesized partition held 345,182 um2 of cells,
the swap to scan flops added 45,941 um2, and 8% was kept for the clock tree
and timing repair, so the core needed 730,000 um2. Since release 1.2 the
outline is fixed at those 217 rows of 1,852 sites, because the top's
floorplan and the die area are built on it, and a later netlist must fit
it. At a near-square aspect this is 888.96 x 820.26 um of core
in 0.48 um sites and 3.78 um rows, and 896.64 x 827.82 um with its margin.
The ADC pins are on the north edge, spread over its middle half, and every
other pin is on the south edge with the clock pin at its middle.

The top places the four partitions in a row along the north edge in branch
order from west to east, in the same orientation, with 29.76 um channels
between them (the largest multiple of the 0.48 um track pitch under the
30 um limit). An 18.9 um margin above the partitions holds the ADC port
buffers. Below the row lies the strip:

* a clear row of 40 um under the partitions for the trunk's arms, the
  regional gates with their enable flops and the partitions' pin escapes
* from west to east the buffer stack of branch 0, combiner 0, the stack of
  branch 1, the APB registers and the trunk's middle, the stack of branch 2,
  combiner 1, the stack of branch 3, and the FIFO stack at the east edge
  beside the LDPC ports

A buffer stack is two 416.64 x 191.34 um single-port SRAMs with the lower
one mirrored, so that both pin edges face a 100 um channel that holds the
buffer's control and capture flops: 2 x 191.34 + 100 = 482.7 um. The FIFO
stack of two 685.49 x 219.77 um two-port SRAMs is 539.5 um high, so the strip
needs 540 um plus the clear row, about 600 um with margins. The outline is
3,725.76 x 1,447.74 um, 2.57 to 1, fixed from the partition's measured
area.

The stacks stand on the south edge of the core, which leaves a band of
free rows between their tops and the clear row. With the stacks' tops
against the clear row, its 40 um were the only way east and west under the
partitions, because an SRAM leaves little routing across its area, and the
first global route overflowed there (run top_congestion). SRAM halos are
20 um. The channels between partitions are blocked for cells, the clear row
is blocked softly, so that mainly the clock structure and buffers go there,
and over the FIFO stack it is blocked but for a 120 um window at partition
3's clock pin.

SRAM read path
--------------

The SRAMs' clock-to-output at the slow corner is 6.45 ns (single-port) and
6.62 ns (two-port). With the 5% late derate a single-port read arrives at
6.77 ns, against 8.695 ns less 0.25 ns of uncertainty and about 0.1 ns of
setup, which leaves about 1.5 ns for the wire and the skew between the
macro's clock pin and its capture flops. The capture flops therefore sit
against the macro's data pins with no logic between, and the FIFO's read
data is registered before the ``fec{c}_data`` ports, because 6.62 ns plus the
5.0 ns output delay exceeds the 10 ns period of ``clk_fec``.

Clock structure
---------------

The clock enters at the southwest corner. A trunk of the PDK's largest
buffers at a fixed pitch runs east in the clear row to the point where an H
splits, one arm to the channel between partitions 0 and 1 and one to the
channel between 2 and 3, then to the four partition clock pins. The split is
placed where the arms come out equal in length and delay, not at the
geometric middle, because the FIFO stack pushes the east stacks west. Trunk
wires use Metal5 and TopMetal1 at double width and spacing. The top's own
sinks hang from taps on the arms, with leaf trees balanced to the partitions'
flops.

Seven regional gates (``sg13g2_slgcp_1`` behind ``clock_gate``) sit on the
trunk: one at each partition clock pin, enabled while its carrier runs, one
per combiner, open while a read is requested or a stage holds a valid
symbol, and one for the four alignment buffers, open for a write, a waiting
write and a read with its capture edge. Each enable comes from a flop beside
its gate, clocked at leaf latency from an ungated tap, whose input is
computed from state registered one edge earlier. The gate is clocked 1.5 to
2.2 ns (est.) before that flop, so the short enable path has about 5 ns of
slack, and the latch in the gate takes the enable while its clock is high
without a glitch. Every enable flop resets to open, so that while the core
is in reset the flops behind the gates are clocked with their reset
asserted. The gates take their own enables from the first edge after the
reset synchronizer releases.

The trunk is built by script (run top_clock_trunk): a root buffer north of
the corner pin, ``sg13g2_buf_16`` buffers at 463.2 um (half the partition
pitch) along the clear row to the split at x = 1,862.9 um, two arms of
926.4 um to the channel points, and 463.2 um from each to its partition
gates, so the four arms are equal without padding. Each region is then
padded with small buffers behind its gate, or ahead of its tap, up to the
latest mean arrival, with each partition counted with its own tree from its
timing view. The test clock multiplexers are fed from the trunk, so that in
shift the FIFO read sides and APB registers are clocked with the rest.

=================================================  ===========  ============  ========
budget at the slow corner                          plan (est.)  measured      limit
=================================================  ===========  ============  ========
partition clock pin, from the corner pin           1.8 ns       2.67-2.70 ns
tree inside a partition                            1.2 ns       0.92-1.07 ns
insertion delay, corner pin to any clock pin       3.0 ns       3.778 ns      5.0 ns
spread of the four partition pin arrivals          0.1 ns       0.034 ns      0.3 ns
skew inside a partition                            0.3 ns       0.152 ns      0.5 ns
skew across the block                              0.6 ns       0.364 ns      0.8 ns
enable path slack, gate flop to gate (slow)        5 ns         3.665 ns      0 ns
enable hold slack (fast)                                        0.983 ns      0 ns
flops behind a regional gate                       86%          85.49%        85%
=================================================  ===========  ============  ========

The measured column comes from the project's clock report on the final
layouts of both levels with extracted wires (run r23), with the partitions'
flops timed as the top's arrival at each partition pin plus the partition's
own tree. Release 1.2 reaches everything about 0.46 ns later than release
1.1 (3.314 ns), because the top's regions with inferred gates are padded to
a later mean.

Flops outside the regional gates are the APB registers with their
``clk_core`` shadow, the FIFO read sides, the alignment control, the
synchronizers, the reset synchronizers, the carrier sequencers and the gate
enable flops: 2,361 of the top's 3,599 flops. With four partitions of 3,165
flops behind their gates and 1,238 more behind the combiner and buffer gates,
85.5% of all flops are gated (r11), just above the limit, so every flop
added outside the gates must be counted against it. The spare cells add
22 flops to each partition, behind its gate, and 22 to the top, 7 of them
behind a combiner or buffer gate, which leaves the share at 85.49% (r23).
Gates that synthesis infers are not regional gates and do not count.

In shift, every gate is held open through its test enable, and the FIFO
read sides and the APB registers are clocked from ``clk_core`` through two
clock multiplexers. The reset synchronizers pass their pins in scan mode.
Chains are stitched by location, with a lock-up latch wherever a chain moves
between ungated, gated and multiplexed flops.

Timing budgets at the boundaries
--------------------------------

Every partition input and output is registered inside it. The partition's
constraints give its clock pin the source latency that the top puts in
front of it (1.8 ns, est., until the top's tree is measured), so that hold
and setup across the boundary show at the partition's own level. The ADC
inputs take their stated 3.75 ns as both minimum and maximum. Configuration
and reset from the top take 40% of the period outside the partition, and
symbols and status leave 60% of it outside, because those nets cross a
channel to reach the buffer stacks. Flat timing across the hierarchy checks
these budgets once both levels are routed.

Power
-----

Power is measured by the sign-off at the typical corner on each level's
workload, as the integration notes describe. Release 1.1 measured 27.08 mW
for a partition and 42.28 mW for the top's own cells and SRAMs (r17).
Release 1.2 sets goals of 23.0 mW and 38.0 mW in each level's own sign-off
configuration. Registers and the clock tree take three quarters of the
partition and over half of the top, and symbols arrive at most every second
cycle, so the budget goes to clocking registers only when they load:

================================================  ============  ============  ============  ============
lever                                             partition     partition     top           top
                                                  estimate      measured      estimate      measured
================================================  ============  ============  ============  ============
load conditions on registers clocked every cycle  1.2 mW        0.16-0.30     1.5 mW        with the gates
clock gates inferred at the top                                               3.5-4.5 mW    5.79 mW
synthesis at high effort                                        0.22 mW
================================================  ============  ============  ============  ============

The estimates come from the analysis of release 1.1 (run r20), the
measurements from the trials (r21, r22) and the closing run (r23). At the
top, the alignment buffers' capture loads and the inferred gates were
measured together: the top's own cells and SRAMs fell from 42.28 to
36.49 mW. In the partition, load conditions saved 0.16 to 0.30 mW, because
the tree puts a chain of inverters behind every new gate, and took the
utilization to 57.77 to 58.04%, so the partition keeps release 1.1's RTL
and ends at 26.86 mW against its goal of 23.0 mW. The correlator's shift
registers and the interpolator's datapath are busy in every symbol or
sample by their function, and hold most of the partition's idle clocking.
The partition keeps its clock tree: four other trees were either dearer or
broke the 150 ps limit on clock slew. The trunk costs under 1 mW and is
left as it is, and each SRAM already asserts its chip enable only for an
access.

A register gets a load condition only where the unit's ports stay equal in
every cycle from reset, which the equivalence checker proves against
release 1.1 unit by unit. Synthesis replaces each enable of eight flops or
more by a gate (``sg13g2_slgcp_1``) beside its flops, whose test enable is
joined to ``scan_en``. The top's synthesis sees its reset pins as inputs
timed to their own clocks, because it gates no enable behind a reset that
only an exception constrains; the layout and the sign-off keep the
exception. Inferred gates are not regional gates, and the share of flops
behind a regional gate does not count them.

Power grid and IR drop
----------------------

In this PDK Metal1 and Metal5 both run east-west, so the partition's grid
joins its Metal1 followpins to Metal5 straps (4 um every 45.36 um, its supply
pins) through Metal4 straps (1.6 um every 80 um, about 4% of Metal4). The
partition's signals use Metal1 to Metal4. The top's grid has TopMetal1 straps
(2.2 um every 75.6 um) running north to south over the whole block, joined
to the partitions' Metal5 and to Metal5 straps over the SRAMs (2 um every
20.16 um), whose supply pins are on Metal4. TopMetal2 is left to the chip.

The 3% static drop is shared as 1.5% inside a partition and 1.5% in the top,
because the drops of the two levels add. The top's analysis is fed at the
crossings of its TopMetal1 straps with an assumed chip grid of TopMetal2
straps at a 150 um pitch, as stated in the integration notes.

Spare cells
-----------

Both levels hold spare cells, so that a late change of function can go in
through the metal layers alone. They are placed in a stage of their own
after global placement and before the clock tree, about 1.5% of each
level's placed cells, in clusters of 15:

==================  ======================  =====
kind                cell                    count
==================  ======================  =====
inverter            ``sg13g2_inv_1``        3
NAND2               ``sg13g2_nand2_1``      2
NOR2                ``sg13g2_nor2_1``       2
AOI                 ``sg13g2_a21oi_1``      1
AOI                 ``sg13g2_a22oi_1``      1
OAI                 ``sg13g2_o21ai_1``      1
XOR2                ``sg13g2_xor2_1``       1
MUX2                ``sg13g2_mux2_1``       1
buffer              ``sg13g2_buf_2``        1
buffer              ``sg13g2_buf_4``        1
scan flop, reset    ``sg13g2_sdfrbpq_1``    1
==================  ======================  =====

The kinds follow the netlists' own mix. In the partition, inverters,
NAND, NOR and OAI cells are each about a tenth of the cells, AOI cells a
fifth, XOR and XNOR 15%, and flops 13.5%, and nearly all of them are of the
smallest drive. An XNOR is an XOR and an inverter. Each cluster holds one
flop, because a spare flop also takes a share of the clock tree and the
partition must stay within its 58% utilization.

The clusters follow the placed logic. The placed cell area is cut in
halves along the longer side, again and again, each half receiving
clusters in proportion to its area, and each cluster stands on the
occupied 20 um bin nearest the middle of its part. The partition gets 23
clusters spread over its core, and the top 23, all in the strip, beside the
alignment units, combiners, APB registers, shadow, FIFOs and buffers'
capture in proportion to their cells. Every input is tied low through an
``sg13g2_tielo`` cell of at most eight loads, which is the PDK's fanout
limit. Outputs are open, and the gates and tie cells are kept from the
repairs.

A spare flop takes the clock and the reset of the nearest functional flop
that hangs on an ungated clock (the partition's clock, or the clock of a
region at the top) and whose reset comes from logic or the partition's
synchronized reset port, and it is placed beside that flop. The tree
builder then reaches it within that flop's sink cluster. An ECO that takes
it connects only D and Q, and it keeps scan enable and scan data tied low,
so a register added by an ECO is not on a scan chain. The partition's
tree had 903 buffers without spares. With the spare flops at the clusters'
middles it grew to 1,215 and took the partition past 58%, and beside their
functional flops it grows to 1,025 (run r13). In the clock figures of the
closing run of release 1.1 the cost is small: the share of flops behind a
regional gate stays at 85.48%, since the partitions' spares are behind
their partitions' gates and 17 of the top's 23 are not, and the skew inside
a partition is 0.192 ns against 0.176 ns without spares (r17). Release 1.2
holds 22 clusters at each level (330 spares) and the partition's
utilization with spares is 56.86% (r23).

A metal-only ECO starts from a level's released routed database and a
list of edits that connect spares into named nets and disconnect pins. It
reroutes only the nets it touches, and has a sign-off configuration of its
own whose frozen table holds the base layers, pins, pin order and outline
to the release. A change of function is first made in the RTL and
synthesized, and its new logic is then mapped by hand onto the spares
nearest the change, as the integration notes describe.
