r48: first closing run of release 1.9, stopped after the top's 115 MHz sign-off
=================================================================================

``make signoff SIGNOFF_CORES=8 PNR_THREADS=8`` from a clean checkout of
348f199 built the partition from unchanged sources and the top from the
mended RTL with the new scan stitch, and ran the locked bench and the
sign-off of the partition at both grades and of the top at 115 MHz. The
review of the release (design review R10-1 to R10-6) reported two faults
with a plain fix while the top's sign-off ran: a read after quiet cycles
lost to the buffers' clock gate, and frames longer than 32,767 positions.
The run was stopped during the top's 130 MHz sign-off, before the own
checks, to lay the top out again with both fixes (r49).

Results
-------

.. code-block:: text

   SIGNOFF OPEN demod_branch (not signed off): 27 passed; open: mutants, goals
   SIGNOFF OPEN demod_branch_130 (not signed off): 28 passed; open: mutants
   SIGNOFF FAIL sicuani_demod (not signed off): 28 passed; failed: mutants; open: levels, goals

The partition's figures equal r45's (same sources, same layout stages), and
its mutant check again counts 25 of 30 in both grades (671 s and 722 s).
The top's setup at 115 MHz is +0.882 ns, its hold +0.045 ns (shift, fast
corner), its power 146.48 mW and its IR drop 0.079%. Its mutants were
drawn anew from the mended RTL: 26 of 30 caught, and 13 of 20 in control
logic with 2 proved equivalent, 65% against the limit of 70%:

.. code-block:: text

   fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The survivors in control logic are 90 (a tracker flag without its reset,
in a partition), 91, 93, 103, 105, 106 and 111 (the alignment control).
Of these, 90, 91, 93, 103 and 106 survived release 1.8's draw too; 105 (the
clear of a waiting join) and 111 (the clear branch of the cut position)
are new. The case ``top_rejoin`` run on the locked bench catches none of
them. No better test was written in this release.

The top's layout stages reached, at 130 MHz: placement -0.396 ns, clock
tree +0.313 ns, global route +0.333 ns with no overflow, and +0.126 ns
after the shift stage.
