Integration notes
=================

Sicuani-DEMOD is delivered as one hard block, ``sicuani_demod``, of
3,725.76 x 1,447.74 um in IHP SG13G2. It contains four placed copies of the
hard partition ``demod_branch`` (``u_branch0`` to ``u_branch3``) and ten
SRAMs, and runs ``clk_core`` at 115 MHz or, in its 130 MHz grade, at
130 MHz. Both grades are one layout, signed off at each period. The chip
sees only the top level.

The block is not signed off as a whole. In its closing run (r52) the
partition ends OPEN at both grades on its mutant check, which stands as a
tool row of the sign-off's pending list, and at 115 MHz on its power goal
of 23.0 mW (27.17 mW). The top ends OPEN on ``levels``, which follows the
partition's verdict, and at 115 MHz on the block's power goal of 130 mW
(146.96 mW), which counts the partitions at their goal. Release 1.10 lays
the top out again from its RTL on release 1.7's outline, pins, macro
places, power grid and clock trunk, and builds the partitions from
unchanged sources (run r52). Every own check of the project passes on it
(r52). Figures below name the run that measured them (see the run table).
Figures of run r52 come from the closing run of release 1.10, those of
r51 and r49 from release 1.9's layouts, r45 from that of release 1.8, r42 from that of release 1.7, r39 from that of release 1.6,
r31 from that of release 1.4 and r27 from that of release 1.3, each of
which builds both levels from a clean checkout. Figures that a release
did not change keep their older runs.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from their final databases. Nothing there is committed. Each corner's
timing model is written in a session that loads that corner alone, so that
no other corner's delays reach it, and from constraints without driving
cells, whose delay would otherwise be counted into every arc. The models
cover the functional mode with ``scan_en`` left free, so the scan ports
have arcs as well.

===============================  ==================================================================
file                             content
===============================  ==================================================================
``sicuani_demod.gds``            layout of the block with the four partitions and the ten SRAMs merged in, as signed off
``sicuani_demod.lef``            abstract of the block, with obstructions on Metal1 to TopMetal1
``sicuani_demod_CORNER.lib``     timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners
``sicuani_demod.v``              netlist after routing, with scan and without fill cells
``sicuani_demod_CORNER.spef``    parasitics of the block's own nets at each corner
``sicuani_demod.func.sdc``       constraints of the functional mode at 130 MHz, the layout's grade, resolved on the final layout
``sicuani_demod.func_115.sdc``   constraints of the functional mode at 115 MHz, resolved on the same layout
``sicuani_demod.shift.sdc``      constraints of scan shift, resolved on the final layout
``sicuani_demod_clock.txt``      clock report at 130 MHz: insertion delay and skew per region at both corners, partition pin arrivals, gate enable slack and the gated share
``sicuani_demod_clock_115.txt``  the same clock report at 115 MHz, whose gate enables have the longer period
``demod_branch.*``               the same views of the partition, without a clock report
``sicuani_demod_view_check.txt``  the view check: every arc of both levels' timing models against full timing of the routed layouts
``demod_branch_budgets*.txt``    the budget check at 130 and 115 MHz: every partition pin's outside time against its group's budget, from ``make signoff``
``MANIFEST``                     the final database of each view, the commit of the sources, the layout's grade, each level's sign-off runs at both grades with their verdicts and whether they read the same files, and the results of the view and budget checks
``SHA256SUMS``                   checksum of every file
===============================  ==================================================================

The block's netlist instantiates the partition as ``demod_branch``. Flat
timing at the chip links both netlists and reads the partition's parasitics
once for each instance.

``make handoff`` checks the timing models of both levels at every corner
they are written for. Each input's setup and hold arc and each output's
earliest and latest clock-to-output arc is read at the port conditions of
the constraints that the model was written under, and compared with full
timing of the routed netlist and its parasitics under the same
constraints, the partitions linked flat in the block's case. A difference
beyond 0.02 ns, a missing arc or an unparsed line fails. The largest
difference is 1.2 ps in the partition's models and 6.9 ps in the block's,
and the tolerance is about three times the larger. What the models leave
out:

- The clock-to-output tables hold no derate. The block's sign-off applies
  the 5% cell derates to them, and the chip's timer must do the same.
