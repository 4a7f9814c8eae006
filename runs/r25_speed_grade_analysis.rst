r25: release 1.2's layouts timed at 130 MHz
===========================================

The final layouts of run r23 (release 1.2), built again at commit c3514f8,
whose layout sources equal those of r23's commit 91f7964, were timed with ``clk_core`` at
7.692 ns and release 1.2's budgets, at both levels and flat, in the
functional and shift modes at the slow and fast corners, by
``make path-classes TIMING_GRADE=130_12 PC_PNR_DIR=...`` with
scripts/path_classes.tcl and scripts/path_classes.py as committed with
this record. Timing is the project's own, in the place-and-route
shell with its own extraction of each level's final wires; the partition's
worst setup reads 0.1 ns worse there than at the sign-off.

Only setup at the slow corner fails. Hold, the fast corner and both corners
of the shift mode have no failing endpoint at either level or flat.

=========================  =========================================  =======  ========  ========
session                    class                                      failing  WNS (ns)  TNS (ns)
=========================  =========================================  =======  ========  ========
demod_branch func slow     partition reg-to-reg, u_correlator.u_sof   6        -0.161    -0.460
demod_branch func slow     partition reg-to-reg, u_phase              5        -0.145    -0.259
demod_branch func slow     partition reg-to-reg, u_correlator.u_slic  1        -0.101    -0.101
demod_branch func slow     partition reg-to-reg, u_phase.u_snr        2        -0.061    -0.066
demod_branch func slow     partition reg-to-reg, u_interp.g_rail      2        -0.047    -0.070
demod_branch func slow     partition reg-to-reg, u_timing             4        -0.045    -0.106
sicuani_demod func slow    partition outputs into the top             7        -0.513    -1.546
sicuani_demod func slow    top reg-to-reg, carrier[*].u_align         2        -0.356    -0.615
sicuani_demod func slow    SRAM and FIFO pins                         24       -0.243    -2.057
sicuani_demod func slow    block ports                                1        -0.147    -0.147
sicuani_demod func slow    clock-gate enables                         3        -0.076    -0.168
flat func slow             partition outputs into the top             4        -0.439    -1.038
flat func slow             top reg-to-reg, carrier[*].u_align         2        -0.356    -0.615
flat func slow             block ports                                1        -0.293    -0.293
flat func slow             SRAM and FIFO pins                         24       -0.243    -2.057
flat func slow             partition reg-to-reg (six units, x4)       80       -0.161    -4.251
flat func slow             clock-gate enables                         3        -0.076    -0.168
=========================  =========================================  =======  ========  ========

No ADC input fails (the worst ADC port has +1.94 ns in flat timing). The
worst top path is the one that r23 gave as the top's worst at 8.695 ns:
``u_branch3/sts_frame_len[1]`` to ``carrier[1].u_align.report_next[31]``,
-0.439 ns, against about -0.41 ns expected from +0.596 ns less the
1.003 ns of period.

Worst paths, with their stages (ns)::

  flat, partition outputs into the top
    -0.439  u_branch3/sts_frame_len[1]$_DFFE_PN0P_/Q -> carrier[1].u_align.report_next[31]$_DFFE_PP0P_/D
            launch 4.056, cell 6.793, wire 0.041, capture 3.219, CRPR 0.126, skew -0.711, margin 0.336, uncertainty 0.250, derate 0.562
  sicuani_demod, partition outputs into the top (the margin of a port is its output delay)
    -0.513  u_branch3/scan_out[1] -> scan_out[13]
            launch 4.537, cell 1.397, wire 0.064, capture 3.159, CRPR 0.083, skew -1.294, margin 5.200, uncertainty 0.250, derate 0.368
  flat, top reg-to-reg
    -0.356  carrier[1].u_align.report_len[4]$_DFFE_PP0P_/Q -> carrier[1].u_align.kick_late$_DFF_PP0_/D
            launch 4.029, cell 6.724, wire 0.015, capture 3.222, CRPR 0.083, skew -0.723, margin 0.336, uncertainty 0.250, derate 0.599
  flat, SRAM and FIFO pins
    -0.243  carrier[1].u_buffer_one.u_high.u_macro/A_DOUT[28] -> carrier[1].u_buffer_one.capture_high[28]$_DFFE_PP_/D
            launch 10.297, cell 0.419, wire 0.007, capture 3.218, CRPR 0.257, skew -6.822, margin 0.437, uncertainty 0.250, derate 0.423
  flat, block ports
    -0.293  scan_in[18] -> u_apb_regs.prdata[29]$_DFFE_PP0P_/SCD
            launch 7.268, cell 0.332, wire 0.046, capture 0.000, CRPR 0.000, skew -7.268, margin 0.338, uncertainty 0.000, derate 0.197
  flat, clock-gate enables
    -0.076  carrier[1].u_align.frame_open[1]$_DFF_PP0_/Q -> clockgate$_75/GATE
            launch 4.035, cell 5.931, wire 0.011, capture 2.801, CRPR 0.083, skew -1.150, margin 0.425, uncertainty 0.250, derate 0.539
  demod_branch, partition reg-to-reg
    -0.161  u_correlator.u_diff.stage[1]$_DFF_PN0_/Q -> u_correlator.u_sof.history[12]$_DFFE_PN0P_/D
            launch 3.143, cell 6.877, wire 0.004, capture 2.747, CRPR 0.021, skew -0.375, margin 0.346, uncertainty 0.250, derate 0.420

Wire delay is what the timer puts between a driver's output and its load's
input; the wire's load on the driver counts in the cell's delay. The
``scan_in`` path to the APB flop is bounded by the crossing's
``set_max_delay`` of one ``clk_core`` period, so its capture clock reads 0.

The boundary table of the same run, with the time that the top takes
outside each port group and the partition inside, is in the plan's
speed-grade section, which gives each class its cause and fix, budgeted
before the trial layouts of r26.

r23's own databases were not on this machine, so the rebuilt ones were not
compared with them bit for bit; the worst top path and its slack match
r23's report. Not checked here: the sign-off's own timing of these layouts at 7.692 ns,
which r26 runs on the trial layout instead, and power at 130 MHz.
