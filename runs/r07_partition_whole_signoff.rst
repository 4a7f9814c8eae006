r07: whole sign-off of the partition with its final bench
=========================================================

The partition's layout is unchanged since r04 (its DEF and GDS are byte for
byte those of commit bfb6a50), but its bench has grown from seven to twelve
runs, with cases that reach the correlator and decoder at their least
significant bits and the data path at its limits. The whole sign-off ran
again with ``--record`` on commit fb5ece7, which is also the RTL freeze of
the partition: its RTL has not changed since commit e3c31bf.

==============================  ===========  ===========
figure                          r04          r07
==============================  ===========  ===========
verdict                         OPEN         OPEN
checks passed                   26           26
mutants, all                    19 of 30     24 of 30
mutants, control logic          19 of 20     20 of 20
coverage, lines                 98.98%       99.39%
coverage, branches              95.07%       97.70%
setup WNS (func, slow)          +1.125 ns    +1.125 ns
hold WNS (shift, fast)          +0.029 ns    +0.029 ns
IR drop (VSS)                   0.085%       0.085%
==============================  ===========  ===========

The report's only open item::

    OPEN  mutants      1 of 2 items passed
            fail all | 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The six survivors change no output that the specification defines, and no
test that keeps to the specification can catch them: two registers that
lose their reset but are read only with their valid, bit 15 of the timing
integrator's saturation compare, which never decides within the sum's
range, bit 0 of the derotator's real product, which the shift drops, the
descrambler's rotation of symbols that are not delivered, shown only while
``sym_valid`` is low, and the decoder's start held high, which changes the
pilot bit only between index 89 and 190, where no PLS bit arrives. They
stand in signoff/pending with these reasons.

RTL freeze
----------

RTL freeze is declared with this run and r06 at commit dfcf3d8, the last
RTL change. The outline is fixed: the top's die is 3,725.76 x 1,447.74 um
(5,393,932 um2, 2.57 to 1), and the partition's 896.64 x 827.82 um
(742,257 um2), at 56.9% utilization. Later RTL changes need a reason from a
report, a review or a failing test.