- Exceptions given with an end point are dropped. The resets'
  ``set_max_delay`` becomes a recovery arc against the register clock
  (``rst_core_n``, ``rst_fec_n``, ``rst_apb_n``), and the crossing bounds
  of ``scan_en`` and ``scan_in[18]`` into ``clk_fec`` and ``clk_apb``
  registers become ordinary setup and hold arcs. The crossing arcs are
  stricter than the bounds. The reset arcs fall on the reset
  synchronizers' clears and bypass muxes only, while ``scan_mode`` is low,
  so the chip may time the resets as asynchronous, with the 40 ns minimum
  pulse of the interface description.
- The models are written with ``scan_en`` free, so they hold the shift
  paths as well, and the chip sets the case analysis.
- The partition's models leave out its source latency and every driving
  cell, which the block supplies.
- Clock-pin arcs (minimum period and pulse width) are not compared.

Placement and pins
------------------

The block is signed off in its drawn orientation (R0), with its long side
east to west. The ADC groups are on the north edge, each above its
partition. The LDPC interface of both carriers, with ``clk_fec`` and
``rst_fec_n``, is on the east edge beside the FIFOs. The APB interface,
``clk_apb``, the resets ``rst_apb_n`` and ``rst_core_n`` and the test ports
are on the south edge, and ``clk_core`` is on the south edge at the
southwest corner. Pins on the north and south edges are 0.2 x 0.72 um on
Metal4, and pins on the east edge 0.72 x 0.2 um on Metal3.

The table is generated by ``make pin-table`` (scripts/pin_table.py) from the
top's final DEF. Buses whose bits interleave with another bus (the two
carriers' LDPC words, the APB data) are given by the span of their bits.

..
   generated by scripts/pin_table.py from build/pnr/sicuani_demod/6_final.def

=====  ====================  =========  ======  ==================
edge   pins                  direction  layer   position (um)
=====  ====================  =========  ======  ==================
north  ``adc0_i[11:0]``      input      Metal4  258.24 to 463.68
north  ``adc0_q[11:0]``      input      Metal4  481.92 to 688.32
north  ``adc1_i[11:0]``      input      Metal4  1184.64 to 1390.08
north  ``adc1_q[11:0]``      input      Metal4  1408.32 to 1614.72
north  ``adc2_i[11:0]``      input      Metal4  2111.04 to 2316.48
north  ``adc2_q[11:0]``      input      Metal4  2334.72 to 2541.12
north  ``adc3_i[11:0]``      input      Metal4  3037.44 to 3242.88
north  ``adc3_q[11:0]``      input      Metal4  3261.12 to 3467.52
east   ``fec0_valid``        output     Metal3  249.06
east   ``fec0_ready``        input      Metal3  249.90
east   ``fec0_data[31:0]``   output     Metal3  250.74 to 276.78
east   ``fec1_data[31:0]``   output     Metal3  277.62 to 306.18
east   ``clk_fec``           input      Metal3  294.42
east   ``fec1_ready``        input      Metal3  296.10
east   ``fec1_valid``        output     Metal3  296.94
east   ``rst_fec_n``         input      Metal3  307.02
south  ``clk_core``          input      Metal4  30.24
south  ``scan_in[19:0]``     input      Metal4  60.48 to 1862.40
south  ``scan_out[19:0]``    output     Metal4  248.64 to 1858.56
south  ``apb_paddr[11:0]``   input      Metal4  1286.40 to 1604.16
south  ``apb_pwdata[31:0]``  input      Metal4  1288.32 to 1712.64
south  ``rst_apb_n``         input      Metal4  1504.32
south  ``apb_prdata[31:0]``  output     Metal4  1512.96 to 1590.72
south  ``rst_core_n``        input      Metal4  1521.60
south  ``apb_pwrite``        input      Metal4  1536.96
south  ``apb_psel``          input      Metal4  1539.84
south  ``apb_pslverr``       output     Metal4  1540.80
south  ``apb_penable``       input      Metal4  1546.56
south  ``apb_pready``        output     Metal4  1547.52
south  ``clk_apb``           input      Metal4  1550.40
south  ``scan_mode``         input      Metal4  1846.08
south  ``scan_en``           input      Metal4  1847.04
=====  ====================  =========  ======  ==================

Positions run from west to east on the north and south edges and from south to north on the east and west
edges, measured from the block's southwest corner (3725.76 x 1447.74 um).

