r18: a metal-only ECO rehearsal at both levels
==============================================

The rehearsal puts a pair of spare inverters into one net of each level,
between the net's driver and its loads, so the function is unchanged and
every check must pass. It ran on a build whose final databases, GDS and
partition views are byte for byte those of release 1.1 (run r17, and r16
before it). ``make eco-branch`` and ``make eco-top`` applied
``eco/rehearsal/`` to each level's ``6_final.odb`` with four router
threads, and each variant was signed off with ``signoff run -j 4
signoff/<level>.eco.toml --only frozen,equiv,rtl,drc,lvs,timing``. The
stage was then run again in the checkout of r17, at commit a6c092d, on the
released databases themselves, and wrote the same DEF and GDS byte for
byte at both levels in 52 s. The variants are not released.

The nets
--------

Both nets lie a few microns from the inverters of cluster c01 and carry
slack on both sides, so two inverter delays cannot break timing. The
figures are the router's own timing in the functional mode at the slow and
fast corners, before and after the change.

=============  =========  ==============  ========================  =================  =================
level          net        driver          loads                     setup (ns)         hold (ns)
=============  =========  ==============  ========================  =================  =================
partition      _10171_    _28403_ xnor2   _28431_/A2, _28407_/B     3.537 to 3.478     0.590 to 0.611
top            _10845_    _25750_ and2    _25771_/A1, _25752_/A     3.409 to 3.315     0.561 to 0.596
=============  =========  ==============  ========================  =================  =================

The stage
---------

Each level took 12 edits, used ``spare_c01_inv_0`` and ``spare_c01_inv_1``,
and routed four nets again: the two new ones, the old net and the tie net
that the inverters left. The router moved no other wire, left no marker
and no antenna violation, and every cell kept its master and place. The
stage took 11 s at the partition and 8 s at the top, and make took 50 s for
both with their GDS::

    6_final: 12 edits, 2 spares used (spare_c01_inv_0 spare_c01_inv_1), 4 nets routed (2 new, 2 unrouted first), 0 other nets moved by the router
    6_final: router markers 0, antenna nets 0, 0 limit violations, 11 s

Run again from empty stamps, the stage wrote the same DEF, GDS, netlist
and SPEF byte for byte, in 6 s and 9 s (45 s for both levels with make).

Results
-------

::

    SIGNOFF PARTIAL demod_branch-eco (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL sicuani_demod-eco (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals, faults, record

======================================  ====================  ====================  ====================  ====================
figure                                  partition, spares     partition, variant    top, spares           top, variant
======================================  ====================  ====================  ====================  ====================
cells added, removed, resized, moved    n/a                   0, 0, 0, 0            n/a                   0, 0, 0, 0
nets rerouted                           n/a                   4                     n/a                   4
setup (func, slow)                      +1.106 ns             +1.106 ns             +1.022 ns             +1.022 ns
worst hold (every mode and corner)      +0.041 ns             +0.041 ns             +0.114 ns             +0.114 ns
clock skew                              0.193 ns              0.193 ns              0.169 ns              0.169 ns
DRC markers                             0                     0                     0                     0
LVS                                     pass                  pass                  pass                  pass
======================================  ====================  ====================  ====================  ====================

The spares columns come from the whole sign-off of each level in r16,
whose layouts are those of r17. equiv proved every register's next state, clock and
reset equal to the released synthesis (3,165 at the partition,
3,606 at the top). rtl proved 2,620 of 3,165 partition registers
and 3,523 of 3,606 at the top, and the rest agreed over 64 random runs of
20,000 cycles, as at release. The spare flops are not counted among the
registers, since nothing reads them.

The timing column gives the last of the timing group's checks to end.

=============  ===========  ===========  ===========  ===========  ===========
level          sign-off     rtl          drc          lvs          timing
=============  ===========  ===========  ===========  ===========  ===========
partition      19 min 52 s  329 s        1,186 s      656 s        141 s
top            18 min 24 s  570 s        1,002 s      1,097 s      294 s
=============  ===========  ===========  ===========  ===========  ===========

Refused edits
-------------

Each of these files was given to the stage at the partition (the last one
at the top). Each stopped it with exit 1 before anything was written, and
through make the target failed with the same line.

=====================  ============================================================================================
edit                   message
=====================  ============================================================================================
unknown cell           no cell spare_c01_buf8_0, and a metal-only change creates none
functional output      _28403_/Y drives a net, and _28403_ is not a spare
supply net             VDD is a supply net: a constant needs a tie cell, so name a spare tie net
supply pin             spare_c01_inv_0/VDD is a supply pin
input left open        the edits leave input _28431_/A2 open
second driver          the edits give net _10171_ 2 drivers
load without driver    the edits leave net rehearsal_new with loads and no driver, which only a new cell could mend
pin already on a net   _28431_/A2 is on net _10171_: disconnect it first
existing net           net _10171_ exists
resize                 unknown edit swap
dont_touch cell        u_clock_reset.partition_gate\[0\].u_gate.u_cell is dont_touch and not a spare
=====================  ============================================================================================

Before the spares
-----------------

The stage was first proven on a copy of release 1.0 with one cluster of
spares added by hand. Its first sign-off stopped in equiv and rtl, because
the tie cell and its net had one name and the netlist that the sign-off
writes declared both::

    ERROR: Cannot add cell `\spare_c90_tie0' because a signal with the same name was already created

The spare stage now names the tie nets apart from the tie cells
(``spare_c00_low0`` for ``spare_c00_tie0``). On that copy, with the nets
renamed, the partition's variant passed the same 13 checks in 24 min 15 s.

Not checked
-----------

Only the checks above ran. bench and gatesim were not run on the variants,
because equiv and rtl prove the function unchanged. The top was signed off
with the partition of the spares build, not with the partition's variant:
a change in both levels needs the partition variant's views, GDS and whole
sign-off at the top. The top's DRC ran without the kit's extra rules, as
at release, and no density rule ran.
