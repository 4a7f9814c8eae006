r45: closing sign-off of release 1.8
====================================

``make signoff SIGNOFF_CORES=8 PNR_THREADS=8`` built both levels from a
clean checkout of commit 2a0597b into an empty build folder, signed off
each level in both grades and ran the project's own checks. It is the
fourth closing attempt of the release, and the three before it were
stopped:

======  ========  ===============================================================
try     commit    stopped
======  ========  ===============================================================
1       f0c1755   in the partition's sign-off, when the review found R9-1 (the
                  lower branch's remembered report in the cycle of its first
                  symbol), mended in 88d40fb
2       88d40fb   in the top bench, because its top layout left 0.028 ns of
                  shift hold on ``scan_en`` to ``u_apb_regs.transfer[14]``: a
                  pad taken out on one path of ``scan_en`` drove the rest of its
                  tree. From 7d1d6ec the shift stage takes out only pads whose
                  nets to the path's end have a single load, and the layout kept
                  0.083 ns.
3       7d1d6ec   in the top's sign-off at 130 MHz. The partition's mutant
                  check had given 25 of 30 in both grades, and the top's mutant
                  check at 115 MHz had ended in an error: the simulator would not
                  build the mutated netlist (BLKANDNBLK on the distance function,
                  which the cut called inside a clocked process). The tests of
                  the cut became wires in 2a0597b, and the partition's mutant
                  check got its tool rows.
4       2a0597b   not stopped: this run
======  ========  ===============================================================

RESULTS

Not checked
-----------

Metal density was not checked. The extra DRC rules are r46's.
