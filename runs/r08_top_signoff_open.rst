r08: the top's whole sign-off ends open
=======================================

With the stale crossing entry removed and the partition's run r07 recorded,
the top's whole sign-off ran again on the layout of r06, unchanged, on
commit 0f39628, and compared its figures with runs/signoff.csv::

    PASS  crossings    8 of 8 items passed
    PASS  record       16 of 16 items passed
    OPEN  levels       0 of 1 items passed
            fail demod_branch: build/signoff/demod_branch.whole/report.json says OPEN
    SIGNOFF OPEN sicuani_demod (not signed off): 30 passed; open: levels

Every other figure equals r06: setup +0.581 ns and hold +0.113 ns, mutants
27 of 30 and 15 of 20, coverage 96.9% and 94.5%, IR drop 0.076% and
0.075%, DRC and LVS clean. The only item left is the partition's open
mutants, which the top inherits through ``levels``.
