r34: partition port budgets against the released layouts
========================================================

Design review R4-1 found port groups of the partition taking more time
outside it than its budgets gave, so that the partition's own sign-off did
not bound the boundary. This run measured, before any change, the outside
and inside time of every partition pin on the released layouts of r31, in
both modes, at the slow and fast corners, at both grades, and the same on
the layouts of r23 (release 1.2) and r27 (release 1.3) for the movement.

scripts/boundary.tcl times the top and its four partitions flat with the
flow's parasitics, and the partition alone under its own constraints. For
each pin, scripts/boundary_budget.py takes the outside time as the budget
that would give the partition's own timing the slack that flat timing
shows there (the session's budget plus the partition's slack at the port,
less the flat slack at the pin). The inside time is what the partition's
own timing needs within the period less the setup uncertainty, and its hold
need is the smallest minimum budget that its hold passes at. Pins fed from
or feeding a block port count from the top's own reference register.
scripts/boundary_split.py prints the derivation over the three layouts.
The sessions ran with release 1.4's budgets, in the constraints' new form,
which time the layouts exactly as the old form (every slack of the
partition's session equal to the last digit). The r23 and r27 layouts were
read from the cached builds of those runs.

How the outside time is counted
-------------------------------

Three things that the partition's constraints do not see are part of it:

- The early and late arrivals at the partition's clock pin differ by
  0.21 ns at the slow corner and 0.09 ns at the fast one, through the
  derates on the top's trunk. The partition's source latency is ideal, so
  its own timing sees none of it.
- The top loads the partition's output buffers with its wires, up to
  0.12 pF against the 10 fF of the partition's constraints. In flat timing
  186 of the 440 output pins are reached more than 1.0 ns after the
  partition's early reference arrival, where its own timing needs at most
  0.71 ns.
- Flat timing reads the top's constraints with the partitions' registers
  among the reference candidates. Its reference for the block's port
  budgets lies 0.19 ns later than the top's own at the slow corner (0.12 ns
  at the fast one). The paths from block ports into the partitions read
  that much less setup slack and more hold slack in flat timing than in
  the top's sign-off, and the paths to block ports the opposite. The view
  check's boundary table shows the offset on ``scan_out`` (0.187 ns of
  setup at the slow corner). The first derivation counted port-fed pins
  from the top's own register only; after design review R6-2 the worse of
  the two references holds, and the tables below are the second
  derivation.

Results on the released layouts
-------------------------------

Worst over the four partitions, in ns, with release 1.4's budgets at
130 MHz (115 MHz where it differs):

======================  =============  =============  ===========  =========  ========
group                   budget 1.4     outside        inside       hold need  moved
======================  =============  =============  ===========  =========  ========
``adc_*``               3.75 : 3.75    3.67 to 4.71   0.77         -0.05      0.25
``cfg_*``               0.0 : 4.0      0.12 to 4.22   0.80         -0.06      0.39
``rst_core_n``          0.0 : 4.0      0.32 to 2.88   2.50         -0.13      0.40
``scan_in``             0.0 : 4.0      -0.02 to 5.05  0.75         -0.07      0.10
                        (3.5)          (5.55)
``sym_*``               0.0 : 6.4      0.15 to 5.92   0.71         -0.10      0.56
                        (5.2)
``sts_*``, ``snr_*``    0.0 : 6.4      0.14 to 5.86   0.61         -0.10      1.39
                        (5.2)
``scan_out``            0.0 : 6.4      0.07 to 5.97   0.71         -0.13      0.67
                        (5.2)          (6.57)
shift inputs            0.0 : 16.0     -0.01 to 19.12 2.50         -0.05      0.21
shift outputs           0.0 : 16.0     0.10 to 17.22  0.71         -0.10      0.70
======================  =============  =============  ===========  =========  ========

With release 1.4's budgets the check counts 612 pin violations at 130 MHz
and 702 at 115 MHz:

- every ADC pin, whose 3.75 ns holds at the block's pins and not at the
  partition's, where the top's input buffer and wire add up to 0.77 ns;
- three ``cfg_nco_step`` and ``cfg_timing_gain`` pins at 130 MHz, up to
  4.22 ns against 4.0 (twelve at 115 MHz against 3.5);
- the scan inputs in the functional mode on both sides, down to -0.02 ns
  against a minimum of 0.0 and up to 5.05 ns against 4.0;
- at 115 MHz the symbol, status and scan outputs, up to 6.57 ns against 5.2;
- the shift mode, where the top's 16.0 ns at its own ports arrives at the
  partition's pins at up to 19.12 ns, and the ADC inputs reach it 0.01 ns
  before its clock at the fast corner.

The minimum budgets of 0.0 ns had never been compared with the top's
fast corner. Two groups were under them: the scan inputs in the functional
mode and the ADC inputs in the shift mode. Both are holds on the scan mux
input that the mode does not select.

Causes of the largest outside times at the slow corner, from the worst
path through each pin of ``u_branch3`` in flat timing:

- ``sts_frame_len`` (5.86 ns): the partition's pin buffer (``sg13g2_buf_1``)
  drives 0.112 pF of the top's wire in 0.61 ns, and 29 cells of the
  alignment control's length compare take 4.94 ns to ``report_next[31]``.
- ``sym_index`` (5.92 ns): the pin buffer drives 0.091 pF in 0.52 ns, a
  ``sg13g2_buf_1`` repeater of the top drives 0.125 pF in 0.83 ns, and 26
  cells take 4.26 ns to ``arrive_place[31]``.
- ``cfg_nco_step`` (4.22 ns): the shadow register's inverter and four
  ``sg13g2_buf_1`` repeaters each drive 0.06 to 0.12 pF, 3.51 ns of
  buffered wire before the partition's input buffer.
