r49: closing run of release 1.9
================================

The checkout of r48 was moved to e225615, which mends R10-1 and R10-2 in
the top's RTL alone, and ``make`` rebuilt what changed: the top's
synthesis, layout, GDS and views. The partition's stages, views and GDS
were up to date and stayed those of r48. The final checks of ``make
signoff`` were then run as a script taken from the recipe of
``signoff-all``, without the partition's two sign-offs, whose reports of
r48 stand, since the partition's sources and layout are the same. The
project's own checks below were run on the same layout and files while
the top's sign-offs ran, with the commands of the recipe.

Layout
------

==========================  ==============  ==============
top, 130 MHz, slow corner   r45 (1.8)       r49 (1.9)
==========================  ==============  ==============
placement, setup            -1.016 ns       -0.308 ns
clock tree, setup           +0.280 ns       +0.316 ns
global route, setup         +0.307 ns       +0.338 ns
global route overflow       0               0
route, setup                -0.382 ns       -0.396 ns
after the ECO stage         +0.101 ns       +0.089 ns
utilization                 41.5%           43.1%
==========================  ==============  ==============

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sicuani_demod (not signed off): 28 passed; failed: mutants; open: levels, goals
   SIGNOFF FAIL sicuani_demod_130 (not signed off): 29 passed; failed: mutants; open: levels

=========================================  ==============  ==============
top figure                                 release 1.8     release 1.9
                                           (r45)           (r49)
=========================================  ==============  ==============
logic cells, registers                     24,116, 4,089   25,493, 4,155
setup, 115 MHz (sign-off)                  +0.792 ns       +1.046 ns
setup, 130 MHz (sign-off)                  +0.154 ns       +0.152 ns
hold (sign-off, 115 MHz run)               +0.122 ns       +0.097 ns
flat setup, 115 and 130 MHz                +0.775, +0.049  +1.072, +0.089
flat hold                                  +0.097 ns       +0.083 ns
insertion delay, skew across the block     3.529, 0.381    3.648, 0.435
partition pins                             2.371 to 2.399  2.473 to 2.518
flops behind a regional gate               92.49%          92.54%
inferred gate enables, setup at 130 MHz    +0.147 ns       +0.128 ns
regional gate enables, setup at 130 MHz    +2.618 ns       +2.761 ns
block power at 115 MHz, top's own          146.26, 37.58   146.41, 37.72
IR sum at 115 MHz                          0.18%           0.16%
longest scan chain                         1,023           842
=========================================  ==============  ==============

The mutants are those of r48, drawn from the same RTL text: 26 of 30, and
13 of 20 in control logic with 2 proved equivalent, 65% against 70%.

Own checks
----------

The scan shift check passes: chains 0 to 15 hold 841 or 842 flops (50 of
the top's behind each partition chain), chains 16 to 19 hold 838 or 839,
and all 4,155 of the top's flops are on a chain. The floorplan check, the
clock reports at both grades, flat timing at both grades, the reset check
on the synthesized netlists, the view check and the IR sums pass. The
budget check fails at both grades on one pin:

.. code-block:: text

   violation: func.slow: u_branch0/scan_in[0] takes -0.066 ns at least outside, under its budget of -0.04 ns (BRANCH_TEST_NS)
   violation: func.fast: u_branch0/scan_in[0] takes -0.054 ns at least outside, under its budget of -0.04 ns (BRANCH_TEST_NS)

The pin's minimum passed on release 1.8's top laid out with the new stitch
(r47); its cause was not studied. The reset check on the final netlists passes too.

Hand-off
--------

``make handoff`` on the same build exited 0 after the final checks: the
view check passed and the manifest names both levels' layouts and sign-off
reports.

CI
--

CI ran from a clean clone of e225615 with an empty HOME in 22.4 minutes,
beside the top's 115 MHz sign-off: 15 of 16 steps passed, and the top's
mutant check failed as in the sign-off. A first try had cleared the whole
environment and lost the flow's installation path, so its layout steps
failed at their first line; it was not counted.
