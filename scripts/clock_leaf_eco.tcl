# Generator of flow/clock_leaf_delays.txt, the edits that the final stage's ECO
# makes to early clk leaves. It reads a routed DEF and the SPEF that a
# sign-off run extracted from it, one corner a session, slow first:
#   LEAF_CORNER=slow LEAF_DEF=... LEAF_SPEF=.../slow_1p08V_125C.spef LEAF_SOURCE="run, commit" \
#       LEAF_TABLE=flow/clock_leaf_delays.txt openroad -exit -no_init scripts/clock_leaf_eco.tcl
#   LEAF_CORNER=fast LEAF_DEF=... LEAF_SPEF=.../fast_1p32V_m40C.spef \
#       LEAF_TABLE=flow/clock_leaf_delays.txt openroad -exit -no_init scripts/clock_leaf_eco.tcl
# At slow, each leaf of clk's registers whose earliest active edge is ahead of the
# window's low end gets the least edit that brings it into the window: a smaller
# driver where the driver is a buffer (which gives back area) and the leaf's clock
# slew stays within the worst of the registers, else the shortest chain of cells
# ahead of it, tried one leaf at a time on the extracted wires (the new nets are short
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
# A buffer that drives a leaf may be made as small as these, largest first; the
# leaf's clock slew may then not pass the worst clock slew of clk's registers
set resize_sizes {8 4 2}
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
set dbu [$block getDbUnitsPerMicron]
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

# An edit is a chain of cells ahead of the driver, led by "=CELL" where the
# driver is also resized to CELL. Returns what undo_edit needs.
proc apply_edit {driver_inst edit} {
    set old {}
    if {[string index [lindex $edit 0] 0] eq "="} {
        set old [[$driver_inst getMaster] getName]
        set keep [$driver_inst isDoNotTouch]
        $driver_inst setDoNotTouch 0
        $driver_inst swapMaster [$::db findMaster [string range [lindex $edit 0] 1 end]]
        $driver_inst setDoNotTouch $keep
        set edit [lrange $edit 1 end]
    }
    set cells {}
    if {[llength $edit] > 0} {
        set cells [insert_chain $driver_inst $edit]
    }
    return [list $old $cells]
}

proc undo_edit {driver_inst undo} {
    lassign $undo old cells
    if {[llength $cells] > 0} {
        remove_chain $driver_inst $cells
    }
    if {$old ne {}} {
        set keep [$driver_inst isDoNotTouch]
        $driver_inst setDoNotTouch 0
        $driver_inst swapMaster [$::db findMaster $old]
        $driver_inst setDoNotTouch $keep
    }
}

# Edits tried for a driver: the chains, and where the driver is a buffer, each
# smaller size of it alone and with each chain
proc edits_for {driver_cell} {
    set edits $::chains
    if {[regexp {^sg13g2_buf_([0-9]+)$} $driver_cell -> size]} {
        foreach smaller $::resize_sizes {
            if {$smaller < $size} {
                lappend edits [list =sg13g2_buf_$smaller]
                foreach chain $::chains {
                    lappend edits [concat =sg13g2_buf_$smaller $chain]
                }
            }
        }
    }
    return $edits
}

# Area that an edit adds to a driver of a cell (negative where it gives back)
proc edit_area {driver_cell edit} {
    set area 0.0
    set from [$::db findMaster $driver_cell]
    foreach cell $edit {
        if {[string index $cell 0] eq "="} {
            set to [$::db findMaster [string range $cell 1 end]]
            set area [expr {$area + ([$to getWidth] * [$to getHeight] - [$from getWidth] * [$from getHeight]) / double($::dbu * $::dbu)}]
        } else {
            set master [$::db findMaster $cell]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        }
    }
    return $area
}

