top_clock_trunk: the planned clock trunk and its balance
========================================================

The trunk is built by script on the placed top. A root buffer sits on the
first free site north of the corner pin, in the channel of the corner's
stack, and sg13g2_buf_16 buffers at 463.2 um, half the partition pitch, run
along the clear row to the split at x = 1,862.9 um. From there the two
arms reach the channel points between partitions 0 and 1 and between 2
and 3 (926.4 um each), and each channel point drives two partition gates
463.2 um away, so all four arms are equally long and need no padding of
their own. Trunk nets carry a rule of double width and spacing and are
routed on Metal5 and TopMetal1. The top's own flops hang from seven taps
on the arms (at each pin, each channel point and the split), the combiner
gates sit at the median of the flops and FIFO that they clock, the buffer
gate sits at the split, and the combiner gates and the two test clock
multiplexers are fed from the trunk at the nearest tap point. Leaf trees
are built below the taps, gates and multiplexers with clusters of eight.

Each region is then padded with sg13g2_buf_2 stages (0.108 to 0.116 ns
each) up to the latest mean arrival of any region: behind a gate, so that
the gate stays clocked early, and ahead of a tap or a multiplexer. The four
partitions are one group and always get the same pads. A tree behind a
multiplexer is timed on its functional clock and counted as scan_clk
reaches it, by the gap between the multiplexer's two inputs. The padding
is done on placement estimates after the tree (61 stages), trimmed on
global routes (11) and trimmed again on extracted wires after detailed
routing (19).

Four things had to change before the balance held:

* The partition's view from placement had no tree and a 4.1 pF clock pin,
  so the partitions counted at their pins. The routed view gives 0.99 to
  1.42 ns from the pin to the middle of its flops, over the pin's slew, and
  the balance takes that from the view at the slow corner.
* Pads placed one beside the other zig-zagged across the gate by up to
  50 um a stage, and partitions with two or three pads differed by 0.1 ns.
  Pads now take the free site nearest to the cell they drive, counted
  across and along the rows, and the partitions are padded as a group.
* A pad ahead of the partition gate clocked the gate only 0.3 ns before
  its enable flop. With the pads behind the gates, the gates are clocked
  at 0.98 to 1.52 ns and the enable flops with the other flops.
* The multiplexers hung from leaf taps, so in shift the FIFO read sides
  and the APB registers were clocked at 4.0 ns, 1.1 ns after the other
  flops, and sign-off failed shift hold at every corner on the paths from
  the clk_core flops into them (-0.78 ns at the slow corner, 489
  endpoints). Fed from the trunk and padded, they come at 2.8 ns.

==========================  ===========================  ============================
region (slow corner)        unpadded, after the tree     final, extracted
==========================  ===========================  ============================
partitions, flops (mean)    2.585 to 2.605 ns            2.781 to 2.803 ns
partition pins              1.630 to 1.655 ns            1.838 to 1.860 ns
combiner 0 / 1              2.600 / 2.541 ns             2.777 / 2.841 ns
alignment buffers           2.400 ns                     2.797 ns
taps 0 to 6                 1.459 to 1.974 ns            2.768 to 2.851 ns
FIFO read, APB, as shifted  2.368 / 2.202 ns             2.762 / 2.792 ns
skew across the block       1.230 ns                     0.189 ns
==========================  ===========================  ============================

The project's clock report on the routed partition and the routed top,
with the partitions' own trees measured from their databases, passes every
clock target::

    insertion_max_ns.slow 2.976          skew_block_ns.slow 0.240
    partition_pin_spread_ns.slow 0.022   skew_partition_max_ns.slow 0.176
    insertion_max_shift_ns.slow 2.805
    gate_enable_setup_slack_ns.slow 5.607
    gate_enable_hold_slack_ns.fast 0.644
    gated_flops_pct 85.63                result pass

The trunk, taps, feeds and 91 pad buffers are kept from the repairs, which
left them untouched.
