# the 130 MHz speed grade of the top: the same layout as the 115 MHz grade,
# timed with clk_core at 7.692 ns. No power goal applies to this grade.
include = ["signoff/sicuani_demod_130.limits.toml", "signoff/sicuani_demod.sources.toml", "signoff/sicuani_demod.grade130.toml", "signoff/sicuani_demod.checks.toml", "signoff/sicuani_demod.layout.toml"]

# the workload's clk_core at the grade's period, so that power counts 130 MHz
[power]
workload = "test=workload,cases=top_workload +period_ns=7.692"

# The IR sum reads the top's own report, which a whole run writes only at
# its end, so this fault runs at a release, after make signoff has written
# both levels' reports at this grade.
[[fault]]
name = "partition_ir_over_share"
release = true
build = "python3 tests/faults/ir_over_share.py build/signoff/demod_branch_130.whole/report.json"
command = "python3 scripts/ir_sum.py --limit 3.0 --report build/final_checks/ir_drop_130.txt --partition build/signoff/demod_branch_130.whole/report.json --top build/signoff/sicuani_demod_130.whole/report.json"
says = "VDD drops"
