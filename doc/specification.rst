Sicuani-DEMOD specification
===========================

Sicuani-DEMOD demodulates two DVB-S2 carriers, each received on two antennas,
and combines the two receptions of each carrier before the LDPC decoder. Four
identical branch partitions (``demod_branch``, instances ``u_branch0`` to
``u_branch3``) each take one antenna's samples of one carrier. The top level
(``sicuani_demod``) aligns the branches of each carrier in SRAM buffers,
combines them by maximal-ratio weighting and hands the symbols to the decoder
through a two-clock FIFO. Branch b carries carrier c = b / 2 on antenna
a = b % 2.

The function is defined bit for bit, and the reference model and the RTL
must give identical outputs.

Number formats
--------------

All arithmetic is two's complement. ``S<n>`` is a signed value of n bits and
``U<n>`` an unsigned one. ``a >>> k`` is an arithmetic shift right, which
rounds towards minus infinity. ``sat<n>(v)`` clamps v to the range of S<n>.
No other rounding is used anywhere in the data path.

Frame structure
---------------

The branch handles the DVB-S2 physical layer framing of ETSI EN 302 307-1,
section 5.5. A PL frame starts with a 90-symbol PL header: the 26-symbol start
of frame (SOF, ``0x18D2E82``, first transmitted bit is the most significant)
and the 64-symbol PLS code. Header symbol i (1 to 90) carries bit y as a
pi/2-BPSK symbol, (1 - 2y)(1 + j)/sqrt(2) for odd i and (1 - 2y)(-1 + j)/sqrt(2)
for even i.

The PLS code carries seven bits: b1 to b5 are the MODCOD (b1 most
significant), b6 is the frame size (1 = short) and b7 the pilot flag. The
first six bits select a codeword of the (32,6) code whose generator rows are,
from b1 to b6::

    0101 0101 0101 0101 0101 0101 0101 0101
    0011 0011 0011 0011 0011 0011 0011 0011
    0000 1111 0000 1111 0000 1111 0000 1111
    0000 0000 1111 1111 0000 0000 1111 1111
    0000 0000 0000 0000 1111 1111 1111 1111
    1111 1111 1111 1111 1111 1111 1111 1111

Each codeword bit c_m (m = 0 to 31, leftmost first) is sent as the pair
(c_m, c_m xor b7). The 64 bits are then XORed with
``0111 0001 1001 1101 1000 0011 1100 1001 0101 0011 0100 0010 0010 1101 1111 1010``
(leftmost first) and sent as header symbols 27 to 90.

After the header come S slots of 90 data symbols. With pilots on, a block of
36 pilot symbols, each (1 + j)/sqrt(2), follows every 16 slots, except after
the last slot, so there are floor((S - 1) / 16) pilot blocks. The frame length
in symbols is L = 90 + 90 S + 36 P floor((S - 1) / 16), with P the pilot flag.

============  ===========  ==========  =========  ===============
MODCOD        modulation   S (normal)  S (short)  bits per symbol
============  ===========  ==========  =========  ===============
1 to 11       QPSK         360         90         2
12 to 17      8PSK         240         60         3
18 to 23      16APSK       180         45         4
24 to 28      32APSK       144         36         5
0             dummy        36          36         (no data)
29 to 31      reserved     rejected    rejected   (no data)
============  ===========  ==========  =========  ===============

A dummy frame has no pilots and carries no data. A 32APSK normal frame with
pilots is 13,338 symbols long and a QPSK short frame with pilots 8,370 (S = 90,
five pilot blocks).

Everything after the header, pilots included, is scrambled: symbol k of the
frame's data part (k = 0 for the first symbol after the header) is multiplied
by exp(j pi R(k) / 2), with R(k) the complex scrambling sequence of
section 5.5.4 of the standard for the carrier's scrambling code n:

* x(i + 18) = x(i + 7) xor x(i), with x(0) = 1 and x(1) to x(17) = 0
* y(i + 18) = y(i + 10) xor y(i + 7) xor y(i + 5) xor y(i), with y(0) to y(17) = 1
* z(i) = x((i + n) mod (2^18 - 1)) xor y(i)
* R(k) = 2 z((k + 131072) mod (2^18 - 1)) + z(k)