# Worst slew at a leaf's register clock pins
proc leaf_slew {net_name} {
    set worst 0.0
    foreach pin [dict get $::leaves $net_name] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "leaf: no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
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
    set original [dict create]
    foreach row $table_rows {
        lassign $row driver_name chain net_name
        set driver_inst [$block findInst $driver_name]
        dict set original $driver_name [[$driver_inst getMaster] getName]
        dict set placed $driver_name [apply_edit $driver_inst $chain]
    }
    report_worst_slack -min
    foreach row $table_rows {
        lassign $row driver_name chain net_name first new_first new_last
        set driver_inst [$block findInst $driver_name]
        set bar [expr {min($hold_floor, [dict get $before $net_name])}]
        set hold [leaf_hold $net_name]
        if {$hold < $bar} {
            undo_edit $driver_inst [dict get $placed $driver_name]
            # The edit that keeps the floor and brings the leaf latest
            set kept {}
            set kept_first -1
            foreach candidate [edits_for [dict get $original $driver_name]] {
                set undo [apply_edit $driver_inst $candidate]
                set candidate_hold [leaf_hold $net_name]
                lassign [leaf_range $net_name] candidate_first candidate_last
                undo_edit $driver_inst $undo
                if {$candidate_hold >= $bar && $candidate_first > $kept_first} {
                    set kept $candidate
                    set kept_first $candidate_first
                }
            }
            puts [format "leaf: %s hold %.3f ns at fast with %s, cut to {%s}" $net_name $hold $chain $kept]
            incr cut
            if {$kept eq {}} {
                continue
            }
            dict set placed $driver_name [apply_edit $driver_inst $kept]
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

set slew_bar 0.0
dict for {net_name pins} $leaves {
    set slew_bar [expr {max($slew_bar, [leaf_slew $net_name])}]
}
puts [format "leaf: worst clock slew of clk's registers %.3f ns, the bar for resized drivers" $slew_bar]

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
            undo_edit $driver_inst [lindex [dict get $chain_of $driver_name] 1]
            dict unset chain_of $driver_name
            set driver_cell [[$driver_inst getMaster] getName]
        }
        # Of the edits that reach the window without passing the latest
        # register, the hold floor or the slew bar, the one that adds the least
        # area, and of those the least delay; failing all, the one that comes
        # nearest the window
        set chosen {}
        set chosen_area {}
        set chosen_first {}
        set nearest {}
        set nearest_first -1
        set hold_bar [expr {min($hold_floor, [leaf_hold $net_name])}]
        foreach edit [edits_for $driver_cell] {
            set undo [apply_edit $driver_inst $edit]
            lassign [leaf_range $net_name] new_first new_last
            set new_hold [leaf_hold $net_name]
            set new_slew [leaf_slew $net_name]
            undo_edit $driver_inst $undo
            if {$new_slew > $slew_bar || $new_last > $latest || $new_hold < $hold_bar} {
                continue
            }
            if {$new_first < $low} {
                if {$new_first > $nearest_first} {
                    set nearest $edit
                    set nearest_first $new_first
                }
                continue
            }
            set area [edit_area $driver_cell $edit]
            if {$chosen eq {} || $area < $chosen_area - 1e-6
                || (abs($area - $chosen_area) <= 1e-6 && $new_first < $chosen_first)} {
                set chosen $edit
                set chosen_area $area
                set chosen_first $new_first
            }
        }
        if {$chosen eq {}} {
            set chosen $nearest
        }
        if {$chosen eq {}} {
            puts "leaf: $net_name has no edit that keeps it before the latest register"
            dict set skipped $net_name 1
            continue
        }
        dict set chain_of $driver_name [list $chosen [apply_edit $driver_inst $chosen] $net_name $first]
        incr changed
    }
    puts "leaf: pass $pass changed $changed leaves"
    if {$changed == 0} {
        break
    }
}
set rows {}
set cell_count 0
set resized 0
dict for {driver_name entry} $chain_of {
    lassign $entry chain cells net_name first
    lassign [leaf_range $net_name] new_first new_last
    lappend rows [list $driver_name $chain $net_name $first $new_first $new_last]
    if {[string index [lindex $chain 0] 0] eq "="} {
        incr resized
        incr cell_count [expr {[llength $chain] - 1}]
    } else {
        incr cell_count [llength $chain]
    }
}
set skipped [dict size $skipped]

# The whole group with every chain in place
set all_values {}
dict for {net_name pins} $leaves {
    lappend all_values {*}[leaf_range $net_name]
}
set new_latest [tcl::mathfunc::max {*}$all_values]
set new_earliest [tcl::mathfunc::min {*}$all_values]
puts [format "leaf: %d leaves delayed, %d by a smaller driver and the rest with %d cells, %d left as they are; insertion %.3f to %.3f ns, spread %.3f ns" \
    [llength $rows] $resized $cell_count $skipped $new_earliest $new_latest [expr {$new_latest - $new_earliest}]]
# The trials leave this session's slacks unreliable (it read -7.8 ns where a fresh
# session with the same chains reads +0.19 ns): judge the table in a session of
# its own, LEAF_CHECK=1 at slow and the fast pass
puts "leaf: slacks with the table come from a fresh session (LEAF_CHECK=1, or LEAF_CORNER=fast)"

set out [open $::env(LEAF_TABLE) w]
puts $out "# Edits of early clk leaves: driver instance, then =CELL for the driver resized to CELL, or the cells"
puts $out "# of a chain ahead of the driver's input, from the driver back"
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
