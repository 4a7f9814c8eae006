r26: trial layouts at 130 MHz
=============================

Two trial builds took both levels from synthesis to GDS with the 130 MHz
grade's constraints and budgets (``make handoff`` at ``LAYOUT_GRADE`` 130,
six threads, about four minutes each). The fixes are those that the plan's
speed-grade section budgets from r25: the top's test-port budgets of 3.0 ns
in and 4.6 ns out, the partition's port budgets of 4.0 ns in and 6.4 ns
out, synthesis at the new period, and the layout's repairs at it. No
placement region, useful skew, sizing step of its own, routing change or
ECO was added, and no RTL changed.

Two flow faults showed on the way and were mended in the clock builder and
the router's overflow check (commit bd96612). At 7.692 ns the top's
synthesis gave an inferred gate, ``clockgate$_168``, whose flops lie on
both sides of the SRAM ``carrier[1].u_buffer_one.u_high``, so that the
middle of its flops, where its buffer was to stand, fell on the macro and
no row was found. Global route then left one track of overflow on one
Metal2 edge over that SRAM, which the router reported as having free
tracks (GRT-9010); detailed routing finished it with no violation.

=================================  =================  =================  =================
figure at 7.692 ns (slow)          r25 (release 1.2)  b1                 b2
=================================  =================  =================  =================
partition synthesized at           8.695 ns           7.692 ns           8.695 ns
partition logic cells              20,647             21,244             20,647
partition utilization              56.9%              58.1%              57.7%
partition setup, own timing        -0.161             +0.308             +0.173
partition setup, sign-off timing                                         +0.306
partition hold, sign-off timing                                          +0.041
top logic cells                    16,009             16,086             16,086
top setup, own timing (worst)      -0.513             +0.128 (flow)      +0.215 (flow)
top setup, sign-off timing                                               +0.282
top hold, sign-off timing                                                +0.099
flat setup and hold, own timing    -0.439, +0.018     (not built)        +0.284, +0.099
=================================  =================  =================  =================

Flat hold in the r25 column is r23's, since the period does not enter it.
In b1 no class failed at either level or flat, but the partition's
utilization of 58.1% broke the limit of 58%. Synthesis at 7.692 ns added
597 logic cells and 5,245 um2 (1.5%) to the partition. b2 synthesizes the
partition at the 115 MHz period, which gives release 1.2's netlist
unchanged, and the layout's repairs bring it to 7.692 ns at 57.7%.

Worst slack of each former failing class in b2 (own timing, func, slow):

=======================================  =========  =========
class                                    r25        b2
=======================================  =========  =========
partition reg-to-reg                     -0.161     +0.173
partition outputs into the top (flat)    -0.439     +0.355
top reg-to-reg, ``carrier[*].u_align``   -0.356     +0.429
SRAM and FIFO pins                       -0.243     +0.290
clock-gate enables                       -0.076     +2.898
block ports (test inputs, flat)          -0.293     +0.211
=======================================  =========  =========

The SRAM read gained 0.53 ns: the capture flops now sit on the macro's data
pins with no cell between (0.42 ns of cells in r25), and the macros are
clocked 0.55 ns earlier, with the tree's insertion at 3.041 ns against
3.778 ns. Sign-off timing of b2 in both grades (``--only timing``):

=================  ==========  ==========  ==========  ==========
level              115 setup   115 hold    130 setup   130 hold
=================  ==========  ==========  ==========  ==========
``demod_branch``   +1.406      +0.033      +0.306      +0.041
``sicuani_demod``  +1.293      +0.106      +0.282      +0.099
=================  ==========  ==========  ==========  ==========

After the review, a third build (b4) gave the partition's reset a budget
of its own, 2.5 ns in place of the 4.0 ns that it shares with the other
inputs. The layout changed with it: the repairs after the tree and at
global route took the partition's utilization from 57.7% to 58.1%, over the
limit, for a setup of +0.230 ns (own timing), and the top's tree builder
met the same fault as in b1 with a fanout split whose loads lay on both
sides of the SRAM. The budget was withdrawn, the split buffer now goes to
the load nearest the middle as the gate buffer does, and the build with
both (b5) gave both levels' final DEFs byte for byte equal to b2's.

The trial layouts were full layouts, built before the review of the plan's
speed-grade section, because the flow takes four minutes to GDS; the
review's findings went into the closing run. Not run here: the whole
sign-off, power, IR and the project's other own checks, which the closing
run (r27) gives for the layout of b2 or its successor.
