# Spare cell groups, after global placement and ahead of the scan stitching

source [file dirname [info script]]/spare_keep.tcl

set db [ord::get_db]
set core [$block getCoreArea]

# Clock and scan enable
# The flops hang on the clk pad's own net, which the ungated registers share
# before the tree, so that the tree builder gives them an ungated leaf.
set spare_clock [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set ungated_registers 0
foreach iterm [$spare_clock getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        error "spares: [$spare_clock getName] is driven by a clock gate"
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr ungated_registers
    }
}
if {$ungated_registers == 0} {
    error "spares: no scan flop takes [$spare_clock getName] straight from the clk pad"
}

set enables [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict incr enables [[$inst findITerm SCE] getNet]
    }
}
set spare_enable [lindex [lsort -integer -decreasing -stride 2 -index 1 $enables] 0]

# Group contents
# Each group takes one tie cell for every spare_tie_fanout pins of a level.
set spare_masters {}
set low_pins 0
set high_pins 0
foreach {cell count} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell"
    }
    for {set n 0} {$n < $count} {incr n} {
        lappend spare_masters $master
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK SCE SCD}} {
            continue
        }
        if {[$mterm getName] in $spare_tie_high_pins} {
            incr high_pins $count
        } else {
            incr low_pins $count
        }
    }
}
for {set n 0} {$n < ($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr n} {
    lappend spare_masters [$db findMaster sg13g2_tiehi]
}
for {set n 0} {$n < ($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr n} {
    lappend spare_masters [$db findMaster sg13g2_tielo]
}

# Footprint: the cells in lines of one row each, widest first, each line
# no wider than spare_group_width
set line_limit [expr {round($spare_group_width * $dbu)}]
set spare_lines {}
set line_widths {}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $spare_masters] {
    set placed 0
    for {set k 0} {$k < [llength $spare_lines]} {incr k} {
        if {[lindex $line_widths $k] + [$master getWidth] <= $line_limit} {
            lset spare_lines $k [concat [lindex $spare_lines $k] [list $master]]
            lset line_widths $k [expr {[lindex $line_widths $k] + [$master getWidth]}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend spare_lines [list $master]
        lappend line_widths [$master getWidth]
    }
}
set footprint_width [tcl::mathfunc::max {*}$line_widths]

# Free rows
# Rows are cut around the macros and their halos; the blockages (halos and the
# monitor keep-out) and the macros themselves are checked again, with any cell
# already fixed.
set row_height 0
set site_width 0
set row_segments [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set footprint_height [expr {[llength $spare_lines] * $row_height}]

set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc footprint_fits {row_index x} {
    global row_ys row_segments row_height spare_lines footprint_width footprint_height obstacles
    set y [lindex $row_ys $row_index]
    for {set line 0} {$line < [llength $spare_lines]} {incr line} {
        set line_y [lindex $row_ys [expr {$row_index + $line}]]
        if {$line_y eq {} || $line_y != $y + $line * $row_height} {
            return 0
        }
        set inside 0
        foreach segment [dict get $row_segments $line_y] {
            if {[lindex $segment 0] <= $x && $x + $footprint_width <= [lindex $segment 1]} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $footprint_width && $y < $y1 && $y0 < $y + $footprint_height} {
            return 0
        }
    }
    return 1
}

# A grid point counts when it lies over a row and outside every obstacle
proc point_free {x y} {
    global row_segments row_height obstacles
    set over_row 0
    dict for {row_y segments} $row_segments {
        if {$row_y <= $y && $y < $row_y + $row_height} {
            foreach segment $segments {
                if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
                    set over_row 1
                }
            }
        }
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
            return 0
        }
    }
    return $over_row
}

# The free footprint nearest a point within a window, on every tenth site
proc find_spot {target_x target_y window} {
    global row_ys site_width footprint_width footprint_height core
    lassign $window wx0 wy0 wx1 wy1
    set step [expr {10 * $site_width}]
    set candidates {}
    for {set r 0} {$r < [llength $row_ys]} {incr r} {
        set y [lindex $row_ys $r]
        if {$y < $wy0 || $y + $footprint_height > $wy1} {
            continue
        }
        set first [expr {[$core xMin] + (($wx0 - [$core xMin] + $step - 1) / $step) * $step}]
        for {set x $first} {$x + $footprint_width <= $wx1} {incr x $step} {
            set dx [expr {double($x + $footprint_width / 2 - $target_x)}]
            set dy [expr {double($y + $footprint_height / 2 - $target_y)}]
            lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $r $x]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance r x
        if {[footprint_fits $r $x]} {
            return [list $r $x]
        }
    }
    return {}
}

proc dict_count {name key} {
    upvar $name counts
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    dict set counts $key [expr {$count + 1}]
    return $count
}

# One group: cells laid out line by line, fixed, with every input tied
proc insert_spare_group {name row_index x} {
    global block row_ys row_orients spare_lines spare_clock spare_enable spare_tie_high_pins spare_tie_fanout \
        obstacles footprint_width footprint_height spare_area
    set low_pins {}
    set high_pins {}
    set ties {}
    set counts [dict create]
    for {set line 0} {$line < [llength $spare_lines]} {incr line} {
        set y [lindex $row_ys [expr {$row_index + $line}]]
        set cursor $x
        foreach master [lindex $spare_lines $line] {
            regsub {^sg13g2_([a-z0-9]+).*$} [$master getName] {\1} kind
            set inst [odb::dbInst_create $block $master ${name}_${kind}_[dict_count counts $kind]]
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

            if {$kind in {tiehi tielo}} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] && $pin ne "CLK"} {
                    continue
                }
                switch -- $pin {
                    CLK {
                        $iterm connect $spare_clock
                    }
                    SCE {
                        $iterm connect $spare_enable
                    }
                    SCD {}
                    default {
                        if {$pin in $spare_tie_high_pins} {
                            lappend high_pins $iterm
                        } else {
                            lappend low_pins $iterm
                        }
                    }
                }
            }

            # The scan input loops back to the flop's own output until the chains are stitched
            if {[$inst findITerm SCD] ne "NULL"} {
                set output [odb::dbNet_create $block [$inst getName]_q]
                [$inst findITerm Q] connect $output
                [$inst findITerm SCD] connect $output
            }
        }
    }

    # Tie nets of at most spare_tie_fanout pins each
    set low_ties [lsearch -all -inline -glob [lmap tie $ties {list [[$tie getMaster] getName] $tie}] {sg13g2_tielo *}]
    set high_ties [lsearch -all -inline -glob [lmap tie $ties {list [[$tie getMaster] getName] $tie}] {sg13g2_tiehi *}]
    foreach {level pins tie_list output} [list low $low_pins $low_ties L_LO high $high_pins $high_ties L_HI] {
        for {set k 0} {$k < [llength $tie_list]} {incr k} {
            set net [odb::dbNet_create $block ${name}_${level}_$k]
            [[lindex $tie_list $k 1] findITerm $output] connect $net
            foreach iterm [lrange $pins [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
        }
    }
    lappend obstacles [list $x [lindex $row_ys $row_index] [expr {$x + $footprint_width}] \
        [expr {[lindex $row_ys $row_index] + $footprint_height}]]
}

# Grid
# Tiles of about spare_pitch divide the core evenly. A tile whose centre lies
# over free rows takes a group at the free footprint nearest that centre.
set spare_area 0.0
set core_width_dbu [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width_dbu / ($spare_pitch * $dbu)))}]
set tile_rows [expr {max(1, round($core_height_dbu / ($spare_pitch * $dbu)))}]
set grid_groups 0
for {set column 0} {$column < $columns} {incr column} {
    for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
        set x0 [expr {[$core xMin] + $column * $core_width_dbu / $columns}]
        set x1 [expr {[$core xMin] + ($column + 1) * $core_width_dbu / $columns}]
        set y0 [expr {[$core yMin] + $tile_row * $core_height_dbu / $tile_rows}]
        set y1 [expr {[$core yMin] + ($tile_row + 1) * $core_height_dbu / $tile_rows}]
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        if {![point_free $centre_x $centre_y]} {
            continue
        }
        set spot [find_spot $centre_x $centre_y [list $x0 $y0 $x1 $y1]]
        if {$spot eq {}} {
            continue
        }
        insert_spare_group spare_${column}_${tile_row} {*}$spot
        incr grid_groups
    }
}
puts [format "spares: %d of %d tiles of %.1f by %.1f um have their centre over free rows" $grid_groups [expr {$columns * $tile_rows}] \
    [expr {$core_width_dbu / double($columns * $dbu)}] [expr {$core_height_dbu / double($tile_rows * $dbu)}]]

