# Insertion delay and skew of the clk and pix_clk trees at slow, both edges, on a
# routed DEF: openroad -exit -no_init scripts/check_clock_tree.tcl with CHECK_DEF set

source [file dirname [info script]]/../flow/settings.tcl

set insertion_limit 3.5
set skew_share 0.10

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL: no DEF to check"
    exit 1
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
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# The timer's latency report gives, for each edge of the source, the earliest and
# latest arrival at register clock pins, derates included. The pad's own pin is the
# reference, so that the board's edge on the port is left out.
foreach {clock pad} {clk u_pad_clk pix_clk u_pad_pix_clk} {
    set period [get_property [get_clocks $clock] period]
    set pad_arrival(rise) [get_property [get_pins $pad/pad] arrival_max_rise]
    set pad_arrival(fall) [expr {[get_property [get_pins $pad/pad] arrival_max_fall] - $period / 2.0}]
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set report [sta::redirect_string_end]
    set blocks {}
    set edge {}
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge sink]} {
            continue
        }
        if {$edge ne {} && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
            dict lappend blocks $edge [list $earliest $latest [expr {$edge eq $sink}]]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $blocks $edge]} {
            fail "$clock $edge edge reaches no register"
            continue
        }
        # Insertion over every register; skew among those that see the edge
        # unturned, since the few behind an inverter are timed against the other edge
        set latest [tcl::mathfunc::max {*}[lmap block [dict get $blocks $edge] {lindex $block 1}]]
        set insertion [expr {$latest - $pad_arrival($edge)}]
        set straight [lsearch -all -inline -index 2 [dict get $blocks $edge] 1]
        if {[llength $straight] == 0} {
            set straight [dict get $blocks $edge]
        }
        set earliest [tcl::mathfunc::min {*}[lmap block $straight {lindex $block 0}]]
        set skew [expr {[tcl::mathfunc::max {*}[lmap block $straight {lindex $block 1}]] - $earliest}]
        puts [format "clock %-8s %-4s insertion %.3f ns from the pad, arrivals %.3f to %.3f ns, skew %.3f ns" \
            $clock $edge $insertion $earliest $latest $skew]
        if {$insertion > $insertion_limit} {
            fail [format "%s %s edge insertion %.3f ns is over %.1f ns" $clock $edge $insertion $insertion_limit]
        }
        if {$skew > $skew_share * $period} {
            fail [format "%s %s edge skew %.3f ns is over %.0f%% of the period" $clock $edge $skew [expr {100 * $skew_share}]]
        }
    }
}

if {$failures > 0} {
    puts "clock tree check: $failures failures"
    exit 1
}
puts "clock tree check: passed"
