include = "signoff/demod_branch.limits.toml"
design = "designs/demod_branch.json"

[files]
synth = "build/syn/demod_branch/demod_branch.v"
def = "build/pnr/demod_branch/6_final.def"
gds = "build/pnr/demod_branch/6_final.gds"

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

[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/scan_link.py build/pnr/demod_branch/6_final.v"
command = "make --no-print-directory check-scan-branch AS_BUILT=1 CHECK_DIR=build/final_checks BRANCH_SCAN_NETLIST=build/pnr/demod_branch/6_final.v"
says = "reaches no flop, latch or scan_out"
needs = ["build/pnr/demod_branch/6_final.v"]

[[fault]]
name = "lock_without_reset"
build = "python3 tests/faults/unreset_lock.py build/syn/demod_branch/demod_branch.v"
command = "make --no-print-directory check-reset-branch AS_BUILT=1 CHECK_DIR=build/final_checks"
says = "control sts_lock unknown"
needs = ["build/syn/demod_branch/demod_branch.v"]

[[fault]]
name = "adc_pin_on_south_edge"
build = "python3 tests/faults/pin_off_edge.py build/pnr/demod_branch/3_place.def"
command = "make --no-print-directory check-floorplan-branch AS_BUILT=1"
says = "adc_i[0] on south, not north"
needs = ["build/pnr/demod_branch/3_place.def"]
