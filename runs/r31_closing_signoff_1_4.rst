r31: closing run of release 1.4, both speed grades
==================================================

``make signoff`` built both levels from a clean checkout of commit edf2783:
the partition and release 1.3's top to GDS, the patched RTL copy and its
synthesis, and the FIFO read ECO on the top's final database. It then ran
the locked top bench on the patched RTL at both periods, the sign-off of
each level in both grades and the project's own checks. It took 93.8
minutes with six threads for the layout and eight for each sign-off. The
partition's GDS and release 1.3's top DEF equal those of r27 byte for byte,
and the ECO's DEF and GDS equal those of the development build of r30's
round 4. Its figures went into runs/signoff.csv.

Results
-------

=====================  ================  ==========================================================
run                    verdict           open
=====================  ================  ==========================================================
``demod_branch``       OPEN, 27 passed   mutants (25 of 30), power goal (27.17 mW against 23.0)
``demod_branch_130``   OPEN, 28 passed   mutants (25 of 30)
``sicuani_demod``      OPEN, 30 passed   levels, the block's power goal (144.93 mW against 130)
``sicuani_demod_130``  OPEN, 31 passed   levels
=====================  ================  ==========================================================

Every own check passed: the locked bench on the patched RTL at 8.695 and
7.692 ns (12 runs each), scan shift through every chain of the ECO's
netlist, both reset checks, the clock report of both grades, flat timing
of both grades, the floorplan check and the IR sum of both grades.

The top's 130 MHz run passes its power and IR checks, which release 1.3
could not run: the workload at 7.692 ns now drops nothing. Its pending rows
are gone, and the IR-sum fault is planted at 130 MHz again.

Release 1.3 against release 1.4
-------------------------------

The partition is release 1.3's and its figures repeat exactly. The top's:

===========================================  ==================  ==================  ==================  ==================
figure                                       1.3, 115 MHz (r27)  1.4, 115 MHz (r31)  1.3, 130 MHz (r27)  1.4, 130 MHz (r31)
===========================================  ==================  ==================  ==================  ==================
setup, slow corner                           +0.899 ns           +0.899 ns           +0.346 ns           +0.346 ns
hold and removal, fast corner                +0.105 ns           +0.105 ns           +0.105 ns           +0.105 ns
flat timing, setup and hold                  +0.846, +0.119 ns   +0.874, +0.119 ns   +0.182, +0.119 ns   +0.182, +0.119 ns
insertion delay, worst                       3.418 ns            3.418 ns            3.418 ns            3.418 ns
skew across the block                        0.345 ns            0.345 ns            0.345 ns            0.345 ns
spread of the partition pin arrivals         0.047 ns            0.047 ns            0.047 ns            0.047 ns
regional gate enables, setup and hold        +4.686, +0.848 ns   +4.686, +0.848 ns   +3.683, +0.848 ns   +3.683, +0.848 ns
inferred gate enables (top), setup, hold     +1.933, +0.251 ns   +1.933, +0.251 ns   +0.930, +0.251 ns   +0.930, +0.251 ns
flops behind a regional gate                 85.50%              85.50%              85.50%              85.50%
IR drop, top and sum of the levels           0.068%, 0.15%       0.068%, 0.15%       not measured        0.075%, 0.17%
locked workload                              passes              passes              4 words dropped     passes
delivered symbol rate                        57.37 Mbaud         57.37 Mbaud         64.85 Mbaud         64.85 Mbaud
synthesized cells (top's own)                16,802              16,765              16,802              16,765
placed cell area                             436,603 um2         436,603 um2         436,603 um2         436,603 um2
routed wire length                           1.9865 m            1.9881 m            1.9865 m            1.9881 m
power, block (top's own cells and SRAMs)     144.89 (36.20) mW   144.93 (36.24) mW   163.79 (40.93) mW,  163.43 (40.56) mW
                                                                                     estimate
spare cells taken                            0 of 418            4 of 418            0 of 418            4 of 418
coverage, lines and branches                 97.0%, 94.8%        97.0%, 94.8%        97.0%, 94.8%        97.0%, 94.8%
mutants, all and control                     26/30, 15/20        26/30, 15/20        26/30, 15/20        26/30, 15/20
DRC, LVS, antennas, routing                  clean               clean               clean               clean
===========================================  ==================  ==================  ==================  ==================

Every figure of release 1.3 holds within 2%. The synthesized cell count
falls by 37 because the patched RTL has no capture registers, while the
layout keeps them (the ECO adds and removes no cell), and the wire length
grows by 0.08%. Flat setup at 115 MHz moved from +0.846 to +0.874 ns. The
power of the top's own cells and SRAMs rises by 0.04 mW at 115 MHz. At 130 MHz the
sign-off's measurement, 163.43 mW, replaces the project's estimate of
163.79 mW.

The mutants of the top were drawn anew from the patched RTL, with the
same counts as before and nine survivors, which the README lists with the
unit cases that now catch eight of them.

What was not run
----------------

The kit's extra DRC rules ran apart from this run, on the same GDS (run
r33). Metal density was not checked.
