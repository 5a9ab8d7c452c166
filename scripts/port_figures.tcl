# Board-side figures of the pads from the hand-off views, one corner a session:
# transition at each input pad's pad pin (the board's driver of the
# constraints into the pad), and each output pad's delay from its core pin to
# its pad pin and transition there (into the board load of the constraints).
#
#   VIEW_CORNER=slow|fast SPEF_FILE=build/kauri_trn/views/kauri_trn_<corner>.spef \
#       openroad -exit -no_init scripts/port_figures.tcl
#
# Prints one line per port group: input transition range, or output delay and
# transition ranges, in ns, rise and fall together.

source [file dirname [info script]]/../flow/settings.tcl
foreach name {VIEW_CORNER SPEF_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $::env(SPEF_FILE)]} {
    puts "FAIL: no SPEF at $::env(SPEF_FILE)"
    exit 1
}
set corner $::env(VIEW_CORNER)
set corner_name [dict get $view_corner_names $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef [lsort [glob -nocomplain [file dirname [info script]]/../views/*.lef]] {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
foreach lib [lsort [glob -nocomplain [file dirname [info script]]/../views/*_${corner_name}.lib]] {
    read_liberty $lib
}
read_def build/kauri_trn/6_final.def
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc range {values} {
    if {[llength $values] == 0} {
        puts "FAIL: no value"
        exit 1
    }
    return [format "%.2f to %.2f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set inputs {}
set outputs_delay {}
set outputs_slew {}
set input_count 0
set output_count 0
foreach cell [get_cells u_pad_*] {
    set pad [get_full_name $cell]
    set master [get_property $cell ref_name]
    set pin [get_pins -quiet $pad/pad]
    if {[string match sg13g2_IOPadIn $master]} {
        foreach rf {rise fall} {
            lappend inputs [get_property $pin slew_max_$rf]
        }
        incr input_count
    } elseif {[string match sg13g2_IOPad*Out* $master]} {
        set core_pin [get_pins $pad/c2p]
        foreach rf {rise fall} {
            lappend outputs_delay [expr {[get_property $pin arrival_max_$rf] - [get_property $core_pin arrival_max_$rf]}]
            lappend outputs_slew [get_property $pin slew_max_$rf]
        }
        incr output_count
    }
}
puts "ports: $corner_name, $input_count inputs, $output_count outputs"
puts "inputs: transition at the pad pin [range $inputs] ns"
puts "outputs: pad delay [range $outputs_delay] ns, transition [range $outputs_slew] ns"
