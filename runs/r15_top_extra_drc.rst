r15: the top's DRC with the PDK's extra rules
=============================================

The sign-off runs the PDK's main DRC rules on every run, and leaves the
extra rules out of a release over 10,000 cells, so the top had been
checked without them. This run checks the top once with them, through its
own configuration (``signoff run signoff/sicuani_demod.extra_rules.toml
--only drc``, two threads, its own output folder), on the layout of release
1.0 (run r11, commit b982c3f), because that was the released layout when
the run began. The partitions are read as black boxes, as the sign-off
does for a block that passed its own run, and each partition's whole run
already applies the extra rules to it. The SRAMs are the PDK's and are
checked at their pins and edges only.

=====================================  ============================================
item                                   result
=====================================  ============================================
``gds/wires``                          0 shapes of the database missing from the GDS
``gds/cells``                          0 cells differ between the GDS and the database
deck                                   862 rules run, 0 markers
run time                               1 h 38 min (5,910 s in the check), 3.6 GB
=====================================  ============================================

The extra rules ran on one core for 1 h 31 min of that time, beside the
main rules, which took 18 min. No marker was found, so nothing was fixed. Metal density was not
checked, because the layouts have no metal fill. The run was not repeated
on the layout of release 1.1, whose top differs by its spare cells and the
repairs around them.
