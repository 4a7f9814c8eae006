r02: first placement of both levels
===================================

The partition was placed from its synthesized netlist with scan flops swapped
in after the floorplan and four chains stitched by location after a first
global placement. The top was placed with four copies of the partition's
abstract from that placement and all ten SRAMs in their stacks.

=================  ========================  ===========  ===============  ============  ========
level              outline (um)              utilization  setup WNS / TNS  hold (ideal)  overflow
=================  ========================  ===========  ===============  ============  ========
``demod_branch``   896.64 x 827.82           55.3%        +1.328 / 0 ns    +0.202 ns     0
``sicuani_demod``  3,725.76 x 1,447.74       32.2%        +0.235 / 0 ns    -0.365 ns     29 edges
=================  ========================  ===========  ===============  ============  ========

Both levels meet the placement target of setup within 5% of the period
(WNS no worse than -0.43 ns). The top's utilization is that of its own rows.
The hold misses at the top are the paths from the buffers' holding registers
into the SRAM inputs with ideal clocks, which hold repair after the clock
tree must fix. The 29 overflowed edges of the top's global-route estimate
lie at the mouths of the SRAM channels.

An earlier top placement without rows above the partitions overflowed on
1,929 edges, because the ADC port buffers had nowhere to go but the
partitions' edges. An 18.9 um margin of rows above the partitions fixed it.

``signoff run --early`` passed (PARTIAL) on both placed designs, and the
floorplan check passed on both. The check failed as it should on a copy
with one buffer SRAM turned from MX to R0.
