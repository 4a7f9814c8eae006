r42: closing run of release 1.7, both speed grades
==================================================

``make signoff SIGNOFF_CORES=10 PNR_THREADS=8`` built both levels from a
clean checkout of commit f29e306 into an empty build folder and ran the
locked top bench at both periods, the sign-off of each level in both
grades and the project's own checks. It took 53.8 minutes and ended with
exit status 2, because the four sign-off runs failed and ``make`` counts
them. Every own check passed.

The partition's sign-off failed only its mutation check: it now catches 26
of 30 mutants at both grades, proves two more equivalent and lists
survivors 3, 7 and 24, so at 86.7% nothing failed under the pending rows
of release 1.6, which claimed 25, and the sign-off asked for them to be
removed. The message of commit 50fe9b9 says 27 of 30; the report says 26
and two proved equivalent. The top's runs failed only their levels
check, which reads the partition's verdict. The rows were removed (commit
50fe9b9), and the partition's two sign-off runs were made again on the
same build with the checkout at that commit, which changes only documents,
unit benches and the pending list after f29e306 (11 minutes with twelve
threads). The release bars (r43) ran after them.

The partition's GDS, DEF, netlists and views equal those that release
1.6's flow builds at commit 71b3b49 byte for byte (32 files compared). The
top's final DEF equals the last trial's of r41.

Results
-------

=======================  ===================  =========================================================
run                      verdict              not passed
=======================  ===================  =========================================================
``demod_branch``         FAIL, then OPEN      mutants (stale pending row), then the power goal
                         (28 passed)          (27.17 mW against 23.0)
``demod_branch_130``     FAIL, then PASS      mutants (stale pending row), then nothing
                         (29 passed)
``sicuani_demod``        FAIL, 29 passed      levels (the partition's first verdict), the block's power
                                              goal (145.61 mW against 130, pending)
``sicuani_demod_130``    FAIL, 30 passed      levels (the partition's first verdict)
=======================  ===================  =========================================================

The top's faults check passes again in both grades, since every own check
passes.

=======================  =======  ===================================================================
own check                result   figure
=======================  =======  ===================================================================
locked top bench         pass     both periods
scan shift, resets       pass     synthesis and final netlists
clock report, 130 MHz    pass     15,420 of 16,685 flops behind a regional gate (92.42%); regional
                                  enables +2.905 ns setup, +1.995 ns hold; inferred gate enables
                                  +0.158 ns setup, +0.697 ns hold
clock report, 115 MHz    pass     regional enables +3.908 ns, inferred +1.161 ns setup
flat timing, 130 MHz     pass     setup +0.158 ns, hold +0.359 ns
flat timing, 115 MHz     pass     setup +1.042 ns, hold +0.359 ns
budget check, both       pass     every pin within its budget
view check               pass     largest difference 1.2 ps (partition), 5.0 ps (top)
floorplan, IR sums       pass     IR 0.161% at 115 MHz, 0.182% at 130 MHz
=======================  =======  ===================================================================

.. code-block:: text

   pass setup/func/slow_1p08V_125C | 0.1485 ns (at least 0), carrier[1].u_align.report_len[8]$_DFFE_PP0P_/Q to clockgate$_182/GATE
   pass hold/shift/fast_1p32V_m40C | 0.10897 ns (at least 0), u_apb_regs.transfer[64]$_DFFE_PP0P_/Q to u_core_shadow.shadow[64]$_DFFE_PP0P_/D
   pass all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pass control | 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)
   insertion_max_ns.slow 3.223, skew_block_ns.slow 0.334, partition_pin_spread_ns.slow 0.029

The top's own power at 115 MHz is 36.92 mW (``make power-breakdown``:
145.61 mW less four partitions of 27.17 mW), against its goal of 38.0 mW.
At 130 MHz the block takes 164.27 mW and the top's own share 41.40 mW.

Against releases 1.6 and 1.5
----------------------------

==================================  ===============  ===============  ===============  ================================
figure                              1.5 (r36)        1.6 (r39)        1.7 (r42)        cause of the move in 1.7
==================================  ===============  ===============  ===============  ================================
top setup, 115 / 130 MHz            +0.899, +0.346   +0.737, +0.070   +1.053, +0.149   registered push, repairs keep
                                                                                       0.15 ns in hand
