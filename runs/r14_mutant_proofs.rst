r14: proofs of the partition's surviving mutants
================================================

The partition's bench catches 25 of the 30 mutants that the sign-off
draws, and the five survivors were argued to change no output in any
cycle. The sign-off tries to prove each survivor equivalent, but its proofs
stop at 20 s of CPU (patience 3 at the top, and 10 in a trial, left the
same limit) and decided none of the five. ``make mutant-proofs`` proves
the claims with the project's own equivalence checker instead, each at the
smallest scope that holds it, from reset.

Method
------

Each survivor is a patch of the RTL that reproduces the sign-off's
mutation, checked against the sign-off's mutated netlist. A scope is a
wrapper around the units that the claim spans. The scope is synthesized
with its registers kept, first proved equal to its own RTL, and then
compared with the patched RTL as reference. Registers are not paired one
to one, and a register without reset may power up at any value on either
side, so a lost reset that reaches an output is refuted. Two clock models
are used: in the held model the clock stops while reset is asserted, and in
the running model it ticks once in reset, as the top's two-stage reset
synchronizer always gives the partition at least one edge with reset
asserted. Two controls must be refuted: mutant 6, which the bench catches,
and a lost reset of the timing unit's ``mu``, which reaches the outputs.
Only exit 0 counts as proved.

Results
-------

The first eight rows were run from commit 592b521 with four threads (times
are the checker's own). The last four come from the same script on the
same RTL, run while it was written, with a budget of 1,800 s.

==================  ===========================================  =======  ===========  ============================  ==========
case                scope                                        clock    expected     result                        time (s)
==================  ===========================================  =======  ===========  ============================  ==========
scope               timing                                       held     equal        proved                        36.5
7                   timing                                       held     equal        proved                        33.4
control ``mu``      timing                                       held     different    refuted                       3.0
scope               phase, descrambler, sine tables, freq, SNR   held     equal        proved                        58.7
20                  phase, descrambler, sine tables, freq, SNR   held     equal        proved                        84.7
control 6           phase, descrambler, sine tables, freq, SNR   held     different    refuted                       2.9
scope               PLS decoder                                  running  equal        proved                        35.1
26                  PLS decoder                                  running  equal        proved                        40.9
scope               tracker, PLS slicer, PLS decoder             running  equal        not proved (budget used up)   1,470.6
24                  tracker, PLS slicer, PLS decoder             running  equal        not run, scope not proved
scope               timing, interpolator, correlator             running  equal        not proved (budget used up)   990.0
3                   timing, interpolator, correlator             running  equal        not run, scope not proved
==================  ===========================================  =======  ===========  ============================  ==========

Survivors 7, 20 and 26 are proved. Mutant 26 holds only in the running
model. With the clock held through reset, the decoder's ``distance`` keeps
its power-up value into the first frame and the checker finds no relation
between the registers (exit 2 in eight variants of the job). The partition
is never reset that way, but the proof covers the reset that it receives,
not every reset.

Survivors 24 and 3 are not proved. The claim for 24 depends on when the PLS
bits arrive, so it needs the tracker and slicer with the decoder, and at
that scope even the unchanged RTL against its own netlist was left
undecided when the budget ran out. The claim for 3 spans the timing unit
and the correlator, which both read ``ontime_i``, and that scope contains
the one of 24. The partition's mutant figure therefore stays at 25 of 30,
a plain miss, with the three bench attempts and these proofs as what was
tried.
