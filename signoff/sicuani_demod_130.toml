# the 130 MHz speed grade of the top: the same layout as the 115 MHz grade,
# timed with clk_core at 7.692 ns. No power goal applies to this grade.
include = ["signoff/sicuani_demod_130.limits.toml", "signoff/sicuani_demod.sources.toml", "signoff/sicuani_demod.grade130.toml", "signoff/sicuani_demod.checks.toml", "signoff/sicuani_demod.layout.toml"]

# the workload's clk_core at the grade's period, so that power counts 130 MHz
[power]
workload = "test=workload,cases=top_workload +period_ns=7.692"

# The IR-sum fault is shown in the 115 MHz configuration only: at 130 MHz the
# top's power check fails on its workload (see signoff/pending), so its run
# gives no drop for the sum to read.
