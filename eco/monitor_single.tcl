# Release 1.3 ECO on the frozen routed database: CONTROL.monitor_single and ID
# version 0x02. Seven cells go into room taken from fill and decap cells in the
# rows beside the pins that they join, and only the nets whose pins change are
# routed again. Nothing of the frozen layout moves.

source [file dirname [info script]]/../flow/corners.tcl
set ::clock_tree_built 1

read_db $::env(FROZEN_DB)
read_constraints
keep_sram_read_nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ITerm of an instance pin, found by the timer's name
proc iterm {name} {
    set pins [get_pins $name]
    if {[llength $pins] != 1} {
        error "eco: pin $name matches [llength $pins] pins"
    }
    return [sta::sta_to_db_pin $pins]
}

proc net_of {name} {
    set net [[iterm $name] getNet]
    if {$net eq "NULL"} {
        error "eco: pin $name is not connected"
    }
    return $net
}

# Frozen nets that the change reads, each checked against its expected loads
set clock_leaf     [net_of {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/CLK}]
set reset_net      [net_of {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/RESET_B}]
set enable         [net_of {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/Q}]
set monitor_done   [net_of {u_core.u_monitor_ctl.monitor_done$_DFF_PP0_/Q}]
set write_data     [net_of hold4627/X]
set control_write  [net_of _48707_/Y]
set control_select [net_of _48705_/Y]
set id_select      [net_of _72345_/Y]
set id_select_n    [net_of _72344_/Y]

# Write data bit 5 behind the hold delay that the register file's other
# loads of it take: straight from its flop, the new register missed hold in
# shift by 0.063 ns at fast
if {[net_of hold4627/A] ne [net_of {u_core.u_spi_slave.request_hold_data\[5\]$_DFFE_PP0P_/Q}]} {
    error "eco: hold4627 does not delay write data bit 5"
}

# The chain link from control[2] to control[3]
set next_scan_in [iterm {u_core.u_regfile.control\[3\]$_DFFE_PP0P_/SCD}]
if {[$next_scan_in getNet] ne $enable} {
    error "eco: control\[3\] does not follow control\[2\] in its scan chain"
}
set scan_enable [net_of {u_core.u_regfile.control\[3\]$_DFFE_PP0P_/SCE}]
if {[net_of {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/SCE}] ne $scan_enable} {
    error "eco: control\[2\] and control\[3\] take different scan enables"
}

set hold_pin [iterm _48712_/A2]
if {[$hold_pin getNet] ne $enable} {
    error "eco: _48712_/A2 is not on monitor_enable"
}
if {[[[iterm _48712_/B2] getNet] getName] ne [$control_write getName]} {
    error "eco: _48712_ does not take the CONTROL write decode"
}
set read_pins {}
foreach {bit driver} {0 _72368_ 1 _72381_ 5 _72441_} {
    set pin [iterm "u_core.u_spi_slave.read_data_hold\\\[$bit\\\]\$_DFF_PP0_/D"]
    if {[$pin getNet] ne [net_of $driver/Y]} {
        error "eco: read data bit $bit does not come from $driver"
    }
    dict set read_pins $bit $pin
}

global_route -start_incremental

# Cells and nets
set eco_cells {}
set touched {}

proc add_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: could not make instance $name"
    }
    lappend ::eco_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: could not make net $name"
    }
    lappend ::touched $net
    return $net
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
}

