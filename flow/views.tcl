# Hand-off views of one corner (VIEW_CORNER slow, typ or fast), in a session of its own,
# since with several corners loaded one corner's numbers leak into another's views

source [file dirname [info script]]/settings.tcl

set_thread_count $::env(NUM_CORES)
set corner $::env(VIEW_CORNER)
set corner_name [dict get $view_corner_names $corner]
set view_dir $::env(RESULTS_DIR)/views
file mkdir $view_dir

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef [lsort [glob -nocomplain $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $::env(VIEW_DIR)/*_${corner_name}.lib]] {
    read_liberty $lib
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and timing model
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/$::env(DESIGN)_$corner_name.spef
write_timing_model $view_dir/$::env(DESIGN)_$corner_name.lib

# Abstract, netlist and constraints once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$::env(DESIGN).lef
    write_verilog -remove_cells [concat $::env(IO_BONDPAD_NAME) $::env(IO_CORNER_CELL) $::env(IO_FILLER_CELLS) $::env(FILL_CELLS)] \
        $view_dir/$::env(DESIGN).v
    write_sdc $view_dir/$::env(DESIGN).sdc
}
