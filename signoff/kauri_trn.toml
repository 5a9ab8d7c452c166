# Kauri-TRN chip sign-off: the implementation's files, modes and views
include = "signoff/kauri_trn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kauri_trn/1_synth.v"
def = "build/kauri_trn/6_final.def"
gds = "build/kauri_trn/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Temperature and supply monitor, a black box with views written from the mixed-signal figures
[[macro]]
name = "analog_monitor"
lef = "views/analog_monitor.lef"
lib = { slow = "views/analog_monitor_slow_1p08V_125C.lib", typical = "views/analog_monitor_typ_1p20V_25C.lib", fast = "views/analog_monitor_fast_1p32V_m40C.lib" }
model = ["views/analog_monitor.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and their chains are added after synthesis; functional mode holds scan_en low"
