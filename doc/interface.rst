Interface
=========

This chapter specifies what is seen at the block's ports and registers:
signal timing, word layouts, the register map, the outcome wherever two
requests meet on one address or resource, and what each reset does. The
behaviour of the data path behind the ports is given in the specification.

Clocks and resets
-----------------

===============  ===================  =============================================================
clock            frequency            ports timed by it
===============  ===================  =============================================================
``clk_core``     115 MHz or 130 MHz   ``adc{b}_i``, ``adc{b}_q``; also ``scan_clk`` (25 MHz) in shift
``clk_fec``      100 MHz              ``fec{c}_data``, ``fec{c}_valid``, ``fec{c}_ready``, ``rst_fec_n``
``clk_apb``      50 MHz               ``apb_*``, ``rst_apb_n``
===============  ===================  =============================================================

The block comes in two speed grades of one layout, with ``clk_core`` at
115 MHz (8.695 ns) or 130 MHz (7.692 ns) from the same divider. Every other
clock and every port budget is the same in both.

The three clocks are asynchronous to each other. Each reset pin is active
low, asserts asynchronously and is released inside the block through a
two-stage synchronizer of its own domain, so it may rise at any time.
``rst_core_n`` and ``rst_fec_n`` must be held low for at least 40 ns, four
``clk_fec`` periods, while both clocks run. The other FIFO side clears at
the third edge of its own clock after the assertion, the fourth near an
edge, so 40 ns covers four periods of either clock in both grades, and the
side in reset restarts only after its peer has cleared. A shorter pulse can
be missed by the peer, which then goes on with its old pointer, and the
decoder can receive old or repeated words.

``clk_apb`` may run below 50 MHz but must not run below 22.6 MHz, or
25.9 MHz in the 130 MHz grade. The bound comes from the first configuration
copy after a core reset and is derived under Registers.

ADC interface
-------------