Supplies and the chip grid
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are the TopMetal1 straps of its grid, 2.2 um wide, which run
north to south over the whole block at a pitch of 75.6 um for each net,
the two nets alternating. TopMetal2 carries no shape of the block and is
left to the chip's grid.

The block's static IR analysis is fed from an assumed chip grid of
TopMetal2 straps that run east to west across the whole block, at a pitch
of 150 um for each net. ``VDD`` straps lie at y = 37.5 + 150 k um and
``VSS`` straps at y = 112.5 + 150 k um from the block's southwest corner.
Each must be joined by vias to every TopMetal1 strap of its own net that it
crosses, which gives 526 feed points on ``VDD`` and 465 on ``VSS``
(scripts/chip_grid_sources.py writes them from the final DEF). The analysis
takes each crossing as an ideal source, so it assumes no width of the chip's
straps and no drop in them.

==================================  ===============  ===============  ===========  =====
static IR drop, worst rail          115 MHz          130 MHz          limit        run
==================================  ===============  ===============  ===========  =====
partition ``demod_branch``          0.085%           0.096%           1.5%         r45
top ``sicuani_demod``               0.092%           0.094%           1.5%         r45
sum of the two levels               0.18%            0.19%            3%           r45
==================================  ===============  ===============  ===========  =====

The 3% limit is shared between the levels because their drops add. Added
rail by rail, the two levels drop 0.150% on ``VDD`` and 0.177% on ``VSS``
at 115 MHz and 0.169% and 0.190% at 130 MHz (r45). The chip's own drop up to the crossings comes on top of these
figures and must be held within the chip's own budget.

Power
-----

The sign-off measures each level's power on its final netlist, with the
activity of its own workload run in the functional mode and at the typical
corner (1.2 V, 25 C), where cells and SRAMs take the kit's typical Liberty
and wires the parasitics extracted for that corner. The 115 MHz
configurations set no workload, corner or window for power, so the
sign-off takes the bench run named workload, or else the first run, and
counts the activity over the whole run, with ``clk_core`` at 8.696 ns
against the signed-off period of 8.695 ns. The 130 MHz configurations name
the same runs with ``+period_ns=7.692``. Activity comes from a
simulation without cell delays, so glitch power is left out.

=================  ====================================  ====================================  =============  ==================
level              workload run                          other clocks                          window         pins with activity
=================  ====================================  ====================================  =============  ==================
``demod_branch``   ``case=branch_qpsk`` (the first)                                            0 to 730.6 us  100% of 87,949
``sicuani_demod``  ``test=workload,cases=top_workload``  ``clk_fec`` 10 ns, ``clk_apb`` 20 ns  0 to 687.7 us  100% of 87,035
=================  ====================================  ====================================  =============  ==================

The top's workload delivers 57.37 and 57.42 Mbaud on its two carriers. The
breakdown below is printed by scripts/power_breakdown.py from each level's
sign-off report and its power per instance. The clock tree holds every
standard cell that has two or more pins on clock nets of the final DEF
(the tree's buffers and inverters, the clock gates and the top's two clock
multiplexers). Registers are the scan flops and the lock-up latches, and
other logic is every other standard cell. The script fails where these
classes and the sign-off's own clock, sequential, combinational and macro
figures differ by more than 0.1% of the total. In both runs they agree to
within 1 uW.

==========================================  ==============  ==============  ===============  ===============
power at the typical corner (mW)            partition 1.1   partition 1.2   top 1.1          top 1.2
==========================================  ==============  ==============  ===============  ===============
clock tree                                  6.473           6.440           9.650            8.678
registers                                   14.227          14.210          15.629           10.996
other logic                                 6.381           6.212           3.464            3.276
SRAMs                                                                       13.533           13.540
partitions, four                                                            108.321          107.449
total                                       27.080          26.862          150.596          143.939
the top's own cells and SRAMs                                               42.275           36.490
goal                                        23.0                                             38.0 (own)
run                                         r17             r23             r17              r23
==========================================  ==============  ==============  ===============  ===============

Release 1.3 is one layout, closed at 130 MHz, whose repairs add some cells
to both levels. At 115 MHz it takes 1.2% more than release 1.2 in the
partition and 0.7% more in the block, within the 2% that the plan allows
the 115 MHz grade, and the top's own cells and SRAMs take less. Release
1.4 changes the top's FIFO read sides in metal only, and its power moves
by 0.03%. At 130 MHz each level's sign-off measures its power on its own
workload with ``clk_core`` at 7.692 ns; release 1.3's estimate for the top,
163.79 mW, was 0.2% above the 163.43 mW now measured.