# Moves a frozen pin onto a new net. The net that loses the pin is routed
# anew, since its old wire would leave a stub at the pin.
set stripped {}
proc move_pin {iterm net} {
    lappend ::touched [$iterm getNet] $net
    lappend ::stripped [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# monitor_single: a scan flop on monitor_enable's clock leaf and reset net,
# loaded by a write to CONTROL. Scan is full, so it joins chain 2 between
# control[2] and control[3], which share its leaf and edge.
set single [add_net {u_core.u_regfile.monitor_single}]
set single_next [add_net eco_monitor_single_next]
set flop [add_cell sg13g2_sdfrbpq_1 {u_core.u_regfile.monitor_single$_DFFE_PP0P_}]
join_pin $flop CLK $clock_leaf
join_pin $flop RESET_B $reset_net
join_pin $flop D $single_next
join_pin $flop Q $single
join_pin $flop SCD $enable
join_pin $flop SCE $scan_enable
move_pin $next_scan_in $single
set select [add_cell sg13g2_mux2_1 eco_monitor_single_select]
join_pin $select A0 $single
join_pin $select A1 $write_data
join_pin $select S $control_write
join_pin $select X $single_next

# monitor_enable's hold term loses the bit on monitor_done in single mode; a
# write to CONTROL still wins through the frozen select
set keep_n [add_net eco_monitor_enable_clear_n]
set clear [add_cell sg13g2_nand2_1 eco_monitor_enable_clear]
join_pin $clear A $monitor_done
join_pin $clear B $single
join_pin $clear Y $keep_n
set kept [add_net eco_monitor_enable_kept]
set keep [add_cell sg13g2_and2_1 eco_monitor_enable_keep]
join_pin $keep A $enable
join_pin $keep B $keep_n
join_pin $keep X $kept
move_pin $hold_pin $kept

# Read data: CONTROL[5], and the ID version from 0x01 to 0x02
set read_5 [add_net eco_read_data_5]
set gate_5 [add_cell sg13g2_a21o_1 eco_read_gate_5]
join_pin $gate_5 A1 $control_select
join_pin $gate_5 A2 $single
join_pin $gate_5 B1 [[dict get $read_pins 5] getNet]
join_pin $gate_5 X $read_5
move_pin [dict get $read_pins 5] $read_5

set read_0 [add_net eco_read_data_0]
set gate_0 [add_cell sg13g2_and2_1 eco_read_gate_0]
join_pin $gate_0 A [[dict get $read_pins 0] getNet]
join_pin $gate_0 B $id_select_n
join_pin $gate_0 X $read_0
move_pin [dict get $read_pins 0] $read_0

set read_1 [add_net eco_read_data_1]
set gate_1 [add_cell sg13g2_or2_1 eco_read_gate_1]
join_pin $gate_1 A [[dict get $read_pins 1] getNet]
join_pin $gate_1 B $id_select
join_pin $gate_1 X $read_1
move_pin [dict get $read_pins 1] $read_1

# Places: the flop and its select beside the other sinks of its clock leaf, the
# clear beside monitor_enable's flop, and the read data gates beside their
# registers
set anchors [dict create \
    $flop   [iterm {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/CLK}] \
    $select [iterm {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/CLK}] \
    $clear  [iterm {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/Q}] \
    $keep   [iterm {u_core.u_regfile.control\[2\]$_DFFE_PP0P_/Q}] \
    $gate_5 [dict get $read_pins 5] \
    $gate_0 [dict get $read_pins 0] \
    $gate_1 [dict get $read_pins 1]]

# Rows by height, each with its cells in x order
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y orient [$row getOrient]
    dict set rows $y cells {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![string match sg13g2_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $rows $y]} {
        dict with rows $y {
            lappend cells [list $x $inst]
        }
    }
}
dict for {y row} $rows {
    dict set rows $y cells [lsort -integer -index 0 [dict get $row cells]]
}

# Signal wiring on Metal1 and Metal2 near the anchors. A new cell under such a
# wire would make the router move it to reach the cell's pins.
set wire_boxes {}
set nearby_nets [dict create]
dict for {inst anchor} $anchors {
    lassign [[$anchor getInst] getLocation] anchor_x anchor_y
    dict for {row_y row} $rows {
        if {abs($row_y - $anchor_y) > 8 * $row_height} {
            continue
        }
        foreach entry [dict get $row cells] {
            if {abs([lindex $entry 0] - $anchor_x) > 150 * $dbu} {
                continue
            }
            foreach term [[lindex $entry 1] getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    dict set nearby_nets $net 1
                }
            }
        }
    }
}
set shape [odb::dbShape]
foreach net [dict keys $nearby_nets] {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {Metal1 Metal2}} {
            lappend wire_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
puts "eco: [llength $wire_boxes] wire shapes of [dict size $nearby_nets] nets on Metal1 and Metal2 near the new cells"

proc under_wire {x0 y0 x1 y1} {
    foreach box $::wire_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 1
        }
    }
    return 0
}

