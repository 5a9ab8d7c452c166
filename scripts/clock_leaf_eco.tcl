# Generator of flow/clock_leaf_delays.txt, the delay cells that the final stage's
# ECO puts ahead of early clk leaves. It reads a routed DEF and the SPEF that a
# sign-off run extracted from it, one corner a session, slow first:
#   LEAF_CORNER=slow LEAF_DEF=... LEAF_SPEF=.../slow_1p08V_125C.spef LEAF_SOURCE="run, commit" \
#       LEAF_TABLE=flow/clock_leaf_delays.txt openroad -exit -no_init scripts/clock_leaf_eco.tcl
#   LEAF_CORNER=fast LEAF_DEF=... LEAF_SPEF=.../fast_1p32V_m40C.spef \
#       LEAF_TABLE=flow/clock_leaf_delays.txt openroad -exit -no_init scripts/clock_leaf_eco.tcl
# At slow, each leaf of clk's registers whose earliest active edge is ahead of the
# window's low end gets the shortest chain of cells that brings it into the
# window, tried one leaf at a time on the extracted wires (the new nets are short
# and carry no wire). The window's low end follows from the latest register: the
# spread target of the plan's Clocking section less a margin for the wires that
# the ECO reroutes. At both corners a chain is held back where it would take the
# hold slack of its leaf's registers under a floor.

source [file dirname [info script]]/../flow/settings.tcl

