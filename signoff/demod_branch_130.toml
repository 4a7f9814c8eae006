# the 130 MHz speed grade of the partition: the same layout as the 115 MHz
# grade, timed with clk_core at 7.692 ns. No power goal applies to this grade.
include = ["signoff/demod_branch_130.limits.toml", "signoff/demod_branch.grade130.toml", "signoff/demod_branch.checks.toml", "signoff/demod_branch.layout.toml"]

# the workload's clock at the grade's period, so that power counts 130 MHz
[power]
workload = "case=branch_qpsk +period_ns=7.692"
