r16: first closing run with spare cells
=======================================

``make signoff SIGNOFF_CORES=8`` ran from a clean checkout of commit 17786a5,
which adds the spare-cell stage at both levels, with an empty build folder.
It ended with exit 2 after 54 minutes: the partition OPEN on its mutants, as
in release 1.0, and the top FAIL on two of its own planted faults. Every
other check of both levels passed, as did every own check (scan shift,
both reset checks, clock report, flat timing, floorplan and IR sum).

The two faults raise the resistance of one net in the top's parasitics a
thousandfold and expect the clock report and flat timing to fail. Both
commands exited 0. The rebuilt top places the regional gate of partition 3
so close under its clock pin that the net has two resistors of 2.9 and
12.2 ohm and 2.2 fF, and a thousandfold via there delays the pin by well
under the 0.3 ns that the pin spread allows. The boundary net of the second
fault is short for the same reason. The checks were right and the faults
too weak, so the factor became 100,000, after which both faults failed
their checks as they should (a faults-only run on the same layout). The
closing run was then repeated as run r17.

The layouts of this run are byte for byte those of r17, and its other
figures equal r17's.
