# Kauri-TRN chip sign-off, 133 MHz grade, on the same layout: the implementation's files, modes and views
include = ["signoff/kauri_trn_133.limits.toml", "signoff/kauri_trn_base.toml"]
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

# The line buffer SRAMs' access power on their clock pins, as at 120 MHz, from
# this grade's sign-off run
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.8158

# The kit's extra rules run on one core for over an hour; the 120 MHz grade's
# sign-off runs them on the same layout
[decks]
extra_rules = false
