r20: where the power of release 1.1 goes
========================================

Release 1.1 measured 27.08 mW for a partition and 42.28 mW for the top's
own cells and SRAMs, at the typical corner on each level's sign-off
workload (r17). This run takes r17's sign-off folders (the final databases,
the power of each instance and the activity of every pin from the
workload) and splits the power by unit, register group, clock gate, clock
net and SRAM, to choose the changes of release 1.2 and to budget them.

Method
------

``make power-analysis`` runs scripts/power_analysis.py on both levels'
sign-off folders. A unit is an instance path two levels deep. Combinational
cells carry no hierarchy in their names, so each is counted with the
nearest register, SRAM or partition that it feeds, found by walking back
from their inputs. A flop's clocked share is its clock pin's toggle rate
over twice the clock frequency, and its changed share is the rate of its
output over the frequency, which is the share of clocked cycles in which D
differed from Q. The tables were made from r17 at commit 0c0877d's build
with the script of this commit.

scripts/stage_power.tcl gives the power of a placed, clocked or routed
database with the same activity, for judging a layout change before
routing. Run on r17's final database with the sign-off's typical
parasitics it gives 27.081 mW, equal to the sign-off's 27.080 mW. On r17's
clocked database (4_cts) with estimated wires it gives 27.765 mW, which is
the baseline for changes judged after the clock tree.

The locked model was run once into a clean clone of 7056106
(``python3 model/generate_cases.py``, 41 s). It rewrote all 190 files of
tests/cases, and git found no difference from the committed files.

Partition
---------

============================  =========  ==========  ===========  =====
unit                          registers  clock tree  other logic  total
============================  =========  ==========  ===========  =====
u_correlator.u_sof            3.69       0.73        1.05         5.47
clock tree buffers                       4.81                     4.81
u_interp (both rails)         3.54       0.04        2.30         5.88
u_timing                      1.64       0.06        0.79         2.49
u_phase                       1.37       0.29        0.70         2.36
u_correlator.u_ref            1.04       0.18        0.22         1.44
input and output registers    1.05       0.01                     1.05
u_correlator.u_diff           0.26       0.04        0.71         1.01
other units                   1.64       0.31        0.61         2.56
total                         14.23      6.47        6.38         27.08
============================  =========  ==========  ===========  =====

Of 3,188 flops (23 of them spares), 2,148 sit behind 279 clock gates that
synthesis inferred, and 1,040 are clocked in every cycle: 970 for lack of
an enable in the RTL, 47 in enable groups under the 8 flops at which
synthesis gates, and the 23 spare flops. Each flop costs about 4.6 uW for a clock in every
cycle and 8 uW for a change in every cycle (a fit over the units). The
flops are clocked 1,253 times a cycle more than they change, 5.8 mW in
all. Most of that is inherent:

* the correlator's shift registers (u_sof.history, 702 flops, and
  u_ref.window, 208) shift at symbol rate behind their gates and change in
  23% of cycles, so they take 243 idle clocks a cycle (1.1 mW) that no
  gate can save;
* the interpolator's Farrow datapath (408 flops) is clocked every cycle
  and changes in 43%. Its strobe is high in 99.8% of cycles of this
  workload, where two samples make a symbol, so its registers are busy.

The gates' enables are high in 49.9% of cycles in the symbol-rate units
and under 1% in u_decoder, u_slicer, u_freq and u_snr. The rest lies in
registers clocked every cycle that change rarely or only at symbol rate:
the configuration inputs (63 flops, never changed), sts_freq, snr_phase,
sym_index, u_freq.freq_pending and u_decoder.distance (under 5%), and the
timing loop's and phase loop's pipeline registers (step_sum, prod_i/q,
half_i/q, acc, theta, theta_step, 19% to 48%), some 250 idle clocks a cycle
(1.2 mW).

The clock tree holds 1,025 buffers and inverters and 90.5 mm of wire. Each
of the 279 gates drives a single inverter, which starts a chain of two or
three inverters to its eight flops, so about 600 inverters stand behind
gates. Four other trees were built on r17's placed database (3_spares)
with the flow's bound of 0.3 ns on skew and judged after the tree:

===========================================  =====  ===========  =========  ========  ===========
tree                                         cells  clock (mW)   total mW   skew ns   slew ns
===========================================  =====  ===========  =========  ========  ===========
as released (inverters chosen freely)        1,025  6.908        27.765
buffers only, sizes 2 to 16                  1,260  8.138        29.031     0.367
buffers only, sizes 4 to 16                    887  7.773        28.698     0.327
each gate drives its flops, no tree behind     773  6.550        27.311     0.296     0.730
each gate drives one buf_4 at its flops      1,041  7.237        28.072     0.289     0.193
===========================================  =====  ===========  =========  ========  ===========

