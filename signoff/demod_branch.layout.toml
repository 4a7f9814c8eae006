# the layout that both speed grades sign off, and the faults that show the
# project's own checks failing on it
[files]
synth = "build/syn/demod_branch/demod_branch.v"
def = "build/pnr/demod_branch/6_final.def"
gds = "build/pnr/demod_branch/6_final.gds"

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
build = "python3 tests/faults/pin_off_edge.py build/pnr/demod_branch/3_spares.def"
command = "make --no-print-directory check-floorplan-branch AS_BUILT=1"
says = "adc_i[0] on south, not north"
needs = ["build/pnr/demod_branch/3_spares.def"]

[[fault]]
name = "spare_flop_on_scan_enable"
build = "python3 tests/faults/spare_scan_enable.py build/pnr/demod_branch/3_spares.def"
command = "make --no-print-directory check-floorplan-branch AS_BUILT=1"
says = "without a tied scan enable"
needs = ["build/pnr/demod_branch/3_spares.def"]
