r35: cases for the alignment control's single counting interval
================================================================

The README listed a weakness that no case had tried: the alignment control
keeps one counting interval a branch, where the specification and the
reference model keep every interval, so a branch that leaves and joins
again might lose positions of its earlier interval that the combiner has
not read yet. This run built the cases in the project's own benches, on the
released RTL (release 1.3 with the FIFO read patch), and changed neither
the RTL nor the model.

At every join the RTL overwrites the branch's start position and clears
its passed flag, so the earlier interval is dropped, while the model adds
an interval to its list. The two differ exactly when, at the join, the
combiner has not read a data position of the earlier interval. If the
other branch counts that position, the RTL writes the other branch's
symbol alone where the model combines both. If no branch counts it, the
RTL abandons the frame and jumps to the pending restart, so words are lost
and the frame reaches the decoder without its last flag.

A join needs a new first symbol from the branch, and the next real start
of frame comes a whole frame later, when the combiner has always read the
earlier interval. Every failing sequence therefore needs a false start of
frame soon after the branch leaves. Two mechanisms hold the combiner back
long enough:

- A branch that leads by 100 symbols or more rejects a frame at its header
  (index 190), before the other branch's start of frame, and then finds a
  false start that pairs with the other branch's open frame while the
  combiner still waits at that frame's first position. The positions lost
  are min(100, 166 + h - D) for a lead D between 100 and 165 + h, h being
  the symbols from the leave to the false hit.
- A branch loses lock at a second missed start of frame and rejoins at a
  false hit g symbols later, or at the other branch's start of frame. The
  combiner starts each frame about 100 symbols behind and wins back about
  91 in the next header, so it is about 9 positions short of the frame's
  end. About 9 - |D| - g positions are lost, and only while symbols come
  about every two cycles.

Cases and results
-----------------

``make -C tests/unit/top align rejoin`` on the released RTL:

==========================  ===================================================  ==========================================
case                        sequence                                             result
==========================  ===================================================  ==========================================
``rejoin_within_frame``     rejected frame, false start, lead 120, h = 10        56 words differ from word 6480 (cycle 14282)
``rejoin_after_lock_loss``  lock loss, false start one symbol later              9 words differ from word 6471
``rejoin_at_partner_sof``   lock loss, rejoined at the other branch's start      8 words differ from word 6472
``rejoin_after_both_left``  as above after the other branch had left             16191 of 16200 words: words 6471 to 6479
                                                                                 lost, the last of them with the last flag
``top_rejoin``              both carriers at the top, the partitions' RTL        carrier 0: 56 words differ from word 9720;
                            on channel samples, exact mode                       carrier 1: words 9717 to 9719 lost
==========================  ===================================================  ==========================================

.. code-block:: text

   align rejoin_within_frame: FAIL (listed miss)
   BENCH FAIL word 6480 at cycle 14282: e1e183d5, expected e1cab029
   case top_rejoin: FAIL (listed miss)
   BENCH FAIL fec1 word 9717: e1f740b1, expected e022f24c
   case top_rejoin: fec words 16200 of 16200 and 16200 of 16200

A sweep of the first mechanism at the unit gave 66, 46 and 6 positions lost
at leads of 100, 120 and 160 symbols (h = 0), and none at 60, 80 and 166.
The second gave 2 to 9 positions at lags of -8 to +8 symbols and none at
10. The specification makes the model's behaviour the intended one (section
Alignment buffers and control), so the five cases stay in as listed misses,
and the fix, a second counting interval a branch or an equivalent, waits
for a release of its own. A scratch control that keeps a second interval
a branch, not committed and not reviewed, passed all five cases, the 26
earlier alignment cases, the ten traffic runs and the nine top cases, so
the differences come from the single interval alone.

The benches now count every differing word and print the count only when
a word differs. The 26 earlier alignment cases, the ten traffic runs and
the nine top cases gave the same output as before that change. The
Makefile reports a listed case as ``FAIL (listed miss)`` and goes on. It
stops when a listed case passes, or fails other than on differing words
(a watchdog, a missing case), and on any other failure as before.
