r13: spare cells in the partition within its utilization
========================================================

The spare-cell stage was first tried on the partition alone, from the
placed database of release 1.0 (run r11) to GDS, each trial a rerun of the
stages from the spare stage on. The partition must stay within 58%
utilization with its spares counted, and release 1.0 stood at 56.95%. The
figures are the flow's own at the final stage, with the clock tree's
buffers as the tree builder reported them.

=====================================================  ========  ===========  =========  ===========  =========
trial                                                  spares    tree         final      setup (ns)   hold (ns)
                                                                 buffers      util.
=====================================================  ========  ===========  =========  ===========  =========
no spares (r11)                                        0         903          56.9%      +1.055       +0.052
clusters by k-means, 2 flops each, flop on the         357       1,276        58.3%      +1.022       +0.063
nearest flop's clock behind its inferred gate
as above, flop on the partition's ungated clock        357       1,062        58.1%      +1.007       +0.066
1 flop and a buf_4 in place of a buf_8 a cluster       352       1,211        58.0%      +1.021       +0.048
as above without the XNOR2, 23 clusters                345       1,018        57.8%      +0.987       +0.050
clusters by bisection, flop at the cluster's middle    345       1,215        58.3%      +1.126       +0.055
clusters by k-means without flops                      350       973          57.5%      +1.045       +0.049
bisection, flop beside the nearest ungated flop        345       1,025        57.9%      +0.999       +0.042
=====================================================  ========  ===========  =========  ===========  =========

The tree grew far more than the few spare flops explain. A flop at a
cluster's middle lies where the tree's sink clusters do not reach, and the
tree builder balanced the whole partition against the longer branch: 42
flops cost 159 to 373 buffers. Placed beside the nearest functional flop
on the ungated clock, the spare joins that flop's sink cluster, and the
tree came within 122 buffers of its size without spares. The utilization
also moves by a few tenths of a point from trial to trial with the repairs'
buffering of the reset and scan enable nets, which no setting here
controls.

The last trial is the design as built: 23 clusters of 15 cells, one flop
each beside its functional flop, at 57.95% (422,592 of 729,178 um2). It
leaves 331 um2 below 58%, about five spare flops' worth, so a later change
to the partition's flow must recheck the figure. The k-means clusters of
the earlier trials were replaced by bisection because at the top they
stuck eight clusters on the ADC port buffers above the partitions.

The top then took the same stage. Its first build connected one spare
flop's reset to ``rst_fec_n`` through a synchronizer's flop, and the
sign-off's electrical check failed ``port_buffers`` because the placement
repair had removed that port's buffer. The reset ports' buffers are now
kept from the repairs, and a spare flop takes its reset only from a flop
whose reset comes from logic or the partition's synchronized reset port.
A first netlist also named each tie net like its tie cell, which a netlist
reader refuses, so the nets are now named ``spare_<cluster>_low<n>``.
