r09: LAGS = 52 built, with the netlist at 13 unchanged
=======================================================

The specification accepts ``LAGS`` from 13 to 52, but until this run the
value 52 elaborated exactly as 26. Commit 9d6a339, an RTL change after RTL
freeze, builds it. At 52 the correlator forms the SOF metric a second time
on the mid-point interpolant held at each symbol, with its own differential
pair, history and lanes, and a mid-point hit without an on-time hit while
the tracker searches turns the next on-time strobe into a mid-point strobe
(the specification, section SOF correlator and frame tracker). Every new
register sits under a generate condition on ``LAGS == 52``. The partition
top passes ``LAGS`` to the timing unit and carries the slip flag to it from
the correlator.

Synthesis
---------

The partition was synthesized with the command of ``make syn-branch`` and
four threads, each run into a folder of its own: at 13 from the RTL before
the change (commit cc84289) into ``build/h2_syn_before``, at 13 from
9d6a339 into ``build/h2_syn_after``, and at 52 from the same RTL with the
parameter set into ``build/h2_syn_52``.

=========  ======  ===========  =========  ===========  ===========  ==========================
RTL        LAGS    logic cells  registers  clock gates  area (um2)   slack (synthesis estimate)
=========  ======  ===========  =========  ===========  ===========  ==========================
cc84289    13      21,385       3,165      279          345,091      +0.23 ns
9d6a339    13      21,385       3,165      279          345,091      +0.23 ns
9d6a339    52      26,774       4,072      387          436,849      +0.11 ns
=========  ======  ===========  =========  ===========  ===========  ==========================

The two netlists at 13 are identical in text (142,130 lines), and so are
the mapped netlists before the scan tie-up and the register records. The
equivalence check of the RTL at 9d6a339 against the netlist of cc84289 was
run as ``make equiv-branch`` runs it, in ``build/h2_equiv`` with four
threads, and found no difference. It holds ``scan_en`` and ``scan_mode`` at
0 and does not pair registers one to one.

At 52 the latest estimated path runs in the new lanes, from
``u_correlator.g_mid.u_mid_diff.stage[1]`` to
``u_correlator.g_mid.u_mid_sof.history[25]``. It is the copy of the latest
path at 13, which runs from ``u_correlator.u_diff.stage[1]`` to
``u_correlator.u_sof.history[25]``.

Model and tests
---------------

The reference model takes ``lags`` as an argument, and its default path is
unchanged: the partition and top cases regenerated into a scratch folder
matched the 189 committed case files byte for byte. At 52 the correlator and
timing benches use cases that ``tests/unit/correlator/lag_cases.py`` writes
into the build folder from the committed ADC samples, with one added case
(``branch_mid_search``) whose first SOF arrives 60 symbols after reset with
the timing about half a symbol off.

=====================================================  ===================================================
check                                                  result
=====================================================  ===================================================
correlator unit benches, LAGS 26, 13 and 52            41 of 41 passed, 13 cases at 52
timing bench, from reset and after a reset at 3,001    24 of 24 passed
timing bench at 52 with the slip flags of the cases    14 of 14 passed
partition bench at 52, closed loop, on a scratch       ``branch_mid_search`` and ``branch_weak_signal``
copy of the partition top                              passed with 0 mismatches
partition at 13 against the 52 case                    failed with 26,946 mismatches, the first at
                                                       symbol 92
sign-off, design and bench                             14 of 14 and 15 of 15 items passed
=====================================================  ===================================================

In ``branch_mid_search`` the mid-point lanes hit at symbol 86. The slip
flag was raised in cycle 186 and the strobes slipped at the next on-time
strobe. The frame was found at its next SOF and the tracker locked at
symbol 3,652, the same symbol as at 13. The slip corrects the timing phase
but did not shorten acquisition in this case. No partition case slips.
Mid-point hits while tracking, which must not act, occur 15 times in
``branch_weak_signal``, 8 times in ``branch_blanking`` and once in
``branch_8psk_16apsk``.

Each extended bench was shown to fail on a fault planted in a scratch copy
of the RTL:

* With the tracker state left out of the slip condition, the correlator
  benches failed on the three cases with mid-point hits while tracking
  (38 passed, 3 failed), printing ``FAIL slip at symbol 2828, expected -1``
  among others.
* With the slip taken on a mid-point strobe as well, the timing bench
  failed on the case with 40 slip flags at fixed cycles, printing
  ``BENCH FAIL cycle 40008: 2250 on-time interpolants, expected 19931``.
  The partition cases alone did not catch this fault, because the one slip
  of ``branch_mid_search`` comes before an on-time strobe. The case with
  fixed flags was added for that reason.

Not checked
-----------

The partition at 52 was not placed, routed or timed beyond the synthesis
estimate, and mutants and coverage were not run at 52. The closed-loop
partition bench at 52 ran on two cases only, and only one closed-loop slip
was seen. Starting a frame at the slip itself is not built. The partition
bench and sign-off still run the partition at 13.
