# Kauri-TRN release 1.3, 133 MHz grade: the ECO layout with single monitor
# conversions, on the frozen release 1.2 database
include = ["signoff/kauri_trn_133.limits.toml", "signoff/kauri_trn_common.toml"]
design = "eco/design_133.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/kauri_trn_eco/6_final.def"
gds = "build/kauri_trn_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The power analysis weighs each Liberty condition on an SRAM's clock pin by the
# product of its pins' duties. The line buffer wrapper ties MEN to WEN on the
# write port and MEN to REN on the read port, so an access of duty d counts as
# d * d and the macros' access power reads 36% low. Each instance gets the
# difference back, as scripts/sram_clock_power.py computes it from a sign-off
# run's activity (release 1.2's 133 MHz run, whose SRAM accesses the ECO leaves
# as they are).
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.8158

[frozen]
start = "build/kauri_trn/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_regfile.monitor_single$_DFFE_PP0P_"]
reason = "the monitor_single register of the ECO is a new sink of monitor_enable's clock leaf; the fill and decap cells that its seven cells replace are not counted by placement"

# The ECO's own targets, from its plan: seven cells, no frozen cell moved or
# removed, and 20 nets routed again (the seven new ones and thirteen frozen
# nets whose pins change)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
