# the 115 MHz speed grade of the top
include = ["signoff/sicuani_demod.limits.toml", "signoff/sicuani_demod.sources.toml", "signoff/sicuani_demod.grade115.toml", "signoff/sicuani_demod.checks.toml", "signoff/sicuani_demod.layout.toml"]

# power of the block at the typical corner on the workload: the top's own
# cells and SRAMs at 38.0 mW, 10% below release 1.1's 42.28 mW, and the four
# partitions at their goal of 23.0 mW. The top's own share has no figure of
# its own in the report, so the integration notes give it by class.
[[goal]]
figure = "power_mw"
max = 130.0

# The IR sum reads the top's own report, which a whole run writes only at
# its end, so this fault runs at a release, after make signoff has written
# both levels' reports.
[[fault]]
name = "partition_ir_over_share"
release = true
build = "python3 tests/faults/ir_over_share.py build/signoff/demod_branch.whole/report.json"
command = "python3 scripts/ir_sum.py --limit 3.0 --report build/final_checks/ir_drop.txt --partition build/signoff/demod_branch.whole/report.json --top build/signoff/sicuani_demod.whole/report.json"
says = "VDD drops"
