r51: closing run of release 1.9 with the scan inputs held further in
======================================================================

Commit 5772a99 adds a min-delay bound of 0.05 ns on ``u_branch*/scan_in[*]``
to the top's ECO stage (plan, section Port budgets, and design review
L-23). ``make gds-top`` on the build of r50 redid the top from its route
stage on, and the project's budget check, run at both grades before the
sign-off, gave 0 violations. ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``
then ran at 5772a99 on that build (00:05 to 01:11, with CI's run on
5772a99 beside it from 00:09), and ``make handoff`` after it exited 0.

Layout
------

==========================  ==============  ==============
top, 130 MHz, slow corner   r50 (= r49)     r51
==========================  ==============  ==============
after the ECO stage         +0.089 ns       +0.089 ns
ECO stage, hold             +0.079 ns       +0.110 ns
nets the repair re-routes   183             183
after the final stage       +0.089, +0.107  +0.089, +0.116
shift stage pads taken out  1               0
utilization                 43.1%           43.1%
==========================  ==============  ==============

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN demod_branch (not signed off): 28 passed; open: goals
   SIGNOFF OPEN demod_branch_130 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN sicuani_demod (not signed off): 29 passed; open: levels, goals
   SIGNOFF OPEN sicuani_demod_130 (not signed off): 30 passed; open: levels

The partition's mutant check caught 27 of 30 at 115 MHz (survivors 3, 7
and 24) and 25 of 30 at 130 MHz (3, 7, 20, 24 and 26), on the same RTL,
bench, draw and machine; CI's run on the same machine counted 26. So the
'tool:' row of the partition's mutant check stays in both grades, the
partition at 130 MHz is open on it, and the top's ``levels`` check follows
the partition at both grades. In r50 the same machine counted 27 in both
grades, and both configurations of 130 MHz passed.

=========================================  ==============  ==============
top figure                                 r50 (= r49)     r51
=========================================  ==============  ==============
setup, 115 MHz (sign-off)                  +1.046 ns       +0.992 ns
setup, 130 MHz (sign-off)                  +0.152 ns       +0.152 ns
hold (sign-off)                            +0.097 ns       +0.111 ns
flat setup, 115 and 130 MHz                +1.072, +0.089  +1.020, +0.089
flat hold                                  +0.083 ns       +0.083 ns
insertion delay, skew, pin spread          3.648, 0.435,   unchanged
                                           0.044
flops behind a regional gate               92.54%          92.54%
block power at 115 and 130 MHz             146.41, 165.16  146.41, 165.16
IR sums at 115 and 130 MHz                 0.16%, 0.18%    0.16%, 0.18%
mutants, all and control                   27/30, 16/20    27/30, 16/20
coverage, lines and branches               96.42, 94.16%   96.42, 94.16%
=========================================  ==============  ==============

The coverage and mutant figures count the extra bench runs of the
project's top cases (r50); the sign-off notes that the design's own bench
alone gives 96.3% and 94.0%, 86.7% and 65%, which is what binds at a
release.

Own checks
----------

Every one passes, the budget check at both grades among them. The scan
inputs now keep +0.065 ns at least outside the partitions at the fast
corner (``u_branch0/scan_in[0]``, -0.054 ns in r50) and at most 4.757 ns
at 130 MHz and 5.257 ns at 115 MHz against 5.20 and 5.70 ns. The scan
shift check, floorplan, clock reports, flat timing, reset checks, view
check and IR sums pass as in r50.

CI
--

CI ran from a clean clone of 5772a99 with an empty HOME in 13.6 minutes,
beside this run's sign-offs: 16 of 16 steps passed, the top's mutant step
with 27 of 30 and 16 of 20, and the partition's with 26 of 30.
It passed all 16 steps again on ff9310d, which adds this record and the
documents, in 14.1 minutes with nothing else running.
