r36: closing run of release 1.5, both speed grades
==================================================

``make signoff`` built both levels from a clean checkout of commit 8e6bbe9
with four threads for the layout, and ran the locked top bench, the
sign-off of each level in both grades and the project's own checks, now
with the budget check at both grades and the view check among them. Both
levels' GDS, DEF and netlists equal those of r31 byte for byte, since the
layouts are built with release 1.4's budgets.

The first attempt at commit 2089b0f rebuilt the top's shift hold repair
with ``scan_en`` free, which placed two hold buffers the other way round,
so its layout differed from r31's. It was stopped, the shift stage was
made to hold ``scan_en`` as before (commit 8e6bbe9), and the run began
again from an empty build folder. The sign-off then ran with two threads
each, and after 32 minutes on the partition it was stopped and started
again with eight (``make signoff SIGNOFF_CORES=8``), as r31 had run. That
second call found every layout stage and the bench up to date and ran the
rest in 84 minutes, after about 13 minutes of layout and bench in the
first call. Its figures went into runs/signoff.csv.

Results
-------

=====================  ================  ==========================================================
run                    verdict           open
=====================  ================  ==========================================================
``demod_branch``       OPEN, 27 passed   mutants (25 of 30), power goal (27.17 mW against 23.0)
``demod_branch_130``   OPEN, 28 passed   mutants (25 of 30)
``sicuani_demod``      OPEN, 30 passed   levels, the block's power goal (144.93 mW against 130)
``sicuani_demod_130``  OPEN, 31 passed   levels
=====================  ================  ==========================================================

Every own check passed: the locked bench on the patched RTL at both
periods, scan shift, both reset checks, the clock report of both grades,
flat timing of both grades, the budget check of both grades, the view
check, the floorplan check and the IR sum of both grades.

::

    boundary_budgets pass
    boundary_budgets_115 pass
    views pass

Release 1.4 against release 1.5
-------------------------------

=================================================  ====================  ====================  ====================  ====================
figure                                             1.4, 115 MHz (r31)    1.5, 115 MHz (r36)    1.4, 130 MHz (r31)    1.5, 130 MHz (r36)
=================================================  ====================  ====================  ====================  ====================
partition setup, slow corner                       +1.253 ns             +0.539 ns             +0.250 ns             +0.136 ns
partition hold, fast corner                        +0.059 ns             +0.019 ns             +0.059 ns             +0.019 ns
partition timed end points, exceptions             19,814, 2             23,258, 1             19,814, 2             23,258, 1
top setup, slow corner                             +0.899 ns             +0.899 ns             +0.346 ns             +0.346 ns
top hold and removal, fast corner                  +0.105 ns             +0.105 ns             +0.105 ns             +0.105 ns
top timed end points, exceptions                   22,631, 14            26,437, 13            22,631, 14            26,437, 13
flat timing, setup and hold                        +0.874, +0.119 ns     +0.874, +0.119 ns     +0.182, +0.119 ns     +0.182, +0.119 ns
insertion, skews, pin spread                       as r31                as r31                as r31                as r31
IR drop, partition, top and sum                    0.085, 0.068, 0.15%   0.085, 0.068, 0.15%   0.096, 0.075, 0.17%   0.096, 0.075, 0.17%
power, partition and block                         27.17, 144.93 mW      27.17, 144.93 mW      30.72, 163.43 mW      30.72, 163.43 mW
cell area, wire length, cells                      as r31                as r31                as r31                as r31
coverage, mutants, DRC, LVS, routing               as r31                as r31                as r31                as r31
budget check, view check                           none                  pass, pass            none                  pass, pass
=================================================  ====================  ====================  ====================  ====================

Only the partition's own slack and the end point counts move, and each
follows from the constraints, since no layout changed:

- Partition setup falls because its output budgets now give the top its
  measured time outside: at 115 MHz the status and scan outputs from 5.2 to
  7.25 ns, and at 130 MHz the status group from 6.4 to 6.70 ns. The worst
  setup end is now an output, with 0.137 ns left at 130 MHz as the plan
  derives; the register paths inside keep +1.253 and +0.250 ns.
- Partition hold falls by 0.040 ns on ``scan_in[2]`` to its first chain
  flop (``SCD``), because the test inputs' minimum budget went from 0.0 to
  -0.04 ns, the time at which the top delivers them at the fast corner.
- The shift mode now times ``scan_en`` at both levels, which adds 3,444
  timed end points in the partition and 3,806 in the top and takes one
  case analysis away from each. The top's slack is unchanged; the
  partition's worst shift hold is +0.029 ns on the same scan input.

What was not run
----------------

The kit's extra DRC rules were not run again: the GDS is that of r33,
which passed them. Metal density was not checked.
