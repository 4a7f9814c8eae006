r30: the FIFO read change as a metal-only ECO of release 1.3's top
=====================================================================

The RTL change of the plan's FIFO read section (eco/fifo_read/rtl.patch)
was made in metal on the final database of release 1.3's top, as built
again from the sources of release 1.3 (its DEF equals that of r27 byte for
byte). ``make eco-top-release`` applies eco/fifo_read/sicuani_demod.edits
with flow/lib/eco_metal.tcl, which refuses any new cell and any move, and
streams the GDS. eco/fifo_read/make_edits.tcl wrote the edits from that
database. The partitions were not touched.

The change in the netlist
-------------------------

In each carrier's FIFO the capture flag (``captured``) fed five gate inputs.
The two that feed only the read request, pointers and SRAM read enable were
moved to a spare tie-low net (``spare_c21_low3`` and ``spare_c19_low3``), so
that the count of words in flight leaves the captured word out. The two or
three that feed only the port registers and their valid flags were moved to
the read flag (``issued``). Each input that read a capture register (58
in carrier 0 and 57 in carrier 1, since some bits feed both port registers
through one gate) was moved to the SRAM output that the register took. Every
function so made is the old gate's function with one input replaced, which
is exactly the patched RTL. The capture registers and flag stay placed, in
their scan chains, with nothing else reading them.

Rounds
------

======  ==============================================  ===========================================  ================
round   edits                                           result                                       next
======  ==============================================  ===========================================  ================
1       125 connections, no spare                       0 markers; ``B_DOUT[6]`` of carrier 0 at     buffer bits 3, 6
                                                        0.10 pF and ``B_DOUT[3]`` at 0.068 pF,
                                                        against the SRAM's 0.064 pF (600 and
                                                        431 um of route)
2       bit 3 through ``spare_c21_buf4_0``, bit 6       ``B_DOUT[3]`` still 0.068 pF: the buffer     nearest buffer
        through ``spare_c19_buf4_0``                    lies 307 um east of the flop, and the route  of either size
                                                        to it took 445 um
3       bit 3 through ``spare_c19_buf2_0``              0 markers, 0 limit violations; the review    keep scan loads
                                                        then found chain 19 cut (see below)
4       as round 3, with the chain buffer of            0 markers, 0 antenna nets, 0 limit           released
        ``capture[6]`` left in place; 128 connections   violations, scan shift passes
======  ==============================================  ===========================================  ================

In round 3 one of capture register 6's loads (``rebuffer6409``) was a
buffer of the scan chain, which the generator had taken for a functional
load and moved to the buffered SRAM output, so chain 19 ended after 758 of
its 902 flops. The scan shift simulation of the ECO netlist failed on it::

    FAIL: 144 scan flops on no chain, such as carrier[0].u_fifo.read_pointer[2]$_DFFE_PP0P_
    FAIL: chain 19: net carrier[0].u_fifo.capture[6] after 758 flops reaches no flop, latch or scan_out
    scan shift sicuani_demod: FAIL

The generator now leaves on the register every load that feeds only scan
pins and refuses one that feeds both, and the ECO counts as built only once
the scan shift simulation of its netlist passes (``make eco-top-release``).

The stage's own figures for round 4, in the router's timing at 7.692 ns::

    6_final: 256 edits, 2 spares used (spare_c19_buf2_0 spare_c19_buf4_0), 136 nets routed (2 new, 134 unrouted first), 0 other nets moved by the router
    6_final: touched nets: setup slack 2.165 to 1.505 ns, hold slack 0.171 to 0.150 ns
    6_final: design: setup slack 0.194 to 0.194 ns, hold slack 0.133 to 0.133 ns
    6_final: router markers 0, antenna nets 0, 0 limit violations, 7 s

The new SRAM-to-port paths have 1.51 ns (carrier 0) and 2.05 ns
(carrier 1) of setup slack at the slow corner; the port registers' worst
path is still the one from ``fec0_ready`` (+0.87 ns), as in release 1.3.

Configurations
--------------

The ECO is the released top, so the level's own configurations of both
grades (``sicuani_demod`` and ``sicuani_demod_130``) sign it off. Through
signoff/sicuani_demod.layout.toml they name the ECO's DEF and GDS, the
patched RTL copy (designs/sicuani_demod_fifo_read.json) and its synthesis,
and a [frozen] table that holds the layout to release 1.3's base layers,
pins, pin order and outline, with the same locked limits. The metal-only
ECO configurations (``sicuani_demod.eco`` and ``sicuani_demod_130.eco``)
stay for an ECO that leaves the RTL unchanged, such as the rehearsal of
r18, and now name release 1.3's design themselves.

Trial sign-off
--------------

