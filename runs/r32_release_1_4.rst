r32: release 1.4 runs
=====================

After the closing ``make signoff`` (r31, commit edf2783), the checkout was
brought to commit a2bceb7, which adds r31's figures to runs/signoff.csv and
changes no input of the levels' build (documents, unit cases, a power
breakdown option and the pending rows' figures besides), so every layout is
as r31 built it. The release bars were then run for all four
configurations, one after the other, each with eight threads::

    signoff run -j 8 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 8 signoff/demod_branch_130.toml --release --out build/signoff/demod_branch_130.release
    signoff run -j 8 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release
    signoff run -j 8 signoff/sicuani_demod_130.toml --release --out build/signoff/sicuani_demod_130.release

At a release nothing may stay open, so the pending rows no longer turn
their failures into OPEN.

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
``demod_branch``       mutants (25 of 30), goals (27.17 mW)  14 of 14    4 of 4      14 min 2 s
``demod_branch_130``   mutants (25 of 30)                    14 of 14    4 of 4      12 min 8 s
``sicuani_demod``      levels, goals (144.93 mW)             16 of 16    4 of 4      19 min 22 s
``sicuani_demod_130``  levels                                16 of 16    4 of 4      19 min 25 s
=====================  ====================================  ==========  ==========  ==========

Against release 1.3 (r28), the top passes one check more in each grade:
frozen, which now holds the ECO to release 1.3's base layers, pins and
outline, and at 130 MHz power and IR, whose workload passes. The 130 MHz
configuration plants the IR-sum fault again, and the project's IR sum
failed on it as it should. The top's mutants, drawn anew from the patched
RTL, passed in both grades (26 of 30, and 15 of 20 in control logic). The
only failures left are the partition's mutants and power goal and the top's
``levels``, which follows from them, and the block's power goal.

``make handoff`` wrote the views of both levels from the same databases,
with the functional constraints and clock report of both grades and a
manifest that names the four whole runs of r31, the ECO's base database
and its files (eco/fifo_read), with no warning. It first ran at a2bceb7 in
70 seconds, and again at e197311, after the manifest was given its ECO
table under a heading of its own, in 12 seconds.

CI (``.ci/run`` in a clean clone with an empty HOME) passed its 15 steps on
a2bceb7 in 22.0 minutes beside the release runs, which held eight of the 15
cores, over the 20-minute aim. It then synthesized the top twice, once
from release 1.3's RTL for nothing that CI reads; commit 96b1fd4 dropped
that step, and CI passed its 15 steps alone on e197311 in 15.9 minutes.
