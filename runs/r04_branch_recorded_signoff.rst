r04: recorded sign-off of the partition
=======================================

After the scan buffer fix of r03 the partition was rebuilt from its
floorplan to its views on commit d8df158 and signed off whole with
``--record``. Every layout, timing and deck check passed. Only mutants
failed, which is the bench's. Its row in the pending list was written after
the run, which therefore printed FAIL, where the row makes it OPEN::

    FAIL  mutants      1 of 2 items passed, 884 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL demod_branch (not signed off): 26 passed; failed: mutants

==========  ===========  ==========  ===  ===============  ========  ==============
stage       utilization  setup WNS   TNS  hold             overflow  router markers
==========  ===========  ==========  ===  ===============  ========  ==============
3_place     55.3%        +1.223 ns   0    +0.284 (ideal)
4_cts       56.9%        +1.152 ns   0    +0.051 ns
5_1_grt     56.9%        +0.956 ns   0    +0.052 ns        0
5_2_route   56.9%        +1.055 ns   0    +0.052 ns                  0
6_final     56.9%        +1.055 ns   0    +0.052 ns                  0
==========  ===========  ==========  ===  ===============  ========  ==============

The ECO stage found no violation on the extracted wires and left the routed
database as it was. The tree holds 903 buffers for 3,169 clock pins, 279 of
them clock gates. The tree builder reported a latency of 1017.2 to
1155.3 ps, a skew of 138.1 ps, a largest slew at a register of 82.3 ps and
84,939 um of wire.

======  ===========  ==========  ==========
mode    corner       setup       hold
======  ===========  ==========  ==========
func    slow         +1.125 ns   +0.225 ns
func    typical      +2.669 ns   +0.126 ns
func    fast         +2.880 ns   +0.062 ns
shift   slow         +18.831 ns  +0.144 ns
shift   typical      +19.190 ns  +0.077 ns
shift   fast         +19.388 ns  +0.029 ns
======  ===========  ==========  ==========

The mean clock arrival at the registers is 2.815 ns at the slow corner, of
which 1.8 ns is the source latency that stands for the top's trunk, and
sign-off measured 0.158 ns of skew, 0.081 ns of port skew and a clock slew
of 51.8 ps at the typical corner. The static IR drop is 0.085% on VSS and
0.082% on VDD, against the partition's 1.5%, at 26.86 mW. DRC ran 862 rules
without a marker and LVS compared 56,393 instances clean.

The worst hold at sign-off is on the ADC inputs in shift mode at the fast
corner, where the shift constraints give the inputs a minimum delay of 0 ns.
The flow repairs hold in the functional mode only, with scan_en left open,
so these paths keep the 29 ps that they have without repair. Metal density
was not checked.

The GDS was then streamed without time stamps (commit bfb6a50), so that the
same final DEF gives the same file, and a second whole run without
``--record`` judged that file. It gave the same figures, passed the record
check with 14 of 14 items, and ended with ``SIGNOFF OPEN demod_branch (not
signed off): 27 passed; open: mutants``.