The 130 MHz configuration was run whole on round 3's layout, in the
development build, while the review went on (``signoff run
signoff/sicuani_demod_130.toml``). It passed 30 checks, among them frozen
(no change of base layers, pins or outline), equiv (3,548 registers' next
states), rtl, gatesim, slack (+0.346 ns setup, +0.105 ns hold), electrical,
power (the workload at 7.692 ns now passes: 40.56 mW for the top's own
cells and SRAMs, where release 1.3's estimate was 40.93 mW) and IR
(0.074% on VDD). It failed lvs and levels only because the development
build held no whole run of the partition, and record for want of the new
power figure, which ``--record`` writes. The mutants were drawn anew from
the patched RTL: 26 of 30 caught and 15 of 20 in control logic, as in
release 1.3, with one survivor in the changed module (``read_gray`` of
carrier 1 losing its reset, which the read side's own clear masks but for
one read pointer value). The closing run (r31) signs off round 4.

The locked workload after the change
------------------------------------

With the patched RTL the locked workload drops nothing down to a
``clk_core`` period of 5.55 ns (180 MHz), where carrier 1's FIFO holds up
to 435 words; at 5.50 ns it drops 73 and 131 words and fails. Release 1.3
dropped nothing only down to 7.693 ns (r29). Against the 130 MHz grade's
7.692 ns that is a margin of 28% in period; at 7.692 ns the FIFOs hold at
most 7 and 8 words. The periods below 7.692 ns were run on the RTL alone
and say nothing of timing.

===========  ===============  =============  ===========
period (ns)  FIFO highest     drops          bench
===========  ===============  =============  ===========
8.695        7, 6             0              pass
7.692        7, 8             0              pass
6.40         18, 12           0              pass
6.00         29, 29           0              pass
5.60         126, 256         0              pass
5.55         282, 435         0              pass
5.50         512, 512         73, 131        fail
5.45         512, 512         381, 331       fail
===========  ===============  =============  ===========

At 115 MHz the change delivers the same words in the same order, and
sooner. The time at which each word left the port was logged in both
releases on the locked workload at 8.695 ns (``tests/occupancy/run.sh``
with ``+leave_log=PATH``): of carrier 0's 34,862 words 31,655 left earlier,
by one to 14 ``clk_fec`` cycles (14.5 ns on average), and 3,207 in the same
cycle; of carrier 1's 34,095 words 30,830 left earlier, by up to 10 cycles
(14.6 ns on average). No word left later. A word written into an empty
FIFO now leaves one cycle sooner, and a word behind others leaves sooner
still, since the backlog drains at one word a cycle.

Tests at the limits
-------------------

The project's own unit cases (``make unit``, tests/unit/top) ran on the
patched RTL copy at both periods, 66 of 66 passing, and on release 1.3's
RTL for comparison. The FIFO alone:

=====================================  ==================  ==================  ========================
figure                                 release 1.4         release 1.4         release 1.3
                                       115 MHz             130 MHz             (same cases)
=====================================  ==================  ==================  ========================
words per cycle, decoder always ready  1.000               1.000               0.667
words per cycle, 85.2% ready           0.852               0.852               0.613
kept through a long stall              514                 514                 514
cycles to drain them                   514                 514                 770
lowest ready share, no drop            60%                 70% (65% held 236   80% (115 MHz), none
(100,000 words without pause)                              words, no drop)     below 100% (130 MHz)
longest stall from empty, no drop      8.90 us             7.87 us             the same
first word after a reset, taken at     6th ``clk_fec``     6th                 7th
                                       edge                                    
=====================================  ==================  ==================  ========================

Ready-share sweep, highest occupancy and drops over 100,000 words:

=====  ==============  ===============
share  115 MHz         130 MHz
=====  ==============  ===============
100%   4 / 0           4 / 0
85.2%  8 / 0           9 / 0
75%    10 / 0          13 / 0
70%    14 / 0          25 / 0
65%    20 / 0          236 / 0
60%    37 / 0          514 / 7,186
55%    514 / 4,087     514 / 14,811
50%    514 / 12,813    514 / 22,905
=====  ==============  ===============

At the top, with the partitions' RTL on the reference model's cases
(top_case_tb.sv): a full backlog through a branch's lock loss lost one run
of words starting after exactly 514 kept, equal in length to DROP_COUNT,
and matched the model otherwise; a carrier turned off and on delivered its
old words first and in order, then whole frames of the new lock, with
DROP_COUNT unchanged; each reset in mid-traffic behaved as the interface
states. Every top run also checked that no two FIFO writes of a carrier
came closer than two ``clk_core`` cycles (the closest was two). On release
1.3's RTL at 7.692 ns the lock-loss, carrier and core-reset cases failed
(for example "frame 4 ends after 3223 words, it has 3240"), and the rate,
stall-drain and ready-share checks failed at both periods. The checks that
release 1.3 also passes each failed on a planted fault of the patched FIFO
(a port of one word, a valid not cleared in a core reset, a read pointer
not cleared, drops not counted while the peer is in reset, a head loaded
without a pop). One planted change survived them all, loading the head from
the SRAM output in place of ``second``, which the SRAM model makes
equivalent because it holds its output between reads.
