# a metal-only ECO of the released partition at the 130 MHz grade, on its spare cells:
# signoff run signoff/demod_branch_130.eco.toml -D eco=NAME
name = "demod_branch_130-eco"
include = ["signoff/demod_branch_130.limits.toml", "signoff/demod_branch.grade130.toml", "signoff/demod_branch.checks.toml"]

[vars]
eco = "rehearsal"

# The RTL is unchanged, so the variant is held to the released synthesis.
# A functional ECO points synth at the netlist synthesized from its patched
# RTL copy, and design at that copy's description. An included value
# cannot be replaced, so design then moves out of the shared settings.
[files]
synth = "build/syn/demod_branch/demod_branch.v"
def = "build/pnr/demod_branch-$eco/6_final.def"
gds = "build/pnr/demod_branch-$eco/6_final.gds"

[frozen]
start = "build/pnr/demod_branch/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in metal alone: every cell, spare and fill cell stays as placed, and the partition keeps the outline and pins that the top and its abstract were built with"

# the workload's clock at the grade's period, so that power counts 130 MHz
[power]
workload = "case=branch_qpsk +period_ns=7.692"
