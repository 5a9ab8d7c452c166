# Power grid: core mesh and ring on the top metals, SRAM straps on Metal5,
# separate AVDD and AVSS straps for the monitor

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net AVDD -inst_pattern {^u_monitor$} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {^u_monitor$} -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The core grid and ring stay out of the analog corner, so TopMetal1 and
# TopMetal2 are blocked there while pdngen runs
lassign $analog_zone zone_x0 zone_y0 zone_x1 zone_y1
set zone_blockages {}
foreach layer {TopMetal1 TopMetal2} {
    lappend zone_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($zone_x0 * $dbu)}] [expr {round($zone_y0 * $dbu)}] \
        [expr {round($zone_x1 * $dbu)}] [expr {round($zone_y1 * $dbu)}]]
}

# Core grid
# Sizing: 120 mW at 1.2 V is 100 mA a rail, 23 nA/um2 over the core. A mesh fed
# from the ring drops about J L^2 / 8 times sheet resistance times pitch over
# width, 2.7 mV each for these TopMetal1 and TopMetal2 straps. The 50 um
# TopMetal1 pitch is for the Metal1 rails and their via stacks (20 ohm a cut).
# A 33,000-cell trial placement with 60 mW in the cells and 5 mW in each SRAM
# read 15 mV worst against the 30 mV limit, and 36 mV at a 100 um pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {5.0 5.0} \
    -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 100.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply bars. At a 24 um pitch every
# VDD!, VDDARRAY! and VSS! bar is crossed by a strap of its net in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach blockage $zone_blockages {
    odb::dbObstruction_destroy $blockage
}

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

# Draws one strap rectangle of a net
proc strap {net layer x0 y0 x1 y1} {
    if {[llength [$net getSWires]] == 0} {
        odb::dbSWire_create $net ROUTED
    }
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire [$::tech findLayer $layer] [microns $x0] [microns $y0] [microns $x1] [microns $y1] STRIPE
}

# Fills the overlap of two straps with a cut array; returns the number of cuts
proc via_array {net cut_layer x0 y0 x1 y1} {
    lassign [dict get {
        Via2    {Metal2 Metal3 0.19 0.29 0.05 0.05}
        Via3    {Metal3 Metal4 0.19 0.29 0.05 0.05}
        Via4    {Metal4 Metal5 0.19 0.29 0.05 0.05}
        TopVia1 {Metal5 TopMetal1 0.42 0.42 0.10 0.61}
        TopVia2 {TopMetal1 TopMetal2 0.90 1.06 0.50 0.55}
    } $cut_layer] bottom top cut space bottom_enclosure top_enclosure
    set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
    set columns [expr {int(($x1 - $x0 - 2 * $enclosure - $cut) / ($cut + $space)) + 1}]
    set rows [expr {int(($y1 - $y0 - 2 * $enclosure - $cut) / ($cut + $space)) + 1}]
    set params [odb::new_dbViaParams]
    $params setBottomLayer [$::tech findLayer $bottom]
    $params setCutLayer [$::tech findLayer $cut_layer]
    $params setTopLayer [$::tech findLayer $top]
    $params setXCutSize [microns $cut]
    $params setYCutSize [microns $cut]
    $params setXCutSpacing [microns $space]
    $params setYCutSpacing [microns $space]
    $params setXBottomEnclosure [microns $bottom_enclosure]
    $params setYBottomEnclosure [microns $bottom_enclosure]
    $params setXTopEnclosure [microns $top_enclosure]
    $params setYTopEnclosure [microns $top_enclosure]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set name analog_${cut_layer}_${columns}x${rows}
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $::block $name]
        $via setViaParams $params
    }
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire $via [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] STRIPE
    return [expr {$rows * $columns}]
}

# North and south pads
# pdngen joins only the west and east pads to the ring. On the other two sides
# every pad's VDD rail gets TopMetal2 straps onto the outer ring, dropped onto
# the rail through TopVia2, and its VSS rail a TopMetal1 strap across the VDD
# ring onto the inner one, in pieces that keep clear of the core's VDD straps.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
proc ring_segment {net side} {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set y0 [expr {[$shape yMin] / double($::dbu)}]
            set y1 [expr {[$shape yMax] / double($::dbu)}]
            set x0 [expr {[$shape xMin] / double($::dbu)}]
            set x1 [expr {[$shape xMax] / double($::dbu)}]
            if {$x1 - $x0 > ($::core_x1 - $::core_x0) / 2 &&
                (($side eq "south" && $y1 < $::core_y0) || ($side eq "north" && $y0 > $::core_y1))} {
                return [list $x0 $y0 $x1 $y1]
            }
        }
    }
    error "no $side ring segment on [$net getName]"
}

proc nearest_shape {inst pin layer side} {
    set best {}
    foreach pair [[$inst findITerm $pin] getGeometries] {
        lassign $pair shape_layer rect
        if {[$shape_layer getName] ne $layer} {
            continue
        }
        set box [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($::dbu)}}]
        if {$best eq {} || ($side eq "south" && [lindex $box 3] > [lindex $best 3]) ||
            ($side eq "north" && [lindex $box 1] < [lindex $best 1])} {
            set best $box
        }
    }
    return $best
}

# Core straps on TopMetal1 of both nets. The VSS pad straps keep 3 um from them:
# from VDD to avoid a short, from VSS to leave no notch narrower than the spacing.
set core_straps {}
foreach net [list $vdd $vss] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                lappend core_straps [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
            }
        }
    }
}