==========================================  ===============  ===============  ===============  ===============
power at the typical corner (mW), 1.7       partition 115    partition 130    top 115          top 130
==========================================  ===============  ===============  ===============  ===============
clock tree                                  6.703            7.578            8.988            9.980
registers                                   14.204           16.058           11.132           12.278
other logic                                 6.265            7.082            3.688            4.116
SRAMs                                                                         13.770           15.735
partitions, four                                                              108.686          122.869
total                                       27.171           30.717           146.263          164.978
the top's own cells and SRAMs                                                 37.577           42.109
run                                         r31              r31              r45              r45
==========================================  ===============  ===============  ===============  ===============

==========================================  ===============  ===============
power at the typical corner (mW), 1.10      top 115          top 130
==========================================  ===============  ===============
clock tree                                  9.375            10.438
registers                                   11.132           12.278
other logic                                 3.993            4.454
SRAMs                                       13.772           15.739
partitions, four                            108.686          122.869
total                                       146.957          165.778
the top's own cells and SRAMs               38.271           42.909
run                                         r52              r52
==========================================  ===============  ===============

Against release 1.8, release 1.10's top takes 0.694 mW more of its own at
115 MHz, 0.387 mW in its clock tree and 0.305 mW in other logic, and its
own cells and SRAMs now miss their goal of 38.0 mW by 0.271 mW. The
partitions' figures are those of their unchanged layout.

In release 1.2 the top's synthesis turns the enables of 1,410 of its flops
into 188 clock gates, each beside its flops and driving them through one
buffer, and the alignment buffers load their capture registers only after
a read. Its registers fall by 4.63 mW and its clock tree by 0.97 mW. The
partition's RTL is release 1.1's, and synthesis at high effort takes
0.22 mW off it. ``make power-analysis`` gives the power of each unit, the
share of cycles in which each register group is clocked and changes, each
gate's enable share and each SRAM's enable, read and write shares; run r20
reads release 1.1 with it and r23 compares the releases unit by unit.

In the partition of release 1.2, the clock tree splits into 2.725 mW of
buffers, 2.053 mW of inverters and 1.662 mW in its 279 clock gates. In the
top, 7.933 mW of it is buffers and 0.739 mW its 195 clock gates. The eight
alignment-buffer SRAMs draw 10.10 mW and the two FIFO SRAMs 3.44 mW.

The partition's timing view carries no power data, so the top's own
analysis gives each ``u_branchN`` no power. The sign-off instead counts
each instance with the 26.862 mW of the partition's own sign-off, which was
measured on the partition's workload (``case=branch_qpsk``) and not with
the activity that the top's workload gives the partitions. The top's
143.939 mW is therefore 36.490 mW of its own cells and SRAMs on the top's
workload plus four times the partition's own figure. Its macro figure of
120.989 mW is the SRAMs and the partitions together.

SRAM power rests on the kit's own Liberty of both SRAMs at the typical
corner, whose energy for a clock edge depends on the chip, read and write
enables together. The timer takes those enables as independent signals,
but each wrapper derives the read and write enables from the chip enable,
so an access counts with the product of their shares. At the measured
shares (each alignment SRAM enabled in 39% to 46% of cycles, half of them
reads), the kit's access energies give about 2.0 mW for each alignment SRAM
and 3.9 mW for each FIFO SRAM, about 24 mW in all, against the sign-off's
13.54 mW. Every SRAM already asserts its chip enable only for an access.
All power figures are typical-corner estimates, and the partitions' share
of the top rests on the partition's own workload.

Clocks
------

``clk_core`` enters the block on the south edge, 30.24 um from the
southwest corner. The block's own tree takes it from that pin through a
trunk and seven regional gates to every flop and SRAM, so the chip only
delivers it to the pin. The chip's clock divider tree must balance the
chip's own sinks that exchange data with the block (the ADC interface)
against the block's insertion delay given below, because the ADC budget
counts from the clock's mean arrival at the block's registers, not from
the pin.

