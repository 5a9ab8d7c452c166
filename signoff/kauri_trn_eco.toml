# Kauri-TRN release 1.3, 120 MHz grade: the ECO layout with single monitor
# conversions, on the frozen release 1.2 database
include = ["signoff/kauri_trn.limits.toml", "signoff/kauri_trn_base.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/kauri_trn_eco/6_final.def"
gds = "build/kauri_trn_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The whole deck once on the ECO layout, as for a chip handed off for production
[decks]
extra_rules = true

[frozen]
start = "build/kauri_trn/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_regfile.monitor_single$_DFFE_PP0P_"]
reason = "the monitor_single register of the ECO is a new sink of monitor_enable's clock leaf; the fill and decap cells that its seven cells replace are not counted by placement"

# The ECO's own targets, from its plan: seven cells, no frozen cell moved or
# removed, and 19 nets routed again (the seven new ones and twelve frozen nets
# whose pins change)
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
max = 19