The branch removes this scrambling, so every symbol at the LDPC interface is
descrambled. The scrambling code is set per carrier as the 18-bit start state
of the x register (bit i of the register value is x(n + i)), which the
host computes from n. For n = 0 it is ``0x00001``.

Both registers shift right by one bit per symbol and take the new bit into
bit 17. Bit 0 of each register gives z(k). The term z(k + 131072) is the
parity of the x register masked with ``0x08050`` (bits 4, 6 and 15) XOR the
parity of the y register masked with ``0x0FF60`` (bits 5, 6 and 8 to 15).
The reference model derives these masks from the recursions and checks the
resulting sequence against direct stepping of x and y. They have not been
checked against a published table.

Branch partition
----------------

The partition takes one 12-bit I/Q sample (``adc_i``, ``adc_q``, S12) in every
cycle of ``clk_core`` and delivers at most one symbol every two cycles. The
ADC samples are registered at the boundary, and cycle numbers below count the
cycle in which a sample leaves that input register as its own cycle n.

Interpolator and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing NCO holds ``acc`` (U16) and a step ``W`` (U17, 65,536 means one
interpolant per sample, which is two samples per symbol). In every cycle n:

* ``strobe = (acc + W >= 65536)``, and ``acc`` becomes ``(acc + W) mod 65536``
* ``mu`` (U8) is bits 15 to 8 of ``(65536 - acc) mod 65536``, taken from the
  old ``acc``.

On a strobe, the cubic Farrow interpolator gives one interpolant on I and on Q
from x_m1 = x[n-3], x0 = x[n-2], x1 = x[n-1] and x2 = x[n] (all S12):

* C0 = 6 x0
* C1 = 6 x1 - 3 x0 - 2 x_m1 - x2
* C2 = 3 (x1 + x_m1) - 6 x0
* C3 = (x2 - x_m1) + 3 (x0 - x1)
* h2 = ((C3 * mu) >>> 8) + C2
* h1 = ((h2 * mu) >>> 8) + C1
* h0 = ((h1 * mu) >>> 8) + C0
* y = sat12((h0 * 683) >>> 12)

Strobes alternate between on-time and mid-point interpolants, starting with
on-time after reset. Each on-time interpolant is a symbol. On each on-time
strobe k, with the previous on-time interpolant k-1 and the mid-point
interpolant between them, the Gardner detector gives

``e = sat16(((I[k] - I[k-1]) * I_mid + (Q[k] - Q[k-1]) * Q_mid) >>> 8)``

and the loop filter updates ``integ = sat24(integ + e)`` and then
``W = clamp(cfg_nco_step + (e >>> kp) + (integ >>> ki), 0, 65536)`` with the
updated ``integ``, and kp and ki from ``cfg_timing_gain``. The new W is first
used by the NCO in cycle n + 12, where n is the cycle of the on-time strobe.
Until the first update, W equals ``cfg_nco_step``. The first on-time strobe
after reset has no previous symbol, and gives no update. ``acc``, ``integ``
and the sample history are 0 after reset.

Because W cannot exceed 65,536, ``cfg_nco_step`` must be set below it by
more than the proportional path swings, or the integrator winds up at the
clamp. The test cases use 65,405, which is 2,000 ppm below two samples per
symbol, with carriers up to a few hundred ppm away from that rate, and the
NCO_STEP register resets to that value (0x0FF7D).

SOF correlator and frame tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbols are indexed by their order of arrival. For each symbol z[k] the
correlator forms the differential product

* dr[k] = (I[k] I[k-1] + Q[k] Q[k-1]) >>> 11 (S14, since two symbols of (-2048, -2048) give 4,096)
* di[k] = (Q[k] I[k-1] - I[k] Q[k-1]) >>> 11 (S13)

with z[-1] = 0, and, taking z[k] as SOF symbol 26, the correlation over SOF
symbols 2 to 26 (terms with a negative index are 0),
with b_i = 1 - 2 a_i for SOF bit a_i and sigma_i = b_i b_(i-1) for even i and
-b_i b_(i-1) for odd i:

