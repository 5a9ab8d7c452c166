# Macro placement from the table in the settings, sizes from the database

set dbu [$block getDbUnitsPerMicron]
set channel_x0 [lindex $central_channel 0]
set channel_x1 [lindex $central_channel 1]

# Rows whose pins face north sit on the floor of their box, the others hang
# from its roof. Two macros of a row stand either side of the central channel.
foreach {pattern orient pin_side box} $macro_table {
    set insts {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend insts $inst
        }
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    if {[llength $insts] == 0} {
        error "no instance matches the macro pattern $pattern"
    }
    lassign $box box_x0 box_y0 box_x1 box_y1
    set master [[lindex $insts 0] getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    if {$pin_side eq "north"} {
        set y [expr {round($box_y0 / $row_height) * $row_height}]
    } else {
        set y [expr {floor(($box_y1 - $height) / $row_height) * $row_height}]
    }
    if {[llength $insts] == 2} {
        set xs [list [expr {floor(($channel_x0 - $width) / $site_width) * $site_width}] \
                     [expr {ceil($channel_x1 / $site_width) * $site_width}]]
    } else {
        set xs [list [expr {round($box_x0 / $site_width) * $site_width}]]
    }

    foreach inst $insts x $xs {
        $inst setOrient $orient
        $inst setLocation [expr {round(($core_x0 + $x) * $dbu)}] [expr {round(($core_y0 + $y) * $dbu)}]
        $inst setPlacementStatus FIRM
        set placed [$inst getBBox]
        puts [format "macro %-45s %s %9.2f %9.2f  core %8.2f %8.2f" [$inst getName] $orient \
            [expr {double([$placed xMin]) / $dbu}] [expr {double([$placed yMin]) / $dbu}] $x $y]
    }
}

# Analog corner: the monitor with its keep-out, reaching down to the analog
# pads' landings and east to the pad ring, so that no row is cut off from the grid
set monitor_box [[$block findInst u_monitor] getBBox]
set monitor_x0 [expr {double([$monitor_box xMin]) / $dbu}]
set monitor_y0 [expr {double([$monitor_box yMin]) / $dbu}]
set monitor_x1 [expr {double([$monitor_box xMax]) / $dbu}]
set monitor_y1 [expr {double([$monitor_box yMax]) / $dbu}]
set analog_pins {}
foreach pad {u_pad_avss_0 u_pad_avdd_0 u_pad_avdd_1 u_pad_avss_1} {
    set landing {}
    foreach pair [[[$block findInst $pad] findITerm pad] getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] eq "Metal2" && ($landing eq {} || [$rect yMax] > [lindex $landing 3])} {
            set landing [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    dict set analog_pins $pad [lmap value $landing {expr {double($value) / $dbu}}]
}
set analog_zone [list \
    [expr {min($monitor_x0 - $monitor_keepout, [lindex [dict get $analog_pins u_pad_avss_0] 0]) - 5.0}] \
    [lindex [dict get $analog_pins u_pad_avss_0] 3] \
    [expr {$die_x1 - $row_start}] \
    [expr {$monitor_y1 + 35.0}]]

# Halos as placement blockages
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_monitor"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu) - $halo, $core_x0)}]
    set y0 [expr {max([$box yMin] / double($dbu) - $halo, $core_y0)}]
    set x1 [expr {min([$box xMax] / double($dbu) + $halo, $core_x1)}]
    set y1 [expr {min([$box yMax] / double($dbu) + $halo, $core_y1)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
lassign $analog_zone x0 y0 x1 y1
create_blockage -region [list [expr {max($x0, $core_x0)}] $core_y0 [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
cut_rows -halo_width_x $halo -halo_width_y $halo

# Routing blockage over the monitor. The top 2 um stay open for its signal pins,
# and TopMetal1 stops under its supply pins, where the analog straps land.
set box $monitor_box
set tech [ord::get_db_tech]
set supply_floor [$box yMax]
foreach iterm [[$block findInst u_monitor] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        foreach pair [$iterm getGeometries] {
            set supply_floor [expr {min($supply_floor, [[lindex $pair 1] yMin])}]
        }
    }
}
set pin_strip [expr {2 * $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set top [expr {[$box yMax] - $pin_strip}]
    if {$layer eq "TopMetal1"} {
        set top [expr {$supply_floor - $pin_strip}]
    } elseif {$layer eq "TopMetal2"} {
        set top [$box yMax]
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] $top
}
