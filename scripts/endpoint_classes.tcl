# Setup endpoints of the functional mode below a slack, by class, from a
# sign-off run's database and extracted wires at one corner.
#
#   SIGNOFF_RUN=build/signoff/NAME CORNER=slow_1p08V_125C CLK_PERIOD=7.5 \
#   SLACK_MAX=0.0 ENDPOINTS=OUT.tsv openroad -exit -no_init scripts/endpoint_classes.tcl
#
# Writes one line per endpoint: slack, class, startpoint, endpoint, launch and
# capture clocks; then prints the count and worst slack of each class and the
# ten worst paths. Classes: SRAM read (by macro), SRAM input (by macro), port,
# crossing (launch and capture clocks unrelated), divided clock (res_clk,
# res_phase_clk, mon_clk at either end), arithmetic (by unit) and control (by
# unit). Fails if the run's files are missing or no path is timed.

foreach name {SIGNOFF_RUN CORNER CLK_PERIOD SLACK_MAX ENDPOINTS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set here $run/timing/func/$corner
foreach file [list $here/sta.tcl $run/layout/final.odb $run/parasitics/$corner.spef] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# The run's own libraries, as its timing script lists them
set script [open $here/sta.tcl]
set libs {}
while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> list]} {
        set libs [lmap lib $list {string trim $lib \"}]
    }
}
close $script
if {[llength $libs] == 0} {
    error "no library list in $here/sta.tcl"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]

set arithmetic_units {u_correlator u_harris u_normalizer u_warp u_patch_capture}
set divided_clocks {res_clk res_phase_clk mon_clk}
set async_clocks {pix_clk spi_sclk}

proc pin_inst_master {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
}

proc pin_unit {name} {
    if {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc macro_of {name} {
    regsub {/[A-Za-z_0-9\[\]]+$} $name {} inst
    return $inst
}

set paths [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)]
set out [open $::env(ENDPOINTS) w]
set classes [dict create]
set rows {}
foreach path $paths {
    set slack [$path slack]
    set start_pin [sta::get_property $path startpoint]
    set end_pin [$path pin]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set launch [get_full_name [sta::get_property $path startpoint_clock]]
    set capture [get_full_name [$path target_clk]]
    set start_master [pin_inst_master $start_pin]
    set end_master [pin_inst_master $end_pin]
    if {[string match RM_IHPSG13_* $start_master]} {
        set class "SRAM read [macro_of $start]"
    } elseif {[string match RM_IHPSG13_* $end_master]} {
        set class "SRAM input [macro_of $end]"
    } elseif {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
        set class "port [expr {[$end_pin is_top_level_port] ? $end : $start}]"
    } elseif {($launch in $async_clocks) != ($capture in $async_clocks) || ($launch in $async_clocks && $launch ne $capture)} {
        set class "crossing $launch to $capture"
    } elseif {$launch in $divided_clocks || $capture in $divided_clocks} {
        set class "divided clock $launch to $capture"
    } elseif {[pin_unit $end] in $arithmetic_units} {
        set class "arithmetic [pin_unit $end]"
    } else {
        set class "control [pin_unit $end]"
    }
    puts $out [join [list [format %.3f [expr {$slack * 1e9}]] $class $start $end $launch $capture] \t]
    lappend rows [list $slack $class]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack]
    }
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
close $out

puts [format "endpoints: %d with setup slack below %s ns at %s, period %s ns" [llength $rows] $::env(SLACK_MAX) $corner $::env(CLK_PERIOD)]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst
    puts [format "class: %-55s %5d  worst %7.3f" $class $count [expr {$worst * 1e9}]]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

# Optional: full paths to named endpoints (REPORT_TO, a list of pins)
if {[info exists ::env(REPORT_TO)]} {
    foreach pin $::env(REPORT_TO) {
        report_checks -path_delay max -to [get_pins $pin] -fields {fanout cap slew} -digits 3
    }
}
