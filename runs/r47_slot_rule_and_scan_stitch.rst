r47: the slot rule, the restarted frame and the scan stitch of release 1.9
==========================================================================

Release 1.9 mends two faults of the alignment rules and the top's scan
chains. This run records the cases on release 1.8's RTL and on the mended
RTL, a trial layout of the mended top to global route, a layout of release
1.8's top with the new scan stitch, and a second try of the partition's
mutant check. The closing run is r48.

Cause
-----

The combiner reads one position every two cycles, no faster than a branch
writes at the top symbol rate. A backlog that the read gathers while it
waits for a lagging branch drains only over the headers, so after a
departure the read can trail the remaining branch by several hundred
positions. A branch that then joins ahead of it by pairing, or that writes
outside the set, can reach a slot 1,024 positions on before the read has
taken it, and the removal test compared the branches' writes only with
each other. In the case below, antenna 1 joined 1,224 positions ahead of
the read and wrote position 18,124 into the slot of 17,100 at cycle 29,510,
and the read reached 17,100 at cycle 29,732.

A branch outside the set that joined a provisional frame by pairing, whose
partner's header was then rejected, kept that frame's base as its next
frame's base, since no report of it counted. The partner's closed run of
the rejected frame still counted there, so the combiner weighted the later
frame with it.

The top's mend of release 1.8 took it to 4,089 flops, and its four chains
held 1,022 and 1,023 against the interface's 1,000 (r45).

Fix
---

The specification gives the read's timing cycle by cycle (the combiner
sees a cycle's events two cycles later, at most one read in two cycles,
and the steps of taking up a frame, skipping a dummy frame and moving to a
waiting join), and adds the slot rule: at the read of p, a branch whose
last write, or for a position before its current frame the highest write
of its earlier frames, is 1,024 to 32,767 positions ahead no longer counts
for p. The buffers no longer take turns: a read takes its slots in the
next cycle and a write due then waits a cycle, so a write seen by the rule
is every write that can reach the slot before the read. A frame that a
branch starts at its own uncounted base cuts every closed interval and
earlier run there, with the cut of a join alone. The control takes a
branch that the upper branch's write removes as gone in the next cycle, as
the specification's timing has it. The reference model steps the read
cycle by cycle and keeps each interval's own writes. The scan stitch puts
47 of the top's flops behind each partition chain, nearest its scan
output, and the rest on chains 16 to 19.

Cases
-----

The alignment bench now compares every read of the control (its cycle,
slot and counting branches) with the model's, as well as every word.
``reads_fails`` moves one read of ``lead_0`` by a cycle and sees the case
fail:

.. code-block:: text

   BENCH FAIL reads read 1000: made in cycle 2425 with slot 66 counts 11, expected in cycle 2426

Three cases are new. On release 1.8's RTL with the new model's files:

=====================================  =====================================  ==========================================
case                                   first read mismatch                    first word mismatch
=====================================  =====================================  ==========================================
``overwrite_after_departure``          read 0 (release 1.8 reads by turn)     word 13,545 (position 17,100)
``overwrite_after_departure_mirror``   read 0                                 word 13,545
``same_base_restart``                  read 6,624: counts 11, expected 10     word 6,480
=====================================  =====================================  ==========================================

In the first, release 1.8 gives ``e1497ee4``, antenna 0's symbol of 17,100
combined with antenna 1's of 18,124, where the model takes antenna 0
alone (``e1616fa9``). The model's log of it:

.. code-block:: text

   (223, 1, 'joins alone', 90)
   (1691, 0, 'joins paired', 824)
   (15509, 0, 'leaves, lock lost', 6993)
   (21871, 1, 'leaves, lock lost', 10880)
   (22118, 0, 'joins alone', 13698)
   (28927, 1, 'joins paired', 17100)

Against the model of release 1.8, the new model changes the words of
``rejoin_within_frame`` and ``top_rejoin`` (56 each, now from one branch,
by the restarted frame's rule) and of the case ``header_then_loss``
outside the interface (461 fewer, by the slot rule, after a false start
3,869 positions ahead of the read). Every other alignment and top case
keeps its words. A first form of the slot rule, with one highest position
that only moved forward, stopped the read for good after a restarted frame
in four cases; the rule takes the last write and, before the current
frame, the earlier frames' highest instead.

Bench alignment with partition timing: in cases whose lines carry a lock
change or a rejecting report with its symbol, the model now takes those
events six cycles later, as the control does. No expected word of the 44
earlier cases changed, and five of them (``rejoin_at_bound``,
``restart_with_runs``, ``bound_plus_14``, ``bound_plus_16``, ``random_5``)
fail the read check without it.

On the mended RTL, ``make -C tests/unit/top all`` passes: 47 alignment
cases on words and reads, the FIFO, register and combiner benches, the 12
replays, ``top_rejoin``, and every check seen failing on its bad input
(``monitor_fails``, ``cut_fails``, ``counts_fails``, ``enable_fails``,
``enable_fails_stopping``, ``first_symbols_fails``, ``reads_fails``). The
nine top cases and the ten traffic runs pass with their earlier expected
words.

Layout trials
-------------

The mended top, synthesized and laid out to global route with four layout
threads from release 1.8's partition, against release 1.8 (r45's stage
figures, slow corner, 130 MHz):

=====================  ================  ================
stage                  release 1.8       mended top
=====================  ================  ================
logic cells            25,006            26,253
placement, setup       -1.016 ns         -0.469 ns
clock tree, setup      +0.280 ns         +0.286 ns
global route, setup    +0.307 ns         +0.331 ns
global route overflow  0                 0
=====================  ================  ================

Release 1.8's top laid out with the new stitch gives chains of 838 and 839
flops through the partitions (791 or 792 of them in the partition) and 834
and 835 on chains 16 to 19. The scan shift check, the floorplan check, the
budget checks, flat timing and the clock report pass on it at both grades.

Mutant check of the partition, tried again
------------------------------------------

The partition's sources are unchanged. ``signoff run`` of its mutants
alone, with three threads on this machine, gave the same count as r45:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The 'tool:' rows of both grades stay.
