# Kauri-TRN chip sign-off, 133 MHz grade, on the same layout: the implementation's files, modes and views
include = ["signoff/kauri_trn_133.limits.toml", "signoff/kauri_trn_common.toml"]
design = "design_133.json"
patience = 4

[files]
synth = "build/kauri_trn/1_synth.v"
def = "build/kauri_trn/6_final.def"
gds = "build/kauri_trn/6_final.gds"

# The functional constraints take the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

