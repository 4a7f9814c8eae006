r43: release 1.7 runs
=====================

After the closing ``make signoff`` (r42, commit f29e306) and the
partition's two runs made again without the stale mutant rows, the release
bars were run on that build for all four configurations, one after the
other, each with twelve threads, with the checkout at commit 50fe9b9,
which changes none of the layouts' sources after f29e306 (unit benches,
documents, the design review and the pending list)::

    signoff run -j 12 signoff/demod_branch.toml --release --out build/signoff/demod_branch.release
    signoff run -j 12 signoff/demod_branch_130.toml --release --out build/signoff/demod_branch_130.release
    signoff run -j 12 signoff/sicuani_demod.toml --release --out build/signoff/sicuani_demod.release
    signoff run -j 12 signoff/sicuani_demod_130.toml --release --out build/signoff/sicuani_demod_130.release

The four runs took 26 minutes.

Results
-------

=====================  ==================  ==============================================  ==============
configuration          verdict             failed checks                                   checks passed
=====================  ==================  ==============================================  ==============
``demod_branch``       FAIL                goals (27.17 mW against 23.0)                   29
``demod_branch_130``   SIGNOFF PASS                                                        30
``sicuani_demod``      FAIL                levels (the partition's OPEN), goals            30
                                           (145.61 mW against 130)
``sicuani_demod_130``  SIGNOFF PASS                                                        32
=====================  ==================  ==============================================  ==============

.. code-block:: text

   SIGNOFF PASS demod_branch_130: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sicuani_demod_130: 32 passed; not applicable: frozen, rebuilt

The 130 MHz grade of the block, partition and top, is signed off. The
115 MHz grade fails only on the power goals of the partition and of the
block, which stand in the pending list with their reasons; a release bar
allows nothing open, so they fail it. The top's faults check, which
failed in release 1.6's bars, passes in both grades.

Hand-off and unit benches
-------------------------

``make handoff`` on the same build, with the checkout at 50fe9b9, ended
with exit status 0 in 38 seconds. Its view check found no failure, and its
manifest names the build's sources. ``make unit`` at 50fe9b9 ended with
exit status 0 in 5.6 minutes: 98 cases and checks passed, and
``stale_300`` is the only listed miss (design review R7-2). The spare
tables in doc/spares/ were written from r42's final DEFs (532 spare and
tie cells at the top, 437 in the partition, none taken).

CI
--

``.ci/run`` in a clean clone of commit 61b8e53, with an empty HOME and
the build folder empty, run alone: 16 steps passed, exit status 0, 10.6
minutes. The first run, on commit 0a10899, failed its alignment step: the
build of a bench copy in ``enable_fails`` stopped with the compiler
reading a precompiled header that was not yet written, and two builds of
that bench were started in the same folder. The unit Makefile now runs its
recipes one at a time and makes a failed build once more from an empty
folder; the passing run needed no second build.
