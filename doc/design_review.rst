Design review
=============

The implementation plan was reviewed twice before design work, each time by
reviewers who had no part in it and who worked concrete cases through the
requirements and the plan. Every fault below was shown with its case and
fixed in the plan and the specification. The last column names the bench
run or flow run that covers it; a run that does not exist yet or still fails
is listed in the README's table of open items.

First review
------------

=====  ===========================================================  ========  ===========================================================  ==========================================
item   failing case                                                 severity  fix                                                          covered by
=====  ===========================================================  ========  ===========================================================  ==========================================
DR1    A 32APSK normal frame with pilots has 13,338 symbols, which   high      The write slot is a per-carrier frame base plus the PL        top bench ``dr1_leads``: leads of 0, 27,
       is 26 mod 1,024. With slots addressed by header index alone,            index, and the base advances by each frame's length.          513 and 1,000 symbols over a 32APSK normal
       a branch that leads by 27 to 1,023 symbols overwrites the                                                                              pilot frame and a QPSK short frame,
       last 26 symbols of every frame before they are read.                                                                                   word for word against the model
DR2    A branch that locks one frame late is combined with the       high      Per-carrier alignment control pairs starts of frame within    top bench ``dr2_late_lock`` and
       other branch's previous frame. A branch blocked mid-frame               a 768-symbol window, assigns the base and keeps an active     ``dr2_blocked``
       stops the combiner for good.                                            set; a branch leaves on lock loss, carrier off or overrun
                                                                               and rejoins at a paired start of frame.
DR3    With wptr = 700 and rptr = 500, ``rst_core_n`` alone clears   high      Each FIFO side is reset by its own domain and cleared while   top bench ``reset_core``, ``reset_fec``
       the write pointer; its Gray code jumps by six bits and the              the peer domain is in reset (see R2-2); ``fec{c}_valid``
       read side sees 324 stale words.                                         stays low until both sides are out of reset.
DR4    Enable flops at the trunk points (0.8 to 1.5 ns) against      high      Enable flops are clocked at leaf latency beside their gates;  clock report, gating slack at both
       leaf flops at 3.0 ns break the 0.8 ns skew limit and fail               chains are ordered by latency with lock-up latches at          corners, shift-mode hold at the fast
       shift-mode hold by about 0.6 ns.                                        every crossing of a muxed or ungated group.                    corner, scan shift simulation
DR5    A carrier turned off and on resumes with stale loop state     high      One synchronized active state per carrier drives gates,       top bench ``carrier_cycle``
       and sends up to a frame of mislabelled symbols.                         partition resets and the combiner, in a fixed off and on
                                                                               sequence.
DR6    With one carrier off, 22% of write slots are empty; a buffer  high      The buffer gate opens for a write, a waiting write and a      top bench ``dr6_one_carrier``
       gate driven by the access strobe blocks the capture edge                read with its capture edge; the combiner gate stays open
       after a read, and a combiner gated by its strobe strands its            while any stage holds a valid symbol.
       last symbols.
DR7    With the ``clk_core`` shadow registers behind a gate and both  medium   The ``clk_core`` half of the APB registers is on an ungated   top bench ``dr7_config_off``
       carriers off, configuration and status never move.                      leaf tap.
DR8    A buffer stack (482.7 um) and the FIFO stack (539.5 um) do     high      A strip of at least 600 um with a 40 um clear row, partitions  floorplan check in CI and the first top
       not fit a 480 um strip.                                                 of about 830 x 765 um, H arms matched in length and delay.    placement
DR9    ADC capture flops at about 3.0 ns of clock latency fail hold   medium   Inputs take their delay as both minimum and maximum; the      sign-off timing at both levels with
       with a 0 ns minimum input delay, and the partition's own                partition SDC carries the top's source latency; port budgets  fast-corner hold, and flat timing
       run does not see the 1.8 ns of trunk and gate.                          come from flat timing.
=====  ===========================================================  ========  ===========================================================  ==========================================

Second review
-------------

=====  ===========================================================  ========  ===========================================================  ==========================================
item   failing case                                                 severity  fix                                                          covered by
=====  ===========================================================  ========  ===========================================================  ==========================================
R2-1   Both branches of carrier 0 lose lock in a tunnel and only     high      When the active set is empty, a locked branch joins alone at  top bench ``tunnel_recovery``: each
       branch 0 recovers. Rejoining needed a paired start of frame,            its own start of frame, and the combiner's read position      antenna recovering alone, and power-up
       so the carrier stayed silent; power-up with one failed                  moves to that frame.                                          with one failed antenna
       antenna did the same.
R2-2   ``rst_core_n`` alone, asserted just before a ``clk_fec``      high      The running domain clears its FIFO side synchronously from a  top bench ``reset_core`` and
       edge, cleared ``fec0_valid`` and the data register at an                synchronized copy of the peer's reset; pointers cross through ``reset_fec``, with a read in the first
       arbitrary point of the decoder's cycle.                                 three stages, so the clear comes before the pointer jump.     ``clk_fec`` cycle after release
R2-3   DVB-S2 scrambles everything after the PL header, pilots       high      A PL descrambler driven by the PL index and a per-carrier     partition bench, all cases (scrambled
       included, so unscrambled pilot estimators see pilots in all             code precedes the derotator; symbols at the LDPC interface   inputs), and the model's self-test of the
       four quadrants and the phase loop cannot lock.                          are descrambled; test inputs are scrambled.                   sequence by two methods
R2-4   A false start of frame from an antenna outside the active     high      A start of frame from a branch outside the set is             top bench ``false_sof``
       set took the carrier's next base, so the good antenna's next            provisional; only in-set frames advance the base.
       frame went to slot 284 instead of 26.
R2-5   A branch that stops delivering without losing lock is         medium    The lagging branch leaves when the other has written 960      top bench ``stalled_branch``
       removed only once the leader has overwritten unread slots.              positions past the waiting one (1,024 less a 64-symbol
                                                                               margin for removal and read start-up).
=====  ===========================================================  ========  ===========================================================  ==========================================
