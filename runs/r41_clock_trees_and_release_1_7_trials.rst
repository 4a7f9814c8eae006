r41: trees behind the regional gates, and the trials of release 1.7
=================================================================

Release 1.6's top padded every clock region to the latest, and on two
netlists that were not released (the rejection taken seven cycles after
its report in r38, and the registered push of branch ``next16`` in r39)
combiner 1's region came out about 1.1 ns later than the rest. This run
found the cause in the trees, changed the layout so that each region's tree
follows from where its sinks are placed, built the tree on four netlists,
and laid out the top of release 1.7 in trials judged by the layout's
reports, the clock report, flat timing and the budget check. The closing
run is r42.

The machine had been replaced since r40. Branch ``next16`` (611236d) was
lost with it, so its registered push was written again from its record in
r39: a pending register of 34 bits a branch, counted from there, merged on
the next edge. The netlist has the same 3,885 registers and 21,359 logic
cells against 21,307. The seven-cycle rejection is commit b5c1c91's
alignment control, and release 1.6 is commit 71b3b49. The three netlists
were laid out with four layout threads, and release 1.7 with eight, as its
closing run is.

Cause
-----

The seven-cycle rejection's netlist, built again, gave combiner 1's region
an unpadded mean of 4.258 ns against 3.072 ns for the next latest, and its
tree had 4 to 19 levels. Read buffer by buffer, the root of the region fed
a chain of twelve buffers at x = 2,770 to 3,045 um in the strip, and one
branch beside it went to inferred gate ``clockgate$_161``, whose drive
buffer stood at (3,225, 1,438) um:

.. code-block:: text

   clockgate$_161 sg13g2_slgcp_1 at 3045 289  1.660 ns  7 sinks below
     clockgate$_161_drive sg13g2_buf_16 at 3225 1438  1.810 ns  7 sinks below
   clkbuf_1_0_0__01031_ sg13g2_buf_8 at 3045 285  1.560 ns  404 sinks below
   ...
   clkbuf_12_0_0__01031_ sg13g2_buf_16 at 2770 266  2.668 ns  404 sinks below

Six of that gate's seven flops, ``carrier[1].u_fifo.write_pointer[0]`` to
``[5]``, with their incrementer, lay in the north margin above partition
3, 1,150 um from the strip, where global placement had put them
(``3_place``). The builder reached them through a long branch and delayed
the other 404 sinks by the chain to balance it. Release 1.6's own netlist
had nine synchronizer flops of carrier 0's FIFO in the north margin, and
its combiner 0 region was the latest (3.005 ns). The registered push put
fourteen ungated flops of carrier 1's alignment control there, and tap 4's
region came to 3.487 ns.

Change
------

- The north margin holds the ADC port buffers alone. They are placed under
  their pins and held while a soft blockage keeps every other cell out of
  the margin during global placement. Afterwards only the 96 port buffers
  lie above 1,400 um, against 252 to 255 cells before.
- Each inferred gate is moved to the middle of its flops before the tree is
  built, with its drive buffer beside it.
- The clock stage writes ``4_cts.levels.rpt`` and stops when a region's
  unpadded mean lies outside the band of 1.3 to 3.3 ns that the plan
  derives (section Trees behind the gates and taps). On the report of the
  seven-cycle rejection from before the change the check gives
  ``u_clock_reset.u_combiner1_gate.u_cell 4.258 ns``, and on the four
  reports below none.

Trees on four netlists
----------------------

Each entry gives the region's sinks, its unpadded mean (ns), its levels
below the root and its pad stages.

