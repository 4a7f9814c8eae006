r12: release 1.0 runs
=====================

After the closing ``make signoff`` (r11), the checkout was brought to
commit b982c3f, which adds only the records of r11 (run table, figures,
pictures, report excerpts and README), so every input of the build is as
r11 built it. The release bars were then run at both levels, one after the
other, each with eight threads::

    signoff run signoff/demod_branch.toml --release -j 8 --out build/signoff/demod_branch.release
    signoff run signoff/sicuani_demod.toml --release -j 8 --out build/signoff/sicuani_demod.release

At a release nothing may stay open, so the pending row of the partition's
mutants no longer turns the failure into OPEN, and extra benches would not
count (the project has none).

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
record (figures against r11)    14 of 14 within 2%                  16 of 16 within 2%
faults                          3 of 3                              3 of 3, the IR sum among them
run time                        11 min 20 s                         20 min 22 s
==============================  ==================================  ==================================

The top's release run passed every check but ``levels``: mutants 26 of 30
and 15 of 20, and the faults check with the IR-sum fault, which runs only at
a release and printed 'VDD drops' on its planted partition report. The
partition's release run failed only on its mutants, as r11 had left them.

Every figure in the README was compared with these runs and with r11: the
setup and hold slacks, IR drops, mutant and coverage figures and cell
counts agree, and the clock and flat timing figures, which the release
runs do not make, come from r11's own checks on the same layouts.

Hand-off
--------

``make handoff`` ran on the same build at commit b982c3f in 51 seconds and
wrote the views of both levels into build/handoff/ with a manifest, which
names the final databases (top DEF 5e0926680f8678c2, partition DEF
c111ef2fd423c0ce), the commit that last changed the layouts' sources
(bb717e8) and both whole sign-off runs of r11 with their verdicts (OPEN and
OPEN). The hand-off constraints name no file of the installed sign-off
command.

Not checked
-----------

The kit's extra DRC rules and metal density were not run at either level
(no metal fill). The release is therefore not signed off: the partition
misses the mutant bar by one mutant, and the top fails ``levels`` for that
reason.
