r46: release 1.8 runs
=====================

Release 1.8 records the closing run r45 (commit 2a0597b). Its release bars
were not run, because every configuration ends OPEN in r45 and a bar passes
nothing open: the partition on its mutant check's tool row in both grades
and on its power goal at 115 MHz, and the top on ``levels``, which follows
the partition, and on the block's power goal at 115 MHz.

Hand-off
--------

``make handoff`` on r45's build, with the checkout at 2a0597b, ended with
exit status 0 in about 1.3 minutes after the top's sign-off at 130 MHz had
been made again. Its view check found no failure: the largest difference
of an arc against full timing is 1.2 ps in the partition and 10.9 ps in
the top, against 0.02 ns. Its manifest names the build's
sources and the four sign-off reports. The spare tables in doc/spares/
were written from r45's final DEFs: 608 spare and tie cells at the top in
32 clusters, 437 in the partition, none taken.

Extra DRC rules
---------------

The PDK's extra DRC rules were started on r45's top GDS
(``signoff/sicuani_demod.extra_rules.toml``, ``--only drc``, two threads,
its own output folder) beside the top's sign-off and CI. The main, front,
back and well decks ended, and the extra rules' deck was still running
after 58 minutes, when the run was stopped to land the release, so
release 1.8's GDS has no extra-rule result.

CI
--

``.ci/run`` in a clean clone of commit b19e986, with an empty HOME and the
build folder empty: 16 steps passed, exit status 0, 18.6 minutes. It ran
beside the top's sign-off at 130 MHz on eight threads, not alone. The
partition's mutant step ends OPEN on the tool row, as the closing run
does, and counts as passed.

Not run
-------

The release bars, for the reason above. The extra DRC rules to their end.
Metal density.
