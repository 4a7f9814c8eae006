r11: the closing make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_CORES=8`` ran on commit ce2ed0d in a fresh clone
whose build folder was an empty link to a folder under /var/cache. It
synthesized both levels, took them to GDS with four threads, ran the
partition's and the top's whole sign-offs with ``--record``, and then the
project's own checks (scan shift, four-state reset on the synthesized and
final netlists, clock report, flat timing, floorplan check, IR sum).

What changed since r07 and r08
------------------------------

* The partition bench compares every output in every cycle (undelivered
  symbols are specified and modelled), which catches one more mutant.
* ``LAGS`` = 52 is built (r09). The partition at 13 synthesizes to the same
  netlist, and its final DEF and GDS are byte for byte those of r07.
* The top's status copy is laid out so that no register crosses its two
  halves, and the shadow's first configuration copy after a core reset
  waits 16 more ``clk_core`` edges, which moves ``D_START`` from 7 to 21
  (design review items L-3 and L-4). The top cases were generated again.
* The scan stitch ends every chain on a ``clk_core`` group (L-5). Before
  that change the rebuilt top failed the crossings check on three scan
  outputs.
* Each own check has a planted fault in the sign-off configuration (r10),
  and the IR-sum fault runs only at a release.

Two earlier attempts at this run did not count. The first, on commit
7da12a3, failed the partition's exceptions check, because a style edit had
taken the written reason of the shift mode's case setting (restored in
bb717e8), and its top run failed the faults check on the IR sum, whose
clean copy cannot read the top's report before the top's run has written it
(ce2ed0d). The second, on bb717e8, was stopped for the same IR-sum entry.
All three builds gave the same final DEF and GDS at both levels.

Results
-------

::

    SIGNOFF OPEN demod_branch (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF OPEN sicuani_demod (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record

==========================================  ===================  ===================
figure                                      r07 and r06/r08      r11
==========================================  ===================  ===================
partition verdict                           OPEN (mutants)       OPEN (mutants)
partition mutants, all and control          24 of 30, 20 of 20   25 of 30, 20 of 20
partition setup (func, slow)                +1.125 ns            +1.125 ns
partition hold (shift, fast)                +0.029 ns            +0.029 ns
top verdict                                 OPEN (levels)        OPEN (levels)
top setup (func, slow)                      +0.581 ns            +1.135 ns
top hold and removal (worst mode, fast)     +0.113 ns            +0.111 and +0.063 ns
flat setup (func, slow)                     +0.528 ns            +1.055 ns
flat hold (func and shift, fast)            +0.102 ns            +0.102 and +0.095 ns
insertion delay                             3.390 ns             3.392 ns
skew across the block                       0.308 ns             0.284 ns
partition pin spread                        0.019 ns             0.027 ns
gate enables, setup and hold                3.403 and 0.816 ns   4.462 and 0.817 ns
flops behind a regional gate                85.51%               85.48%
top IR drop (VDD, VSS)                      0.076%, 0.075%       0.094%, 0.066%
top mutants, all and control                27 and 15            26 and 15
top coverage, lines and branches            96.9%, 94.5%         97.0%, 94.7%
top logic cells                             17,412               17,499
==========================================  ===================  ===================

The own checks all passed (build/final_checks/results.txt)::

    signoff_demod_branch pass
    ir_sources pass
    signoff_sicuani_demod pass
    scan pass
    reset_synthesis pass
    reset_final pass
    clock pass
    flat_timing pass
    floorplan pass
    ir_drop pass

The whole command took 49 minutes 44 seconds. The top's setup rose from
+0.581 to +1.135 ns with the new top layout: its worst path still runs in
the alignment control of carrier 0, into ``kick_late``. Its worst hold-type
slack is now a removal check in shift mode at the fast corner, +0.063 ns
from ``rst_core_n`` to the core reset synchronizer's first stage; hold
proper is +0.111 ns in shift and +0.137 ns in functional mode at the fast
corner. The IR sum is 0.176% on VDD and 0.151% on VSS against 3%.

Not checked
-----------

Metal density was not checked, because neither layout has metal fill, and
the top's DRC ran without the kit's extra rules. The IR-sum fault runs only
at a release (r12). The top's hold fell from +0.113 to +0.063 ns with the
new layout, still above zero at every corner; the flat hold in shift mode
is +0.095 ns.