set spread_target 0.5
set reroute_margin 0.05
# A chain may not bring the hold slack of its leaf's registers, at either corner,
# under this or under what it was
set hold_floor 0.03
# Chains tried, shortest delay first
set chains {
    {sg13g2_buf_1}
    {sg13g2_buf_1 sg13g2_buf_1}
    {sg13g2_dlygate4sd1_1}
    {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    {sg13g2_dlygate4sd2_1}
    {sg13g2_dlygate4sd2_1 sg13g2_buf_1}
    {sg13g2_dlygate4sd3_1}
}

foreach name {LEAF_CORNER LEAF_DEF LEAF_SPEF LEAF_TABLE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach name {LEAF_DEF LEAF_SPEF} {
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
foreach lef [lsort [glob -nocomplain [file dirname [info script]]/../views/*.lef]] {
    read_lef $lef
}
# One corner a session, as the sign-off times them
set corner $::env(LEAF_CORNER)
set view_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
foreach lib [lsort [glob -nocomplain [file dirname [info script]]/../views/*_${view_corner}.lib]] {
    read_liberty $lib
}
read_def $::env(LEAF_DEF)
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(LEAF_SPEF)
report_worst_slack -max

set block [ord::get_db_block]
set db [ord::get_db]
set period [get_property [get_clocks clk] period]
set pad(rise) [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
set pad(fall) [expr {[get_property [get_pins u_pad_clk/pad] arrival_max_fall] - $period / 2.0}]

set early_pin_names [dict create]
foreach {pattern lead} $early_clock_pins {
    foreach pin [get_pins $pattern] {
        dict set early_pin_names [get_full_name $pin] 1
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Inversions from a clock pin back to the pad, through buffers, inverters,
# delay cells and clock gates
proc inversions {iterm} {
    set count 0
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            incr count
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $cell]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $count
}

# clk registers as the clock tree check groups them: every clock pin of clk but
# the SRAMs', the lockup latches', the monitor's and the early pins of the settings
set leaves [dict create]
set edges [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set cell [[[$iterm getInst] getMaster] getName]
    if {[get_full_name [get_property $pin clocks]] ne "clk"
        || [string match RM_IHPSG13_* $cell] || [string match sg13g2_dll* $cell] || $cell eq "analog_monitor"
        || [dict exists $early_pin_names [get_full_name $pin]]} {
        continue
    }
    set edge [expr {[inversions $iterm] % 2 ? "fall" : "rise"}]
    dict set edges [get_full_name $pin] $edge
    dict lappend leaves [[$iterm getNet] getName] $pin
}

proc insertion {pin} {
    set value [get_property $pin arrival_max_rise]
    if {[dict get $::edges [get_full_name $pin]] eq "fall"} {
        return [expr {$value - $::period / 2.0 - $::pad(fall)}]
    }
    return [expr {$value - $::pad(rise)}]
}

# Worst hold slack over the data inputs of a leaf's registers
proc leaf_hold {net_name} {
    set worst 1e9
    foreach clock_pin [dict get $::leaves $net_name] {
        set inst [get_cells -of_objects $clock_pin]
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin is_register_clock]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc leaf_range {net_name} {
    set values [lmap pin [dict get $::leaves $net_name] {insertion $pin}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set all_values {}
dict for {net_name pins} $leaves {
    lappend all_values {*}[leaf_range $net_name]
}
set latest [tcl::mathfunc::max {*}$all_values]
set earliest [tcl::mathfunc::min {*}$all_values]
set low [expr {$latest - $spread_target + $reroute_margin}]
puts [format "leaf: %d leaves, insertion %.3f to %.3f ns, spread %.3f ns; window from %.3f ns" \
    [dict size $leaves] $earliest $latest [expr {$latest - $earliest}] $low]

# Inserts a chain of cells ahead of a driver's clock input; returns the new cells
set inserted 0
proc insert_chain {driver_inst chain} {
    set input [$driver_inst findITerm [expr {[string match sg13g2_*lgcp_* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$driver_inst getLocation] x y
    set cells {}
    foreach cell $chain {
        set inst [odb::dbInst_create $::block [$::db findMaster $cell] clock_leaf_trial_$::inserted]
        set net [odb::dbNet_create $::block clock_leaf_trial_${::inserted}_clock]
        incr ::inserted
        $net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        $input connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set input [$inst findITerm A]
    }
    return $cells
}

proc remove_chain {driver_inst cells} {
    set input [$driver_inst findITerm [expr {[string match sg13g2_*lgcp_* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
    set source [[[lindex $cells end] findITerm A] getNet]
    $input disconnect
    $input connect $source
    foreach inst $cells {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# At the fast corner: the table's chains in place, each leaf's hold slack with
# its chain against without it; a chain that takes it under the floor is cut back
# to the longest shorter chain that keeps it, and the table is written again
proc read_table {file_name} {
    set rows {}
    set table [open $file_name]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign [split $line ";"] cells rest
        set cells [lsearch -all -inline -not -exact [split $cells " "] ""]
        set rest [lsearch -all -inline -not -exact [split $rest " "] ""]
        if {[llength $cells] < 2 || [llength $rest] != 4} {
            error "leaf: table line not understood: $line"
        }
        lappend rows [list [lindex $cells 0] [lrange $cells 1 end] {*}$rest]
    }
    close $table
    return $rows
}

if {$corner eq "fast" || [info exists ::env(LEAF_CHECK)]} {
    set rows {}
    set cut 0
    set header {}
    set table [open $::env(LEAF_TABLE)]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line]} {
            lappend header $line
        }
    }
    close $table
    set table_rows [read_table $::env(LEAF_TABLE)]
    set before [dict create]
    foreach row $table_rows {
        dict set before [lindex $row 2] [leaf_hold [lindex $row 2]]
    }
    set placed [dict create]
    foreach row $table_rows {
        lassign $row driver_name chain net_name
        dict set placed $driver_name [insert_chain [$block findInst $driver_name] $chain]
    }
    report_worst_slack -min
    foreach row $table_rows {
        lassign $row driver_name chain net_name first new_first new_last
        set driver_inst [$block findInst $driver_name]
        set bar [expr {min($hold_floor, [dict get $before $net_name])}]
        set hold [leaf_hold $net_name]
        if {$hold < $bar} {
            remove_chain $driver_inst [dict get $placed $driver_name]
            set kept {}
            foreach candidate $chains {
                if {$candidate eq $chain} {
                    break
                }
                set cells [insert_chain $driver_inst $candidate]
                set candidate_hold [leaf_hold $net_name]
                remove_chain $driver_inst $cells
                if {$candidate_hold >= $bar} {
                    set kept $candidate
                }
            }
            puts [format "leaf: %s hold %.3f ns at fast with %s, cut to {%s}" $net_name $hold $chain $kept]
            incr cut
            if {$kept eq {}} {
                continue
            }
            dict set placed $driver_name [insert_chain $driver_inst $kept]
            set chain $kept
            set new_first -1
            set new_last -1
        }
        lappend rows [list $driver_name $chain $net_name $first $new_first $new_last]
    }
    puts "leaf: $cut chains cut back for hold at $corner"
    set all_values {}
    dict for {net_name pins} $leaves {
        lappend all_values {*}[leaf_range $net_name]
    }
    set new_latest [tcl::mathfunc::max {*}$all_values]
    set new_earliest [tcl::mathfunc::min {*}$all_values]
    puts [format "leaf: at %s with the table, insertion %.3f to %.3f ns, spread %.3f ns" \
        $corner $new_earliest $new_latest [expr {$new_latest - $new_earliest}]]
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    set out [open $::env(LEAF_TABLE) w]
    foreach line $header {
        puts $out $line
    }
    puts $out [format "# Checked at %s for hold: %d chains cut back (their predicted arrivals read -1)" $corner $cut]
    foreach row $rows {
        lassign $row driver chain net_name first new_first new_last
        puts $out [format "%s %s ; %s %.3f %.3f %.3f" $driver [join $chain " "] $net_name $first $new_first $new_last]
    }
    close $out
    puts "leaf: table written to $::env(LEAF_TABLE)"
    exit 0
}

# Passes over the leaves until none is early: a chain takes load off its parent
# net, so that the leaf's siblings come earlier and a later pass takes them too
set chain_of [dict create]
set skipped [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    foreach net_name [lsort [dict keys $leaves]] {
        lassign [leaf_range $net_name] first last
        if {$first >= $low || [dict exists $skipped $net_name]} {
            continue
        }
        set net [$block findNet $net_name]
        set driver [driver_of $net]
        if {$driver eq {}} {
            puts "leaf: $net_name has no driver, left as it is"
            dict set skipped $net_name 1
            continue
        }
        set driver_inst [$driver getInst]
        set driver_cell [[$driver_inst getMaster] getName]
        # Only a driver whose net clocks this leaf's registers alone (and the
        # tree's dummy loads), so that no gate or buffer on the net moves with it
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
                incr others
            }
        }
        set others [expr {$others - [llength [dict get $leaves $net_name]]}]
        if {$others != 0 || !([string match sg13g2_buf_* $driver_cell] || [string match sg13g2_*lgcp_* $driver_cell])} {
            puts [format "leaf: %s (%s) drives %d pins besides its registers, left as it is" $net_name $driver_cell $others]
            dict set skipped $net_name 1
            continue
        }
        set driver_name [$driver_inst getName]
        if {[dict exists $chain_of $driver_name]} {
            remove_chain $driver_inst [lindex [dict get $chain_of $driver_name] 1]
            dict unset chain_of $driver_name
        }
        # The shortest chain that reaches the window without passing the latest
        # register; failing that, the one that comes nearest
        set chosen {}
        set best_first -1
        set hold_bar [expr {min($hold_floor, [leaf_hold $net_name])}]
        foreach chain $chains {
            set cells [insert_chain $driver_inst $chain]
            lassign [leaf_range $net_name] new_first new_last
            set new_hold [leaf_hold $net_name]
            remove_chain $driver_inst $cells
            if {$new_last > $latest || $new_hold < $hold_bar} {
                if {$new_hold < $hold_bar} {
                    puts [format "leaf: %s stops at hold slack %.3f ns with %s" $net_name $new_hold $chain]
                }
                break
            }
            if {$new_first > $best_first} {
                set chosen $chain
                set best_first $new_first
            }
            if {$new_first >= $low} {
                break
            }
        }
        if {$chosen eq {}} {
            puts "leaf: $net_name has no chain that keeps it before the latest register"
            dict set skipped $net_name 1
            continue
        }
        dict set chain_of $driver_name [list $chosen [insert_chain $driver_inst $chosen] $net_name $first]
        incr changed
    }
    puts "leaf: pass $pass changed $changed leaves"
    if {$changed == 0} {
        break
    }
}
set rows {}
set cell_count 0
dict for {driver_name entry} $chain_of {
    lassign $entry chain cells net_name first
    lassign [leaf_range $net_name] new_first new_last
    lappend rows [list $driver_name $chain $net_name $first $new_first $new_last]
    incr cell_count [llength $chain]
}
set skipped [dict size $skipped]

# The whole group with every chain in place
set all_values {}
dict for {net_name pins} $leaves {
    lappend all_values {*}[leaf_range $net_name]
}
set new_latest [tcl::mathfunc::max {*}$all_values]
set new_earliest [tcl::mathfunc::min {*}$all_values]
puts [format "leaf: %d leaves delayed with %d cells, %d left as they are; insertion %.3f to %.3f ns, spread %.3f ns" \
    [llength $rows] $cell_count $skipped $new_earliest $new_latest [expr {$new_latest - $new_earliest}]]
# The trials leave this session's slacks unreliable (it read -7.8 ns where a fresh
# session with the same chains reads +0.19 ns): judge the table in a session of
# its own, LEAF_CHECK=1 at slow and the fast pass
puts "leaf: slacks with the table come from a fresh session (LEAF_CHECK=1, or LEAF_CORNER=fast)"

set out [open $::env(LEAF_TABLE) w]
puts $out "# Delay cells ahead of early clk leaves: driver instance, then the cells from the driver's input back"
set source [expr {[info exists ::env(LEAF_SOURCE)] ? " ($::env(LEAF_SOURCE))" : ""}]
puts $out "# Generated by scripts/clock_leaf_eco.tcl from [file tail $::env(LEAF_DEF)]$source and the sign-off's slow, then fast"
puts $out [format "# SPEF of that layout; hold floor %.2f ns; window from %.3f ns, latest register %.3f ns, predicted spread %.3f ns" \
    $hold_floor $low $latest [expr {$new_latest - $new_earliest}]]
puts $out "# driver cells... ; leaf net, earliest before, earliest and latest after (ns from the pad)"
foreach row $rows {
    lassign $row driver chain net_name first new_first new_last
    puts $out [format "%s %s ; %s %.3f %.3f %.3f" $driver [join $chain " "] $net_name $first $new_first $new_last]
}
close $out
puts "leaf: table written to $::env(LEAF_TABLE)"