=====================================================  ==============  ==============  =====
``clk_core`` from the corner pin (ns)                  slow corner     fast corner     run
=====================================================  ==============  ==============  =====
partition clock pins                                   2.276 to 2.310  0.949 to 0.960  r52
every flop, late arrival                               3.152 to 3.440  1.290 to 1.432  r52
SRAM clock pins, late arrival                          3.196 to 3.272  1.290 to 1.340  r52
skew across the block                                  0.288           0.142           r52
skew inside a partition                                0.195           0.081           r52
=====================================================  ==============  ==============  =====

The tree and its arrivals are the same in both grades, since one layout
serves both; only the periods against which they are judged differ.

The limits are 5.0 ns of insertion delay and 0.8 ns of skew across the
block. The clock report in the hand-off gives the figures region by region.

``clk_fec`` enters on the east edge and clocks only the FIFO read sides and
the LDPC ports, and ``clk_apb`` enters on the south edge and clocks only the
APB registers. Their trees are local: the late arrival at their flops is
0.797 to 0.824 ns for ``clk_fec`` and 1.123 to 1.194 ns for ``clk_apb`` at
the slow corner (r52), and the clock report of the hand-off gives them
region by region.

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself.

Port budgets
------------

The block's SDC states the budget that the chip must meet at each pin.
Where the table gives one figure, it is both the maximum and the minimum
delay. The block assumes an ``sg13g2_buf_4`` driving every
input and a load of 20 fF on every output.

============================================================================  ========  ===============  ===============
ports                                                                         clock     input (ns)       output (ns)
============================================================================  ========  ===============  ===============
``adc{b}_i``, ``adc{b}_q``                                                    clk_core  3.75
``fec{c}_data``, ``fec{c}_valid``                                             clk_fec                    5.0 max, 0 min
``fec{c}_ready``                                                              clk_fec   4.5
``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``  clk_apb   9.0
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                               clk_apb                    9.0 max, 0 min
``scan_mode``, ``scan_en``, ``scan_in``, 115 MHz grade                        clk_core  3.5 max, 0 min
``scan_out``, 115 MHz grade                                                   clk_core                   5.2 max, 0 min
``scan_mode``, ``scan_en``, ``scan_in``, 130 MHz grade                        clk_core  3.0 max, 0 min
``scan_out``, 130 MHz grade                                                   clk_core                   4.6 max, 0 min
other inputs, shift mode                                                      scan_clk  16.0 max, 0 min
outputs, shift mode                                                           scan_clk                   16.0 max, 0 min
============================================================================  ========  ===============  ===============

Every budget is referenced to the clock's mean arrival at the block's own
registers, not to the clock pin. The mean is taken over every rising-edge
register of that clock outside the partitions and SRAMs, each counted midway
between its early and late arrival. The hand-off SDC names one register
clock pin for each clock (``-reference_pin``) whose arrival lies within
2 ps of that mean at every corner, so it reads in any timer without the
sign-off's own scripts. The means on the final layout are given below.

===========  ==========  ============  ==========
clock        slow (ns)   typical (ns)  fast (ns)
===========  ==========  ============  ==========
clk_core     3.193       2.030         1.388
clk_fec      0.854       0.537         0.359
clk_apb      0.977       0.611         0.407
scan_clk     3.185       2.022         1.382
===========  ==========  ============  ==========

The sign-off measured these means on the final layout of r45, and they are
the same in both grades. At the slow corner an ADC sample must therefore
reach its pin 3.75 ns after the ``clk_core`` edge reaches the block's
registers, which is about 6.94 ns after the edge at the corner pin.

In shift, ``scan_mode`` is held at 1, and every other input, ``scan_en``
and the resets included, is timed on ``scan_clk``, so that the change of
``scan_en`` between shift and capture reaches every scan enable within the
budget. In the functional mode the resets ``rst_core_n``, ``rst_fec_n`` and
``rst_apb_n`` are asserted asynchronously. Their paths are bounded to one
``clk_core`` period (8.695 or 7.692 ns) without clock latency, and their
hold is not checked, because each domain releases its reset through its own
synchronizer.

The partition's SDC gives its clock pin a source latency of 1.8 ns, the
estimate of the top's trunk and gate from the plan. The top's measured
arrival at the partition clock pins is given under Clocks. Each of the
partition's port groups has a minimum and a maximum budget at each grade,
counted from the mean clock arrival at its own registers, which hold the
top's measured outside time with a margin and leave the partition its
inside time (plan, port budgets of release 1.5):

