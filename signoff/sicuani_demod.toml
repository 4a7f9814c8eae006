include = ["signoff/sicuani_demod.limits.toml", "signoff/sicuani_demod.sources.toml", "signoff/sicuani_demod.checks.toml"]

# power of the block at the typical corner on the workload: the top's own
# cells and SRAMs at 38.0 mW, 10% below release 1.1's 42.28 mW, and the four
# partitions at their goal of 23.0 mW. The top's own share has no figure of
# its own in the report, so the integration notes give it by class.
[[goal]]
figure = "power_mw"
max = 130.0

[files]
synth = "build/syn/sicuani_demod/sicuani_demod.v"
def = "build/pnr/sicuani_demod/6_final.def"
gds = "build/pnr/sicuani_demod/6_final.gds"

[decks]
extra_rules = false

[[fault]]
name = "partition_clock_pin_late"
build = "python3 tests/faults/resistive_net.py --spef build/pnr/sicuani_demod/6_final_slow.spef --pin u_branch3:clk_core --factor 100000"
command = "make --no-print-directory clock-report AS_BUILT=1 CLOCK_STAGE=6_final CLOCK_DIR=build/final_checks/clock BRANCH_CLOCK_SPEF=build/pnr/demod_branch/6_final_%.spef TOP_CLOCK_SPEF=build/pnr/sicuani_demod/6_final_%.spef || { grep -w missed build/final_checks/clock/reports/clock_report.txt; exit 1; }"
says = "spread of partition pin arrivals"
needs = ["build/pnr/demod_branch/6_final.odb", "build/pnr/sicuani_demod/6_final.odb", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

[[fault]]
name = "boundary_net_slow"
build = "python3 tests/faults/resistive_net.py --spef build/pnr/sicuani_demod/6_final_slow.spef --pin u_branch3:sts_frame_len[1] --factor 100000"
command = "make --no-print-directory flat-timing AS_BUILT=1 FLAT_STAGE=6_final FLAT_DIR=build/final_checks/flat FLAT_TOP_SPEF=build/pnr/sicuani_demod/6_final_%.spef FLAT_BRANCH_SPEF=build/pnr/demod_branch/6_final_%.spef || { grep '^violation' build/final_checks/flat/reports/flat_timing.txt; exit 1; }"
says = "violation: func.slow: setup WNS"
needs = ["build/pnr/demod_branch/6_final.v", "build/pnr/sicuani_demod/6_final.v", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

[[fault]]
name = "partition_net_unextracted"
build = "python3 tests/faults/spef_drop_net.py --spef build/pnr/demod_branch/6_final_slow.spef --pin 'sts_freq\\[1\\]\\$_DFF_PN0_:Q'"
command = "make --no-print-directory flat-timing AS_BUILT=1 FLAT_STAGE=6_final FLAT_DIR=build/final_checks/flat FLAT_TOP_SPEF=build/pnr/sicuani_demod/6_final_%.spef FLAT_BRANCH_SPEF=build/pnr/demod_branch/6_final_%.spef || { grep '^violation' build/final_checks/flat/reports/flat_timing.txt; exit 1; }"
says = "has no parasitics (drives a load)"
needs = ["build/pnr/demod_branch/6_final.v", "build/pnr/sicuani_demod/6_final.v", "build/pnr/demod_branch/6_final_slow.spef", "build/pnr/demod_branch/6_final_fast.spef", "build/pnr/sicuani_demod/6_final_slow.spef", "build/pnr/sicuani_demod/6_final_fast.spef"]

# The IR sum reads the top's own report, which a whole run writes only at
# its end, so this fault runs at a release, after make signoff has written
# both levels' reports.
[[fault]]
name = "partition_ir_over_share"
release = true
build = "python3 tests/faults/ir_over_share.py build/signoff/demod_branch.whole/report.json"
command = "python3 scripts/ir_sum.py --limit 3.0 --report build/final_checks/ir_drop.txt --partition build/signoff/demod_branch.whole/report.json --top build/signoff/sicuani_demod.whole/report.json"
says = "VDD drops"
