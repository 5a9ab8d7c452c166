# Nominal parasitics of the hand-off views, extracted as the sign-off extracts
# them: openroad on the final DEF, the kit's extraction rules, the cut layers at
# the technology LEF's resistances (Via3, whose value the LEF leaves commented
# out, at the 20 ohms of the other cuts), one process corner. Every corner's
# views session scales this file's capacitance for its corner.
#   openroad -exit -no_init flow/views_extract.tcl   (RESULTS_DIR, DESIGN, VIEW_DIR)

source [file dirname [info script]]/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef [lsort [glob -nocomplain $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $::env(VIEW_DIR)/*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}
read_def $::env(RESULTS_DIR)/6_final.def

set extraction_cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $extraction_cut_resistances {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "no cut layer $layer"
    }
    $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The net from each port to its pad is the pad's and bond pad's own metal, which the
# pad's Liberty and the board load of the constraints stand for, so the SPEF leaves
# these nets out. Left in, each would add about 1.6 pF to the board driver.
set port_nets [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        dict set port_nets [string map {\\ {}} [$net getName]] 1
    }
}
set spef_dir $::env(RESULTS_DIR)/views
file mkdir $spef_dir
set full $spef_dir/$::env(DESIGN).extracted.spef
write_spef $full

# Every net but those: their D_NET sections, where the extraction wrote any, are
# dropped from the written SPEF
set source [open $full r]
set target [open $spef_dir/$::env(DESIGN).nominal.spef.partial w]
set dropped_ids [dict create]
set dropped 0
set kept 0
set skipping 0
while {[gets $source line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $port_nets [string map {\\ {}} $name]]} {
        dict set dropped_ids $id 1
    }
    if {[regexp {^\*D_NET (\S+) } $line -> id]} {
        set skipping [dict exists $dropped_ids $id]
        incr [expr {$skipping ? "dropped" : "kept"}]
    }
    if {!$skipping} {
        puts $target $line
    }
    if {$skipping && [string match {\*END*} $line]} {
        set skipping 0
    }
}
close $source
close $target
file delete $full
if {$kept == 0} {
    error "views: no net in the extracted SPEF"
}
puts "views: $kept nets written, $dropped port nets left out"
file rename -force $spef_dir/$::env(DESIGN).nominal.spef.partial $spef_dir/$::env(DESIGN).nominal.spef
