# the top's DRC with the kit's extra rules as well as its main rules, run
# on its own with: signoff run signoff/sicuani_demod.extra_rules.toml --only drc
name = "sicuani_demod-extra_rules"
include = ["signoff/sicuani_demod.limits.toml", "signoff/sicuani_demod.sources.toml", "signoff/sicuani_demod.grade115.toml", "signoff/sicuani_demod.checks.toml"]

design = "designs/sicuani_demod.json"

[files]
synth = "build/syn/sicuani_demod/sicuani_demod.v"
def = "build/pnr/sicuani_demod/6_final.def"
gds = "build/pnr/sicuani_demod/6_final.gds"

[decks]
extra_rules = true