Each branch b takes one sample per ``clk_core`` cycle on ``adc{b}_i`` and
``adc{b}_q`` (two's complement, 12 bits), valid 3.75 ns after the clock edge
at the block's pin. There is no valid signal: every cycle carries a sample.
Samples of a carrier that is off, or while ``rst_core_n`` holds the block in
reset, are ignored.

With a carrier's CONTROL bit already set when ``rst_core_n`` rises, the
carrier's partitions take as their first sample the sample on the pins at
rising edge ``D_START`` of ``clk_core``, counting the first edge at which
``rst_core_n`` is high as edge 0. ``D_START`` is a fixed property of the
RTL, given in the table of constants below, and lets a testbench align a
recorded ADC stream with the reference model.

LDPC interface
--------------

Each carrier c has a show-ahead FIFO output on ``clk_fec``. ``fec{c}_valid``
high means that ``fec{c}_data`` holds the next word. The word leaves on a
rising edge of ``clk_fec`` at which ``fec{c}_valid`` and ``fec{c}_ready`` are
both high, and the next word, if any, is shown from that edge on. Outputs
leave flops and are valid 5.0 ns after the edge at the pins; ``fec{c}_ready``
must be valid 4.5 ns after the edge.

While the FIFO holds words, ``fec{c}_valid`` stays high and a word leaves at
every edge at which ``fec{c}_ready`` is high. A word written into an empty
FIFO is shown at the second ``clk_fec`` edge after its Gray pointer has
passed the three-stage synchronizer. Release 1.4 shortened the read side by
one ``clk_fec`` cycle: in release 1.3 a word was shown one edge later, and
a backlog drained at two words in three cycles at most. The order, the
words and the frames delivered are unchanged, so a backlog left when a
carrier is turned off, when a branch loses lock or when ``rst_apb_n`` turns
the carriers off simply drains sooner.

=======  ===================================================================
bits     content of ``fec{c}_data``
=======  ===================================================================
11:0     I of the combined symbol (two's complement)
23:12    Q of the combined symbol
24       first data symbol of a PL frame
25       last symbol of a PL frame
30:26    MODCOD of the frame
31       short frame
=======  ===================================================================

Only data symbols are sent: no header, pilot or dummy-frame symbols. A frame
that is abandoned (no branch counts for a position that it still has to
read) ends without its last flag, and the next frame begins with its first
flag. The decoder must
discard a frame that has no last flag.

APB interface
-------------

The slave follows APB version 3. ``apb_pready`` is low while ``rst_apb_n``
is asserted and rises at the third rising edge of ``clk_apb`` after
``rst_apb_n`` rises. From then on every transfer completes without wait
states, back-to-back transfers included. An access begun in the first cycle
after the release completes with at most three wait states.
``apb_pslverr`` is high in the access phase of a write to a read-only or
unmapped address, and of a read of an unmapped one, which returns 0. Such
writes change nothing. ``apb_paddr[1:0]`` is ignored, and every register is
32 bits wide. Inputs are valid 9 ns after the ``clk_apb`` edge and outputs
9 ns after it.

Registers
---------

Carrier c's block starts at 0x100 + 0x40 c, branch b's at 0x200 + 0x10 b.
Unlisted bits read 0.

=======  ================  ====  ==========  ==============================================================
offset   name              type  reset       fields
=======  ================  ====  ==========  ==============================================================
0x000    ID                RO    0x53440001  block identifier
0x004    CONTROL           RW    0           bit c: carrier c on
0x008    STATUS            RO    0           [3:0] branch locked, [7:4] branch in its carrier's active set, [9:8] carrier running
+0x00    NCO_STEP          RW    0x0FF7D     [16:0] nominal timing step W (65,536 is two samples per symbol)
+0x04    TIMING_GAIN       RW    0xB3        [3:0] kp, [7:4] ki of the timing loop
+0x08    PHASE_GAIN        RW    0xF3        [3:0] kp, [7:4] ki of the phase loop
+0x0C    FREQ_SHIFT        RW    0xB         [3:0] frequency estimator shift
+0x10    SOF_THRESHOLD     RW    0xD0        [7:0] SOF hit threshold, in 1/256
+0x14    SCRAMBLE_SEED     RW    0x00001     [17:0] start state of the scrambling code's x register
+0x18    DROP_COUNT        RW    0           [15:0] FIFO words dropped, saturating at 0xFFFF; any write clears it
+0x1C    FRAME_COUNT       RO    0           [15:0] last words written into the FIFO, wrapping
+0x00    BRANCH_STATUS     RO    0           [0] locked, [7:1] PLS bits b1 (bit 7) to b7 (bit 1) of the last header, [12:8] weight code
+0x04    BRANCH_FREQ       RO    0           [19:0] frequency word (two's complement, 2^20 per turn per symbol)
+0x08    BRANCH_PHASE      RO    0           [11:0] pilot phase estimate
+0x0C    BRANCH_FRAME_LEN  RO    0           [15:0] length of the last reported frame, 0 for a rejected one
=======  ================  ====  ==========  ==============================================================

The reset value of NCO_STEP is 2,000 ppm below two samples per symbol,
because the timing step cannot exceed 65,536 and the loop needs room above
its nominal step (see the specification's timing loop). The other defaults
lock the loops on the signals of the test cases.

CONTROL and the carrier configuration (NCO_STEP to SCRAMBLE_SEED) are copied
into a ``clk_core`` shadow by a handshake. A write starts a copy at the next
``clk_apb`` edge when none is in flight. A write during a copy starts another
one after it, so the shadow always ends with the last values written, but a
value that is replaced before its own copy starts is never acted on. A copy
takes at most 12 ``clk_core`` and 6 ``clk_apb`` cycles. A read of a RW
register returns the value written, also in the transfer right after the
write.

While the core is in reset, and until the APB side sees it out of reset, the
copy is reloaded from the registers at every ``clk_apb`` edge with its request
raised. The APB side sees the release of the core's reset synchronizer at the
second ``clk_apb`` edge after it, or at the third when the release falls too
close to an edge for the first synchronizer stage. The shadow takes its first
copy at the 17th ``clk_core`` edge after that release, which is edge 18 when
the first edge with ``rst_core_n`` high counts as edge 0. A write that completes before the edge at which the APB
side sees the release is in that first copy. A write that completes at that
edge or later is copied once the first copy has been acknowledged. Every copy
reaches the shadow whole, with no mix of old and new bits.

The last reload comes at most three ``clk_apb`` periods after the release, and
the first load 17 ``clk_core`` periods after it (147.8 ns at 115 MHz). The
copy must then hold still for at least 15 ns before the load, which covers
the delay of the copy flops, the path across the block and the setup time of
the shadow::

    3 T_apb + 15 ns <= 147.8 ns
    T_apb <= 44.3 ns, or clk_apb >= 22.6 MHz

At the specified 50 MHz the margin is 87.8 ns. A slower ``clk_core`` only
lengthens the hold-off. In the 130 MHz grade the first load comes 130.8 ns
after the release, so ``T_apb`` <= 38.6 ns, or ``clk_apb`` >= 25.9 MHz, with
70.8 ns of margin at 50 MHz.

A configuration write while its carrier runs is not held back until the next
start. The partitions use the new value as soon as the copy lands. NCO_STEP,
TIMING_GAIN, PHASE_GAIN, FREQ_SHIFT and SOF_THRESHOLD then act from an
arbitrary symbol, and symbols around the change may be corrupt.
SCRAMBLE_SEED is taken at the first data symbol of each frame, so the first
frame that starts after the copy is descrambled with the new seed.
Configuration is meant to be changed while its carrier is off.

DROP_COUNT and FRAME_COUNT are counted in ``clk_core``, as the words are
written into the FIFO. A frame whose last word is dropped is not counted, and
one whose words are later cleared from the FIFO by a reset stays counted.

Status registers (STATUS, DROP_COUNT, FRAME_COUNT and the branch registers)
are copied back from ``clk_core`` continuously. A read returns each field as
its source held it after a ``clk_core`` edge that lies at most 16
``clk_core`` cycles and 12 ``clk_apb`` cycles before the ``clk_apb`` edge
that ends the read's setup phase. With ``clk_apb`` at 50 MHz that is 379 ns
in the 115 MHz grade and 363 ns in the 130 MHz grade. The source of the lock
bits, PLS bits, weight code, frequency word, phase estimate and frame length
is the partition's output, and that of every other field is the top's own
register. Up to 8 of the ``clk_core`` cycles pass in the top's status logic,
because the top delays each lock change to keep events in strobe order. Each
register is read whole from one copy, but different registers may come from
different copies. After a DROP_COUNT write, reads return 0 until a copy taken
after the clear arrives.

Carrier on and off
------------------

Each CONTROL bit is synchronized once into ``clk_core``, and that one copy
drives the carrier's partitions, clock gates, alignment control and combiner.

* On: the carrier's partitions leave reset with their clock gates closed, the
  gates open two cycles later, and acquisition starts from a cleared state.
  STATUS bit 8 + c is then 1.
* Off: the combiner finishes the symbols already in its pipeline, the
  partition gates close, and two cycles later the partitions are held in
  reset and the alignment control is cleared. A frame in flight ends without
  its last flag. The FIFO keeps its words, ``fec{c}_valid`` stays high while
  it holds one, and the decoder can still read them. DROP_COUNT and
  FRAME_COUNT keep their values.

A carrier that a CONTROL write turns on takes its first sample at an edge
that may fall anywhere within the copy's bound after the write (Registers).

A carrier that is turned on again delivers no word of its own from before
its new lock. Words that are still in the FIFO at the new start are delivered
first, in order and none lost, and the new lock's words follow them, the
first of these with a first flag.

A CONTROL bit that is cleared and set again in back-to-back transfers gives a
complete off and on, with a fresh lock, provided no copy was in flight when
it was cleared. Otherwise the cleared value may be skipped and the carrier
then runs on undisturbed. Software that must restart a carrier reads STATUS
bit 8 + c as 0 before it sets the bit again.

While the core is in reset every regional clock gate is open, so that the
flops behind the gates are clocked with their reset asserted. The gates
close at the second ``clk_core`` edge after the reset synchronizer releases,
and a carrier's partitions stay in reset until it is turned on.

Requests that meet
------------------

=================================================  ================================================================
requests                                           outcome
=================================================  ================================================================
buffer write and read of one slot                  A read takes the slot in the cycle after the combiner makes it,
                                                   and a write due in that cycle waits one cycle. A slot is read
                                                   only after every branch that counts for its position has
                                                   written it, as the specification defines counting and writing
                                                   (Alignment buffers and control), and only while it still holds
                                                   that branch's symbol of the position: while the read is at a
                                                   position, a branch does not count for it once the slot rule of
                                                   the specification finds its slot written over. A
                                                   frame that a join alone or of both branches starts, or that a
                                                   branch starts again at its own uncounted base, ends the earlier
                                                   runs from its first position, so the slots that it writes over
                                                   no longer count.
two branches' first symbols in one cycle           Branch 2c is taken first, then 2c + 1 in the same cycle; they pair.
FIFO write when full                               The word is dropped and DROP_COUNT is incremented. The FIFO holds
                                                   514 words, 512 in the SRAM and two at the port.
FIFO full and a read in one cycle                  The write is dropped. Full is judged on the read pointer after a
                                                   three-stage synchronizer, so writes up to the third ``clk_core``
                                                   edge after the read (the fourth when the read falls close to an
                                                   edge) are dropped. The slot freed by the read takes the first
                                                   write after that, and the FIFO is full again.
FIFO read when empty                               ``fec{c}_valid`` is low and ``fec{c}_ready`` is ignored.
DROP_COUNT write and a drop in one ``clk_core``    The clear comes first and the drop is counted, so the register
cycle                                              reads 1.
DROP_COUNT write while words drop                  A read in the next transfer returns 0. A clear reaches
                                                   ``clk_core`` with a configuration copy, so within the copy's bound
                                                   (Registers). Every drop from the clear on is counted, and none
                                                   before it.
DROP_COUNT at 0xFFFF and a drop                    The count stays at 0xFFFF.
write to STATUS, FRAME_COUNT or a branch register  The write is refused with ``apb_pslverr``, the count goes on, and a
while the core updates it                          read in the next transfer returns the copy as if no write had come.
write and read of one register in back-to-back     The read returns the value written (0 for DROP_COUNT).
transfers
two writes to one register during a copy           The last written value reaches the shadow, the first may be
                                                   skipped.
CONTROL cleared and set in back-to-back transfers  A complete off and on, as described above, when no copy was in
                                                   flight at the first write. Otherwise the order is free: the carrier
                                                   either restarts or runs on.
CONTROL write while a carrier is turning off       The sequence in progress completes, then the new value is acted on.
configuration or CONTROL write as the core leaves  In the first copy if it completes before the edge at which the APB
reset                                              side sees the release, otherwise in the next copy, as described
                                                   under Registers. Either copy arrives whole.
configuration write while its carrier runs         Taken at once, as described above, and not held to the next start.
carrier turned off with words in its FIFO          The words stay and can be read, ``fec{c}_valid`` stays high, and
                                                   DROP_COUNT is unchanged.
carrier turned on while the FIFO still holds       The old words leave first and in order, then the new lock's words.
words
status read during a status refresh                The read returns the whole register from either the old or the new
                                                   copy.
=================================================  ================================================================

Resets
------

=====================  ==================================================================================================
reset alone            effect
=====================  ==================================================================================================
``rst_core_n``         Every ``clk_core`` flop is reset: partitions, alignment control, combiners, FIFO write sides,
                       DROP_COUNT and FRAME_COUNT, the configuration shadow and the carrier sequencers. Each FIFO's
                       read side is cleared at the third ``clk_fec`` edge after the assertion (the fourth when the
                       assertion falls close to an edge), and its words are lost. A word shown before that edge can
                       still be taken at it. From then on the FIFO stays empty, with ``fec{c}_valid`` low, until
                       ``rst_core_n`` has been released. The APB registers keep their values and take writes, status
                       reads (DROP_COUNT included) return 0, and DROP_COUNT writes are ignored meanwhile. After the
                       release the shadow takes its first copy as described under Registers, and carriers whose
                       CONTROL bit is set restart with a fresh lock, their partitions taking as their first sample
                       the sample on the pins at rising edge ``D_START`` of ``clk_core``, counting the first edge
                       at which ``rst_core_n`` is high as edge 0. FRAME_COUNT counts from 0 again.
``rst_fec_n``          The FIFO read sides are reset, their words are lost and ``fec{c}_valid`` is low. From the third
                       ``clk_core`` edge after the assertion, combiner writes are counted in DROP_COUNT instead of
                       written, until ``rst_fec_n`` has been released, and the write sides are cleared. The
                       demodulators keep running, and the FIFOs restart empty. FRAME_COUNT keeps the frames whose words
                       were lost.
``rst_apb_n``          The APB registers return to their reset values and ``apb_pready`` is low. DROP_COUNT and
                       FRAME_COUNT are not cleared, and read the counts of the core again once a copy has arrived (status
                       reads return 0 for up to 16 ``clk_apb`` cycles after the release). A DROP_COUNT clear still in
                       flight may be lost. After the release the reset values are copied to the shadow, so both
                       carriers turn off as described above. Their FIFOs keep their words for the decoder.
=====================  ==================================================================================================

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends may come in the first cycle of its domain after the
release, and is served as follows.

* APB after ``rst_apb_n``: the access completes with at most three wait
  states, as given under APB interface.
* APB after ``rst_core_n``: the APB side was never in reset, so the access is
  served without wait states. A configuration write reaches the shadow in the
  first or the next copy, as described under Registers.
* FIFO read after ``rst_fec_n``: ``fec{c}_ready`` may be high from the first
  cycle. ``fec{c}_valid`` stays low until the first word written after the
  release reaches the port, and that word is the first one the combiner writes
  once the write side has seen the release.
* ADC after ``rst_core_n``: a running carrier's partitions take as their
  first sample the sample on the pins at rising edge ``D_START`` of
  ``clk_core``, counting the first edge at which ``rst_core_n`` is high as
  edge 0.

Test interface
--------------

``scan_mode`` = 1 and ``scan_en`` = 1 select scan shift, in which
``scan_clk`` on ``clk_core`` clocks every flop: the FIFO read sides and the
APB registers through their clock multiplexers, and the regional clock gates
held open. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and holds at
most 1,000 flops. Chains 4b to 4b + 3 run through the four chains of branch
b, each followed by a segment of the top's own flops, and chains 16 to 19
hold the rest of the top's flops. In functional use both test inputs are
0.

Constants
---------

==============  ======  ==================================================
name            value   meaning
==============  ======  ==================================================
``D_START``     21      rising edge of ``clk_core`` whose sample is a partition's first after ``rst_core_n`` rises, counting the first edge at which ``rst_core_n`` is high as edge 0
pairing window  768     symbols after a frame's first symbol within which the other branch's start pairs with it
removal margin  960     positions by which an in-set branch may lead a waiting one before that one leaves
==============  ======  ==================================================
