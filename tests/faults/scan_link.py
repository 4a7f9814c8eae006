#!/usr/bin/env python3
import sys

sys.dont_write_bytecode = True
from netlist_edit import pin_net, reconnect

# deliberate test bug: the scan input of one flop in the middle of a chain is
# tied to its functional input, so the flop before it ends the chain
FLOP = "u_correlator.u_tracker.trk_lock$_DFFE_PN0P_"

path = sys.argv[1]
text = open(path).read()
data = pin_net(text, FLOP, "D")
print("%s: %s SCD from %s to %s" % (path, FLOP, pin_net(text, FLOP, "SCD"), data))
open(path, "w").write(reconnect(text, FLOP, "SCD", data))