# Cut arrays that pdngen put where the core straps meet the ring. A pad strap's
# own array must keep clear of them, or the cuts of the two arrays collide.
set ring_cuts {}
foreach net [list $vdd $vss] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
                lappend ring_cuts [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / double($dbu)}}]
            }
        }
    }
}

# Splits a span along x around the ring's cut arrays that it meets in y
proc clear_of_ring_cuts {x0 x1 y0 y1} {
    set pieces [list [list $x0 $x1]]
    foreach cut $::ring_cuts {
        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
        if {$cut_y1 <= $y0 || $cut_y0 >= $y1} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece piece_x0 piece_x1
            if {$cut_x1 + 1.5 <= $piece_x0 || $cut_x0 - 1.5 >= $piece_x1} {
                lappend kept $piece
                continue
            }
            if {$cut_x0 - 1.5 - $piece_x0 >= 3.0} {
                lappend kept [list $piece_x0 [expr {$cut_x0 - 1.5}]]
            }
            if {$piece_x1 - $cut_x1 - 1.5 >= 3.0} {
                lappend kept [list [expr {$cut_x1 + 1.5}] $piece_x1]
            }
        }
        set pieces $kept
    }
    return $pieces
}

set pad_straps 0
foreach side {south north} {
    lassign [ring_segment $vdd $side] vdd_x0 vdd_y0 vdd_x1 vdd_y1
    lassign [ring_segment $vss $side] vss_x0 vss_y0 vss_x1 vss_y1
    if {($side eq "south" && $vdd_y1 > $vss_y0) || ($side eq "north" && $vdd_y0 < $vss_y1)} {
        error "the VDD ring is not the outer one on the $side side"
    }
    foreach pad $::env(IO_[string toupper $side]_PINS) {
        set inst [$block findInst $pad]
        lassign [nearest_shape $inst vdd TopMetal1 $side] x0 y0 x1 y1
        if {$x0 + 10.0 < $vdd_x0 || $x1 - 10.0 > $vdd_x1} {
            continue
        }
        set x0 [expr {$x0 + 10.0}]
        set x1 [expr {$x1 - 10.0}]
        set y0 [expr {$y0 + 1.0}]
        set y1 [expr {$y1 - 1.0}]
        # A VDD pad brings its own pin up to TopMetal2 and blocks the rest of that
        # layer, so its strap starts on that pin and needs no cuts inside the pad
        set top_pin [nearest_shape $inst vdd TopMetal2 $side]
        if {$top_pin ne {}} {
            set y0 [lindex $top_pin 1]
            set y1 [lindex $top_pin 3]
        }
        if {$top_pin eq {}} {
            strap $vdd TopMetal1 $x0 $y0 $x1 $y1
        }

        # TopMetal2 wider than 30 um needs slits (Slt.c.TM2), so the span is drawn
        # as straps of at most 30 um. The 5 um gap is the spacing of wide lines (TM2.bR).
        set strap_gap 5.0
        set strap_count [expr {int(ceil(($x1 - $x0 + $strap_gap) / (30.0 + $strap_gap)))}]
        set strap_width [expr {($x1 - $x0 - ($strap_count - 1) * $strap_gap) / $strap_count}]
        for {set index 0} {$index < $strap_count} {incr index} {
            set strap_x0 [expr {$x0 + $index * ($strap_width + $strap_gap)}]
            set strap_x1 [expr {$strap_x0 + $strap_width}]
            if {$side eq "south"} {
                strap $vdd TopMetal2 $strap_x0 $y0 $strap_x1 $vdd_y1
            } else {
                strap $vdd TopMetal2 $strap_x0 $vdd_y0 $strap_x1 $y1
            }
            if {$top_pin eq {}} {
                via_array $vdd TopVia2 $strap_x0 $y0 $strap_x1 $y1
            }
        }

        lassign [nearest_shape $inst vss TopMetal1 $side] x0 y0 x1 y1
        set y0 [expr {$y0 + 1.0}]
        set y1 [expr {$y1 - 1.0}]
        set pieces [list [list [expr {$x0 + 10.0}] [expr {$x1 - 10.0}]]]
        foreach core_strap $core_straps {
            lassign $core_strap strap_x0 strap_x1
            set kept {}
            foreach piece $pieces {
                lassign $piece piece_x0 piece_x1
                if {$strap_x1 + 3.0 <= $piece_x0 || $strap_x0 - 3.0 >= $piece_x1} {
                    lappend kept $piece
                    continue
                }
                if {$strap_x0 - 3.0 - $piece_x0 >= 10.0} {
                    lappend kept [list $piece_x0 [expr {$strap_x0 - 3.0}]]
                }
                if {$piece_x1 - $strap_x1 - 3.0 >= 10.0} {
                    lappend kept [list [expr {$strap_x1 + 3.0}] $piece_x1]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece piece_x0 piece_x1
            if {$side eq "south"} {
                strap $vss TopMetal1 $piece_x0 $y0 $piece_x1 $vss_y1
            } else {
                strap $vss TopMetal1 $piece_x0 $vss_y0 $piece_x1 $y1
            }
            foreach span [clear_of_ring_cuts $piece_x0 $piece_x1 $vss_y0 $vss_y1] {
                via_array $vss TopVia2 [lindex $span 0] $vss_y0 [lindex $span 1] $vss_y1
            }
        }
        incr pad_straps
    }
}
puts "pdn: $pad_straps north and south pads joined to the ring"

source [file dirname [info script]]/analog_straps.tcl
