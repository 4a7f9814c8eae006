# settings shared by every configuration of this level: the whole
# sign-off, its extra-rule DRC run and a metal-only ECO variant
design = "designs/demod_branch.json"

[[mode]]
name = "func"
sdc = ["constraints/demod_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_branch.shift.sdc"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [3.75, 3.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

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
