r01: first synthesis at full size
=================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) from the
complete RTL, with the PDK's technology LEF for wire estimates, registers
kept as written, and clock gates inferred in the partition with
``sg13g2_slgcp_1``. The partition was run with ``LAGS`` at 13 and at 26.

=================  ======  ===========  =========  ===========  ===========================
level              LAGS    logic cells  registers  area (um2)   slack (synthesis estimate)
=================  ======  ===========  =========  ===========  ===========================
``demod_branch``   13      21,448       3,168      345,727      +0.06 ns
``demod_branch``   26      21,595       3,134      346,879      +0.29 ns
``sicuani_demod``  (own)   17,339       3,570      1,249,388    +0.04 ns
=================  ======  ===========  =========  ===========  ===========================

Logic cells are counted without buffers, as the size check counts them. For
LAGS 13 the synthesis log gives 21,750 cells with buffers, 3,168 of them
registers, and an area of 345,727.1 um2, and by its estimate of the layout
the 8.69 ns clock is met with 0.06 ns to spare.

Decision. ``LAGS`` is 13, the allowed value nearest the planned 16,000
cells. The two settings differ by only 147 cells, because the SOF lanes add
only the twelve terms whose sign is negative and keep the full sums as
running sums. Most of the correlator is its 702-bit symbol history, which
does not depend on ``LAGS``. The value 52 is not built.

Both levels exceed their estimates (16,000 and 12,000) by about 34% and
44%. The implementation plan now gives the measured figures as the planned
size. Synthesized alone (cells with buffers), the interpolator and timing loop came to about
7,500 cells (estimate 5,000), the correlator with its PLS decoder to about
10,900 (estimate 3,500) and the phase side to about 7,000 (estimate 6,800).
At the top the two alignment controls take about 3,500 cells each.

Not checked in this run: equivalence, which was run later on the placed
netlist.