* Cr = sum over i of sigma_i di[k - 26 + i]
* Ci = - sum over i of sigma_i dr[k - 26 + i]
* ``M = |Cr| + |Ci|``, and ``P`` = sum over i of ``|dr| + |di|`` on the same 25 terms.

A hit is ``M * 256 >= cfg_sof_threshold * P`` with P > 0 and k >= 25, so the
first 25 symbols after reset never give a hit. Without that rule the few
nonzero terms at start-up reach the threshold and start a false frame.
``LAGS`` sets how
many of the 25 terms are added per cycle, and 13 and 26 give the same
results. At 52 a second set of lanes forms the same metric on the mid-point
interpolants, and a hit there while the tracker searches moves the strobes
by half a symbol:

* For on-time symbol z[k], m[k] is the last mid-point interpolant before it,
  and m[k] = 0 until the first one. When two mid-point strobes come in a row,
  m[k] is the later, and the Gardner detector uses it as well.
* dm, Cm, Mm, Pm and the mid-point hit are formed from m as dr, di, Cr, Ci,
  M, P and the hit are formed from z, with the same threshold and the same
  rule on k.
* A slip is taken at symbol k when the tracker is in search, z[k] gives no
  hit and m[k] does. Neither z nor m gives a hit on the 25 symbols after a
  slip (k + 1 to k + 25), in any state of the tracker.
* When the on-time strobe of z[k] is in cycle n, the first on-time strobe
  after the slip whose NCO decision falls in cycle n + 14 or later becomes a
  mid-point strobe. The strobes alternate again from the next one, so the
  former mid-points are the on-time interpolants from then on. ``acc``, W,
  ``integ`` and ``mu`` are not changed by the slip.
* The frame is not started at the slip. It is found at its next SOF.

A coherent reference is formed at the same time from the last eight SOF
symbols: R = sum over i = 19 to 26 of z[k - 26 + i] conj(s_i), where s_i is
(1 + j) b_i for odd i and (-1 + j) b_i for even i. Rr and Ri are the sums
saturated to S16.

The frame tracker has three states: search, header and locked.

* In search, a hit on z[k] starts a frame: z[k] gets PL index 25, R is kept,
  and the tracker enters header.
* In header and locked, each symbol gets the next PL index. R is taken again
  at index 25 of every tracked frame, whether its SOF hit or not. The PLS symbols
  (index 26 to 89) give hard bits: with u = z conj(s_unit) for
  s_unit = (1 + j) at odd header position i = index + 1 and (-1 + j) at even i,
  the bit is 1 when ``Re(u) Rr + Im(u) Ri < 0``. The 64 bits are XORed with
  the PLS scrambling word. b7 is 1 when more than 16 of the 32 pairs differ.
  The first bit of each pair gives c_m, and the codeword of minimum Hamming
  distance to c gives b1 to b6 (on a tie, the lowest value of b1..b6 read as a
  binary number wins).
* The decision takes effect at the symbol of index 190, which arrives at
  least 200 cycles after the symbol of index 89, so a serial decoder has
  time for it. The branch reports it on ``sts_hdr_valid`` with ``sts_pls`` =
  {b1..b7} and ``sts_frame_len`` = L. A reserved MODCOD (29 to 31) is
  reported with L = 0, the symbol of index 190 is not delivered, and the
  tracker is in search from the next symbol on. Otherwise the tracker is
  locked (``sts_lock`` = 1) from the symbol of index 190 for the rest of the
  frame. A frame of MODCOD 0 is a dummy frame whatever b6 and b7 say, with
  L = 3,330 and no pilots.
* In locked, after index L - 1 the next symbol has index 0 of the next frame.
  The hit test at index 25 is the expected SOF. A missed SOF increments a miss
  count and the frame is still tracked, and a hit clears it. When the count
  reaches 2 the tracker returns to search, and ``sts_lock`` falls, at index
  25 of that frame. That symbol is not tested as a new SOF. PLS decoding
  repeats for every tracked frame, and a locked frame whose decision is a
  reserved MODCOD also drops ``sts_lock`` at index 190.

