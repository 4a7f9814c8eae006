r40: release 1.6 runs
=====================

After the closing ``make signoff`` (r39, commit 72c544d), the release bars
were run on its build for all four configurations, one after the other,
each with eight threads, with the checkout at commit 635d4ea, which
changes none of the layouts' sources after 72c544d (only unit benches,
documents and the design review)::

    signoff run -j 8 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 8 signoff/demod_branch_130.toml --release --out build/signoff/demod_branch_130.release
    signoff run -j 8 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release
    signoff run -j 8 signoff/sicuani_demod_130.toml --release --out build/signoff/sicuani_demod_130.release

Results
-------

=====================  =============================================  ==============
configuration          failed checks                                  checks passed
=====================  =============================================  ==============
``demod_branch``       mutants (25 of 30), goals (27.17 mW)           28
``demod_branch_130``   mutants (25 of 30)                             29
``sicuani_demod``      levels, goals (145.37 mW), faults              29
``sicuani_demod_130``  levels, faults                                 30
=====================  =============================================  ==============

The partition's verdicts are release 1.5's (r37). The top fails the
faults check in both grades in addition to release 1.5's failures: the
project's own checks must pass before their faults can be shown, and the
clock report (regional-gate share 84.75%, both grades) and flat timing at
130 MHz (setup -0.015 ns) fail on this layout (r39). The fault of the IR
sum, which runs only at a release, was caught.

The build folder of r39 and r40 was on a machine that was replaced before
this record was written, so the per-run times and the record check's
counts of r37's table were not kept. The verdicts above were read off the
runs' last lines when they ended; the figures that the runs compared are
those of runs/signoff.csv, which r39 wrote, and the report excerpts of
r39 are in signoff/reports/.

Hand-off
--------

``make handoff`` on the same build at 635d4ea ended with exit status 0 in
102 seconds. It ran the view check again and wrote the views of both
levels. Its manifest's check rows for the view check and the budget check
read ``pass``.

Unit benches and CI
-------------------

``make unit`` in a clean clone of commit 2012b26, on a new machine, ended
with exit status 0 in 534 seconds. Its alignment cases report two listed
misses, ``stale_300`` and ``reject_pair_421`` (design review R7-2, R7-3);
every other case passed.

CI (``.ci/run`` in a clean clone with an empty HOME) passed its 16 steps
on commit 2012b26 in 902 seconds (15.0 minutes), run alone, within the
20-minute aim. The alignment unit cases are the step that release 1.6
adds.

What was not run
----------------

The partition's extra DRC rules were not run again, since its GDS is
release 1.5's, byte for byte (r39). The kit's extra DRC rules ran once on
the top's new GDS in r39. No fix for the two own checks that miss was laid
out for this release; the README's open items give the cause and the fix.
