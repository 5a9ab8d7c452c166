# ECO on the routed layout, sourced by the final stage ahead of the fill cells.
# Each edit lists the nets whose pins it changes in touched, so that their wires
# are rebuilt by the incremental route.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set touched {}

proc nets_of {inst_name} {
    set nets {}
    foreach iterm [[$::block findInst $inst_name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

global_route -start_incremental

# Pixel reset synchronizer, removal in shift
# In shift the synchronizer's flops take clk through the pixel clock mux, about
# 3.1 ns after the pad at slow, and rst_n reached their reset pins 0.72 ns too
# early for removal in release 1.0 (sign-off, shift, slow). Each delay cell ahead
# of both reset pins adds about 0.6 ns at slow and 0.3 ns at fast; the count is in
# the settings, and none is needed once hold repair in shift covers the pins.
set reset_pins [get_pins {u_core.u_clock_reset.u_pix_rst_sync.stage*/RESET_B}]
if {[llength $reset_pins] != 2} {
    error "eco: the pixel reset synchronizer has [llength $reset_pins] reset pins, not 2"
}
# Hold repair may have given each pin a buffer of its own; each net then gets its own chain
set reset_groups [dict create]
if {[llength $pixel_reset_delay_cells] > 0} {
    foreach pin $reset_pins {
        dict lappend reset_groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set group_index 0
dict for {net_name pins} $reset_groups {
    set prefix [expr {$group_index == 0 ? "" : "${group_index}_"}]
    lappend touched [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    for {set index 0} {$index < [llength $pixel_reset_delay_cells]} {incr index} {
        lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
        insert_buffer -buffer_cell [lindex $pixel_reset_delay_cells $index] -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78 * ($index / 2 + 1)}]] \
            -buffer_name pixel_reset_delay_$prefix$index -net_name pixel_reset_delayed_$prefix$index
        lappend touched [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    }
    incr group_index
}
puts "eco: [llength $pixel_reset_delay_cells] delay cells ahead of u_pix_rst_sync's reset pins, on [dict size $reset_groups] nets"

# Hold at fast
# Pins that the sign-off's extraction finds short of hold after the flow's own
# repair each get a delay cell ahead of them, as pin and cell in the settings
foreach {pin_name cell} $hold_delay_pins {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "eco: no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] \
        -buffer_name hold_delay -net_name hold_delayed
    lappend touched [$iterm getNet]
    puts "eco: $cell ahead of $pin_name"
}

# Setup at slow
# Cells of the routed layout resized where the sign-off's timing misses, as
# instance and cell. On the layout of runs/029 the Harris gradient's bit 25 fans
# out through a buf_1 and an or2_1 into the history sums, 0.053 ns short at 7.5 ns.
set setup_resizes {
    rebuffer9174 sg13g2_buf_4
    _43321_ sg13g2_or2_2
}
foreach {inst_name master} $setup_resizes {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    replace_cell [get_cells $inst_name] $master
    lappend touched {*}[nets_of $inst_name]
    puts "eco: $inst_name is now $master"
}

# Clock leaf delays on extracted wires
# The tree's balance works from placement estimates. flow/clock_leaf_delays.txt,
# written by scripts/clock_leaf_eco.tcl from a layout and its SPEF, makes each
# early leaf's driver smaller where it is a buffer, or puts a short chain of
# buffers ahead of it. Room for each new cell comes from the decaps nearest its
# driver. Releases 1.1 to 1.3 needed it for their 0.5 ns spread; the table is
# empty since the tree was built to a wider window.
set leaf_table [file join [file dirname [info script]] clock_leaf_delays.txt]
set eco_cells [dict keys $setup_resizes]
set rows_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]

# The origin of the row nearest a height
proc row_of {y} {
    return [expr {$::rows_bottom + round(($y - $::rows_bottom) / double($::rows_height)) * $::rows_height}]
}

# Row segments by height, as start, end, site width and orientation
set row_spans [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    dict lappend row_spans $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}

# The standard cells of each row as start, end, decap or not, and instance. The
# ECO's new and widened cells are left out: they get their places from make_room.
set row_cells {}
proc index_rows {} {
    set ::row_cells [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$inst getName] in $::eco_cells
            || [string match pixel_reset_delay_* [$inst getName]] || [string match hold_delay* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend ::row_cells $y [list $x [expr {$x + [$master getWidth]}] [string match sg13g2_decap_* [$master getName]] $inst]
    }
}

# Finds the nearest stretch of a row, in the row of y or up to six rows away,
# that holds only decaps and empty sites and is a cell's width long; takes out
# its decaps and returns its start, row and orientation, so that each new cell
# has a place of its own before legalisation
proc make_room {x y width} {
    if {$::row_cells eq {}} {
        index_rows
    }
    set best {}
    for {set offset -6} {$offset <= 6} {incr offset} {
        set row_y [expr {$y + $offset * $::rows_height}]
        if {![dict exists $::row_spans $row_y] || ![dict exists $::row_cells $row_y]} {
            continue
        }
        set cells [lsort -integer -index 0 [dict get $::row_cells $row_y]]
        foreach span [dict get $::row_spans $row_y] {
            lassign $span span_x0 span_x1 site orient
            set run_start $span_x0
            foreach cell [concat $cells [list [list $span_x1 $span_x1 0 {}]]] {
                lassign $cell cell_x0 cell_x1 decap
                if {$cell_x1 <= $span_x0 || $cell_x0 > $span_x1 || $decap} {
                    continue
                }
                set run_end [expr {min($cell_x0, $span_x1)}]
                if {$run_end - $run_start >= $width} {
                    set start [expr {$run_start + round((min(max($x - $width / 2, $run_start), $run_end - $width) - $run_start) / double($site)) * $site}]
                    if {$start + $width > $run_end} {
                        set start [expr {$start - $site}]
                    }
                    set cost [expr {abs($start + $width / 2 - $x) + 2 * abs($row_y - $y)}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $start $row_y $orient]
                    }
                }
                set run_start [expr {max($run_start, $cell_x1)}]
            }
        }
    }
    if {$best eq {}} {
        error "eco: no room for a cell of [expr {$width / double($::dbu)}] um near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
    }
    lassign $best cost start row_y orient
    set kept {}
    foreach cell [dict get $::row_cells $row_y] {
        lassign $cell cell_x0 cell_x1 decap inst
        if {$decap && $cell_x0 < $start + $width && $cell_x1 > $start} {
            odb::dbInst_destroy $inst
            incr ::decaps_removed
        } else {
            lappend kept $cell
        }
    }
    lappend kept [list $start [expr {$start + $width}] 0 {}]
    dict set ::row_cells $row_y $kept
    return [list $start $row_y $orient]
}

set decaps_removed 0
# Each cell that the edits above added or widened goes into the nearest stretch
# of decaps and empty sites that fits it
set widened {}
foreach inst [$block getInsts] {
    if {[string match pixel_reset_delay_* [$inst getName]] || [string match hold_delay* [$inst getName]]
        || [$inst getName] in [dict keys $setup_resizes]} {
        lappend widened $inst
    }
}
foreach inst $widened {
    lassign [$inst getLocation] x y
    lassign [make_room $x [row_of $y] [[$inst getMaster] getWidth]] place_x place_y place_orient
    $inst setLocation $place_x $place_y
    $inst setOrient $place_orient
    puts [format "eco: %s placed %.1f um from where it was inserted" [$inst getName] [expr {(abs($place_x - $x) + abs($place_y - $y)) / double($dbu)}]]
}
set leaf_cells 0
set leaf_rows 0
set leaf_resized 0
set table [open $leaf_table]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split [lindex [split $line ";"] 0] " "]
    set fields [lsearch -all -inline -not -exact $fields ""]
    set driver_name [lindex $fields 0]
    set chain [lrange $fields 1 end]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL" || [llength $chain] == 0} {
        error "eco: clock leaf table line not understood: $line"
    }
    set input [$driver findITerm [expr {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lappend touched [$input getNet]
    lassign [$driver getLocation] x y
    # The tree's cells are kept from repair; the chain joins them so
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    # A smaller driver in the same place: its pins move, so both its nets are
    # wired again. A chain may follow.
    if {[string index [lindex $chain 0] 0] eq "="} {
        set master [$db findMaster [string range [lindex $chain 0] 1 end]]
        if {$master eq "NULL"} {
            error "eco: clock leaf table line not understood: $line"
        }
        $driver swapMaster $master
        lappend touched {*}[nets_of $driver_name]
        incr leaf_resized
        set chain [lrange $chain 1 end]
        if {[llength $chain] == 0} {
            $driver setDoNotTouch $kept
            incr leaf_rows
            continue
        }
    }
    foreach cell $chain {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "eco: no cell $cell in the clock leaf table"
        }
        lassign [make_room $x $y [$master getWidth]] place_x place_y place_orient
        set name clock_leaf_$leaf_cells
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        $input connect $net
        $inst setLocation $place_x $place_y
        $inst setOrient $place_orient
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch $kept
        lappend eco_cells $name
        set input [$inst findITerm A]
        incr leaf_cells
    }
    $driver setDoNotTouch $kept
    incr leaf_rows
}
close $table
puts "eco: $leaf_rows clock leaves delayed, $leaf_resized drivers made smaller, $leaf_cells cells ahead of drivers; $decaps_removed decaps taken out"

# Only the ECO's own cells move in legalisation
# (insert_buffer numbers the names that it is given)
set free_cells [dict create]
foreach name $eco_cells {
    dict set free_cells $name 1
}
set locked {}
set free_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $free_cells [$inst getName]] || [string match pixel_reset_delay_* [$inst getName]]
        || [string match hold_delay* [$inst getName]]} {
        dict set free_places $inst [$inst getLocation]
    } else {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
connect_supplies
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {inst place} $free_places {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$moved > 10.0} {
        error [format "eco: %s moved %.1f um in legalisation" [$inst getName] $moved]
    }
}
check_placement -verbose

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/6_eco_drc.rpt -verbose 1
puts "eco: [llength [lsort -unique $touched]] nets touched"