=======================================  =============  =============
partition ports                          115 MHz (ns)   130 MHz (ns)
=======================================  =============  =============
``adc_i``, ``adc_q``                     3.40 to 4.95   3.40 to 4.95
``cfg_*``                                0.00 to 4.50   0.00 to 4.50
``rst_core_n``                           0.20 to 3.30   0.20 to 3.30
``scan_mode``, ``scan_en``, ``scan_in``  -0.04 to 5.70  -0.04 to 5.20
``sym_*``                                0.05 to 6.05   0.05 to 6.05
``snr_*``, ``sts_*``                     -0.07 to 7.25  -0.07 to 6.70
``scan_out``                             -0.05 to 7.25  -0.05 to 6.65
inputs, shift mode                       -0.03 to 19.25 -0.03 to 19.25
outputs, shift mode                      0.00 to 17.95  0.00 to 17.95
=======================================  =============  =============

``make signoff`` checks them at both grades after flat timing. For every
partition pin it takes the time outside as the budget that would give the
partition's own timing the slack that flat timing shows at that pin, in
both modes at the slow and fast corners, and fails on any time beyond its
group's budget. A pin that a block port feeds counts from the worse of the
block's own reference register and the one that flat timing picks. The
status group at 130 MHz and the minimums of the test and shift inputs hold
the released layouts without the margin that the plan derives, so a
partition that is rebuilt or changed must pass the block's timing and flat
timing again, not only its own sign-off and the budget check.

Speed grades
------------

The block is one layout in two grades. The 115 MHz grade runs ``clk_core``
at 8.695 ns and the 130 MHz grade at 7.692 ns, for a 130 MS/s ADC. The
layout is closed at 7.692 ns and signed off at both periods
(``demod_branch`` and ``sicuani_demod`` at 115 MHz, ``demod_branch_130``
and ``sicuani_demod_130`` at 130 MHz), and every other clock, port budget,
pin and view is the same in both. The hand-off carries the functional
constraints and the clock report of each grade.

The grades differ in what the chip must give the block:

- ``clk_core`` from the same divider at the grade's period.
- ``clk_apb`` at 22.6 MHz or more in the 115 MHz grade and 25.9 MHz or more
  in the 130 MHz grade, for the first configuration copy after a core reset
  (see the interface).
- A decoder that keeps up with the combiner. The combiner writes a
  carrier's FIFO at most once in two ``clk_core`` cycles, 57.5 M words/s at
  115 MHz and 65.0 M words/s at 130 MHz, and nearly that through every
  frame (0.47 to 0.49 words a cycle on the locked workload). The FIFO
  serves one word at each ``clk_fec`` edge at which the decoder is ready,
  and holds 514 words. The table gives what the FIFO unit bench measured
  with the combiner's pattern written without pause for 100,000 words and
  a decoder ready at random (its ``ready_share`` and ``longest_stall``
  cases, ``make unit``, recorded in run r30).

  ===========================================  ===================  ===================
  decoder                                      115 MHz              130 MHz
  ===========================================  ===================  ===================
  share of ready cycles that balances writes   57.5%                65.0%
  lowest share run with no drop                60% (37 words held)  70% (25 words held)
  share that drops                             55%                  60%; 65% held 236
                                                                    words and is only
                                                                    the balance point
  longest stall from an empty FIFO, no drop    8.90 us              7.87 us
  the locked bench's decoder (85.2% ready)     8 words held         9 words held
  ===========================================  ===================  ===================

  The chip's decoder must therefore take words in more than 57.5% (115 MHz)
  or 65% (130 MHz) of its cycles over any long stretch of frames, with
  margin, and stall for no longer than the figures above. Release 1.3's
  FIFO served at most two words in three cycles and needed more than 80%
  at 115 MHz and a decoder that is always ready at 130 MHz.

The delivered rate of the locked bench, which counts cycles at 115 MHz, is
57.37 Mbaud per carrier at the slowest carrier (r27), so the 130 MHz grade
delivers 57.37 x 130 / 115 = 64.85 Mbaud.

Resets and carrier control
--------------------------

