# Hand-off views of one corner (VIEW_CORNER slow, typ or fast), in a session of its own,
# since with several corners loaded one corner's numbers leak into another's views

source [file dirname [info script]]/settings.tcl

set_thread_count $::env(NUM_CORES)
set corner $::env(VIEW_CORNER)
set corner_name [dict get $view_corner_names $corner]
set view_dir $::env(RESULTS_DIR)/views
set view_name $view_dir/$::env(DESIGN)_$corner_name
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

# Parasitics
# The kit's extraction rules hold one nominal model, so the slow and fast corners take
# its capacitance times 1.12 and 0.88, as the sign-off's corners do.
# The nominal SPEF comes from flow/views_extract.tcl, an openroad session that
# extracts as the sign-off does. Release 1.1's views were extracted here, in the
# router, with the platform's estimate settings for the cut layers (2 ohms for Via1
# to Via4), and read hold at fast 1 ps short where the sign-off passed by 28 ps;
# with the technology's cuts but the router's extraction they read setup at slow
# 0.14 ns worse than the sign-off on the release 1.2 layout.
set nominal_spef $::env(RESULTS_DIR)/views/$::env(DESIGN).nominal.spef
if {![file exists $nominal_spef]} {
    error "no $nominal_spef: run flow/views_extract.tcl first"
}

set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set nominal [open $nominal_spef r]
set scaled [open $view_name.spef w]
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
    }
    puts $scaled $line
}
close $nominal
close $scaled
read_spef $view_name.spef

# Timing model
write_timing_model -library_name $::env(DESIGN)_$corner_name $view_name.lib

# Abstract and netlist once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$::env(DESIGN).lef
    write_verilog -remove_cells [concat $::env(IO_BONDPAD_NAME) $::env(IO_CORNER_CELL) $::env(IO_FILLER_CELLS) $::env(FILL_CELLS)] \
        $view_dir/$::env(DESIGN).v
}
