#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_scan_shift import CellKinds, Netlist, read_modules, trace_chains
from netlist_edit import pin_net, reconnect

# deliberate test bug: the partition's chains 0 and 1 trade their tails, so
# that chain 0 holds 990 flops, within the limit alone and over it with the
# top's segment after the partition. The scan inputs of two flops swap their
# nets, and so do the scan output buffers.
LENGTH = 990
CUT = 600

parser = argparse.ArgumentParser()
parser.add_argument("path", help="the partition's netlist or DEF, changed in place")
parser.add_argument("--trace", help="the netlist that gives the chains of a DEF")
args = parser.parse_args()

cells = CellKinds([os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")])
netlist = Netlist(read_modules(args.trace or args.path)["demod_branch"], cells, {})
chains, _ = trace_chains(netlist, 4, {})
first, second = chains[0].flops, chains[1].flops
pairs = [((first[CUT], "SCD"), (second[CUT + len(second) - LENGTH], "SCD")),
         (("scan_out_buffer_0", "A"), ("scan_out_buffer_1", "A"))]

text = open(args.path).read()
if args.path.endswith(".def"):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    for a, b in pairs:
        a, b = ["( %s %s )" % (name.replace("[", "\\[").replace("]", "\\]"), pin) for name, pin in (a, b)]
        if nets.count(a) != 1 or nets.count(b) != 1:
            raise SystemExit("%s: %s or %s is not on exactly one net" % (args.path, a, b))
        nets = nets.replace(a, "\0").replace(b, a).replace("\0", b)
    text = text[:start] + nets + text[end:]
else:
    for (a, a_pin), (b, b_pin) in pairs:
        a_net, b_net = pin_net(text, a, a_pin), pin_net(text, b, b_pin)
        text = reconnect(reconnect(text, a, a_pin, b_net), b, b_pin, a_net)
print("%s: %s %s and %s %s swapped, and the scan output buffers of chains 0 and 1" % (
    args.path, pairs[0][0][0], pairs[0][0][1], pairs[0][1][0], pairs[0][1][1]))
open(args.path, "w").write(text)
