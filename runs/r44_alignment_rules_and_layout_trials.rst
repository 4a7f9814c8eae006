r44: two alignment rules, and the layout trials of release 1.8
==============================================================

The reference model takes two corrected rules of the alignment control. A
paired branch whose report of the frame gives another length than the
counted report leaves the set also when its report came first, before it
joined. A join alone or of both branches ends every earlier run and closed
interval of either branch from the new frame's first position on. This run
records the alignment control's cases on release 1.7's RTL and on the
mended RTL, the synthesis of the mended top, and five layout trials of it
with eight layout threads, judged by each stage's own timing report. The
closing run is r45.

Cause
-----

Release 1.7 took a report only from a branch in the set and compared it
with the counted report only when it came after it. A branch outside the
set that opened a frame provisionally, reported L = 8,190 and then joined
when the other branch's first symbol paired its frame stayed in the set
when the other branch's report counted with L = 32,490. It then opened its
next frame at the false base, 24,390 positions beyond the end of its own,
and the read took those positions from it as written, because the control
counted a position as written once the branch's last write lay at or
after it. Three more faults sat beside these. The read took up a frame's
length only while the latest counted report was that frame's, so a read
that reached a frame after a later one was counted stopped for good. A
join alone reused a base that no counted report had passed and kept every
earlier run and closed interval there, so the combiner weighted the new
frame with a rejected frame or false start (100 words in
``close_joins_20``, 93 in carrier 1 of the top case ``impaired``).

Fix
---

The control remembers a fired report of each branch until the branch's
next first symbol or report, and a paired branch whose remembered report
gives another length leaves when the other branch's report counts. A join
alone or of both branches registers its first position, and on the next
edge every closed interval, the pending runs and the earlier runs are cut
before it or dropped. The pending run waits through that edge, a push in
that cycle is cut as it is made, and the closed runs do not count from the
position until the cut is in place. A branch in the set that counts through
its latest interval has written a position before its current frame only
up to the end of its previous frame in that interval. The frame counted
before the latest stays known.

Cases
-----

The new case ``lengths_differ_before_join`` is the fault above. Antenna 0
reports the normal length on a short frame's body, antenna 1 leads by 300
symbols and reports the short length before it joins, and both carry on
with short frames (antenna 0 loses lock at its next frame, which starts 270
symbols off the true one). The model's log:

.. code-block:: text

   (33648, 1, 'joins paired', 16470)
   (33849, 1, 'leaves, other length', 16869)
   (98699, 1, 'joins alone', 48960)
   (99299, 0, 'joins paired', 49259)

The model gives 72,900 words, and the model before the rules stops at
position 24,570 after 24,300 words. With the rules the expected words
change in ``close_joins_20``, ``random_3``, ``random_4`` (100 words each),
``stale_60`` (61) and ``stale_300`` (100), and in carrier 1 of the top
case ``impaired`` (93 of 27,368), and in no other case.

========================================  =====================  ======================
alignment unit bench, 42 cases            release 1.7's RTL      mended RTL (ef645a1)
========================================  =====================  ======================
words of the model                        37 cases               42 cases
``close_joins_20``, ``random_3``,         fail on the changed    pass
``random_4``, ``stale_60``                words
``stale_300``                             fails, listed miss     passes, off the list
``lengths_differ_before_join``            32,000 of 72,900       passes
                                          words differ from
                                          word 16,600; nothing
                                          after frame 3
top cases on the partitions' RTL          top_impaired differs   all 9 give their
                                                                 words (30,716 and
                                                                 27,368 on impaired)
========================================  =====================  ======================

The interval monitor of the unit benches applies the cut from its own
bookkeeping, and ``cut_fails`` shows it failing on a copy of the control
that never cuts: 100 reads of ``close_joins_20`` differ, and word 6,480
with them.

Synthesis
---------

