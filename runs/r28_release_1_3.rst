r28: release 1.3 runs
=====================

After the closing ``make signoff`` (r27, commit 054d8f4), the checkout was
brought to commit 8cd1a63, which adds r27's figures to runs/signoff.csv
and changes no input of the levels' build (a make target and the power
breakdown script besides), so every layout is as r27 built it. The release
bars were then run for all four configurations, one after the other, each
with six threads::

    signoff run -j 6 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 6 signoff/demod_branch_130.toml --release --out build/signoff/demod_branch_130.release
    signoff run -j 6 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release
    signoff run -j 6 signoff/sicuani_demod_130.toml --release --out build/signoff/sicuani_demod_130.release

At a release nothing may stay open, so the pending rows no longer turn
their failures into OPEN. CI ran beside the first two runs.

Results
-------

::

    SIGNOFF FAIL demod_branch (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF FAIL demod_branch_130 (not signed off): 29 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF FAIL sicuani_demod (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, rebuilt
    SIGNOFF FAIL sicuani_demod_130 (not signed off): 29 passed; failed: power, ir, levels; not applicable: frozen, rebuilt

=====================  ====================================  ==========  ==========  ==========
configuration          failed checks                         record      faults      run time
=====================  ====================================  ==========  ==========  ==========
``demod_branch``       mutants (25 of 30), goals (27.17 mW)  14 of 14    4 of 4      12 min 23 s
``demod_branch_130``   mutants (25 of 30)                    14 of 14    4 of 4      11 min 34 s
``sicuani_demod``      levels, goals (144.89 mW)             16 of 16    4 of 4      25 min 11 s
``sicuani_demod_130``  power, IR, levels                     15 of 15    3 of 3      24 min 42 s
=====================  ====================================  ==========  ==========  ==========

Every other check passed in both grades, as at release 1.2, and the top's
mutants (26 of 30) passed in both. The top's 130 MHz power and IR checks
failed as in r27, with the workload's run on the final netlist ending in
``DROP_COUNT of carrier 1: register 158 reads 00000004, expected
00000000``.

``make handoff`` then wrote the views of both levels from the same
databases in 36 seconds (it wrote the top's views, which ``make signoff``
does not need), with the functional constraints and clock report of both
grades and a manifest that names commit 8cd1a63, the sources' last change
in a13f629 (a make target of the power breakdown), the layout's grade and
the four whole runs of r27, with no warning.

CI (``.ci/run`` in a clean clone with an empty HOME) passed its 15 steps on
8cd1a63 in 16.0 minutes, beside the first two release runs.
