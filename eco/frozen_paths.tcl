# Places and slacks on the frozen layout of the pins that the ECO changes:
# openroad -exit -no_init eco/frozen_paths.tcl, with CHECK_DEF, SDC_FILE,
# CLK_PERIOD and SPEF_FILE (slow corner) set

source [file dirname [info script]]/../flow/settings.tcl

foreach name {CHECK_DEF SDC_FILE SPEF_FILE CLK_PERIOD} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach name {CHECK_DEF SDC_FILE SPEF_FILE} {
    if {![file exists $::env($name)]} {
        puts "FAIL: no file $::env($name)"
        exit 1
    }
}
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
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins whose nets the ECO changes, each with its role
set pins {
    u_core.u_regfile.control\[2\]$_DFFE_PP0P_/D     "monitor_enable's next state, where the clear joins"
    u_core.u_regfile.control\[2\]$_DFFE_PP0P_/Q     "monitor_enable, into the clear"
    u_core.u_monitor_ctl.monitor_done$_DFF_PP0_/Q   "the conversion's monitor_done"
    _48712_/A2                                      "monitor_enable's hold term"
    _48707_/Y                                       "the CONTROL write decode"
    _48705_/Y                                       "the CONTROL address decode"
    _72345_/Y                                       "the ID address decode"
    _72344_/Y                                       "the ID address decode, inverted"
    u_core.u_spi_slave.request_hold_data\[5\]$_DFFE_PP0P_/Q "write data bit 5"
    u_core.u_spi_slave.read_data_hold\[0\]$_DFF_PP0_/D "read data bit 0"
    u_core.u_spi_slave.read_data_hold\[1\]$_DFF_PP0_/D "read data bit 1"
    u_core.u_spi_slave.read_data_hold\[5\]$_DFF_PP0_/D "read data bit 5"
}
puts "frozen paths: clk period $::env(CLK_PERIOD) ns, slow corner, $::env(SPEF_FILE)"
puts [format "%-56s %9s %9s %8s %8s  %s" pin x_um y_um setup_ns hold_ns role]
foreach {name role} $pins {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        puts "FAIL: pin $name matches [llength $pin] pins"
        exit 1
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "%-56s %9.1f %9.1f %8.3f %8.3f  %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $setup $hold $role]
}

# The worst path into monitor_enable and into a changed read data bit
report_checks -through [get_pins {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/D}] -path_delay max -digits 3
report_checks -through [get_pins {u_core.u_spi_slave.read_data_hold\[1\]$_DFF_PP0_/D}] -path_delay max -digits 3