Each reset may be asserted and released at any time, and ``rst_core_n``
and ``rst_fec_n`` must stay low for at least 40 ns while the clocks run
(see the Interface, section Clocks and resets). The effect of each
reset alone, and what the ports do while a domain is in reset, are given in
the Interface, section Resets. When ``rst_core_n`` rises with a carrier's
CONTROL bit set, the carrier's partitions take as their first ADC sample the
sample on the pins at rising edge ``D_START`` of ``clk_core``, counting the
first edge at which ``rst_core_n`` is high as edge 0 (Interface, sections
ADC interface and Constants). ``clk_apb`` must run at 22.6 MHz or
faster, so that the first configuration copy after a core reset is taken
whole (the Interface, section Registers). The host turns a carrier on and
off through its CONTROL bit, with the sequence given in the Interface,
section Carrier on and off. The host writes a carrier's configuration
(NCO_STEP to SCRAMBLE_SEED) while the carrier is off and then sets its
CONTROL bit. The scrambling code is written as the start state of the x
register. For code n the host steps the x sequence of the standard n times
from its initial state and writes bits x(n) to x(n + 17). The LDPC decoder
must drop a frame that ends without its last flag, which happens when every
branch of a carrier loses lock in mid-frame or the carrier is turned off.

Test
----

The block has full scan in 20 chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 4b to 4b + 3 run through the four chains of
partition b and then through a segment of the top's own flops beside the
partition's scan output, and chains 16 to 19 run through the rest of the
top's flops. A lock-up latch stands wherever a chain passes between
ungated, gated and multiplexed flops, and the top's chains end on
``clk_core`` flops wherever they hold any.

==========  ======================================  ==============  ================  =====
chains      logic                                   flops a chain   lock-up latches   run
==========  ======================================  ==============  ================  =====
0 to 15     a partition chain and a top segment     846 or 847      1 a chain         r52
16 to 19    top                                     844 or 845      2 or 3            r52
==========  ======================================  ==============  ================  =====

The chain lengths come from the scan shift check on the final netlists of
both levels. Shift runs as follows:

1. Hold ``rst_core_n``, ``rst_fec_n`` and ``rst_apb_n`` high. In test mode
   the reset synchronizers pass the pins straight through.
2. Set ``scan_mode`` and ``scan_en`` to 1. Every regional clock gate is
   then held open, and the FIFO read sides and the APB registers are
   clocked from ``clk_core`` through the block's clock multiplexers, so
   ``clk_fec`` and ``clk_apb`` are not used.
3. Clock ``clk_core`` at 25 MHz at most (``scan_clk``), with the shift
   budgets of Port budgets at ``scan_in`` and ``scan_out``. A load or an
   unload takes one cycle for each flop of the longest chain in the table
   above.

The hand-off holds constraints for the functional and the shift modes only.
No capture mode is constrained, and no test patterns are delivered. In
functional use ``scan_mode`` and ``scan_en`` must be tied to 0.

Spare cells and metal-only ECOs
-------------------------------

Both levels hold spare cells for changes in metal alone: 23 clusters of 15
in each partition and 36 in the top's strip, 345 spares and 92 tie cells in
a partition and 540 and 144 in the top. The partition's are 1.51% of its
other placed cells (r27), and the top's 1.48% of its own (r52). A cluster holds three
inverters, two NAND2, two NOR2, an ``a21oi``, an ``a22oi``, an ``o21ai``, an
XOR2, a MUX2, a ``buf_2``, a ``buf_4`` and a scan flop with reset. The
tables doc/spares/demod_branch.csv and doc/spares/sicuani_demod.csv give
every spare and tie cell with its cluster, place and nearest unit. Spare
cells are named ``spare_<cluster>_<kind>_<n>`` (``spare_c07_nand2_1``), their
tie cells ``spare_<cluster>_tie<n>`` and the tie nets
``spare_<cluster>_low<n>``. Every input is tied low, every output is open,
and the gates are kept from timing repair.

A spare flop (``sg13g2_sdfrbpq_1``) sits beside a functional flop and has
that flop's clock and reset, so it belongs to that flop's clock region and
tree leaf. Its D, SCD and SCE are tied low, so it is on no scan chain. An ECO
that takes it connects D and Q, and moves CLK or RESET_B to another nearby
flop's nets only where the new register needs another clock or reset.
In the partition every spare flop is clocked behind its partition's
regional gate. In the top the 36 spare flops sit on the clocks of their
neighbours, gated or not, and the share of flops behind a regional gate is
92.56% (r52).

A change after release goes in on the released routed database of a level,
so that the base layers stay as they are. The frozen RTL and scripts are
not edited, and make rebuilds the released database before it applies the
change. An ECO named ``NAME`` is a folder ``eco/NAME/`` with a file of edits
for each level that it changes, ``demod_branch.edits`` or
``sicuani_demod.edits``, applied in order, one a line, with ``#`` starting a
comment:

