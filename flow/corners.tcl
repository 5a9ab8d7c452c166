# Libraries, views and constraints at the slow and fast corners, for the stages from the clock tree on

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/sram_read.tcl
source [file dirname [info script]]/spare_keep.tcl

set_thread_count $::env(NUM_CORES)

# Corners must exist before the first library is read
define_corners slow fast

# Technology and cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef [lsort [glob -nocomplain $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}

foreach {corner view_corner} $view_corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    foreach lib [lsort [glob -nocomplain $::env(VIEW_DIR)/*_${view_corner}.lib]] {
        read_liberty -corner $corner $lib
    }
}

proc load_stage {stage} {
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_constraints
    keep_sram_read_nets
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Supply pins of the cells that a stage adds. The rules of the floorplan do not
# survive the DEF that the tree builder hands back.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Stages handed over between the router and openroad go by DEF, which carries
# no don't-touch, so the spare cells are kept again on every read
proc load_def {stage} {
    read_def $::env(RESULTS_DIR)/$stage.def
    read_constraints
    keep_sram_read_nets
    keep_spare_cells
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Behind the tree the clocks are propagated
proc read_constraints {} {
    set ::clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    read_sdc $::env(SDC_FILE)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage} {
    write_db $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
    write_verilog -remove_cells [concat $::env(IO_BONDPAD_NAME) $::env(IO_CORNER_CELL) $::env(IO_FILLER_CELLS)] \
        $::env(RESULTS_DIR)/$stage.v
}

# Setup is worst at slow and hold at fast; both corners are loaded
proc report_slacks {title} {
    puts "$title:"
    foreach check {max min} {
        report_worst_slack -$check -digits 3
        report_tns -$check -digits 3
    }
}