The mended top synthesizes to 24,346 logic cells, 878 buffers, 4,089
registers and 269 inferred clock gates, against 21,353 logic cells and
3,905 registers in release 1.7. The 184 new registers are 93 a carrier:
the remembered reports (2), the previous frame's end (34), the frame
counted before the latest (40) and the cut (17). The logic is mostly
16-bit compares with the cut position and the read position.

Layout trials
-------------

The partition was built from the committed files and is unchanged. Each
trial laid out the top from this synthesis on release 1.7's floorplan,
pins, grid, trunk and spare plan. Setup slack is each stage's own report
at 130 MHz, slow corner:

=====  =============================  ========  ========  ========  ========  ========
trial  change                         global    detailed  eco       shift     final
                                      route     route
=====  =============================  ========  ========  ========  ========  ========
1      release 1.7's flow             +0.321    -0.111    -0.226    +0.254    -0.180
2      global route repair keeps      +0.321    -0.245    +0.141    +0.224    -0.021
       0.5 ns
3      2, and test-input paths with   as 2      as 2      as 2      +0.224    -0.021
       little setup slack kept from
       the shift repair
4      2, and no largest delay cell   as 2      as 2      as 2      +0.223    -0.049
       in the shift repair
5      2, and the shift stage takes   as 2      as 2      as 2      +0.224    +0.165
       out pads beyond need
=====  =============================  ========  ========  ========  ========  ========

In trial 1 every failing path lay in carrier 1's alignment control:
``frame_start[0]`` to ``kick_late`` (-0.180 ns), ``report_len[19]`` to
``next_start[0]`` (-0.131 ns) and three inferred gate enables. Their nets
were long (a ``sg13g2_buf_1`` driving 0.197 pF with a slew of 1.24 ns), and
the congestion report of the global route placed its edges at x = 2,023 to
2,110 um, y = 245 to 590 um, in the channel beside carrier 1's SRAMs. The
global route stood 604 tracks over the adjusted capacity there, on edges
with free tracks. The detailed route took 0.43 ns from the global route's
slack on these paths, so the global route's repair keeps 0.5 ns in hand
from trial 2, and these paths met after the eco stage (+0.141 ns).

The remaining miss of trial 2 was ``scan_in[18]`` to the scan input of
``u_apb_regs.prdata[24]``, the first flop of its chain, against the
functional test-input bound. The shift stage's hold repair had put three
pads there, 1.08 ns at the slow corner, while the fast corner lacked 0.14
ns, and the shift hold slack of the path was 0.305 ns against the margin
of 0.05 ns. The shift stage times the shift constraints alone, so it could
not see the functional setup that the pads took:

.. code-block:: text

   scan_in[18] (in)                          1.174 ^
   hold29107/X (sg13g2_dlygate4sd3_1)  0.240 1.414 ^
   hold29108/X (sg13g2_buf_1)          0.038 1.452 ^
   hold29282/X (sg13g2_dlygate4sd2_1)  0.114 1.566 ^
   u_apb_regs.prdata[24]/SCD                 1.566 ^
   slack (MET)                               0.305

Trial 3 handed the eco stage's test-input paths with less than 0.35 ns of
functional setup slack to the shift stage, to be kept from its repair. Its
first two runs stopped on errors of the new script lines. The third ran, but
the path was not among those listed, because its pads come from the shift
repair itself, and the result was that of trial 2. Trial 4 kept the
largest delay cell from the shift repair, which then put four smaller pads
on the path (1.108 ns) and missed by 0.049 ns. Both were withdrawn. Trial
5 takes out, after the shift repair, the pads that the repair added on a
test input's path and that drive a single load, largest first, as long as
the path keeps 0.03 ns over the shift hold margin, and stops if hold then
misses. It took out three pads (``hold29108``, ``hold29282`` and
``hold29375``), and the final report gives +0.165 ns setup and +0.139 ns
hold.

Not studied
-----------

The congestion of the channel beside carrier 1's SRAMs was not relieved,
and its cause was read only from the congestion report. Trials 1 to 5 ran
only the layout's own timing reports, with no sign-off, flat timing or
budget check, which the closing run makes.