==================================  ==========================================================
edit                                effect
==================================  ==========================================================
``net NAME``                        makes a new signal net
``disconnect INST/PIN``             takes the pin off its net
``connect INST/PIN NET``            puts an unconnected pin on a net, old or new
==================================  ==========================================================

``make eco-branch ECO_NAME=NAME`` and ``make eco-top ECO_NAME=NAME`` start
from the level's final database, apply the edits, route the touched nets
again from an incremental global route, and write the variant into
``build/pnr/<level>-NAME/``: database, DEF, netlist without fill, extracted
parasitics at each corner and the GDS. The stage refuses, and writes
nothing, when an edit names a cell or pin that does not exist (a metal-only
change creates no cell), touches a supply pin, moves an output of a cell
that is not a spare, or connects a pin that is still on a net. After the
edits every moved input must be on a net, and every touched net must have
one driver. It then checks that every cell, fill included, keeps its master
and place, and fails on any router marker or antenna violation.

Each level has a sign-off configuration for its variants
(``signoff/demod_branch.eco.toml`` and ``signoff/sicuani_demod.eco.toml``),
with the level's limits and shared settings, the variant's files, and a
frozen table that holds the base layers, pins, pin order and outline to
the released DEF. A change of function is judged as follows:

==============================  ==========================================================
check                           what it shows
==============================  ==========================================================
``frozen``                      no cell added, removed, moved or resized, fill included,
                                and pins and outline unchanged
``equiv``                       the routed netlist equals the synthesized netlist of the
                                changed RTL
``rtl``                         the routed netlist matches the changed RTL
``drc``, ``lvs``                the GDS is the database's and is clean
timing group                    slack, clocks, slew and load in both modes at both corners
``bench``, ``gatesim``          the changed function, on the RTL and the routed netlist
``structure``, ``crossings``    no new loop, latch, undriven net or unlisted crossing
==============================  ==========================================================

A change of function starts as a patch of the RTL, and of the benches
where they change, in ``eco/NAME/``, applied to a copy of the sources and
synthesized with the released script and settings. No tool computes the
patch in gates, so it is taken from the new netlist:

1. The equivalence checker compares the new netlist with the released one.
   The registers and outputs that it cannot prove equal are the points of
   the change, and register names match between the two netlists.
2. The fan-in cone of each such point is copied from the new netlist back
   to the released registers and nets that feed it. Gate and net names do
   not match, so the cone is followed by function from the registers.
3. Each gate of the cone is mapped onto a spare of its kind, and a gate
   that no kind gives is built from two or three spares (an XNOR2 from the
   XOR2 and an inverter). The ``buf_2`` and ``buf_4`` spares drive long or
   heavily loaded new nets, and a spare flop takes a new register.
4. The loads of each changed point move to the output of its new cone, and
   the old cone stays in place without loads.

The variant's configuration then points ``files.synth`` at the new netlist
and ``design`` at the description of the patched copy. An included value
cannot be replaced, so ``design`` first moves from the level's shared
settings into each of its configurations.

Spares are chosen near the change: first the cluster nearest the middle of
the pins that the cone joins, then the next clusters outward, so that new
nets stay short (the tables give each cluster's place and nearest unit). A
new register takes a spare flop that is clocked in the domain and region of
the registers beside it, and it is not on a scan chain, which the change's
run record must state. A change inside the partition changes its GDS and
its timing views, so the top is signed off again once the partition's
variant has passed its whole sign-off and its views replace the released
ones.

Both levels were rehearsed with a change that keeps the function: a pair of
spare inverters put into one net, between its driver and its loads (run
r18).

Estimates
---------

The following figures rest on estimates rather than on the chip:

* The IR drop of the top assumes the chip grid described above, fed as
  ideal sources at the crossings.
* The top is timed at sign-off with the partitions as timing models.
  Flat timing of both netlists with extracted parasitics gives +1.046 ns of
  setup at 115 MHz, +0.181 ns at 130 MHz and +0.106 ns of hold, against
  +1.107, +0.197 and +0.120 ns with the models (r52).
* The partition's own SDC uses the estimated 1.8 ns of source latency
  described under Port budgets.

Every timing view of the block and of the SRAMs has slow, typical and fast
corners, so no figure rests on a typical-only model.
