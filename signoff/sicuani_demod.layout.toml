# the layout that both speed grades sign off, and the faults that show the
# project's own checks failing on it
design = "designs/sicuani_demod.json"

[files]
synth = "build/syn/sicuani_demod/sicuani_demod.v"
def = "build/pnr/sicuani_demod/6_final.def"
gds = "build/pnr/sicuani_demod/6_final.gds"

# No [frozen] table: the top is laid out again from its RTL, so its layout
# has no start to be held to, and release 1.5's layout is no longer built.
# The floorplan script places the outline, pins and macros, the die area
# goal bounds the outline and the floorplan check holds the pin edges. An
# ECO of this layout is frozen against it in its own configuration.

[[fault]]
name = "partition_clock_pin_late"
build = "python3 tests/faults/resistive_net.py --spef build/pnr/sicuani_demod/6_final_slow.spef --pin u_branch3:clk_core --factor 100000"
command = "make --no-print-directory clock-report AS_BUILT=1 CLOCK_STAGE=6_final TOP_CLOCK_DB=build/pnr/sicuani_demod/6_final.odb CLOCK_DIR=build/final_checks/clock BRANCH_CLOCK_SPEF=build/pnr/demod_branch/6_final_%.spef TOP_CLOCK_SPEF=build/pnr/sicuani_demod/6_final_%.spef || { grep -w missed build/final_checks/clock/reports/clock_report.txt; exit 1; }"
says = "spread of partition pin arrivals"
needs = ["build/pnr/demod_branch/6_final.odb", "build/pnr/sicuani_demod/6_final.odb", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

[[fault]]
name = "boundary_net_slow"
build = "python3 tests/faults/resistive_net.py --spef build/pnr/sicuani_demod/6_final_slow.spef --pin u_branch3:sts_frame_len[1] --factor 100000"
command = "make --no-print-directory flat-timing AS_BUILT=1 FLAT_STAGE=6_final FLAT_DIR=build/final_checks/flat FLAT_TOP_NETLIST=build/pnr/sicuani_demod/6_final.v FLAT_TOP_SPEF=build/pnr/sicuani_demod/6_final_%.spef FLAT_BRANCH_SPEF=build/pnr/demod_branch/6_final_%.spef || { grep '^violation' build/final_checks/flat/reports/flat_timing.txt; exit 1; }"
says = "violation: func.slow: setup WNS"
needs = ["build/pnr/demod_branch/6_final.v", "build/pnr/sicuani_demod/6_final.v", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

[[fault]]
name = "partition_net_unextracted"
build = "python3 tests/faults/spef_drop_net.py --spef build/pnr/demod_branch/6_final_slow.spef --pin 'sts_freq\\[1\\]\\$_DFF_PN0_:Q'"
command = "make --no-print-directory flat-timing AS_BUILT=1 FLAT_STAGE=6_final FLAT_DIR=build/final_checks/flat FLAT_TOP_NETLIST=build/pnr/sicuani_demod/6_final.v FLAT_TOP_SPEF=build/pnr/sicuani_demod/6_final_%.spef FLAT_BRANCH_SPEF=build/pnr/demod_branch/6_final_%.spef || { grep '^violation' build/final_checks/flat/reports/flat_timing.txt; exit 1; }"
says = "has no parasitics (drives a load)"
needs = ["build/pnr/demod_branch/6_final.v", "build/pnr/sicuani_demod/6_final.v", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

[[fault]]
name = "chain_over_limit_with_segment"
build = "python3 tests/faults/chain_moved.py build/pnr/demod_branch/6_final.v"
command = "make --no-print-directory check-scan-top AS_BUILT=1 CHECK_DIR=build/final_checks BRANCH_SCAN_NETLIST=build/pnr/demod_branch/6_final.v TOP_SCAN_NETLIST=build/pnr/sicuani_demod/6_final.v"
says = "above the limit of 1000"
needs = ["build/pnr/demod_branch/6_final.v", "build/pnr/sicuani_demod/6_final.v"]

[[fault]]
name = "chain_over_limit_with_segment_placed"
build = "python3 tests/faults/chain_moved.py build/pnr/demod_branch/3_spares.def --trace build/pnr/demod_branch/3_spares.v"
command = "make --no-print-directory check-floorplan-top AS_BUILT=1"
says = "flops, over 1000"
needs = ["build/pnr/demod_branch/3_spares.def", "build/pnr/demod_branch/3_spares.v", "build/pnr/sicuani_demod/3_spares.def", "build/pnr/demod_branch/views/demod_branch.lef", "build/pnr/demod_branch/views/demod_branch_slow.lib"]
