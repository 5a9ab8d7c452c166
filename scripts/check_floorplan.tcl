# Floorplan check on a placed DEF: openroad -exit scripts/check_floorplan.tcl
# with CHECK_DEF set (and SCAN_CHAINS for the chain list, when stitched)

source [file dirname [info script]]/../flow/settings.tcl

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {![file exists $::env(CHECK_DEF)]} {
    puts "FAIL: no DEF at $::env(CHECK_DEF)"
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
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
                 [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Utilization: cells and macros over the core
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        lappend cells $inst
    } else {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core)" $utilization $cell_area $core_area]
# The target holds on the final layout within one point. Before the trees and
# their repair, which add 2 to 4 points, a placed layout may lie up to 4 points
# under it.
set utilization_tolerance 1.0
set placed_allowance [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "placed" ? 4.0 : 0.0}]
if {$utilization > $target_utilization + $utilization_tolerance
    || $utilization < $target_utilization - $utilization_tolerance - $placed_allowance} {
    fail [format "utilization %.1f%% is outside %.0f%% +%.0f -%.0f points" $utilization $target_utilization \
        $utilization_tolerance [expr {$utilization_tolerance + $placed_allowance}]]
}

# Macros: orientation, pin edge, box
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set matched {}
foreach {pattern orient pin_side box} $macro_table {
    set rows 0
    foreach inst $macros {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        incr rows
        lappend matched [$inst getName]
        set name [$inst getName]
        set placed [box_of $inst]
        lassign $placed x0 y0 x1 y1
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fail "$name is turned to [$inst getOrient]"
        } elseif {[$inst getOrient] ne $orient} {
            fail "$name is $([$inst getOrient]) where the floorplan has $orient"
        }

        # Signal pins must sit along the edge that faces the channel
        set pin_x {}
        set pin_y {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pair [$iterm getGeometries] {
                lassign $pair layer rect
                lappend pin_x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
                lappend pin_y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
            }
        }
        if {[llength $pin_y] > 0} {
            set dx [expr {(([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) - ($x0 + $x1)) / ($x1 - $x0)}]
            set dy [expr {(([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) - ($y0 + $y1)) / ($y1 - $y0)}]
            if {abs($dy) >= abs($dx)} {
                set facing [expr {$dy > 0 ? "north" : "south"}]
            } else {
                set facing [expr {$dx > 0 ? "east" : "west"}]
            }
            if {$facing ne $pin_side} {
                fail "$name has its pins on the $facing edge, not facing its channel to the $pin_side"
            }
        }

        set allowed [grow [list \
            [expr {$core_x0 + [lindex $box 0]}] [expr {$core_y0 + [lindex $box 1]}] \
            [expr {$core_x0 + [lindex $box 2]}] [expr {$core_y0 + [lindex $box 3]}]] $macro_box_tolerance]
        lassign $allowed ax0 ay0 ax1 ay1
        if {$x0 < $ax0 || $y0 < $ay0 || $x1 > $ax1 || $y1 > $ay1} {
            fail [format "%s at core (%.1f %.1f) to (%.1f %.1f) is outside its box {%s}" $name \
                [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$x1 - $core_x0}] [expr {$y1 - $core_y0}] $box]
        }
    }
    if {$rows == 0} {
        fail "no macro matches $pattern"
    }
}
foreach inst $macros {
    if {[$inst getName] ni $matched} {
        fail "macro [$inst getName] is not in the floorplan"
    }
}

# Halos: no macro inside another's halo, nothing inside the monitor's keep-out
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set margin [expr {[$a getName] eq "u_monitor" ? $monitor_keepout : $halo}]
        if {[overlaps [grow [box_of $a] [expr {$margin - 0.001}]] [box_of $b]]} {
            fail "[$b getName] lies within the halo of [$a getName]"
        }
    }
}
set monitor_zone [grow [box_of [$block findInst u_monitor]] $monitor_keepout]
set intruders 0
foreach inst $cells {
    if {[overlaps $monitor_zone [box_of $inst]]} {
        incr intruders
        if {$intruders <= 5} {
            fail "[$inst getName] lies in the monitor's keep-out"
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in the monitor's keep-out"
}

# Every SRAM supply bar on Metal4 takes a via from the Metal5 straps of its net
set via4 [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    dict set via4 $net_name {}
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                dict lappend via4 $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
set bars 0
set bare 0
foreach inst $macros {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net_name [[$iterm getNet] getName]
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ne "Metal4"} {
                continue
            }
            incr bars
            set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            set reached 0
            set cuts [expr {[dict exists $via4 $net_name] ? [dict get $via4 $net_name] : {}}]
            foreach cut $cuts {
                if {[overlaps $bar $cut]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                incr bare
                if {$bare <= 5} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] bar at ([expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}]) has no via"
                }
            }
        }
    }
}
puts "sram supply bars: $bars, without a via: $bare"
if {$bare > 5} {
    fail "[expr {$bare - 5}] more SRAM supply bars have no via"
}

# Pixel strip takes no macro
lassign $pixel_strip px0 py0 px1 py1
set strip [list [expr {$core_x0 + $px0}] [expr {$core_y0 + $py0}] [expr {$core_x0 + $px1}] [expr {$core_y0 + $py1}]]
foreach inst $macros {
    if {[overlaps $strip [box_of $inst]]} {
        fail "macro [$inst getName] lies in the pixel strip"
    }
}

