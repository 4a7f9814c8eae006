# settings shared by every configuration of this level, in both speed grades: the whole
# sign-off, its extra-rule DRC run and a metal-only ECO variant
design = "designs/demod_branch.json"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock group to another"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "nothing inside the partition depends on test mode, which the top uses for its clock muxes and reset bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains"
