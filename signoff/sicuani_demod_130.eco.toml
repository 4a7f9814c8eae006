# a metal-only ECO of the released top at the 130 MHz grade, on its spare cells:
# signoff run signoff/sicuani_demod_130.eco.toml -D eco=NAME
name = "sicuani_demod_130-eco"
include = ["signoff/sicuani_demod_130.limits.toml", "signoff/sicuani_demod.sources.toml", "signoff/sicuani_demod.grade130.toml", "signoff/sicuani_demod.checks.toml"]

design = "designs/sicuani_demod.json"

[vars]
eco = "rehearsal"

# the RTL is unchanged, so the variant is held to the top's own synthesis and RTL
[files]
synth = "build/syn/sicuani_demod/sicuani_demod.v"
def = "build/pnr/sicuani_demod-$eco/6_final.def"
gds = "build/pnr/sicuani_demod-$eco/6_final.gds"

# the kit's extra rules run on their own, as for the released top
[decks]
extra_rules = false

[frozen]
start = "build/pnr/sicuani_demod/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in metal alone: every cell, spare, SRAM, partition and fill cell stays as placed, and the block keeps the outline and pins that the chip was planned with"

# the workload's clk_core at the grade's period, so that power counts 130 MHz
[power]
workload = "test=workload,cases=top_workload +period_ns=7.692"
