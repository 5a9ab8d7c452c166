# Clock trees, run in openroad: the router's tree builder balanced every branch
# against the clock dividers and left clk with 3.7 to 5.9 ns of insertion delay

source [file dirname [info script]]/corners.tcl
load_def 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM clock pins
# They come off the clock before the tree is built, and are hung on it afterwards
# ahead of the registers, since the read path binds and the address path has slack.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clock_pins [list [$inst getName] $pin]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Pixel capture flops
# The placer leaves each one at its own pad, spread over 1.4 mm of the west strip
# and 0.8 ns apart on one net. They move into one cluster inside the core beside
# the pix_clk pad, so that their clock has next to no skew; the pads' wires to
# them are data, and the capture delay below pays for them.
lassign [pin_location [[$block findInst u_pad_pix_clk] findITerm p2c]] pad_x pad_y
set core [$block getCoreArea]
set cluster_x [expr {[microns [$core xMin]] + 10.0}]
set index 0
foreach pin [get_pins u_core.u_pixel_rx.capture_*/CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set x [expr {$cluster_x + ($index % 4) * 8.0}]
    set y [expr {$pad_y + ($index / 4 - 1) * 2 * 3.78}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
}

# The irq register drives its pad through the pad alone, whose 5 pF takes most of
# the output budget, so it stands at the pad
lassign [pin_location [[$block findInst u_pad_irq] findITerm c2p]] irq_x irq_y
set irq_register [$block findInst {u_core.u_regfile.irq$_DFF_PP0_}]
if {$irq_register eq "NULL"} {
    error "no irq register"
}
$irq_register setLocation [expr {round($irq_x * $dbu)}] [expr {[$core yMax] - round(10.0 * $dbu)}]
$irq_register setPlacementStatus PLACED
detailed_placement

# Trees
estimate_parasitics -placement
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
    -buf_list $::env(CTS_BUF_LIST)
clock_tree_synthesis -sink_clustering_enable -balance_levels -apply_ndr none
repair_clock_nets

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register tree of clk at slow, rising edges only
set register_arrivals {}
set half_core_period [expr {[get_property [get_clocks clk] period] / 2.0}]
foreach pin [get_pins -of_objects [all_registers -rise_clock clk -cells] -filter "is_register_clock"] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value < $half_core_period} {
        lappend register_arrivals $value
    }
}
set register_mean [mean $register_arrivals]
puts [format "cts: clk registers %d, arrival %.3f to %.3f, mean %.3f" [llength $register_arrivals] \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $register_mean]

# Buffers of the ungated tree of clk, found from the pad through buffers alone
set ungated {}
set queue [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend ungated $inst
                lappend queue $output
            }
        }
    }
}

# Tree nets with room for one more load, and the arrival at their drivers
set tree_nets {}
foreach inst $ungated {
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
    }
    set value [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$value eq "" || $value >= $half_core_period} {
        continue
    }
    lappend tree_nets [list $net $value {*}[pin_location $output]]
}

# Each SRAM gets a buffer of its own on the tree net that brings its clock the
# lead ahead of the registers; the nearest net within 0.1 ns of that wins
set hang_buffer sg13g2_buf_4
set hang_delay 0.15
set target [expr {$register_mean - $sram_clock_lead - $hang_delay}]
set hung {}
foreach inst_name [lsort -unique [lmap entry $sram_clock_pins {lindex $entry 0}]] {
    set inst [$block findInst $inst_name]
    set pins [lmap entry [lsearch -all -inline -index 0 $sram_clock_pins $inst_name] {lindex $entry 1}]
    lassign [pin_location [$inst findITerm [lindex $pins 0]]] pin_x pin_y
    set best {}
    set best_cost {}
    foreach entry $tree_nets {
        lassign $entry net net_arrival net_x net_y
        set distance [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]
        set cost [expr {max(abs($net_arrival - $target) - 0.1, 0.0) * 10000.0 + $distance}]
        if {$best eq {} || $cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    lassign $best net net_arrival
    set name [string map {. _} $inst_name]
    set buffer [odb::dbInst_create $block [$db findMaster $hang_buffer] ${name}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $clock_net
    foreach pin $pins {
        [$inst findITerm $pin] connect $clock_net
    }
    # Just outside the halo on the pin side
    set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y + $side * 22.0) * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend hung [list $inst_name [lindex $pins 0] [$net getName]]
}
connect_supplies

# Pixel capture delay
# A chain of delay cells right behind the inverter that turns the falling edge of
# pix_clk into the capture flops' clock, grown until their insertion delay is reached
set capture_pins [get_pins u_core.u_pixel_rx.capture_*/CLK]
set half_pixel_period [expr {[get_property [get_clocks pix_clk] period] / 2.0}]
proc capture_latency {} {
    estimate_parasitics -placement
    return [mean [lmap pin $::capture_pins {expr {[get_property $pin arrival_max_rise] - $::half_pixel_period}}]]
}

set iterm [sta::sta_to_db_pin [lindex $capture_pins 0]]
while {1} {
    set capture_root [$iterm getNet]
    set driver {}
    foreach candidate [$capture_root getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
        break
    }
    if {![string match sg13g2_buf_* $cell]} {
        error "the pixel capture clock has no inverter ahead of its tree: $cell"
    }
    set iterm [[$driver getInst] findITerm A]
}
set driver_inst [$driver getInst]
lassign [$driver_inst getLocation] driver_x driver_y

set latency [capture_latency]
puts [format "cts: pixel capture insertion %.3f before delay cells" $latency]
set delay_master [$db findMaster $capture_delay_cell]
set delay_cells {}
while {$latency < $capture_clock_latency - 0.25 && [llength $delay_cells] < 8} {
    set index [llength $delay_cells]
    set cell [odb::dbInst_create $block $delay_master pixel_capture_delay_$index]
    set net [odb::dbNet_create $block pixel_capture_clock_$index]
    $net setSigType CLOCK
    foreach load [$capture_root getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
        }
    }
    [$cell findITerm A] connect $capture_root
    [$cell findITerm X] connect $net
    $cell setLocation $driver_x $driver_y
    $cell setPlacementStatus PLACED
    lappend delay_cells $cell
    set latency [capture_latency]
}
connect_supplies
puts [format "cts: pixel capture insertion %.3f with %d delay cells" $latency [llength $delay_cells]]

detailed_placement
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry inst_name pin net_name
    puts [format "cts: %-45s on %-24s lead %.3f" $inst_name $net_name \
        [expr {$register_mean - [get_property [get_pins $inst_name/$pin] arrival_max_rise]}]]
}
report_clock_latency -clock {clk pix_clk}

write_def $::env(RESULTS_DIR)/4_cts_tree.def
