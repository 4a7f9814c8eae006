r19: release 1.1 runs
=====================

After the closing ``make signoff`` (r17), the checkout was brought to
commit a6c092d, which adds the records of r17 and the metal-only ECO stage
with its configurations and edits, none of which is an input of the
levels' build, so every layout is as r17 built it. The release bars were
then run at both levels, one after the other, each with eight threads::

    signoff run -j 8 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 8 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release

At a release nothing may stay open, so the pending row of the partition's
mutants no longer turns the failure into OPEN.

Results
-------

::

    SIGNOFF FAIL demod_branch (not signed off): 29 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF FAIL sicuani_demod (not signed off): 31 passed; failed: levels; not applicable: frozen, rebuilt

==============================  ==================================  ==================================
item                            demod_branch                        sicuani_demod
==============================  ==================================  ==================================
verdict                         FAIL                                FAIL
failed checks                   mutants (25 of 30, 26 needed)       levels (the partition's run is OPEN)
record (figures against r17)    14 of 14 within 2%                  16 of 16 within 2%
faults                          4 of 4                              4 of 4, the IR sum among them
run time                        10 min 18 s                         20 min 50 s
==============================  ==================================  ==================================

As at release 1.0, the top's release run passed every check but
``levels``, and the partition's failed only on its mutants. The faults now
include the floorplan check's spare flop on the scan enable at the
partition and the flat timing's unextracted net at the top, and the top's
two stronger bad vias. The ECO variants of r18 are not part of the release.
``make handoff`` then wrote the hand-off views of both levels from the same
databases.
