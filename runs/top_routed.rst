top_routed: the top from its clock tree to GDS
==============================================

The top was taken from its placement to GDS by the new stages, on the
routed partition's views (commit 4054d48): the planned clock trunk with its
leaf trees and pads, repair at the slow and fast corners with 0.1 ns of
hold in hand, antenna diodes beside each partition input and each cell
that a partition drives (961), global route, detailed route on Metal2 to
TopMetal1, a round of pad trimming and repair on the extracted wires, a
hold repair under the shift constraints, plain fill, and the final DEF
streamed by KLayout with the partition's GDS and the SRAMs'. From the
floorplan to the final database the stages took under four minutes with 4
threads, and 8 for routing.

==========  ===========  ==========  ===  ===============  ========  ==============
stage       utilization  setup WNS   TNS  hold             overflow  router markers
==========  ===========  ==========  ===  ===============  ========  ==============
3_place     30.8%        +1.074 ns   0    -0.379 (ideal)   0
4_cts       31.6%        +0.955 ns   0    +0.100 ns
5_1_grt     31.8%        +0.813 ns   0    +0.100 ns        0
5_2_route   31.8%        +0.582 ns   0    +0.068 ns                  0
5_3_eco     32.0%        +0.587 ns   0    +0.125 ns                  0
5_4_shift   32.2%                         +0.103 (shift)             0
6_final     32.2%        +0.623 ns   0    +0.125 ns                  0
==========  ===========  ==========  ===  ===============  ========  ==============

Setup is at the slow corner and hold the worse of the slow and fast
corners, in the functional mode with scan_en left free, on estimated wires
up to global route and on extracted wires from detailed route on. The
design area is 4,337,080 um2 with the macros and partitions. The worst
functional path runs through the alignment control of carrier 1 (26 levels
of logic from arrive_valid_d to kick_late). The final database has no
antenna violation, no limit violation and no wiring fault.

``signoff run --only slack,clocks,electrical`` on the layout before the
shift repair failed only in shift::

    FAIL  slack        45 of 48 items passed, 181 s
            fail removal/shift/fast_1p32V_m40C: -0.023058 ns (at least 0), rst_apb_n to u_clock_reset.u_apb_reset.stage1$_DFF_PN0_/RESET_B
            fail hold/shift/fast_1p32V_m40C: -0.006599 ns (at least 0), adc3_i[2] to u_branch3/adc_i[2]; 30 of 7978 endpoints miss

The layout run before it, with the multiplexers on leaf taps, had failed
shift hold at all three corners by up to 0.78 ns on 489 endpoints (see
top_clock_trunk). The shift inputs hold for no time after scan_clk, which
the functional repairs never see, so the shift stage now repairs hold under
the shift constraints: 238 hold buffers took shift hold from -0.037 ns to
+0.103 ns. The same groups and the layout groups then passed on the final
layout, with a configuration that named its DEF and GDS::

    PASS  placement    3 of 3 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  routing      6 of 6 items passed, 387 s
    PASS  electrical   19 of 19 items passed, 494 s
    PASS  slack        48 of 48 items passed, 494 s
    PASS  clocks       16 of 16 items passed, 669 s
    figures: ... setup_slack_ns=1.1721 hold_slack_ns=0.06159

The sign-off's setup slack is larger than the flow's, because it holds
scan_en at its mode's value, where the flow leaves it free.

Not run on this layout: DRC, LVS, IR drop, the grid, power and the whole
sign-off, which waits for its turn on this machine. The top's sign-off
configuration does not yet name the final DEF and GDS.