Every symbol enters the phase unit, in arrival order and with the spacing
of the timing strobes. Symbols of index 90 to L - 1 of every frame that
reached index 90 are delivered from there on the ``sym_*`` port. The others
only advance the phase. A frame rejected at its PLS decision delivers its
symbols of index 90 to 189 and no more. A delivered symbol is a pilot when
the frame's decision has b7 = 1 and is not a dummy frame, and
(index - 90) mod 1,476 >= 1,440.

Descrambler
~~~~~~~~~~~

For a symbol of index 90 or more, with k = index - 90, the descrambled symbol
is (I, Q) for R(k) = 0, (Q, -I) for 1, (-I, -Q) for 2 and (-Q, I) for 3, each
negation saturated to S12. The x register starts from ``cfg_scramble_seed``
and the y register from all ones at index 90 of every frame.

Carrier phase loop
~~~~~~~~~~~~~~~~~~

The phase unit holds ``theta`` (U20, one turn is 2^20) and the frequency word
``freq`` (S20). Cycle t below is the cycle in which a symbol enters the phase
unit. Entries are at least two cycles apart, with the spacing of the on-time
strobes, because every unit between them has a fixed latency and never stalls.

* A symbol entering in cycle t is derotated by theta as it stands in cycle t.
  With a = bits 19 to 10 of theta, the table T[k] = round(2047 sin(2 pi (k + 0.5) / 1024))
  for k = 0 to 255, and sin(a) = T[a7..0], T[255 - a7..0], -T[a7..0],
  -T[255 - a7..0] for a9..8 = 0, 1, 2, 3, cos(a) = sin(a + 256 mod 1024):
  zi = sat12((si cos + sq sin) >>> 11), zq = sat12((sq cos - si sin) >>> 11).
* At the end of every cycle t in which a symbol enters, theta advances by
  freq (mod 2^20). Only delivered symbols are descrambled before
  derotation. The others are derotated as they arrive, and the result is
  not used.
* For a pilot symbol entering in cycle t, the detector gives e = zq - zi
  (S13). The loop filter updates ``pinteg = sat24(pinteg + e)`` and the
  correction ``(e * 2^8 >>> kp) + (pinteg >>> ki)``, with kp and ki from
  ``cfg_phase_gain``, is added to theta at the end of cycle t + 7, so the
  first symbol to see it is one that enters in cycle t + 8 or later. This is
  the eight-cycle loop. In a cycle with both an advance and a correction, both
  are added. The default gain has ki = 15, which leaves the integral path
  nearly idle, because the frequency estimator takes up the drift.

Pilot frequency estimator
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator takes the phase that the loop has corrected over a block as
the drift since the previous block. F is the sum of the proportional
corrections ``(e * 2^8) >>> kp`` of the 36 pilots of the block. After the
last pilot of the block, ``freq = sat20(freq + (F >>> cfg_freq_shift))``,
and the new value is used from the advance of the sixteenth symbol after
that pilot on. Symbols are counted here, and for the weight code below, over
every symbol that enters the phase unit.

A pilot block spans 1,476 symbols, so ``cfg_freq_shift`` = 11 makes the
update about 0.7 of the drift per block. An offset above about 1/2,952 of
the symbol rate turns by more than half a turn per block and is taken for
its alias. A differential estimate over the 36 pilots of one block is not
used, because at 20 dB its error on one block is about 500 counts of freq,
while 32APSK needs freq within about 10 counts.

