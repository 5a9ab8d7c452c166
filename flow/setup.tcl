# Libraries, views and constraints shared by every layout stage

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/sram_read.tcl

set_thread_count $::env(NUM_CORES)

# Technology and cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef [lsort [glob -nocomplain $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}

# Slow corner only until the clock tree
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $::env(VIEW_DIR)/*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}

# The floorplan stage reads no constraints, because its scan swap rebuilds every
# flop and would drop the exceptions that name flop pins
proc load_stage {stage} {
    if {$stage eq "synth"} {
        read_verilog $::env(RESULTS_DIR)/1_synth.v
        link_design $::env(DESIGN)
    } else {
        read_db $::env(RESULTS_DIR)/$stage.odb
        read_sdc $::env(SDC_FILE)
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        keep_sram_read_nets
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# The netlist leaves out the pad ring's bond pads, corners and fillers, which
# carry no logic and have no model
proc save_stage {stage} {
    write_db $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
    write_verilog -remove_cells [concat $::env(IO_BONDPAD_NAME) $::env(IO_CORNER_CELL) $::env(IO_FILLER_CELLS)] \
        $::env(RESULTS_DIR)/$stage.v
}