top hold (shift, fast)              +0.105           +0.116           +0.109           new layout
flat setup, 115 / 130 MHz           +0.874, +0.182   +0.744, -0.015   +1.042, +0.158   as top setup
flat hold                           +0.119           +0.288           +0.359           new layout
insertion delay, skew across        3.418, 0.345     3.516, 0.402     3.223, 0.334     no flops in the north margin
flops behind a regional gate        85.50%           84.75%           92.42%           control behind the combiner gate
inferred gate enables, 130 setup    not in r36       -0.015           +0.158           registered push
IR sum, 115 / 130 MHz               0.15%, 0.17%     0.16%, 0.18%     0.16%, 0.18%     same grid
block power, 115 / 130 MHz          144.93, 163.43   145.37, 164.01   145.61, 164.27   new registers, combiner regions
                                                                                       clocked while the carrier runs
top's own power, 115 MHz            36.24 mW         36.69 mW         36.92 mW         as above
top logic cells / registers         16,035, 3,541    21,381, 3,749    21,353, 3,905    pending registers (136), report
                                                                                       line (24), four flags less
top utilization                     32.7%            37.8%            37.6%            new layout
coverage, lines and branches        97.0%, 94.8%     96.9%, 94.6%     96.9%, 94.7%     more RTL, same bench
top mutants, all and control        86.7%, 75%       86.7%, 75%       86.7%, 70%       drawn anew from the new RTL
partition mutants caught            25 of 30         25 of 30         26 of 30         same RTL and draw, sign-off's
                                                                                       count
partition figures                   r36              unchanged        unchanged        same layout and views
==================================  ===============  ===============  ===============  ================================

Release 1.6's moves against 1.5 are explained in r39. In release 1.7 the
setup slack rises because the join no longer reaches the earlier runs'
load enables through the merge, and the repairs now keep 0.15 ns in hand;
the worst setup path at 130 MHz is ``report_len`` to an inferred gate's
enable, at +0.149 ns. The tree is shallower because no clock region
reaches into the north margin. The power rises by 0.24 mW at 115 MHz: the
160 new registers, and the combiner regions, which now run while their
carrier does, against the alignment control, which ran on the ungated
clock before.

The partition's draw is the same 30 mutants. Mutants 20 and 26, which
earlier runs left surviving and r14 proved unable to change any output
from reset, are no longer listed as survivors; the report counts 26 caught
and two proved equivalent, and its runs of them were not read further.

The top's ten survivors and the project's cases:

==========  ================================================================  ===================================
survivor    mutant                                                            project case
==========  ================================================================  ===================================
0           FIFO read Gray pointer of carrier 1 without its reset             none; reasoned equivalent (README)
4           bit 14 of ``written_to + 1`` inverted in ``before_zero_next``     alignment ``join_after_gap`` fails
8           operand bit of partition 3's differential correlator              the correlator unit bench (r39,
                                                                              not run again)
24          combiner 0's enable flop stuck at 1                               ``top_carrier1_off`` fails (the
                                                                              combiner clock runs while off)
90          partition 1's tracker ``frm_valid`` without its reset             the partition's unit benches (r39,
                                                                              not run again)
92          ``pend_until`` of branch 1 loaded on the cycles without a push    none; reasoned equivalent within
                                                                              the interface, not proved
93          ``~frame_paired[1]`` stuck at 1 in ``pair_a``                     alignment ``sof_after_reject`` fails
103         ``report_len`` loaded when no report comes                        alignment ``antenna_one_leads``
                                                                              fails on the last length
106         ``restart_pending`` not cleared by ``clear``                      alignment ``restart_long_off``
                                                                              fails
107         ``report_pls`` loaded when no report comes                        alignment ``antenna_one_leads``
                                                                              fails on the last PLS
==========  ================================================================  ===================================

Each alignment mutant was applied to the module, so both carriers took it,
and run on ``make -C tests/unit/top align cases traffic``. For survivor 92
no case could be written: the pending register's end differs only when
branch 1's interval ends in the cycle of its own join, and a case search
with probes over every alignment and top case found no such cycle; the
reasoning over the event rules is that the partition's interface cannot
reach it while the read has not passed the interval's end.

The PDK's extra DRC rules ran once on this GDS
(``signoff/sicuani_demod.extra_rules.toml``, ``--only drc``, two threads,
its own output folder): 862 rules and no marker in 35 minutes, with the
partitions and SRAMs as black boxes. Metal density was not checked.