Pilot SNR and phase estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the 36 derotated pilots of a block, A = sum of (zi + zq) and
E = sum of ``|zi - zq|``, and the phase estimate is sum of (zq - zi). With
lg(v) = 4 msb(v) + (the two bits below the most significant one), where
msb(v) is the position of the most significant one and bits below bit 0
count as 0 (lg(1) = 0, lg(2) = 4, lg(3) = 6, lg(4) = 8), the weight code is
``clamp(lg(A) - 2 lg(E) + 48, 0, 31)``, or 0 when A <= 0. E = 0 is taken as 1.
The code is carried with every delivered symbol (``sym_weight``), and changes
at the thirty-second symbol after the last pilot of the block. It is 0 after
reset until the first block, and otherwise keeps its last value, also
through frames without pilots and through a loss of lock. ``snr_phase`` is
``sat12(phase sum >>> 6)`` and ``snr_valid`` pulses when both change, once
per block, even when the values are unchanged. theta, freq, ``pinteg`` and the
weight code are cleared only by reset.

Symbol port
~~~~~~~~~~~

Each delivered symbol is one cycle of ``sym_valid`` with ``sym_i``, ``sym_q``
(descrambled and derotated, S12), ``sym_index`` (PL index, U16),
``sym_weight`` (U5) and ``sym_flags``: bit 0 first (index 90), bit 1 last
(index L - 1), bit 2 pilot.

Every other symbol that enters the phase unit also reaches the port
registers, with ``sym_valid`` low. Such a symbol is derotated but not
descrambled, and its ``sym_flags`` is 0. Its ``sym_index`` is the PL index
that the tracker gave it, or 0 in search. The symbol that starts a frame
therefore shows 25, as does the symbol at which a second missed SOF ends a
frame, and the decision symbol of a rejected frame shows 190. In every
cycle the symbol port holds the last symbol that left the phase unit,
delivered or not.

Output timing
~~~~~~~~~~~~~

Each output register changes only with the event given for it below, a
fixed number of cycles after the strobe of the symbol behind that event,
and holds its value until the next such event. The pulses (``sym_valid``,
``sts_hdr_valid`` and ``snr_valid``) are high in the cycle of their event
alone. While ``rst_core_n`` is low, and after reset until its first event,
every output except ``scan_out`` is 0.

========================================================  ======  ========================================
event                                                     cycles  outputs
========================================================  ======  ========================================
a symbol leaves the phase unit                            21      ``sym_valid``, ``sym_i``, ``sym_q``,
                                                                  ``sym_index``, ``sym_flags``
the thirty-second symbol after the last pilot of a block  21      ``sym_weight``, ``snr_valid``,
                                                                  ``snr_phase``
the fifteenth symbol after the last pilot of a block      18      ``sts_freq``
the symbol of index 190                                   15      ``sts_hdr_valid``, ``sts_pls``,
                                                                  ``sts_frame_len``
the symbol at which the tracker locks or loses lock       15      ``sts_lock``
========================================================  ======  ========================================

The cycles count from the strobe of the symbol named in the event.
``sts_pls`` and ``sts_frame_len`` keep the last decision, a rejected one
included.

Top level
---------

Alignment buffers and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch writes its delivered symbols into its own 1,024-symbol buffer.
Positions are 16-bit counts of symbols on the carrier, and a symbol's slot is
its position mod 1,024 (bit 9 selects the SRAM). The SRAM word is
{weight[4:0], pilot, last, first, Q[11:0], I[11:0]} from bit 31 down.

Each carrier keeps ``next_base``, an active set of branches, and per branch
the base of the frame that it is writing and an open flag. A frame is open
for pairing while its branch's index is below 90 + 768 (the pairing window,
768 symbols, below the buffer depth of 1,024 less the removal margin of 64
and the read latency) and the branch still tracks it. A frame closes early
when its report rejects it or its branch's ``sts_lock`` falls. When a branch
reports a first symbol (index 90):

1. If the other branch of the carrier has an open, unpaired frame, the two
   are paired and the new frame takes that frame's base. If exactly one of the
   two is in the active set, the other joins it from this frame on. If
   neither is, both join and the combiner's read position moves to the
   frame's first symbol, as in step 3.
2. Otherwise, if the branch is in the active set, its frame takes
   ``next_base`` and is open. If the other branch is also in the set and its
   SOF has not paired with this frame when the window closes, the other
   branch leaves the set.
3. Otherwise, if the set is empty, the branch joins alone. Its frame takes
   ``next_base``, and the combiner's read position moves to that frame's first
   symbol.
