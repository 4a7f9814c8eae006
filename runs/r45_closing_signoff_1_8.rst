r45: closing sign-off of release 1.8
====================================

``make signoff SIGNOFF_CORES=8 PNR_THREADS=8`` built both levels from a
clean checkout of commit 2a0597b into an empty build folder, signed off
each level in both grades and ran the project's own checks. It is the
fourth closing attempt of the release, and the three before it were
stopped:

======  ========  ===============================================================
try     commit    stopped
======  ========  ===============================================================
1       f0c1755   in the partition's sign-off, when the review found R9-1 (the
                  lower branch's remembered report in the cycle of its first
                  symbol), mended in 88d40fb
2       88d40fb   in the top bench, because its top layout left 0.028 ns of
                  shift hold on ``scan_en`` to ``u_apb_regs.transfer[14]``: a
                  pad taken out on one path of ``scan_en`` drove the rest of its
                  tree. From 7d1d6ec the shift stage takes out only pads whose
                  nets to the path's end have a single load, and the layout kept
                  0.083 ns.
3       7d1d6ec   in the top's sign-off at 130 MHz. The partition's mutant
                  check had given 25 of 30 in both grades, and the top's mutant
                  check at 115 MHz had ended in an error: the simulator would not
                  build the mutated netlist (BLKANDNBLK on the distance function,
                  which the cut called inside a clocked process). The tests of
                  the cut became wires in 2a0597b, and the partition's mutant
                  check got its tool rows.
4       2a0597b   not stopped: this run
======  ========  ===============================================================

The run took 76 minutes. Its four whole sign-offs ran one after the
other with eight threads. The top's run at 130 MHz ended in an error at
its start, because its output folder held files that the sign-off had not
written: a sign-off of try 3 that outlived the stop had written them after
the folder was made anew. That run was made again into an emptied folder
on the same build, and the IR sum at 130 MHz, which had failed for want of
its report, was taken from it.

Results
-------

=====================  =======  ==========================================================
configuration          verdict  open or failed
=====================  =======  ==========================================================
``demod_branch``       OPEN     mutants (25 of 30, tool row), goals (27.17 mW against 23.0)
``demod_branch_130``   OPEN     mutants (25 of 30, tool row)
``sicuani_demod``      OPEN     levels (the partition's OPEN), goals (146.26 mW against
                                130)
``sicuani_demod_130``  OPEN     levels (the partition's OPEN)
=====================  =======  ==========================================================

.. code-block:: text

   SIGNOFF OPEN demod_branch (not signed off): 27 passed; open: mutants, goals
   SIGNOFF OPEN demod_branch_130 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN sicuani_demod (not signed off): 29 passed; open: levels, goals
   SIGNOFF OPEN sicuani_demod_130 (not signed off): 30 passed; open: levels

Of the project's own checks, the top bench at both periods, the reset
checks on the synthesized and final netlists, the clock report at both
grades, flat timing at both grades, the budget check at both grades, the
view check and the IR sums pass. Two fail, both on the top's scan chains,
which hold 1,022 and 1,023 flops against the plan's 1,000:

.. code-block:: text

   chain 19: 1023 flops traced (1023 of the level's own), 3 lock-up latches; shifted in 1023 cycles; 1023 flops, above the limit of 1000
   scan shift sicuani_demod: FAIL
   FAIL chain scan_in[19]: 1023 flops, over 1000
   check_floorplan sicuani_demod: 4 checks failed

The chains shift correctly, and every flop is on a chain. The partition is
built from the sources of release 1.7, and its sign-off figures equal
r42's to the last digit; its files were not compared with release 1.7's,
whose build is gone with the earlier machine.

=========================================  ==============  ==============
top figure                                 release 1.7     release 1.8
                                           (r42)           (r45)
=========================================  ==============  ==============
logic cells, registers                     21,353, 3,905   24,116, 4,089
setup, 115 MHz (sign-off)                  +1.053 ns       +0.792 ns
setup, 130 MHz (sign-off)                  +0.149 ns       +0.154 ns
hold (sign-off)                            +0.109 ns       +0.122 ns
flat setup, 130 MHz                        +0.158 ns       +0.049 ns
insertion delay, skew across the block     3.223, 0.334    3.529, 0.381
partition pins                             2.063 to 2.092  2.371 to 2.399
flops behind a regional gate               92.42%          92.49%
inferred gate enables, setup at 130 MHz    +0.158 ns       +0.147 ns
regional gate enables, setup at 130 MHz    +2.905 ns       +2.618 ns
block power at 115 MHz, top's own          145.61, 36.92   146.26, 37.58
IR sum at 115 MHz                          0.16%           0.18%
longest scan chain                         977             1,023
=========================================  ==============  ==============

The setup at 130 MHz and flat timing lose most, on carrier 1's alignment
control in the channel beside its SRAMs (r44). The clock tree reaches the
partition pins 0.3 ns later and every flop with it, and the cause was not
studied.

Mutants
-------

The top's draw is new, because its RTL changed: 26 of 30 caught and 14 of
20 in control logic, at the limit. Each of the ten survivors was made as
an edit of a copy of the RTL and run on the unit benches:

======  =========================================================  ==============================================
number  mutant                                                     unit cases
======  =========================================================  ==============================================
0       ``read_gray`` of carrier 1's FIFO without reset             none; reasoned equivalent, not proved
1       branch 1's test of a position before its frame held off    none; reasoned equivalent, not proved
8       a correlator operand bit inverted (partition)              correlator unit bench, 9 of 45 runs
24      combiner 0's gate enable held at 1                         every top case and traffic run
90      the tracker's ``frm_valid`` without reset (partition)      correlator unit bench, reset runs
91      branch 1's pending start loaded on every cycle              none; reasoned equivalent, not proved
93      ``~frame_paired[1]`` held at 1 in the pairing test         ``sof_after_reject``
103     branch report length loaded without a report               every alignment case but one or two
106     ``restart_pending`` not cleared                            ``restart_long_off``, ``restart_short_off``
107     branch report PLS loaded without a report                  every alignment case but one
======  =========================================================  ==============================================

Survivor 1 differs only when a branch in the set has skipped positions,
which the length rule now prevents within the interface. Survivor 91
differs only for a pending run held through a cut whose start the read has
not reached, which no case and none of 2,619 random sequences produced.
Survivor 0 is the one of release 1.7.

The partition's mutant check counted 25 of 30 in both grades, with
survivors 3, 7, 20, 24 and 26, where the runs of r42 and r43 on the same
RTL, bench and draw counted 26. Its proofs stop at 20 s of CPU. The
project's own proofs ran again on this machine (``make mutant-proofs``
for survivors 7, 20 and 26 and the controls 6 and ``mu``):

.. code-block:: text

   mutant20         proof_phase    held     equal      proved                     43.0 s
   mutant6          proof_phase    held     different  refuted                     1.1 s
   mutant26         proof_decoder  running  equal      proved                     39.3 s
   mutant7          proof_timing   held     equal      proved                     18.8 s
   unreset_mu       proof_timing   held     different  refuted                     2.8 s

The item stands as a 'tool:' row in signoff/pending for both grades.

Unit benches
------------

``make unit`` at 7d1d6ec, during closing try 3, ended with exit status
0 in 13.9 minutes, with no listed miss. The alignment targets and the top
cases passed again on 2a0597b's RTL (44 alignment cases).

Not checked
-----------

Metal density was not checked. The extra DRC rules are r46's.
