# Kauri-TRN chip sign-off, 120 MHz grade: the implementation's files, modes and views
include = ["signoff/kauri_trn.limits.toml", "signoff/kauri_trn_base.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/kauri_trn/1_synth.v"
def = "build/kauri_trn/6_final.def"
gds = "build/kauri_trn/6_final.gds"

# The functional constraints take the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The whole deck, as for a chip handed off for production
[decks]
extra_rules = true

# The power analysis weighs each Liberty condition on an SRAM's clock pin by the
# product of its pins' duties. The line buffer wrapper ties MEN to WEN on the
# write port and MEN to REN on the read port, so an access of duty d counts as
# d * d. Each instance gets the difference back, as scripts/sram_clock_power.py
# computes it from this grade's sign-off run.
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.5528

# Power at the 120 MHz workload, the chip's budget
[[goal]]
figure = "power_mw"
max = 105