# Unit groups, at the centre of each unit's cells as global placement left them
foreach unit $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set unit_cells 0
    foreach inst [$block getInsts] {
        if {![string match ${unit}\[./\]* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr unit_cells
    }
    if {$unit_cells == 0} {
        error "spares: no cell of $unit"
    }
    set centre_x [expr {round($sum_x / $unit_cells)}]
    set centre_y [expr {round($sum_y / $unit_cells)}]
    set reach [expr {round($spare_pitch * $dbu / 2)}]
    set spot [find_spot $centre_x $centre_y [list [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] \
        [expr {$centre_x + $reach}] [expr {$centre_y + $reach}]]]
    if {$spot eq {}} {
        error "spares: no free footprint within [expr {$spare_pitch / 2}] um of the centre of $unit"
    }
    set name spare_[regsub {^u_} [lindex [split $unit .] end] {}]
    insert_spare_group $name {*}$spot
    lassign $spot row_index x
    set distance [expr {hypot($x + $footprint_width / 2 - $centre_x, \
        [lindex $row_ys $row_index] + $footprint_height / 2 - $centre_y) / double($dbu)}]
    puts [format "spares: %s at (%.1f %.1f), %.1f um from the centre of %d cells of %s" $name \
        [expr {$x / double($dbu)}] [expr {[lindex $row_ys $row_index] / double($dbu)}] $distance $unit_cells $unit]
}

set spare_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts [format "spares: %d groups, %d cells, %.1f um2, footprint %.1f by %.1f um" \
    [expr {$grid_groups + [llength $spare_units]}] $spare_cells [expr {$spare_area / $dbu / $dbu}] \
    [expr {$footprint_width / double($dbu)}] [expr {$footprint_height / double($dbu)}]]

lassign [keep_spare_cells] kept_cells kept_nets
puts "spares: $kept_cells cells and $kept_nets tie nets kept from repair"