4. Otherwise the frame is provisional: it takes ``next_base`` without moving
   it, is open, and its symbols are written, but the branch joins only if step
   1 pairs it.

Only the header report of a frame of an in-set branch sets ``next_base`` to
that frame's base plus L, and the first such report of a frame is the one that
counts. A report that rejects its frame is not counted, so a later report of
the other branch can count. A paired branch whose report of the frame, made
before or after the counted report, gives another L leaves the set when the
later of the two reports is taken. A branch also leaves the set when its
``sts_lock`` falls, when its report rejects the frame, when its carrier is
turned off, or by the removal test below. A branch that joins counts only
for positions from its frame's first symbol on, and its weight is zero
before that.

Joins and departures do not depend on how far the combiner has read: they
are bounded by positions already written.

* A branch that joins a frame that the in-set branch opened earlier counts
  from the position after the last one that the in-set branch had written,
  or from the frame's first symbol if that is later.
* A branch that leaves keeps counting for every position that it wrote before
  it left, and for no later one. A join while the other branch is in the set
  does not end this, so a branch that leaves and joins the other again counts
  for the positions that it wrote before it left as well as for those from
  its new start, whether or not the combiner has read them yet. A join alone
  or of both branches ends every earlier run and closed interval of either
  branch from the new frame's first position on, since what was written
  there belongs to a frame that no report counted. So does a frame that a
  branch starts at the base of its own previous frame while no report of
  that base has counted. Where a branch counts for a position through a
  closed interval or an earlier run, its symbol is the one that it wrote
  there before it left.
  The control keeps three such intervals a branch that the combiner has
  not read past: the latest one and two earlier runs, where intervals
  that overlap or adjoin form one run. A partition that keeps its
  interface never needs more (Implementation plan, section Alignment
  intervals).
* Where a branch counts for a position through its latest interval, only a
  write made in that interval counts as written, and only until a later
  frame of the branch starts at or before that position. The writes of the
  frame with which the branch joined count as made in the interval, also
  those made before the join.
* The removal test is made on writes. When a branch in the set writes
  position q while the other in-set branch counts for q - 960 and has not
  written that far, the other branch leaves.
* A branch's writes can run 1,024 positions or more ahead of the read,
  because the combiner reads no faster than a branch writes at the top
  symbol rate. A read that waited for a branch, or that a departure left
  behind, therefore need not catch up with a branch that joins ahead of it
  or writes outside the set. A slot is read only while it holds its
  branch's symbol of the position (the slot rule below), and a branch does
  not count for position p while the read is at p (section Combiner, every
  step) when the rule finds its slot of p written over.

* Events are taken in the order of the strobes that caused them. Counted
  from the same strobe, a symbol leaves the partition 6 cycles later than a
  change of ``sts_lock`` or a header report (section Output timing), so the
  top delays each lock change by 6 cycles and takes a report with its
  frame's symbol of index 190. A rejected frame has no symbol of index 190,
  so its report takes effect where that symbol would have been taken, 7
  cycles after the report, as a lock change does. A lock loss at a
  rejected frame therefore comes after the frame's last delivered symbol
  (index 189), which still counts.
* Events of one cycle are taken branch by branch, the lower branch first, and
  for one branch in the order lock loss, symbol, header report. Two first
  symbols in one cycle therefore pair.

The slot rule decides whether a branch's slot of position p still holds
its symbol of p. A branch writes in sweeps: a sweep begins at one of its first
symbols (its first position F) and holds every position that the branch
writes until its next first symbol, the last of them W. A sweep's length is
W - F, and a position q lies in the sweep when W - q is at most that length.
A sweep reaches the slot of a position p that it does not hold when its
length is 1,023 or more, or when (p - F) mod 1,024 is at most its length.
The control keeps per branch its current sweep, its previous sweep, the
highest position H of the sweeps before those two, and a mark that those
earlier sweeps have gone back. All of them are taken as far as the combiner
sees at the read, and every difference of positions is a 16-bit one,
unsigned except where a range is given. The first of these steps that
applies decides:

