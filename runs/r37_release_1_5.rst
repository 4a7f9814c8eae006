r37: release 1.5 runs
=====================

After the closing ``make signoff`` (r36, commit 8e6bbe9), the release bars
were run on its build at the same commit for all four configurations, one
after the other, each with eight threads::

    signoff run -j 8 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 8 signoff/demod_branch_130.toml --release --out build/signoff/demod_branch_130.release
    signoff run -j 8 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release
    signoff run -j 8 signoff/sicuani_demod_130.toml --release --out build/signoff/sicuani_demod_130.release

The first of them began while r36's own checks were still running, after
its last sign-off.

Results
-------

::

    SIGNOFF FAIL demod_branch (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF FAIL demod_branch_130 (not signed off): 29 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF FAIL sicuani_demod (not signed off): 31 passed; failed: levels, goals; not applicable: rebuilt
    SIGNOFF FAIL sicuani_demod_130 (not signed off): 32 passed; failed: levels; not applicable: rebuilt

=====================  ====================================  ==========  ==========  ==========
configuration          failed checks                         record      faults      run time
=====================  ====================================  ==========  ==========  ==========
``demod_branch``       mutants (25 of 30), goals (27.17 mW)  14 of 14    4 of 4      9 min 32 s
``demod_branch_130``   mutants (25 of 30)                    14 of 14    4 of 4      9 min 54 s
``sicuani_demod``      levels, goals (144.93 mW)             16 of 16    4 of 4      19 min 49 s
``sicuani_demod_130``  levels                                16 of 16    4 of 4      22 min 29 s
=====================  ====================================  ==========  ==========  ==========

The verdicts and failed checks are release 1.4's (r32). The record check
compares each run's figures with runs/signoff.csv, which r36 wrote, and
every figure agrees.

Hand-off
--------

``make handoff`` on the same build at commit 1eaac7e, which changes none
of the layouts' sources after 8e6bbe9, took 1 minute 46 seconds. It ran
the view check again (pass) and wrote the views of both levels, 31 files
with the view check's report and the budget check's at both grades. The
manifest names the final databases, which every sign-off run read, the
base database and files of the ECO, and the results of the three checks:

::

    check                 result  report
    --------------------  ------  ----------------------------------------------------
    view_check            pass    build/view_check/reports/view_check.txt
    boundary_budgets      pass    build/final_checks/boundary/boundary_budgets.txt
    boundary_budgets_115  pass    build/final_checks/boundary_115/boundary_budgets.txt

CI
--

CI (``.ci/run`` in a clean clone with an empty HOME) passed its 15 steps
on commit 1eaac7e in 16.8 minutes, run alone after the hand-off, within
the 20-minute aim. The shift mode's timing of ``scan_en`` lengthens no
step that CI runs by a visible amount (15.9 minutes on release 1.4).

What was not run
----------------

The kit's extra DRC rules were not run again, since the GDS is release
1.4's (r33). The unit benches (``make unit``) ran on the development build
at commit 3fce60e and passed with the five listed misses of r35.
