r39: closing run of release 1.6, both speed grades
==================================================

``make signoff SIGNOFF_CORES=8 PNR_THREADS=8`` built both levels from a
clean checkout of commit 72c544d into an empty build folder and ran the
locked top bench at both periods, the sign-off of each level in both
grades and the project's own checks. It took 130 minutes and ended with
exit status 2, because three of the own checks fail. The partition's GDS,
DEF, netlist and views equal release 1.5's byte for byte. The top's final
DEF equals the last trial of r38, and its outline, 293 signal pins and 14
macro places equal release 1.5's.

Results
-------

=======================  ================  ===========================================================
run                      verdict           not passed
=======================  ================  ===========================================================
``demod_branch``         OPEN, 27 passed   mutants (25 of 30), power goal (27.17 mW against 23.0)
``demod_branch_130``     OPEN, 28 passed   mutants (25 of 30)
``sicuani_demod``        FAIL, 28 passed   faults (the own checks below fail without their faults),
                                           levels, the block's power goal (145.37 mW against 130)
``sicuani_demod_130``    FAIL, 29 passed   faults, levels
=======================  ================  ===========================================================

=======================  =======  =================================================================
own check                result   figure
=======================  =======  =================================================================
locked top bench         pass     both periods
scan shift, resets       pass     20 chains, 3,749 top flops on them
clock report, 130 MHz    fail     flops behind a regional gate 84.748% (at least 85); an inferred
                                  gate's enable misses setup by 0.015 ns
clock report, 115 MHz    fail     flops behind a regional gate 84.748%
flat timing, 130 MHz     fail     setup -0.015 ns, hold +0.288 ns
flat timing, 115 MHz     pass     setup +0.744 ns, hold +0.288 ns
budget check, both       pass     every pin within its budget
view check               pass     largest difference 1.2 ps (partition), 6.4 ps (top)
floorplan, IR sums       pass     IR 0.159% at 115 MHz, 0.180% at 130 MHz
=======================  =======  =================================================================

.. code-block:: text

   flops behind a regional gate (%)           at least 85.0      84.748  missed
   Flops behind a regional gate: 14008 of 16529 (84.7 %), with 3188 flops in each of 4 partitions and 3777 in the top.
   setup     -0.015  carrier[1].u_align.frame_start[1]$_DFFE_PP0P_/Q -> clockgate$_129/GATE
   pass setup/func/slow_1p08V_125C | 0.069553 ns (at least 0), carrier[1].u_align.frame_start[1]$_DFFE_PP0P_/Q to clockgate$_129/GATE

Both misses come from the alignment control's earlier runs. Their 208 net
registers sit on the ungated clock with the rest of the alignment control,
which takes the top's ungated flops to 1,649 and the regional share from
85.50% to 84.75%. And the push of a closed interval into a run reaches an
inferred clock gate's enable through the join logic, the merge compares
and the slot choice: 0.070 ns of setup slack with the partitions' views
at 130 MHz, and -0.015 ns in flat timing, whose partition clock
arrivals differ from the views' by up to 0.1 ns. The review (R7-8) named
the second hazard. The fixes are known: the push taken one cycle after the
join, which a branch's joins 166 symbols apart allow, and the alignment
control clocked behind its carrier's gate. Neither went in, because a
second closing run and the release bars would not fit the time left, and
both stay open in the README.

After the run, a trial on the branch ``next16`` (commit 611236d, not part
of the release) kept the closed interval a cycle in a pending register of
its own, counted from there, before it merges. Every alignment case and
both monitor checks passed on it, and its synthesis has 21,307 logic cells
and 3,885 registers. Its layout stopped at global route (setup -0.58 ns),
because the clock tree builder again took combiner 1's gate region to
4.05 ns against 2.91 ns for combiner 0's, as in r38's stopped trial. The
tree behind that gate must be made robust to the netlist before either fix
can be laid out.

Against release 1.5
-------------------

============================================  =============  =============  ===============================
figure                                        1.5 (r36)      1.6 (r39)      cause
============================================  =============  =============  ===============================
top setup, 115 / 130 MHz                      +0.899, +0.346 +0.737, +0.070 earlier runs' push into a gate enable
top hold (shift, fast)                        +0.105         +0.116         new layout
flat setup, 115 / 130 MHz                     +0.874, +0.182 +0.744, -0.015 as above
flat hold                                     +0.119         +0.288         new layout
insertion delay / skew across the block       3.418, 0.345   3.516, 0.402   new layout and tree
flops behind a regional gate                  85.50%         84.75%         208 ungated registers added
IR sum, 115 / 130 MHz                         0.15%, 0.17%   0.16%, 0.18%   more cells, same grid
block power, 115 MHz                          144.93 mW      145.37 mW      top's own 36.24 to 36.69 mW
block power, 130 MHz                          163.43 mW      164.01 mW      top's own 40.56 to 41.14 mW
top logic cells / registers                   16,035, 3,541  21,381, 3,749  earlier runs, next base adder
top placed cells, cell area                   25,725, 0.437  31,907, 0.502  as above, mm2
top's standard-cell utilization              32.7%          37.8%          the cells above, same outline
spare and tie cells at the top                418, 4 taken   532, 0 taken   1.5% of the larger placed area
coverage, lines and branches                  97.0%, 94.8%   96.9%, 94.6%   more RTL, same bench
mutants, all and control                      86.7%, 75%     86.7%, 75%     drawn anew
partition figures                             unchanged      unchanged      same layout and views
============================================  =============  =============  ===============================

The top's own power rises by 0.45 mW at 115 MHz: the 272 registers of the
earlier runs and their 32 inferred gates, less the 66 capture flops of the
FIFO that release 1.5's layout still clocked. The top's own cells and SRAMs
stay under their 38.0 mW goal at 115 MHz (36.69 mW, ``make
power-breakdown``). The locked bench, coverage and the bench's delivered
rate (57.37 Mbaud) are unchanged in function.

The PDK's extra DRC rules ran once on this GDS
(``signoff/sicuani_demod.extra_rules.toml``, ``--only drc``, two threads,
its own output folder): 862 rules, 0 markers, 87 minutes, with the
partitions and SRAMs as black boxes. Metal density was not checked.