1. If p lies in the current sweep, the slot is written over when W - p is
   1,024 or more.
2. If the branch counts for p through its latest interval while it is in
   the set and has not written p in it, the rule does not apply, and the
   read waits for the write.
3. If the current sweep reaches the slot of p, the slot is written over.
4. If p lies in the previous sweep, the slot is written over when that sweep's
   W - p is 1,024 or more.
5. If the previous sweep reaches the slot of p, the slot is written over.
6. Otherwise the slot is written over when the earlier sweeps have gone
   back, or when H is 1,024 to 32,767 positions ahead of p.

At each first symbol of the branch the current sweep becomes the previous
one, and the previous one joins the earlier sweeps. It lies wholly behind H
when H is not in it and neither its first position nor its last is 1 to
32,767 positions ahead of H. Such a sweep leaves H as it is and marks the
earlier sweeps as gone back, because its writes below H can reach slots that
H does not show. Any other sweep gives its last position to H, and one of
length 1,023 or more also clears the mark, since it has reached every slot
that it does not hold. There is no previous sweep until the branch's second
first symbol after the control is cleared, and no H until its third.

The rule is exact for a position whose latest write lies in the current or
the previous sweep, or that either sweep has reached: the branch then counts
for p exactly while its slot holds the symbol that it wrote at p. For a
position written in an earlier sweep that neither of the two has reached, H
and the mark stand for all the earlier sweeps. They can take a branch out of
a position whose slot still holds its symbol, because H also counts writes
made before the position was written again. They never let a branch count
for a slot that was written over while H is within 32,767 positions of p.

The alignment control is clocked behind its carrier's combiner gate, whose
enable is held while the carrier is on and until its sequencer has turned
it off. The edge that ends the carrier's first cycle off clears the
control: no branch is in the set, no interval or earlier run is kept, no
report waits and the read has not started. While the carrier is off the
control holds that state with its clock stopped. The clock runs again
from the edge after ``carrier_on`` is seen, before anything can change, so
a carrier that is turned on again starts as from a reset: its first branch
joins alone (step 3) and the read moves to that branch's first frame.

Combiner
~~~~~~~~

The combiner of a carrier reads position p once every branch in the set that
counts for p has written it and the frame's report has been counted. Header
positions (index 0 to 89) are skipped. It forwards data symbols (not pilots,
not dummy frames) to the FIFO. After the last position of a frame it goes on
at the next frame, base plus L, once that frame's report has been counted.
When no branch counts for the position it waits at, the frame is abandoned,
and reading resumes as step 4 below gives: at the latest frame whose report
has counted, once that is another frame, or else at the next frame that a
branch joins alone or both branches join together. The abandoned frame
sends no more words, also where a branch counts its later positions. A frame without a counted report, such as one whose only report
rejects it, sends no word. With one branch counting, the symbol
is that branch's. With two, with weight codes c0 and c1 and d = c0 - c1, 
n = N[d] from the table N[d] = floor(4096 / (1 + 2^(-d / 4)) + 0.5) for
d = -31 to 31, and I = (n I0 + (4096 - n) I1) >>> 12, Q alike.

The combiner sees the events of a cycle two cycles later: what cycle t
changes in counting, writes, reports and joins is seen from cycle t + 2.
In each cycle it takes the first of these steps that applies:

1. Until its first move, while a join alone or of both branches waits,
   it moves to that join's first position.
2. While the frame at its position is not taken up, it takes it up if
   that frame's report has counted, and reads from the next cycle on.
   Otherwise, if a join waits at a later position, it moves there.
3. In a dummy frame that it has taken up, it moves to the next frame's
   first position.
4. When no branch counts for its position, it moves to the first position
   of the latest frame whose report has counted if that is not the frame
   that it is in, and otherwise to a join that waits at a later position.
5. When a branch counts for its position p, every branch that counts for
   p has written it, and it made no read in the cycle before, it reads p.
   It then moves to p + 1, or after the frame's last position to the next
   frame's first position.

