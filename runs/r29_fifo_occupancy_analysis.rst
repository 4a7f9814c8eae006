r29: FIFO and alignment-buffer occupancy on the locked workload
===============================================================

Release 1.3 fails one locked run at 130 MHz: with ``clk_core`` at 7.692 ns
the top workload ends with ``DROP_COUNT of carrier 1: register 158 reads
00000004, expected 00000000`` (runs r27 and r28). This run traced both
carriers' FIFOs and alignment buffers through that workload, before any
change, to find where the backlog comes from.

``make occupancy`` builds the locked top bench with the simulator used by
the sign-off and binds tests/occupancy/occupancy_probe.sv into every
``fec_fifo`` and ``align_control``. Every 256 ``clk_core`` cycles the probe
prints the words stored in the FIFO (write pointer less read pointer), the
highest count that the write side saw (against the synchronized read
pointer, which decides a drop), the words written and the port words, and
for the alignment control the highest distance of each in-set branch's last
written position ahead of the read position. scripts/occupancy.py sums the
lines. The run took the RTL of release 1.3 (rtl/ at commit 8a42faa) and the
random ready of the locked bench (85.2% of ``clk_fec`` cycles).

Results
-------

=====================================  ==============  ==============
figure                                 8.695 ns        7.692 ns
=====================================  ==============  ==============
bench                                  BENCH PASS      BENCH FAIL
FIFO highest, carrier 0 and 1 (words)  11, 8           388, 512
drops, carrier 0 and 1                 0, 0            0, 4 (590.3 us)
alignment highest (positions ahead)    102, 89 and     102, 89 and
                                       102, 101        102, 101
=====================================  ==============  ==============

The same bench with only the period changed drops nothing down to
7.693 ns. The highest count there is 509 words, and it falls quickly with
the period: 430 words at 7.72 ns, 213 at 7.80 ns, 96 at 7.90 ns, 30 at
8.20 ns.

Where the backlog comes from
----------------------------

No event builds it in a burst. The alignment control issues a buffer read
only on alternate ``clk_core`` cycles, so the combiner writes at most
0.5 words a cycle. Through the workload's frames it writes 0.47 to 0.49
words a cycle in every 50 us segment, because the alignment buffers hold up
to about 100 symbols and the reads go on through headers and pilots. At
130 MHz that is 61.0 to 63.7 M words/s.

The read side served at most two words in three ``clk_fec`` cycles: a read
took three edges from request to port (SRAM, capture register, port
register), and the request waited while two words were held or in flight.
A cycle model of that read side with the bench's random ready serves 0.612
words a cycle, 61.2 M words/s, which lies inside the range of the write
rate at 130 MHz and above it at 115 MHz (54.0 to 56.4 M words/s). So the
FIFO fills slowly through every frame at 130 MHz, and drains only where a
carrier writes nothing.

Carrier 1 at 7.692 ns, by segment (from build/occupancy/release_1_3/summary_7.692.txt)::

    from (us)  to (us)   written  per clk_core cycle  stored before  stored after  change  highest
        2.0     53.2      2678               0.387              0           136    +136      136
       55.1    106.3      3311               0.479            136           201     +65      231
      108.3    159.5      3384               0.490            201           330    +129      332
      161.5    212.7        77               0.011            330             0    -330      337
      214.6    265.8      3240               0.469              0            37     +37      131
      267.8    319.0      3372               0.488             37           150    +113      153
      321.0    372.2      3384               0.490            150           261    +111      262
      374.1    425.3      3274               0.474            261           259      -2      294
      427.3    478.5      3320               0.480            259           349     +90      359
      480.5    531.7      3348               0.484            349           416     +67      435
      533.6    584.8      3317               0.480            416           487     +71      489

Each 50 us of frames builds up to 136 words, more where a carrier's frames
carry more data symbols per cycle; carrier 1 emptied its FIFO once, between
161 and 214 us, while it acquired again, and then filled to 512 words at
590 us. Carrier 0 wrote 0.475 words a cycle throughout and reached 388
words at the end. At 115 MHz neither FIFO held more than 11 words.

The alignment buffers are not involved: their highest distance is 102
positions in both grades, against 1,024 slots and the kick margin of 960,
and it does not change with the period because the partitions run on
``clk_core`` too.

Consequence
-----------

Release 1.3's pending row gave the cause as bursts of up to one word a
``clk_core`` cycle from the combiner. That was wrong: the combiner never
writes faster than one word in two cycles, and the limit is the FIFO's read
side. A faster read side, not a deeper FIFO or a slower combiner, is the
fix, and it keeps the specification's 514 words, the drop rule and every
port. The plan's section on the FIFO read rate gives the fix and its
figures, and run r30 the RTL change and its ECO.
