r33: the released top's DRC with the PDK's extra rules
======================================================

The sign-off leaves the PDK's extra DRC rules out of a run over 10,000
cells, and the top had been checked with them only once, on the layout of
release 1.0 (r15). This run checks release 1.4's top with them, through its
own configuration (``signoff run signoff/sicuani_demod.extra_rules.toml
--only drc``, two threads, its own output folder), which names the ECO's
layout and the patched RTL's synthesis. It ran in the development build on
the GDS of r30's round 4, whose SHA-256 (110dbc51...) equals that of the
GDS that the closing run r31 built and signed off. The partitions are read
as black boxes, as the sign-off does for a block that passed its own run,
and the SRAMs are the PDK's, checked at their pins and edges only. The
layouts of releases 1.1 to 1.3 were never checked so.

=====================================  ============================================
item                                   result
=====================================  ============================================
``gds/wires``                          0 shapes of the database missing from the GDS
``gds/cells``                          0 cells differ between the GDS and the database
deck                                   862 rules run, 0 markers (front, back, wells and extra)
run time                               88 min in the check, the extra rules 83 min on one core, 3.0 GB
=====================================  ============================================

A first start of the run stopped at once, because the development build
then held no whole run of the partition for its black box to rest on. No
marker was found, so nothing was fixed. Metal density was not checked,
because the layouts have no metal fill.
