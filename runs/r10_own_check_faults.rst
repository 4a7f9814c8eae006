r10: each of the project's own checks failing on a planted fault
================================================================

Each of the project's own checks on the final layouts was shown to fail
once. The sign-off configuration of each level holds one ``[[fault]]``
entry for every check. The sign-off command copies the project and its
build, runs the check on the clean copy, where it must pass, then runs a
script from ``tests/faults`` that damages one built file in a second copy,
and runs the check again, where it must fail and print the expected text.
The real build is never written, because every script names the build by
its relative path.

The build is over 3 GB, so a copy holds no built file of over 1 MB unless
the fault lists it in ``needs``. The checks therefore run with
``AS_BUILT=1``, which drops their layout prerequisites, so that make
remakes nothing in the copy and reads exactly the files that the entry
lists. With that switch the commands are those of ``make signoff-all``.

Runs
----

Both levels were run on commit 526e9ad with four threads::

    signoff run signoff/demod_branch.toml --only faults -j 4 --out build/signoff/h3_faults_demod_branch
    PASS  faults       3 of 3 items passed, 43 s
    signoff run signoff/sicuani_demod.toml --only faults -j 4 --out build/signoff/h3_faults_sicuani_demod
    PASS  faults       3 of 3 items passed, 94 s

Both runs noted that their copies lacked about 410 built files of over
1 MB, none of which the checks read. The faults check therefore adds
about 45 s to the partition's closing sign-off and 96 s to the top's, as
the wall time of these runs.

==============================  ============  ===========================================  =====================================================
fault                           level         damage                                       check and what it printed on the damaged copy
==============================  ============  ===========================================  =====================================================
``scan_link_broken``            partition     ``SCD`` of the tracker's ``trk_lock`` flop   scan shift, ``check-scan-branch`` on ``6_final.v``:
                                              tied to its ``D`` net in ``6_final.v``       chain 0 ends after 787 flops, 4 scan flops on no chain
``lock_without_reset``          partition     ``RESET_B`` of ``sts_lock`` and of           reset, ``check-reset-branch``: the RTL passes, the
                                              ``trk_lock`` tied high in the synthesized    synthesized netlist has ``sts_lock`` unknown in 6,013
                                              netlist                                      samples from 52.2 ns
``adc_pin_on_south_edge``       partition     ``adc_i[0]`` moved to the south edge in      floorplan, ``check-floorplan-branch``: pin_sides
                                              ``3_place.def``                              fails, every other item passes
``partition_clock_pin_late``    top           resistors of the net at ``u_branch3``        clock report: pin spread 0.415 ns, target missed
                                              ``clk_core`` made 1,000 times larger in
                                              the slow SPEF
``boundary_net_slow``           top           resistors of the net at ``u_branch3``        flat timing: setup WNS -3.761 ns in func at the slow
                                              ``sts_frame_len[1]`` made 1,000 times        corner
                                              larger in the slow SPEF
``partition_ir_over_share``     top           VDD drop of the partition's sign-off         IR drop sum: VDD 3.026 %, above 3.00 %
                                              report set to 2.95 %
==============================  ============  ===========================================  =====================================================

Lines from the damaged copies::

    FAIL: chain 0: net u_correlator.u_tracker.length_known after 787 flops reaches no flop, latch or scan_out
    scan shift demod_branch: FAIL
    FAIL: control sts_lock unknown in 6013 samples from 52.2 ns
    reset check demod_branch synthesis: FAIL
    FAIL pin_sides: 1 ports on the wrong edge, such as adc_i[0] on south, not north
    spread of partition pin arrivals           at most 0.300       0.415  missed
    violation: func.slow: setup WNS -3.761 ns
    FAIL: VDD drops 3.0260 % in all, above 3.00 %

Clean and damaged figures
-------------------------

========================================  ==========  ==========  ==========
figure                                    clean       damaged     limit
========================================  ==========  ==========  ==========
partition chain 0 (flops shifted)         791         none        every flop
``sts_lock`` samples unknown after reset  0           6,013       0
partition ports on the wrong edge         0           1           0
partition pin spread, slow (ns)           0.019       0.415       0.300
block skew, slow (ns)                     0.308       0.704       0.800
flat setup WNS, func, slow (ns)           +0.528      -3.761      0
VDD drop of both levels (%)               0.158       3.026       3.00
========================================  ==========  ==========  ==========

The clean figures are those of the clean copies and of ``build/final_checks``
on the same files. The block skew and the figures below were taken from the
same damage applied by hand to a scratch copy of the SPEF, because the
sign-off run keeps only the logs of its copies. The clock fault raised the
arrival at ``u_branch3`` from 2.274 to 2.669 ns and that partition's largest
insertion delay from 3.388 to 3.786 ns, which still meets 5.0 ns, so the
report missed only the pin spread target.

Not covered
-----------

The scan and reset faults are planted in the partition only, so the top's
scan chains and the top's reset view are not shown failing. The reset fault
damages the synthesized netlist, which is the view of ``check-reset``, and
not the final netlist of ``check-reset-final``. The clock and flat timing
faults damage the slow corner only. The fault scripts find the flops and
nets by their present names (``trk_lock``, ``sts_lock``, ``u_branch3``), so
a rebuild that renames them stops the script, and the fault then fails
instead of passing unnoticed. The IR fault passes its 3.0 % limit on its
own command line, apart from the limit that ``make signoff-all`` uses.