The slew is the largest at a flop's clock pin at the slow corner, as the
tree builder reports it. Buffers cost more than the inverter chains. A gate
that drives its eight flops alone saves 0.45 mW, but its slew of 0.73 ns
breaks the sign-off's 150 ps at clock pins, and one buffer behind each gate
costs 0.33 mW more than the chains. The partition keeps the released tree.

Top
---

==============================  =========  ==========  ===========  =====  =====
unit (both carriers)            registers  clock tree  other logic  SRAMs  total
==============================  =========  ==========  ===========  =====  =====
clock trunk and leaf trees                 9.62                            9.62
align_buffer (four)             2.11                   0.64         10.09  12.84
fec_fifo (two)                  2.17                   0.57         3.44   6.18
align_control (two)             4.82                   0.94                5.76
mrc_combiner (two)              3.54                   0.69                4.23
core_shadow                     1.46                   0.09                1.55
apb_regs                        1.28                   0.06                1.34
other                           0.48       0.03        0.25                0.76
total                           15.86      9.65        3.23         13.53  42.28
==============================  =========  ==========  ===========  =====  =====

No flop of the top is behind a gate of synthesis: the top was synthesized
without clock gating, and with it on (r20 trial) synthesis still gated
nothing and reported that no enable can be taken. Its resets reach the
flops through the test bypass of the reset synchronizers, and the only
constraint on the reset pins is an exception, so synthesis holds every
enable behind such a reset as untimed. With the reset pins timed as inputs
of their own clocks in the synthesis branch of the constraints, it infers
156 gates for 1,154 flops (align_control 576, core_shadow 290, the
buffers' holding registers 168, the FIFOs 104, the combiners 16). Those
flops are clocked 1,094 times a cycle more than they change, which bounds
the saving at 5.0 mW. The 626 flops of apb_regs, which take clk_apb
through the test clock multiplexer, get no gate, and synthesis reports 216
further flops whose enables it holds as late or untimed and 28 in sets
under eight.

Behind the regional gates, which are open in 88% to 98.5% of cycles, the
largest idle registers have no enable in the RTL: the buffers' capture
registers (256 flops, clocked 98.5%, changed 7%, 233 idle clocks a cycle)
and the combiners' pipeline (zero_w, one_w, push_word, upper, lower, diff,
product, weight_c), and the FIFOs' capture (64 flops).

The trunk (root, riser, trunk, split, arms, taps, feeds and pads) costs
0.97 mW with its pads, and its 62 nets carry 9.4 mm of wire, 7.3 mm of it
on Metal5 and TopMetal1 at double width. The leaf trees below the taps,
gates and multiplexers cost 8.65 mW in 700 buffers, 476 of them buf_8.
Rerouting the trunk can save a few tenths of a milliwatt at most, so it is
not taken up.

Every SRAM already asserts its chip enable only for an access: in each
alignment macro the enable is high in 45% of cycles, the read enable in
22.6% and the writes make up the rest. No saving is left there. The
sign-off's power reads the chip, read and write enables as independent
signals, while the wrappers derive the read and write enables from the chip
enable. An access then counts with the product of the shares, and the
sign-off's 13.53 mW for the SRAMs is about 55% of the access energy of the
kit's Liberty at the measured shares (about 24 mW: 2.04 mW for each
alignment macro and 3.9 mW for each FIFO). Release 1.2 leaves the SRAM
pins as they are, so that its figure stays comparable with r17's.

Budget
------

=========================================================  ===========  ==========
lever                                                      partition    top
=========================================================  ===========  ==========
load conditions on registers clocked every cycle (RTL)     1.2 mW       1.5 mW
clock gating in synthesis at the top (constraints branch)               3.5 to 4.5
tree behind the gates (four variants tried)                none
trunk on wider upper metal                                              not taken
SRAM chip enable on an access only                                      none left
=========================================================  ===========  ==========

The top reaches its goal of 38.0 mW (4.28 mW below r17) with these
levers. The partition's goal of 23.0 mW (4.08 below) is not reached by
them: about 1.2 mW is in reach against 5.8 mW of idle clocking, most of
which the correlator's shift registers and the interpolator need for their
function.
