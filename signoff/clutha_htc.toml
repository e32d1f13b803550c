include = "signoff/clutha_htc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/clutha_htc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clutha_htc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clutha_htc.shift.sdc"]
