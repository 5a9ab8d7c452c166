# Kauri-TRN synthesis, run by gatesyn from the project's root:
#   gatesyn tools/synth.tcl OUT LANES THREADS IO_LIB ANALOG_PAD_LIB SDC RTL_FILES..

lassign $argv out lanes threads io_lib analog_pad_lib sdc
set rtl_files [lrange $argv 6 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $out/reports

set_thread_count $threads

# Libraries at the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Pads: the platform's library at the core's 1.08 V, which leaves the analog pad
# out, and that pad's own view. The kit's view of the analog pad has a pad-to-pad
# arc of 1000 ns that the mapper refuses (MAP-001). Each cell has one view.
read_liberty $io_lib
read_liberty $analog_pad_lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty views/analog_monitor_slow_1p08V_125C.lib

# Wires from the technology, not from the library's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells
# Pads stay where the RTL places them, or input pads would serve as buffers. Scan flops are swapped in
# after the floorplan, so synthesis maps to plain flops.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp* sg13g2_sdfbbp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their RTL names and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates with a test enable, which the scan step ties to scan_en
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# The pads drive and receive every port, so layout adds no port buffers
set_layout_estimate -no_port_buffers

# Design
read_rtl -top kauri_trn -parameter LANES=$lanes {*}$rtl_files
read_sdc $sdc

synthesize -stages $out/synth_hints
write_netlist $out/1_synth.v
write_hints $out/synth_hints

# Reports
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 4 > $reports/synth_paths.rpt

# Cell counts: logic without buffers and ties, as the sign-off counts it
set count [dict create logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 pads 0]
set area [dict create logic 0.0 buffers 0.0 ties 0.0 flops 0.0 clock_gates 0.0 macros 0.0 pads 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master]} {
        set kind pads
    } elseif {[string match RM_IHPSG13_* $master] || $master eq "analog_monitor"} {
        set kind macros
    } elseif {[string match sg13g2_*lgcp* $master]} {
        set kind clock_gates
    } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
        set kind flops
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}

set file [open $reports/synth_counts.rpt w]
puts $file [format "%-12s %8s %14s" kind cells "area (um2)"]
foreach kind {logic flops clock_gates buffers ties macros pads} {
    puts $file [format "%-12s %8d %14.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
set cells [expr {[dict get $count logic] + [dict get $count flops] + [dict get $count clock_gates]}]
set standard [expr {[dict get $area logic] + [dict get $area flops] + [dict get $area clock_gates] + [dict get $area buffers] + [dict get $area ties]}]
puts $file ""
set every [expr {$cells + [dict get $count macros] + [dict get $count pads]}]
puts $file "logic, flops and clock gates: $cells"
puts $file "all cells but buffers and ties: $every"
puts $file [format "standard cell area (um2): %.1f" $standard]
puts $file "LANES: $lanes"
close $file