After a move to another frame the frame there is not taken up. Only the
latest join alone or of both branches waits, and it is dropped once the
read position is at or past its first position. A read in cycle c takes
the slots in cycle c + 1. A symbol delivered in cycle t is due in its slot
in cycle t + 2, and a write due in a cycle with a read of its buffer waits
one cycle, so the slot rule above covers every write that reaches a slot
before the read takes it.

The FIFO word is {flags[7:0], Q[11:0], I[11:0]} with flags bit 0 first data
symbol of the frame, bit 1 last symbol, bits 6 to 2 the MODCOD, bit 7 short
frame. A frame that is abandoned ends without its last flag.

FIFO
~~~~

A full FIFO drops the symbol and counts it in ``DROP_COUNT``. ``fec{c}_valid``
shows the head word, which leaves on a ``clk_fec`` edge with valid and ready
high. The FIFO holds 514 words, 512 in its SRAM and two at the port. The
read side fetches a word from the SRAM as a word leaves the port, and the
fetched word reaches the port at the next ``clk_fec`` edge, so while the
FIFO holds words and the decoder is ready, one word leaves at every edge.
In release 1.3 the fetched word passed a capture register first, which
took one ``clk_fec`` cycle more and served at most two words in three
cycles.

Resets
~~~~~~

Each reset pin asserts asynchronously in its own domain and is released
through a synchronizer in that domain. A FIFO side whose peer domain enters
reset sees it through a two-stage synchronizer and is cleared by a
registered clear at the third rising edge of its own clock after the
assertion (the fourth when the assertion falls too close to an edge for the
first stage). It stays cleared until the peer is out of reset. The pointers
cross through three stages, so the peer's pointer jump reaches a side no
earlier than its clear. This holds for a reset held low for at least 40 ns,
four ``clk_fec`` periods: the side in reset then restarts after its peer
has cleared. A shorter pulse can escape the peer's synchronizer, and the
peer then goes on with its old pointer. A transfer can still complete at the edge of the
clear, with a word that was valid before the reset. While either side is in
reset after that edge, ``fec{c}_valid`` is low and combiner writes are
counted as drops.

Ports of the partition
----------------------

========================  ======  =====  ===============================================
port                      dir     width  meaning
========================  ======  =====  ===============================================
``clk_core``              in      1      115 or 130 MHz clock, pin at the middle of the south edge
``rst_core_n``            in      1      reset, asserted asynchronously and released in step with ``clk_core`` by the top
``adc_i``, ``adc_q``      in      12     ADC sample, S12, one per cycle (north edge)
``cfg_nco_step``          in      17     nominal timing step W (U17)
``cfg_timing_gain``       in      8      {ki[3:0], kp[3:0]} of the timing loop
``cfg_phase_gain``        in      8      {ki[3:0], kp[3:0]} of the phase loop
``cfg_freq_shift``        in      4      frequency estimator shift
``cfg_sof_threshold``     in      8      SOF hit threshold (U8, of 256)
``cfg_scramble_seed``     in      18     x register start state of the scrambling code
``sym_valid``             out     1      one delivered symbol
``sym_i``, ``sym_q``      out     12     symbol, S12
``sym_index``             out     16     PL index
``sym_flags``             out     3      {pilot, last, first}
``sym_weight``            out     5      weight code
``snr_valid``             out     1      pulse on a new estimate
``snr_phase``             out     12     pilot phase estimate, S12
``sts_lock``              out     1      frame tracker locked
``sts_hdr_valid``         out     1      pulse with a PLS decision
``sts_pls``               out     7      {b1..b7} of the decision
``sts_frame_len``         out     16     frame length L, 0 for a rejected frame
``sts_freq``              out     20     frequency word, S20
``scan_mode``             in      1      test mode
``scan_en``               in      1      scan shift enable
``scan_in``               in      4      scan chain inputs
``scan_out``              out     4      scan chain outputs, driven once the chains are stitched
========================  ======  =====  ===============================================

Every input is registered on entry and every output leaves a register.
Configuration inputs are static while the partition runs.

The ports and registers of the top level, the carrier on and off sequence
and the effect of each reset alone are given in the interface description.