- ``scan_out`` (5.97 ns at 130 MHz) runs to the block's ports and their
  test budget of 4.6 ns (5.2 ns at 115 MHz), after the top's output buffer.

Movement over the three layouts
-------------------------------

The outside times of r27 and r31 agree to 1 ps in every group, since the
FIFO read ECO touched no boundary net. From r23 to r27 the top was
synthesized again at 7.692 ns instead of 8.695 ns and both levels were laid
out again. The largest moves were ``sts_frame_len`` (1.39 ns, from 7.24 ns
in r23), ``scan_out`` (0.67 ns), ``sym_valid`` and ``snr_phase`` (0.56 and
0.68 ns), and under 0.4 ns for every input. Hold outside times moved by
0.25 ns at most (``adc_q``). The plan takes each group's movement as its
margin, with a floor of 0.10 ns.

Derivation
----------

``scripts/boundary_split.py`` over the reports of r23, r27 and r31, with
the budgets that the plan takes (its output at 130 MHz; the plan gives
both grades):

.. code-block:: text

   130 MHz, clk_core 7.692 ns
   mode   variable                        budget | top max  move  keeps part in  keeps | top min  move  keeps   need  keeps
   func   BRANCH_ADC_NS              3.40:4.95   |   4.706 0.202 +0.042   0.772 +1.720 |   3.672 0.245 +0.027 -0.053 +3.453
   func   BRANCH_CONFIG_NS           0.00:4.50   |   4.222 0.262 +0.016   0.796 +2.146 |   0.116 0.004 +0.016 -0.063 +0.063
   func   BRANCH_RESET_NS            0.20:3.30   |   2.878 0.396 +0.026   2.504 +1.638 |   0.319 0.034 +0.019 -0.130 +0.330
   func   BRANCH_SCAN_OUT_NS        -0.05:6.65   |   5.973 0.665 +0.012   0.710 +0.082 |   0.065 0.018 +0.015 -0.131 +0.081
   func   BRANCH_STATUS_NS          -0.07:6.70   |   5.857 1.387 -0.544   0.605 +0.137 |   0.142 0.008 +0.112 -0.097 +0.027
   func   BRANCH_SYMBOL_NS           0.05:6.05   |   5.924 0.053 +0.026   0.714 +0.678 |   0.153 0.038 +0.003 -0.096 +0.146
   func   BRANCH_TEST_NS            -0.04:5.20   |   5.051 0.096 +0.049   0.748 +1.494 |  -0.018 0.053 -0.078 -0.070 +0.030
   shift  BRANCH_SHIFT_INPUT_NS     -0.03:19.25  |  19.118 0.061 +0.032   2.504 +17.996 |   0.077 0.212 -0.105 -0.053 +0.023
   shift  BRANCH_SHIFT_OUTPUT_NS     0.00:17.95  |  17.217 0.699 +0.034   0.714 +21.086 |   0.103 0.004 +0.003 -0.096 +0.096

The shift sessions of r23 and r27 ran at both grades, since the shift
mode does not depend on the period. The partition's own sessions ran
before the shift mode timed ``scan_en`` (design review R6-3), and the
check's shift sessions on the released layouts with it give ``scan_en``
17.39 ns outside at most and 0.27 ns at least, inside the shift budgets.

The two checks
--------------

``make boundary-budgets`` runs the sessions above at one grade on the
released layouts, in 53 s, and scripts/boundary_budget.py compares every
pin with its group's budget. On the released layouts with the plan's
budgets it passes at both grades. Fed bad inputs, it failed each time:

- with ``BRANCH_CONFIG_NS`` cut to 0.00:4.00 in the build's grade, on three
  pins (``cfg_nco_step[2]`` at 4.222 ns, ``cfg_timing_gain[6]`` and ``[7]``)
  and on the grade's configuration, which still gave 0.00:4.50;
- with a pin's arrival edited to text, on the line that did not parse;
- with a session cut short, on the unparsed last line and on the session
  that ended before its last line.

The view check (``make view-check``, about 2 minutes) compares the arcs of
both levels' timing models with full timing of the routed layouts. On the
layouts rebuilt with the new constraints it passes: 814 arcs a corner of
the partition agree within 1.2 ps and 1,076 of the top within 6.9 ps, and
15 arcs a corner of the top that full timing ends on an exception are
listed with their reasons. A copy of the partition's fast model with the
hold arc of ``adc_i[0]`` raised by 0.1 ns failed (``hold rise at adc_i[0]
from clk_core: view 0.3276 ns, full timing 0.2276 ns, off by +0.1000 ns``).
Its first version also failed on a model with one timing group removed, on
a garbled line, a missing data file and a session cut short. Its boundary
table gives, for every port group, the top's slack with the partitions
timed by their models, as the top's sign-off times them (in a session of
the project's own, not from the sign-off's report), beside flat timing.
The two agree within 2 ps but for the groups that block ports feed, where
the reference differs: 0.03 to 0.04 ns on the ADC and scan inputs, and on
``scan_out`` 0.187 ns of setup at the slow corner and 0.079 ns of hold. The partition's
fast model carries the fast corner's clock-to-output (about 0.57 ns,
against 1.4 ns in its slow model), and every model agrees with full timing
of its own corner, so no fast model holds slow delays that would hide a
hold miss at the top.

What this run did not do
------------------------

It changed no layout. The r23 and r27 layouts cannot be rebuilt by the
current make, which builds only the released ones, so their figures stand
on the cached builds named above. The typical corner was not measured.
Paths through the partition were counted per pin, with each pin's worst
path on both sides, so two different worst paths can meet at one pin; that
can only make the outside time larger. Neither side's figure holds the
reconvergence credit that flat timing gives a path between a partition
register and a top register.
