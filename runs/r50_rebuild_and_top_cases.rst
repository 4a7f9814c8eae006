r50: release 1.9 rebuilt on a new machine, with the project's own top cases in the mutant check
=================================================================================================

The build of r48 and r49 was lost with the machine. ``make gds-top
views-branch PNR_THREADS=8`` rebuilt both levels from the committed files
at d8cf41a on a new machine (Debian 13, with
``laypnr 0.25.0``, ``gatesyn 0.19.0``), in about six minutes. Every stage
figure of the top's layout equals r49's (placement -0.308 ns, clock tree
+0.316 ns, global route +0.338 ns with no overflow, route -0.396 ns, +0.089 ns
after the ECO stage, 43.1% utilization, all at 130 MHz), and the spare
tables written from both final DEFs equal the committed ones of r48 and
r49 line for line. ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8`` then ran
on that build at f5619e5, which adds the cases below and changes no build
input of the layouts.

Top cases for the surviving mutants
-----------------------------------

``signoff run --only mutants`` on the top at d8cf41a repeated the draw of
r48 and r49: 26 of 30 over all modules and 13 of 20 in control logic (2
proved equivalent), with survivors 0, 1, 8, 24 and 90, 91, 93, 103, 105,
106, 111. Each mutant's run command was then used to try new top cases
of the reference model on the top bench with that mutant on:

- A random search of 323 top cases (leads up to 760 symbols, blockages,
  false headers, SOF bursts, SNR 8 to 20 dB), run with test ``false_sof``
  against the eight survivors of the alignment control and partitions,
  caught 111 in 5 cases and 8 in 4, and no other.
- Cases built for one event each then caught 111, 93 and 105, and one of
  the random cases, written out in full, caught 8:

  ``top_restart_backlog``: a join alone 90 cycles after the other branch's
  lock falls, while the read still drains its last positions; with the cut
  position kept at its reset value (111) the read jumps over them.

  ``top_false_pair``: a valid header 300 symbols after a rejected one, so a
  second start falls in the partner's frame that is already paired; with
  the paired test stuck (93) it pairs again and counts symbols 300
  positions off.

  ``top_apb_reset_backlog``: the bench's ``reset_apb`` turns the carriers
  off while carrier 1 drains a backlog before a join alone; with the
  pending restart kept through the clear (105) the carrier delivers nothing
  after it is turned on again. Carrier 0's start symbol places the off:
  starts of 1,200 to 1,240 put it inside the drain, 1,180 and 1,260 miss
  it, and the case takes 1,220.

  ``top_weak_antenna``: random impairments with partition 3 at 9.6 dB; an
  operand bit of its differential correlator (8) changes two words. Rounded
  to four decimals its parameters no longer catch 8, so they are written
  out in full.

91 (pending start loaded in every cycle) changes what it holds only while
the run has not been reached by the read and a cut follows its push, and
1 (the behind test of carrier 1) only at a position that a branch in the
set skipped; neither was reached. 103 and 106 move the registered length
and code by one cycle, which only a status snapshot in that cycle shows.

The four cases run as two extra bench runs of the top's sign-off
(``+test=false_sof`` over three cases, ``+test=reset_apb`` over one), in
both grades. ``signoff run --only lock,design,bench,coverage,mutants`` at
f5619e5 passed in 334 s on 10 threads: 27 of 30 and 16 of 20. The sign-off
notes that the design's own bench alone, which binds at a release, gives
86.7% and 65%. The unit benches' ``make -C tests/unit/top cases`` ran every
top case, the new ones among them, and passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN demod_branch (not signed off): 28 passed; open: goals
   SIGNOFF PASS demod_branch_130: 29 passed
   SIGNOFF OPEN sicuani_demod (not signed off): 29 passed; open: levels, goals
   SIGNOFF PASS sicuani_demod_130: 31 passed

Every figure of both levels equals r48's and r49's (top setup +1.046 and
+0.152 ns, hold +0.097 ns, power 146.41 mW at 115 MHz; partition +0.539
and +0.136 ns, hold +0.019 ns, 27.17 mW). The top's mutant check passes
in both grades (27 of 30, 16 of 20; 990 and 1036 s). The partition's
mutant check caught 27 of 30 in both grades on this machine (survivors 3,
7 and 24; 20 and 26 proved equivalent), where r27 to r49 counted 25 and
CI's runner 25; the sign-off notes that nothing fails under the pending
row. The row stays, since the count depends on the machine that proves
the survivors, and CI runs elsewhere. With that, the 130 MHz grade passes
the sign-off at both levels, and at 115 MHz the partition stays open on
its power goal and the top on levels and the block's power goal.

Own checks
----------

All pass but the budget check, which fails at both grades on the pin of
r49: ``u_branch0/scan_in[0]`` takes -0.066 ns (slow) and -0.054 ns (fast)
outside the partition at least, under the test inputs' -0.04 ns. The pin
is driven from its port through the input buffer and one hold pad of the
ECO stage; the top's hold there is +0.103 ns against the views at the
fast corner, the repair's 0.1 ns margin, and the partition's own hold
needs -0.079 ns, so the pad met the views and not the budget. The shift
stage's pad trim took nothing from this path. Run r51 holds the scan
inputs further in the ECO stage.