==================  ====================  ====================  ====================  ====================
region              release 1.6           registered push       seven-cycle reject    release 1.7
==================  ====================  ====================  ====================  ====================
partition gate 0    1, 2.589, 1, 3        1, 2.589, 1, 4        1, 2.589, 1, 4        1, 2.589, 1, 3
partition gate 1    1, 2.599, 1, 3        1, 2.599, 1, 4        1, 2.599, 1, 4        1, 2.599, 1, 3
partition gate 2    1, 2.609, 1, 3        1, 2.609, 1, 4        1, 2.609, 1, 4        1, 2.609, 1, 3
partition gate 3    1, 2.599, 1, 3        1, 2.599, 1, 4        1, 2.599, 1, 4        1, 2.599, 1, 3
combiner 0 gate     410, 2.883, 7-8, 0    410, 2.995, 5-6, 0    411, 3.014, 6-7, 0    1117, 2.846, 6-7, 0
combiner 1 gate     410, 2.799, 5-6, 1    407, 2.648, 4-5, 4    410, 2.706, 6, 3      1117, 2.810, 5-6, 0
buffer gate         449, 2.497, 6-7, 4    450, 2.596, 6-7, 4    450, 2.680, 6-7, 4    451, 2.609, 6-7, 3
tap 0               395, 2.204, 4, 7      510, 2.160, 4, 8      421, 2.167, 4, 8      3, 1.660, 1, 12
tap 1               218, 2.094, 3-4, 8    165, 2.103, 3-5, 9    205, 2.114, 3-4, 9    none
tap 2               323, 2.269, 3-5, 6    321, 2.318, 3-5, 7    318, 2.228, 3-4, 8    255, 2.193, 2-4, 6
tap 3               234, 1.861, 4-5, 10   243, 1.764, 3-4, 12   230, 1.737, 3-4, 12   68, 1.776, 3-4, 10
tap 4               372, 2.190, 4, 7      442, 2.212, 3-4, 8    393, 2.184, 4, 8      13, 1.809, 2, 10
tap 5               91, 2.003, 3, 9       88, 1.822, 2, 12      85, 1.858, 2, 11      33, 1.720, 1, 11
tap 6               19, 1.794, 2, 11      22, 1.726, 1, 13      18, 1.715, 1, 13      22, 2.148, 4, 7
FIFO read mux       245, 2.563, 4, 3      245, 2.772, 5, 2      245, 2.452, 4, 5      244, 2.470, 4, 3
APB mux             634, 2.141, 5, 7      633, 2.146, 5, 8      633, 2.120, 5, 8      633, 2.254, 5, 5
padded insertion    2.972                 3.089                 3.096                 2.976
global route        overflow 0            232 tracks overflow   overflow 0            overflow 0
==================  ====================  ====================  ====================  ====================

Every region of the four netlists lies inside the band, 1.660 to 3.014 ns,
and the latest region of each is a combiner's. The partitions' entries are
their pins with their trees taken from the views. In release 1.7 the
combiner regions hold each carrier's alignment control, and the taps keep
the few ungated flops left. Before the change the padded insertion was
4.373 ns for the seven-cycle rejection and 3.121 ns for release 1.6 (this
run, eight threads), and 3.516 ns in release 1.6's final layout (r39).

The registered push's netlist overflowed global route by 232 tracks, at x
= 1,980 to 2,145 um, y = 518 to 576 um, under partitions 1 and 2 where
carrier 1's alignment control lies. The three other netlists routed with
no overflow. The cause was not studied further, because that netlist is
not released, and the release 1.7 top routes clean.

Release 1.7 trials
------------------

The partition's stamps were unchanged, and its DEF, netlist and views built
with the new flow library equal those of release 1.6's flow byte for byte
(both at commit 71b3b49's partition, eight threads).

=======================================  ==========  ==========  =============================================
trial                                    setup 130   hold        finding
=======================================  ==========  ==========  =============================================
new control, new placement and tree      +0.028      +0.113      enables of inferred gates +0.038, a buffer of
                                                                 the smallest drive with 1.32 ns of slew
functional mode holds scan_en, repairs   +0.199      +0.127      clock report and flat timing pass, budget
keep 0.15 ns in hand                                             check fails on every partition's scan_en in
                                                                 shift, 25.100 ns against 19.25
scan_en timed for the placement repairs  +0.162      +0.131      budget check fails on partition 3's
                                                                 sym_index[0], 6.176 ns against 6.05
slew held to 0.6 ns on every net         -0.409      +0.130      utilization 37.8 to 40.1%, 2 limit
                                                                 violations left, withdrawn
symbol outputs bounded in the eco stage  +0.141      +0.131      budget check passes at both grades
=======================================  ==========  ==========  =============================================

Setup is the layout's own at 130 MHz and the slow corner, hold the worst
of its corners. With ``scan_en`` held in the functional stages, the repairs
built its tree for fanout alone, a chain of small buffers, and the shift
stage could not recover 5.9 ns. The placement now times it as a
test input while it repairs, and every later stage and report holds it.
The symbol outputs' bound is a fifth margin that only the layout reads,
listed in the plan beside the four of r38.

The last trial's own checks (clock report at both grades, flat timing at
130 MHz) pass:

.. code-block:: text

   gated_flops 15421, gated_flops_pct 92.42 (of 16685)
   insertion_max_ns.slow 3.319, skew_block_ns.slow 0.407
   gate_enable_setup_slack_ns.slow 2.926 (130 MHz), 3.929 (115 MHz)
   sicuani_demod.func.slow: 240 gates inferred by synthesis, worst enable slack 0.203 ns setup and 0.772 ns hold
   sicuani_demod.func.slow: 240 gates inferred by synthesis, worst enable slack 1.206 ns setup and 0.772 ns hold
   flat timing, 130 MHz: setup 0.141, hold 0.325

The locked top bench passes all 12 runs at both periods on the new RTL, and
``make -C tests/unit/top all`` passes with ``stale_300`` the only listed
miss. ``make cases`` did not fail on a failing case before this release. It
now does, and a copy of the RTL whose combiner clock runs while the carrier
is off failed it (``top_carrier1_off``).

Not run here: the whole sign-off, the view check and power, which the
closing run makes.
