#!/usr/bin/env python3
import sys

sys.dont_write_bytecode = True
from netlist_edit import pin_net, reconnect

# deliberate test bug: sts_lock and the lock state of the tracker behind it
# lose their reset, which the state keeps as unknown until the first header
# decision
FLOPS = ["sts_lock$_DFF_PN0_", "u_correlator.u_tracker.trk_lock$_DFFE_PN0P_"]

path = sys.argv[1]
text = open(path).read()
for flop in FLOPS:
    print("%s: %s RESET_B from %s to 1'b1" % (path, flop, pin_net(text, flop, "RESET_B")))
    text = reconnect(text, flop, "RESET_B", "1'b1")
open(path, "w").write(text)
