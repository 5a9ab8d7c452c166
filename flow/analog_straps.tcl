# Monitor supplies on straps of their own, from the analog pads to its TopMetal1 pins

set strap_width 10.0
set landing_length 12.0
# The pad cell's own Via2 array reaches 0.05 um below its top edge, and the
# landing's cut arrays start 0.5 um above that edge: an array of more than three
# rows and columns keeps 0.29 um to other cuts (V2.b1), any cut 0.22 um (V2.b)
set landing_cut_gap 0.5

set avdd [$block findNet AVDD]
set avss [$block findNet AVSS]
$avdd setSpecial
$avss setSpecial

# A TopMetal2 bus for each rail in the gap between the pad ring and the core
# joins the landings of its two pads
set avss_bus_y0 [expr {[lindex $analog_zone 1] + 1.0}]
set avss_bus_y1 [expr {$avss_bus_y0 + $strap_width}]
set avdd_bus_y0 [expr {$avss_bus_y1 + 6.0}]
set avdd_bus_y1 [expr {$avdd_bus_y0 + $strap_width}]

# Inside the keep-out, AVDD rises on the west flank and AVSS on the east one, and
# a TopMetal2 band for each rail runs over the north side to a stub on its pin
set west_x1 [expr {$monitor_x0 - 7.5}]
set west_x0 [expr {$west_x1 - $strap_width}]
set east_x0 [expr {$monitor_x1 + 7.5}]
set east_x1 [expr {$east_x0 + $strap_width}]
set avdd_band_y0 [expr {$monitor_y1 + 5.0}]
set avdd_band_y1 [expr {$avdd_band_y0 + $strap_width}]
set avss_band_y0 [expr {$avdd_band_y1 + 5.0}]
set avss_band_y1 [expr {$avss_band_y0 + $strap_width}]

# Landings on the pad pins
set landing_cuts {}
foreach pad {u_pad_avss_0 u_pad_avdd_0 u_pad_avdd_1 u_pad_avss_1} {
    lassign [dict get $analog_pins $pad] x0 y0 x1 y1
    set net [expr {[string match *avdd* $pad] ? $avdd : $avss}]
    set top [expr {$y1 + $landing_length}]
    strap $net Metal2 $x0 $y0 $x1 $top
    foreach layer {Metal3 Metal4 Metal5} {
        strap $net $layer $x0 $y1 $x1 $top
    }
    set stack_top [expr {$net eq $avdd ? $avdd_bus_y1 : $top}]
    strap $net TopMetal1 $x0 $y1 $x1 $stack_top
    set cuts {}
    foreach cut_layer {Via2 Via3 Via4 TopVia1} {
        lappend cuts $cut_layer [via_array $net $cut_layer $x0 [expr {$y1 + $landing_cut_gap}] $x1 $top]
    }
    if {$net eq $avdd} {
        via_array $net TopVia2 $x0 $avdd_bus_y0 $x1 $avdd_bus_y1
    } else {
        via_array $net TopVia2 $x0 $avss_bus_y0 $x1 $avss_bus_y1
    }
    dict set landing_cuts $pad $cuts
    puts "analog: $pad landing cuts $cuts"
}

# Supply pins of the monitor on TopMetal1
set monitor [$block findInst u_monitor]
foreach pin {AVDD AVSS} {
    set box {}
    foreach pair [[$monitor findITerm $pin] getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] eq "TopMetal1"} {
            set box [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]
        }
    }
    if {$box eq {}} {
        error "u_monitor/$pin has no TopMetal1 shape"
    }
    set monitor_pin($pin) $box
}

# AVDD: bus, west flank, north band and stub
lassign $monitor_pin(AVDD) pin_x0 pin_y0 pin_x1 pin_y1
set avdd_east [lindex [dict get $analog_pins u_pad_avdd_1] 2]
strap $avdd TopMetal2 $west_x0 $avdd_bus_y0 $avdd_east $avdd_bus_y1
strap $avdd TopMetal1 $west_x0 $avdd_bus_y0 $west_x1 $avdd_band_y1
via_array $avdd TopVia2 $west_x0 $avdd_bus_y0 $west_x1 $avdd_bus_y1
strap $avdd TopMetal2 $west_x0 $avdd_band_y0 $pin_x1 $avdd_band_y1
via_array $avdd TopVia2 $west_x0 $avdd_band_y0 $west_x1 $avdd_band_y1
strap $avdd TopMetal1 $pin_x0 $pin_y0 $pin_x1 $avdd_band_y1
via_array $avdd TopVia2 $pin_x0 $avdd_band_y0 $pin_x1 $avdd_band_y1

# AVSS: bus, east flank, north band and stub
lassign $monitor_pin(AVSS) pin_x0 pin_y0 pin_x1 pin_y1
set avss_west [lindex [dict get $analog_pins u_pad_avss_0] 0]
set avss_east [expr {max([lindex [dict get $analog_pins u_pad_avss_1] 2], $east_x1)}]
strap $avss TopMetal2 $avss_west $avss_bus_y0 $avss_east $avss_bus_y1
strap $avss TopMetal1 $east_x0 $avss_bus_y0 $east_x1 $avss_band_y1
# Where the flank lands on the pad's own landing, that landing's cuts serve it
lassign [dict get $analog_pins u_pad_avss_1] landing_x0 landing_y0 landing_x1 landing_y1
if {$east_x1 + 1.5 <= $landing_x0 || $east_x0 - 1.5 >= $landing_x1} {
    via_array $avss TopVia2 $east_x0 $avss_bus_y0 $east_x1 $avss_bus_y1
}
strap $avss TopMetal2 $pin_x0 $avss_band_y0 $east_x1 $avss_band_y1
via_array $avss TopVia2 $east_x0 $avss_band_y0 $east_x1 $avss_band_y1
strap $avss TopMetal1 $pin_x0 $pin_y0 $pin_x1 $avss_band_y1
via_array $avss TopVia2 $pin_x0 $avss_band_y0 $pin_x1 $avss_band_y1

# Rail resistance from the farther pad, straps and cut arrays in series
proc sheet {layer length} {
    return [expr {[dict get {TopMetal1 0.021 TopMetal2 0.0145} $layer] * $length / $::strap_width}]
}
set stack_ohms [expr {20.0 / [dict get [dict get $landing_cuts u_pad_avdd_0] Via2] * 3 + 4.0 / [dict get [dict get $landing_cuts u_pad_avdd_0] TopVia1]}]
set avdd_ohms [expr {$stack_ohms + [sheet TopMetal2 [expr {$avdd_east - $west_x0}]] \
    + [sheet TopMetal1 [expr {$avdd_band_y1 - $avdd_bus_y0}]] \
    + [sheet TopMetal2 [expr {$pin_x1 - $west_x0}]] + [sheet TopMetal1 [expr {$avdd_band_y1 - $pin_y0}]]}]
set avss_ohms [expr {$stack_ohms + [sheet TopMetal2 [expr {$avss_east - $avss_west}]] \
    + [sheet TopMetal1 [expr {$avss_band_y1 - $avss_bus_y0}]] \
    + [sheet TopMetal2 [expr {$east_x1 - $pin_x0}]] + [sheet TopMetal1 [expr {$avss_band_y1 - $pin_y0}]]}]
puts [format "analog: AVDD %.2f ohm, AVSS %.2f ohm from the farther pad, %.1f mV at 3 mA" \
    $avdd_ohms $avss_ohms [expr {3.0 * max($avdd_ohms, $avss_ohms)}]]