# Pads: side and package order
set ring {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distances [list $x [expr {$die_x1 - $x}] [expr {$die_y1 - $y}] $y]
    set side [lindex {west east north south} [lsearch -real $distances [tcl::mathfunc::min {*}$distances]]]
    lappend ring [list $side [expr {$side in {west east} ? $y : $x}] [$inst getName]]
}
foreach side {west east north south} {
    set expected [list {*}$::env(IO_[string toupper $side]_PINS)]
    set found [lmap pad [lsort -real -index 1 [lsearch -all -inline -index 0 $ring $side]] {lindex $pad 2}]
    if {$found ne $expected} {
        fail "$side pads are {$found}, the package has {$expected}"
    }
}

# Signal routing stays on Metal1 to Metal5
if {$::env(MIN_ROUTING_LAYER) ne "Metal1" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signal routing is set to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), not Metal1-Metal5"
}

# Scan chains, once the tie cells of the result muxes are gone
set ties [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {u_scan_mux_[0-9]+[./]u_tail$}]
if {[llength $ties] > 0} {
    puts "note: scan chains not stitched yet"
} elseif {![info exists ::env(SCAN_CHAINS)] || ![file exists $::env(SCAN_CHAINS)]} {
    fail "chains are stitched but no chain list was given"
} else {
    set chains {}
    set file [open $::env(SCAN_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [llength $line] < 3} {
            continue
        }
        dict incr chains [lindex $line 0]
    }
    close $file
    puts "scan chains: [dict size $chains], lengths [dict values $chains]"
    if {[dict size $chains] != 8} {
        fail "[dict size $chains] scan chains, not 8"
    }
}

# Spare groups
# A grid group is named spare_COLUMN_ROW after its tile, a unit's group after
# the unit. Every group holds the cells of the settings, and stays within twice
# the footprint width in each direction.
set spare_groups [dict create]
foreach inst $cells {
    if {[regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
set expected [dict create]
foreach {cell count} $spare_group {
    dict incr expected $cell $count
}
set spare_spread [expr {2.0 * $spare_group_width}]
set group_kinds [dict create]
set group_centres [dict create]
dict for {group insts} $spare_groups {
    set counts [dict create]
    set xs {}
    set ys {}
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
        lassign [box_of $inst] x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    dict for {cell count} $expected {
        set found [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        if {$found < $count} {
            fail "$group misses $cell: $found of $count"
        }
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $spare_spread || $height > $spare_spread} {
        fail [format "%s spreads over %.1f by %.1f um, more than %.1f um" $group $width $height $spare_spread]
    }
    dict set group_centres $group [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
    set kinds {}
    foreach cell [concat [dict keys $expected] [lsort [dict keys $counts]]] {
        if {[dict exists $counts $cell] && ![dict exists $kinds $cell]} {
            lappend kinds $cell [dict get $counts $cell]
        }
    }
    dict lappend group_kinds $kinds $group
}
dict for {kinds groups} $group_kinds {
    puts "spare groups: [llength $groups] with [join [lmap {cell count} $kinds {list $count $cell}] {, }]"
}

# Regions: every grid tile whose centre lies over a row, outside the blockages
# and the macros' halos, holds a group centred inside it, and each unit has its
# group within unit_reach of the centre of its cells
set unit_reach 25.0
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach inst $macros {
    lappend obstacles [grow [box_of $inst] $halo]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1}]
}
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set tile_rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set tile_width [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $tile_rows}]
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set free_tiles 0
    set held 0
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list [expr {$core_x0 + $column * $tile_width}] [expr {$core_y0 + $tile_row * $tile_height}] \
            [expr {$core_x0 + ($column + 1) * $tile_width}] [expr {$core_y0 + ($tile_row + 1) * $tile_height}]]
        set x [expr {$core_x0 + ($column + 0.5) * $tile_width}]
        set y [expr {$core_y0 + ($tile_row + 0.5) * $tile_height}]
        set free 0
        foreach row $rows {
            if {[inside $x $y $row]} {
                set free 1
            }
        }
        foreach box $obstacles {
            if {[inside $x $y $box]} {
                set free 0
            }
        }
        set groups {}
        dict for {group centre} $group_centres {
            if {[regexp {^spare_[0-9]+_[0-9]+$} $group] && [inside {*}$centre $tile]} {
                lappend groups $group
            }
        }
        if {$free} {
            incr free_tiles
        }
        if {[llength $groups] > 0} {
            incr held
        } elseif {$free} {
            fail [format "tile %d %d, centred over free rows at (%.1f %.1f), holds no spare group" $column $tile_row $x $y]
        }
    }
    puts [format "spare tile row %d (%.0f to %.0f um): %d groups in %d free tiles of %d" $tile_row \
        [lindex $tile 1] [lindex $tile 3] $held $free_tiles $columns]
}
foreach unit $spare_units {
    set group spare_[regsub {^u_} [lindex [split $unit .] end] {}]
    set sum_x 0.0
    set sum_y 0.0
    set unit_cells 0
    foreach inst $cells {
        if {[string match ${unit}\[./\]* [$inst getName]]} {
            lassign [box_of $inst] x0 y0 x1 y1
            set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
            set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
            incr unit_cells
        }
    }
    if {$unit_cells == 0} {
        fail "no cell of $unit"
        continue
    }
    set unit_x [expr {$sum_x / $unit_cells}]
    set unit_y [expr {$sum_y / $unit_cells}]
    if {![dict exists $group_centres $group]} {
        fail [format "%s, centred at (%.1f %.1f), has no spare group %s" $unit $unit_x $unit_y $group]
        continue
    }
    lassign [dict get $group_centres $group] x y
    set distance [expr {hypot($x - $unit_x, $y - $unit_y)}]
    puts [format "spare unit %s: %s %.1f um from the centre of its %d cells" $unit $group $distance $unit_cells]
    if {$distance > $unit_reach} {
        fail [format "%s lies %.1f um from the centre of %s, more than %.0f um" $group $distance $unit $unit_reach]
    }
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
