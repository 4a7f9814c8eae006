r52: closing run of release 1.10 with the slot rule by sweeps
=============================================================

Commit b59a925 changes the slot rule and the combiner's abandonment in the
specification, the reference model and ``align_control`` (design review
L-24, L-25). The top was laid out again from its RTL on the same outline,
pins, macro places, grid and trunk, and the partition's layout was reused
unchanged, since its inputs did not change. A trial sign-off of the top at
130 MHz on that layout (``signoff run`` into a scratch folder) was read
for timing and the mutant check before the whole run; its LVS and DRC
read the GDS of r51, because the trial's build stopped at the final DEF,
so they were not counted. ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``
then ran at 0844776 (04:19 to 05:33), and ``make handoff`` after it
exited 0.

Layout
------

The top's synthesis grows by 104 registers and 3,042 logic cells, the
slot rule's sweeps and compares (28,535 logic cells, 4,259 registers).

==========================  ==============  ==============
top, 130 MHz, slow corner   r51             r52
==========================  ==============  ==============
after the ECO stage         +0.089 ns       +0.181 ns
ECO stage, hold             +0.110 ns       +0.134 ns
after the final stage       +0.089, +0.116  +0.181, +0.134
utilization                 43.1%           46.7%
spare and tie cells         495, 132        540, 144
insertion delay, skew       3.648, 0.435    3.440, 0.288
==========================  ==============  ==============

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN demod_branch (not signed off): 27 passed; open: mutants, goals
   SIGNOFF OPEN demod_branch_130 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN sicuani_demod (not signed off): 29 passed; open: levels, goals
   SIGNOFF OPEN sicuani_demod_130 (not signed off): 30 passed; open: levels

The partition's mutant check caught 25 of 30 in both grades (survivors 3,
7, 20, 24 and 26), on the same RTL, bench and draw as in r50 and r51,
where it caught 25 to 27. Its 'tool:' row stays, and the partition is
open on it at both grades.

=========================================  ==============  ==============
top figure                                 r51             r52
=========================================  ==============  ==============
setup, 115 MHz (sign-off)                  +0.992 ns       +1.107 ns
setup, 130 MHz (sign-off)                  +0.152 ns       +0.197 ns
hold (sign-off)                            +0.111 ns       +0.120 ns
flat setup, 115 and 130 MHz                +1.020, +0.089  +1.046, +0.181
flat hold                                  +0.083 ns       +0.106 ns
insertion delay, skew, pin spread          3.648, 0.435,   3.440, 0.288,
                                           0.044           0.034
flops behind a regional gate               92.54%          92.56%
block power at 115 and 130 MHz             146.41, 165.16  146.96, 165.78
top's own cells and SRAMs at 115 MHz       37.72 (r49)     38.27
IR sums at 115 and 130 MHz                 0.16%, 0.18%    0.18%, 0.19%
mutants, all and control                   27/30, 16/20    27/30, 16/20
coverage, lines and branches               96.42, 94.16%   96.38, 94.48%
logic cells, registers                     25,493, 4,155   28,535, 4,259
=========================================  ==============  ==============

The coverage and mutant figures count the extra bench runs of the
project's top cases, ``top_long_frames`` now among them; the sign-off
notes that the design's own bench alone gives 96.2% and 93.9%, 86.7% and
65%, which is what binds at a release. The surviving mutants are those of
r51. The top's own cells and SRAMs take 38.27 mW at 115 MHz, over their
goal of 38.0 mW.

Own checks
----------

Every one passes: the top bench at both periods, scan shift (chains of up
to 847 flops), both reset checks, both clock reports, flat timing, the
budget check at both grades (scan inputs at least +0.070 ns outside the
partitions against -0.04, at most 4.793 ns at 130 MHz and 5.293 ns at
115 MHz against 5.20 and 5.70), the view check, the floorplan check and
the IR sums.

Extra DRC rules
---------------

The PDK's extra DRC rules ran on r52's top GDS after the sign-off
(``signoff/sicuani_demod.extra_rules.toml``, ``--only drc``, four threads,
its own output folder), beside CI: 862 rules in 22 minutes, with no
marker, and the GDS and the database agree shape for shape.

CI
--

``.ci/run`` in a clean clone of commit dbfebbc with an empty HOME: 16
steps passed, exit status 0, 21 minutes. The top's mutant step passed, and
the partition's counted 25 of 30 under its 'tool:' row.
It passed all 16 steps again on 1e5c7a1, which adds records and
documents, in 19.6 minutes with nothing else running.
