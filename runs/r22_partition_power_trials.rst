r22: the partition's power levers, built to the sign-off
=========================================================

The analysis of release 1.1 (r20) left about 1.2 mW of the partition's
idle clocking within reach of load conditions in the RTL, against a goal
4.08 mW below r17's 27.08 mW. These trials built the partition from
synthesis to its final layout and ran the sign-off's placement,
electrical, slack, power and clocks checks on it (``signoff run --only``),
each in a worktree of commit 7056106 with the trial's RTL and the flow's
edits, six threads.

The partition's outline was computed from the netlist's cell area in
every release so far, and it came out at the 742,257 um2 that the locked
die-area goal allows. A netlist that grows would grow the die past that
goal and move the whole top, so the floorplan now keeps the released
outline (217 rows of 1,852 sites) and only reports what the netlist would
ask for. The partition's utilization, at most 58% with spares, then bounds
every change: r17 had 331 um2 to spare.

=================================================  ============  ===========  =======  =========  =======  ========  =======
build                                              cell area     power (mW)   clock    registers  logic    util.     hold
                                                   synthesis                                                (%)       (ns)
=================================================  ============  ===========  =======  =========  =======  ========  =======
release 1.1 (r17), medium effort                   345,091       27.080       6.473    14.227     6.381    57.95     +0.041
every load condition, high effort                  344,505       26.564       6.963    13.314     6.288    58.04     +0.032
cheaper load conditions, high effort               342,147       26.702       6.981    13.469     6.252    57.77     +0.058
release 1.1's RTL, high effort                     338,855       26.862       6.440    14.210     6.212    56.86     +0.046
=================================================  ============  ===========  =======  =========  =======  ========  =======

"Every load condition" gave load conditions to the configuration inputs,
the output words, the timing loop's step sum, the SOF detector's scaled
power and magnitude, the reference correlator's words, the frequency
unit's pending word and the PLS decoder's distance, which synthesis served with 40 more gates (319 for
2,425 flops). Against release 1.1's RTL at the same effort it saved
0.90 mW of register power, but the tree put a chain of inverters behind
every new gate and added 0.52 mW of clock power, and the utilization went
past 58%. "Cheaper load conditions" kept only the
configuration inputs, sts_freq, snr_phase, the frequency unit's pending
word, the PLS decoder's distance, the SOF detector's stage and the timing
loop's step sum. It saved 0.16 mW against the same RTL without them, for
0.9 points of utilization. Neither is taken.

Synthesis at high effort took 1.8% off the cell area of release 1.1's RTL,
saved 0.22 mW and left 1.14 points of utilization to spare, at setup
+0.937 ns and hold +0.046 ns. Release 1.2 builds the partition so and
keeps its RTL. Its mutants are then drawn from the same text as before.

Synthesis with up to 32 flops behind one gate (``-max_bits 32``) gave the
same 279 gates of at most 8 flops, because the kit's fanout limit of 8
splits them, so gates cannot be shared more widely. With the four clock
trees of r20, these are the attempts at the partition's goal of 23.0 mW.
The best partition is 26.86 mW. What limits it: 5.8 mW of the partition's
power is clocking of flops that do not change, but 1.1 mW of it is the
correlator's shift registers and most of the rest the interpolator's
datapath, which their function clocks in every symbol or sample; the
remainder is spread over small groups in which a new gate and the inverter
chain that the kit's one gate size needs behind it cost about as much as
they save.

Not run here: the bench, mutants, equivalence, DRC, LVS and the rest of the
sign-off; the closing run covers them for the partition that was taken.
