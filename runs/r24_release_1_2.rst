r24: release 1.2 runs
=====================

After the closing ``make signoff`` (r23), the checkout was brought to
commit 7aed97c, which adds r23's figures to runs/signoff.csv and gives the
pending power goals their measured figures, none of which is an input of
the levels' build, so every layout is as r23 built it. The release bars
were then run at both levels, one after the other, each with six threads::

    signoff run -j 6 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 6 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release

At a release nothing may stay open, so the pending rows of the partition's
mutants and of both power goals no longer turn their failures into OPEN.

Results
-------

::

    SIGNOFF FAIL demod_branch (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF FAIL sicuani_demod (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, rebuilt

==============================  ======================================  ======================================
item                            demod_branch                            sicuani_demod
==============================  ======================================  ======================================
verdict                         FAIL                                    FAIL
failed checks                   mutants (25 of 30, 26 needed), goals    levels (the partition's run is OPEN),
                                (power 26.86 mW, 23.0 at most)          goals (power 143.94 mW, 130 at most)
record (figures against r23)    14 of 14 within 2%                      16 of 16 within 2%
faults                          4 of 4                                  4 of 4, the IR sum among them
run time                        12 min 26 s                             23 min 20 s
==============================  ======================================  ======================================

Every other check passed at both levels, as at releases 1.0 and 1.1, and
the top's mutants (26 of 30) passed. ``make handoff`` then wrote the
hand-off views of both levels from the same databases in a minute, with a
manifest that names commit 7aed97c, the sources' last change in 91f7964
and the sign-off runs of r23. CI (``.ci/run`` in a clean clone with an
empty HOME) passed its 13 steps on 7aed97c in 15.1 minutes, beside the
release runs.
