# Placement stage: global placement, scan stitching, repair and legalization

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
set placement_options [list -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options
place_sram_read_registers

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Reports at the slow corner in func mode
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -allow_congestion -verbose

save_stage 3_place

# Func mode also times the shift paths into the scan inputs, across clocks that
# never meet in that mode. The same figures without them, for the logic alone:
set_false_path -to [get_pins */SCD]
puts "without scan inputs:"
report_worst_slack -max
report_tns