proc is_room {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]}]
}

# The narrowest run of abutting fill and decap cells that holds the width with
# no wire over it, nearest to x y over the rows within five of y; taken out, and
# its place returned
set removed {}
proc make_room {x y width} {
    set best {}
    for {set offset -5} {$offset <= 5} {incr offset} {
        set row_y [expr {$y + $offset * $::row_height}]
        if {![dict exists $::rows $row_y]} {
            continue
        }
        set cells [dict get $::rows $row_y cells]
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] start inst
            if {![is_room $inst]} {
                continue
            }
            set end $start
            for {set last $first} {$last < $count} {incr last} {
                lassign [lindex $cells $last] cell_x cell
                if {$cell_x != $end || ![is_room $cell]} {
                    break
                }
                set end [expr {$cell_x + [[$cell getMaster] getWidth]}]
                if {$end - $start >= $width} {
                    set cost [expr {abs($start + $width / 2 - $x) + 2 * abs($row_y - $y) + 4 * ($end - $start - $width)}]
                    if {($best eq "" || $cost < [lindex $best 0])
                            && ![under_wire $start $row_y [expr {$start + $width}] [expr {$row_y + $::row_height}]]} {
                        set best [list $cost $row_y $first $last $start]
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no room for a cell of [expr {$width / double($::dbu)}] um near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    lassign $best cost row_y first last start
    set cells [dict get $::rows $row_y cells]
    foreach entry [lrange $cells $first $last] {
        set inst [lindex $entry 1]
        lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    dict set ::rows $row_y cells [lreplace $cells $first $last]
    return [list $start $row_y [dict get $::rows $row_y orient]]
}

foreach inst $eco_cells {
    set anchor [dict get $anchors $inst]
    lassign [[$anchor getInst] getLocation] x y
    lassign [make_room $x $y [[$inst getMaster] getWidth]] place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    puts [format "eco: %-44s %-16s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
}
puts "eco: [llength $removed] fill and decap cells taken out: [join [lmap entry $removed {lindex $entry 0}] { }]"

connect_supplies
check_placement -verbose

# Only the changed nets are routed again. A frozen net that only gains a pin
# keeps its wire, and the router adds the branch to the new pin.
set touched [lsort -unique $touched]
foreach net [lsort -unique $stripped] {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DIR)/reports/eco_drc.rpt -verbose 1
puts "eco: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] { }]"

# Plain fill cells in what the new cells left of the runs
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
connect_supplies
puts "eco: [expr {[llength [$block getInsts]] - $before}] fill cells added"
check_placement -verbose

check_wiring
detailed_route -check_only -output_drc $::env(ECO_DIR)/reports/eco_final_drc.rpt
check_antennas

# Chain list: the new flop after control[2], the rest of chain 2 one on
set chains_in [open $::env(FROZEN_CHAINS)]
set chains_out [open $::env(ECO_DIR)/scan_chains.txt w]
set inserted 0
while {[gets $chains_in line] >= 0} {
    if {[string match "#*" $line]} {
        puts $chains_out $line
        continue
    }
    lassign $line chain position instance edge source
    if {$inserted && $chain == 2} {
        incr position
    }
    puts $chains_out "$chain $position $instance $edge $source"
    if {$instance eq {u_core.u_regfile.control[2]$_DFFE_PP0P_}} {
        puts $chains_out "$chain [expr {$position + 1}] [$flop getName] $edge $source"
        set inserted 1
    }
}
close $chains_in
close $chains_out
if {!$inserted} {
    error "eco: control\[2\] is not in the frozen chain list"
}

write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(IO_BONDPAD_NAME) $::env(IO_CORNER_CELL) $::env(IO_FILLER_CELLS)] \
    $::env(ECO_DIR)/6_final.v

# Timing on extracted wires, both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slacks "extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
