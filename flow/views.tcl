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
# The platform's setRC.tcl, read above for estimates, sets the cut layers to a tenth
# of their resistance (2 ohm for Via1 to Via4), and extraction takes the cuts'
# resistance from the technology: the views then read short wires faster than the
# sign-off does, which read 1 ps of hold at fast on an SRAM data input that the
# sign-off passed by 28 ps (release 1.1). The cuts go back to the technology's values,
# as the sign-off's extraction sets them, before extracting.
# Cut resistances in ohms: the technology LEF's, with Via3, whose value the LEF
# leaves commented out, at the 20 ohms of the other cuts, as the sign-off takes them
set extraction_cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $extraction_cut_resistances {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "no cut layer $layer"
    }
    $tech_layer setResistance $ohms
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The net from each port to its pad is the pad's and bond pad's own metal, which the
# pad's Liberty and the board load of the constraints stand for, so the SPEF leaves
# these nets out. Left in, each would add about 1.6 pF to the board driver.
set inner_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getBTerms]] == 0} {
        lappend inner_nets [$net getName]
    }
}
write_spef -nets [get_nets $inner_nets] $view_name.nominal.spef

set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set nominal [open $view_name.nominal.spef r]
set scaled [open $view_name.spef w]
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
    }
    puts $scaled $line
}
close $nominal
close $scaled
file delete $view_name.nominal.spef
read_spef $view_name.spef

# Timing model
write_timing_model -library_name $::env(DESIGN)_$corner_name $view_name.lib

# Abstract and netlist once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$::env(DESIGN).lef
    write_verilog -remove_cells [concat $::env(IO_BONDPAD_NAME) $::env(IO_CORNER_CELL) $::env(IO_FILLER_CELLS) $::env(FILL_CELLS)] \
        $view_dir/$::env(DESIGN).v
}
