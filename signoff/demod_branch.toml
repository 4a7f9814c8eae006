# the 115 MHz speed grade of the partition
include = ["signoff/demod_branch.limits.toml", "signoff/demod_branch.grade115.toml", "signoff/demod_branch.checks.toml", "signoff/demod_branch.layout.toml"]

# power at the typical corner on the workload, 15% below release 1.1's 27.08 mW
[[goal]]
figure = "power_mw"
max = 23.0
