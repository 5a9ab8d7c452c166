# Clock tree balance, run in openroad on the built trees: delay cells on early
# leaves, the SRAM clock pins and the pixel capture delay

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_def 4_0_tree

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

# SRAM clock pins, left open by the tree stage
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend sram_clock_pins [list [$inst getName] $pin]
        }
    }
}
if {[llength $sram_clock_pins] == 0} {
    error "no open SRAM clock pin to hang on the tree"
}

# The read-data registers of an SRAM: the flops whose D pin its DOUT pins drive,
# by their clock pins
set sram_groups [dict create]
proc read_register_clock_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![regexp {^[AB]_DOUT\[[0-9]+\]$} [get_property $pin lib_pin_name]]} {
            continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[string match sg13g2_*df* [get_property $load_cell ref_name]] && [get_property $load lib_pin_name] eq "D"} {
                lappend pins {*}[get_pins -of_objects $load_cell -filter "is_register_clock"]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no read register behind [$inst getName]"
    }
    return [lsort -unique $pins]
}

estimate_parasitics -placement

# Balance
# The registers of clk and of pix_clk are balanced leaf net by leaf net: a leaf
# whose registers see their active edge early gets delay cells ahead of its
# driver, until it is within the tolerance of the latest leaf. The pixel capture
# cluster keeps its own deliberate delay and is left out.
# Inversions between a clock pin and the clock's source, through the tree's
# buffers, inverters, delay cells and gates
proc clock_inversions {iterm} {
    set inversions 0
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            incr inversions
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $cell]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $inversions
}

# Arrival of the active edge at each register clock pin of a clock, by leaf net.
# Every flop takes the rising edge at its own pin, so a pin behind an odd number
# of inversions works on the clock's falling edge.
proc leaf_arrivals {clock skip_pattern} {
    set period [get_property [get_clocks $clock] period]
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[get_full_name [get_property $pin clocks]] ne $clock
            || [string match $skip_pattern [[$iterm getInst] getName]]
            || [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]
            || [string match sg13g2_dll* [[[$iterm getInst] getMaster] getName]]
            || [dict exists $::early_pin_names [get_full_name $pin]]} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {$value eq ""} {
            continue
        }
        if {[clock_inversions $iterm] % 2} {
            set value [expr {$value - $period / 2.0}]
        }
        dict lappend leaves [[$iterm getNet] getName] [list $value $iterm]
    }
    return $leaves
}

# Delay cells that make up a deficit, from the longest, each counted at a little
# more than its delay at slow into one leaf, so that a leaf falls short of its
# target rather than past it and the next pass trims it
proc delay_chain {deficit} {
    set chain {}
    foreach {cell delay} $::balance_cells_by_delay {
        while {$deficit >= $delay} {
            lappend chain $cell
            set deficit [expr {$deficit - $delay}]
        }
    }
    return $chain
}

# Puts a delay cell ahead of a leaf's registers: ahead of its driver when that
# clocks nothing else, otherwise between the leaf net and its registers alone, so
# that gates and buffers hanging on the same net keep their timing
set balance_cells 0
proc delay_leaf {net iterms cell} {
    set driver {}
    set loads {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        } elseif {[$candidate isInputSignal]} {
            lappend loads $candidate
        }
    }
    set delay [odb::dbInst_create $::block [$::db findMaster $cell] clock_balance_$::balance_cells]
    set delay_net [odb::dbNet_create $::block clock_balance_${::balance_cells}_clock]
    $delay_net setSigType CLOCK
    incr ::balance_cells
    set driver_inst [expr {$driver eq {} ? {} : [$driver getInst]}]
    if {$driver_inst ne {} && [llength $loads] == [llength $iterms]} {
        set input [$driver_inst findITerm [expr {[string match sg13g2_*lgcp_* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $delay_net
        [$delay findITerm X] connect $delay_net
        lassign [$driver_inst getLocation] x y
    } else {
        # Registers split off their net get a buffer of their own, which keeps
        # their clock slew, and a delay cell goes ahead of that buffer
        odb::dbInst_destroy $delay
        set delay [odb::dbInst_create $::block [$::db findMaster $::balance_leaf_buffer] clock_balance_$::balance_cells]
        incr ::balance_cells
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delay_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $delay_net
        }
        set x [expr {round([mean [lmap iterm $iterms {lindex [pin_location $iterm] 0}]] * $::dbu)}]
        set y [expr {round([mean [lmap iterm $iterms {lindex [pin_location $iterm] 1}]] * $::dbu)}]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        if {$cell ne $::balance_leaf_buffer} {
            delay_leaf $delay_net $iterms $cell
        }
        return
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
}

# Nets of the ungated tree of clk, found from the pad through buffers alone,
# that have room for one more load, with the arrival at their drivers
proc tree_nets_with_room {} {
    set nets {}
    set ::tree_net_names [dict create]
    set queue [list [[[$::block findInst u_pad_clk] findITerm p2c] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            set output_net [$output getNet]
            if {$output_net eq "NULL"} {
                continue
            }
            lappend queue $output_net
            dict set ::tree_net_names [$output_net getName] 1
            if {[llength [$output_net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            set value [get_property [get_pins [$inst getName]/X] arrival_max_rise]
            if {$value ne "" && $value < $::half_core_period} {
                lappend nets [list $output_net $value {*}[pin_location $output]]
            }
        }
    }
    return $nets
}
set half_core_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# A group of clock pins at x y hangs on a tree net near it whose arrival, with
# the wire to the group, is no later than the target, through a buffer of its own
# beside the net's driver; delay cells ahead of that buffer then bring the group
# to the target
set hang_buffer sg13g2_buf_8
set hang_delay 0.15
set hang_wire_delay 0.0004
set hang_reach 250.0
set hang_groups {}
proc hang_pins {name iterms pins target x y {earliest 0}} {
    set best {}
    set best_cost {}
    set first {}
    set first_reached {}
    foreach entry $::hang_nets {
        lassign $entry net net_arrival net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set reached [expr {$net_arrival + $::hang_wire_delay * $distance}]
        if {[llength [$net getITerms]] <= $::env(CTS_CLUSTER_SIZE) && ($first eq {} || $reached < $first_reached)} {
            set first $entry
            set first_reached $reached
        }
        if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) || $reached > $target + 0.05} {
            continue
        }
        set cost [expr {$distance + 300.0 * ($target - $reached)}]
        if {$best eq {} || $cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    if {$best eq {} && $earliest} {
        set best $first
    }
    if {$best eq {}} {
        return {}
    }
    set net [lindex $best 0]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::hang_buffer] ${name}_clock_buffer]
    set clock_net [odb::dbNet_create $::block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $clock_net
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $clock_net
    }
    lassign $best net net_arrival net_x net_y
    $buffer setLocation [expr {round($net_x * $::dbu)}] [expr {round($net_y * $::dbu)}]
    $buffer setPlacementStatus PLACED

    # A far group of register clock pins gets a second buffer beside it, which
    # restores the edge after the long wire
    set registers [llength [lsearch -all -not -glob [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] sg13g2_mux2*]]
    if {$registers > 0 && abs($net_x - $x) + abs($net_y - $y) > $::hang_reach} {
        set near [odb::dbInst_create $::block [$::db findMaster $::balance_leaf_buffer] ${name}_clock_buffer_near]
        set near_net [odb::dbNet_create $::block ${name}_clock_near]
        $near_net setSigType CLOCK
        [$near findITerm A] connect $clock_net
        [$near findITerm X] connect $near_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $near_net
        }
        $near setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $near setPlacementStatus PLACED
        set clock_net $near_net
    }
    lappend ::hang_groups [list $name $clock_net $iterms $pins [expr {$target + $::hang_delay}]]
    return [$net getName]
}

# Late leaves
# A leaf later than the target by more than the tolerance is pulled in: the cell
# where its branch leaves the ungated tree hangs on an earlier tree net. Branches
# behind an inverter keep it, so that their edge stays the same.
proc pull_in {net_name excess} {
    set net [$::block findNet $net_name]
    for {set level 0} {$level < 16} {incr level} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            return 0
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $cell]} {
            set input [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set input [$inst findITerm A]
        } else {
            return 0
        }
        set parent [$input getNet]
        if {$parent eq "NULL"} {
            return 0
        }
        set parent_driver {}
        foreach candidate [$parent getITerms] {
            if {[$candidate isOutputSignal]} {
                set parent_driver $candidate
            }
        }
        if {[dict exists $::tree_net_names [$parent getName]]} {
            break
        }
        if {$parent_driver eq {} || [string match sg13g2_IOPad* [[[$parent_driver getInst] getMaster] getName]]} {
            return 0
        }
        set net $parent
    }
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    lassign [pin_location $input] x y
    if {[hang_pins pull_in_$::pulled [list $input] [list $pin] [expr {$arrival - $excess - $::hang_delay}] $x $y] eq {}} {
        return 0
    }
    set ::hang_groups [lrange $::hang_groups 0 end-1]
    incr ::pulled
    return 1
}
set pulled 0

# Leaves are pulled in from this far past the target, and raised from the
# balance tolerance under it, so that the window stays narrow on the late side
set pull_in_margin 0.05

# Clock pins behind a test clock mux that take their clock straight from the
# mux's output, ahead of that clock's own tree (settings)
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

foreach pattern $root_clock_pins {
    foreach pin [get_pins $pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [driver_of [$iterm getNet]]
        if {$driver eq {} || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            error "$pattern is not clocked through an inverter"
        }
        set input [[$driver getInst] findITerm A]
        set root [$input getNet]
        for {set level 0} {$level < 16} {incr level} {
            set up [driver_of $root]
            if {$up eq {}} {
                error "no clock mux ahead of $pattern"
            }
            set cell [[[$up getInst] getMaster] getName]
            if {[string match sg13g2_mux2* $cell]} {
                break
            }
            if {![string match sg13g2_buf_* $cell]} {
                error "[$up getInst] ahead of $pattern is no tree buffer"
            }
            set root [[[$up getInst] findITerm A] getNet]
        }
        $input disconnect
        $input connect $root
        puts "cts: [get_full_name $pin] takes its inverter's clock from [$root getName]"
    }
}

# Full names of the early clock pins of the settings
set early_pin_names [dict create]
foreach {pattern lead} $early_clock_pins {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "no clock pin matches $pattern"
    }
    foreach pin $pins {
        dict set early_pin_names [get_full_name $pin] $lead
    }
}

# Monitor interface: the monitor_ctl registers on the falling edge of mon_clk
proc monitor_interface_arrivals {} {
    set period [get_property [get_clocks mon_clk] period]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock mon_clk -cells] -filter "is_register_clock"] {
        if {[clock_inversions [sta::sta_to_db_pin $pin]] % 2} {
            lappend arrivals [expr {[get_property $pin arrival_max_rise] - $period / 2.0}]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register of the monitor interface"
    }
    return $arrivals
}

# The net above a tree net, through a buffer, a delay cell or a clock gate
proc tree_parent {net_name} {
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set input [$inst findITerm A]
        } else {
            return {}
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        return [[$input getNet] getName]
    }
    return {}
}

set shared_cells 0
foreach {clock skip_pattern} {clk {} pix_clk u_core.u_pixel_rx.capture_*} {
    for {set pass 0} {$pass < 6} {incr pass} {
        estimate_parasitics -placement
        set leaves [leaf_arrivals $clock $skip_pattern]
        set means [dict map {net entries} $leaves {mean [lmap entry $entries {lindex $entry 0}]}]
        if {$pass == 0} {
            set ordered [lsort -real [dict values $means]]
            set target [lindex $ordered [expr {[llength $ordered] * $balance_percentile / 100}]]
            set hang_nets [tree_nets_with_room]
            set late 0
            dict for {net_name value} $means {
                if {$value > $target + $pull_in_margin && $clock eq "clk"} {
                    incr late [pull_in $net_name [expr {$value - $target}]]
                }
            }
            set later [llength [lmap value [dict values $means] {expr {$value > $target + $pull_in_margin ? 1 : [continue]}}]]
            puts [format "cts: %s target %.3f, %d of %d late leaves pulled in" $clock $target $late $later]
            if {$clock eq "clk"} {
            # Each SRAM gets a buffer of its own that brings its clock the lead ahead of
            # the registers' target
            set hung {}
            foreach inst_name [lsort -unique [lmap entry $sram_clock_pins {lindex $entry 0}]] {
                set inst [$block findInst $inst_name]
                set iterms [lmap entry [lsearch -all -inline -index 0 $sram_clock_pins $inst_name] {$inst findITerm [lindex $entry 1]}]
                lassign [pin_location [lindex $iterms 0]] pin_x pin_y
                set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
                set pins [lmap entry [lsearch -all -inline -index 0 $sram_clock_pins $inst_name] {get_pins $inst_name/[lindex $entry 1]}]
                # Hung early by the balance tolerance, then delayed to its lead
                set net_name [hang_pins [string map {. _} $inst_name] $iterms $pins \
                    [expr {$target - $sram_clock_lead - $balance_tolerance - $hang_delay}] \
                    $pin_x [expr {$pin_y + $side * 22.0}]]
                dict set sram_groups [string map {. _} $inst_name] [read_register_clock_pins $inst]
                if {$net_name eq {}} {
                    error "no tree net has room for $inst_name"
                }
                lappend hung [list $inst_name [[[lindex $iterms 0] getMTerm] getName] $net_name]
            }

            # Clock pins that take their edge early on purpose (settings)
            set early 0
            foreach {pattern lead} $early_clock_pins {
                set pins [get_pins $pattern]
                set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
                # A pin behind an inverter keeps it: the first inverter above the pin
                # hangs in its place, with the tree below it, so that the register
                # still works on the falling edge
                if {[llength $iterms] == 1 && [clock_inversions [lindex $iterms 0]] % 2} {
                    set net [[lindex $iterms 0] getNet]
                    for {set level 0} {$level < 16} {incr level} {
                        set driver [driver_of $net]
                        set cell [expr {$driver eq {} ? "" : [[[$driver getInst] getMaster] getName]}]
                        if {[string match sg13g2_inv_* $cell]} {
                            break
                        }
                        if {![string match sg13g2_buf_* $cell]} {
                            error "no inverter ahead of $pattern"
                        }
                        set net [[[$driver getInst] findITerm A] getNet]
                    }
                    set iterms [list [[$driver getInst] findITerm A]]
                    set pins [list [get_pins [[$driver getInst] getName]/A]]
                    puts "cts: $pattern hangs by its inverter [[$driver getInst] getName]"
                }
                set x [mean [lmap iterm $iterms {lindex [pin_location $iterm] 0}]]
                set y [mean [lmap iterm $iterms {lindex [pin_location $iterm] 1}]]
                set tree_nets $hang_nets
                if {$pattern in $pad_clock_pins} {
                    set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
                    set hang_nets [list [list [$pad_pin getNet] [get_property [get_pins u_pad_clk/p2c] arrival_max_rise] {*}[pin_location $pad_pin]]]
                }
                set net_name [hang_pins early_$early $iterms $pins [expr {$target - $lead - $hang_delay}] $x $y 1]
                set hang_nets $tree_nets
                if {$net_name eq {}} {
                    error "no tree net has room for $pattern"
                }
                puts "cts: [llength $pins] pins of $pattern hung on $net_name, $lead ns ahead of the target"
                incr early
            }

            connect_supplies
            }
            connect_supplies
            estimate_parasitics -placement
            set leaves [leaf_arrivals $clock $skip_pattern]
            set means [dict map {net entries} $leaves {mean [lmap entry $entries {lindex $entry 0}]}]
        }
        set added 0

        # Shared delay
        # Where every leaf under a tree net arrives early by the tolerance or
        # more, the delay that the least early of them needs goes once ahead of
        # that net's driver, at the highest such net, and the rest is made up
        # leaf by leaf in the next pass. A delay cell's slow edge makes the cell
        # behind it slower too, so the shared chain stops a margin short. A net
        # that also clocks a pin outside the balanced leaves (an SRAM, an early
        # pin, a capture flop) is never delayed, nor is any net above it.
        set up [dict create]
        set need [dict create]
        dict for {net_name value} $means {
            set deficit [expr {$target - $value}]
            set name $net_name
            while {1} {
                if {![dict exists $need $name] || [dict get $need $name] > $deficit} {
                    dict set need $name $deficit
                }
                set parent [tree_parent $name]
                if {$parent eq {}} {
                    break
                }
                dict set up $name $parent
                set name $parent
            }
        }
        set children [dict create]
        dict for {child parent} $up {
            dict lappend children $parent $child
        }
        set bad [dict create]
        foreach name [dict keys $need] {
            set count [llength [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            set known [expr {[dict exists $children $name] ? [llength [dict get $children $name]] : 0}]
            if {[dict exists $leaves $name]} {
                incr known [llength [dict get $leaves $name]]
            }
            if {$count != $known} {
                for {set n $name} {$n ne {} && ![dict exists $bad $n]} {set n [expr {[dict exists $up $n] ? [dict get $up $n] : {}}]} {
                    dict set bad $n 1
                }
            }
        }
        # Leaves of clk may arrive up to the spread window early; only those
        # earlier still are delayed, and only by what brings them inside it
        set window [expr {$clock eq "clk" ? $clk_leaf_window : $balance_tolerance}]
        set allowed [expr {$window - $balance_tolerance}]
        set qualifies [dict create]
        foreach name [dict keys $need] {
            if {[dict exists $up $name] && [dict exists $children $name] && ![dict exists $bad $name]
                && [dict get $need $name] - $shared_margin >= $window} {
                dict set qualifies $name 1
            }
        }
        set delayed [dict create]
        foreach name [dict keys $qualifies] {
            set top 1
            for {set n [dict get $up $name]} {$n ne {}} {set n [expr {[dict exists $up $n] ? [dict get $up $n] : {}}]} {
                if {[dict exists $qualifies $n]} {
                    set top 0
                    break
                }
            }
            if {$top} {
                dict set delayed $name 1
            }
        }
        dict for {name flag} $delayed {
            set net [$block findNet $name]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            foreach cell [delay_chain [expr {[dict get $need $name] - $shared_margin - $allowed}]] {
                delay_leaf $net $loads $cell
                incr added
                incr shared_cells
            }
        }
        set shared [dict create]
        dict for {net_name value} $means {
            for {set n $net_name} {$n ne {}} {set n [expr {[dict exists $up $n] ? [dict get $up $n] : {}}]} {
                if {[dict exists $delayed $n]} {
                    dict set shared $net_name 1
                    break
                }
            }
        }
        puts "cts: $clock pass $pass, [dict size $delayed] tree nets delayed for [dict size $shared] leaves"

        dict for {net_name value} $means {
            set deficit [expr {$target - $value}]
            set iterms [lmap entry [dict get $leaves $net_name] {lindex $entry 1}]
            set leaf_window $window
            foreach iterm $iterms {
                foreach pattern $clk_tight_registers {
                    if {$clock eq "clk" && [string match $pattern [[$iterm getInst] getName]]} {
                        set leaf_window $balance_tolerance
                    }
                }
            }
            if {$deficit < $leaf_window || [dict exists $shared $net_name]} {
                continue
            }
            foreach cell [delay_chain [expr {$deficit - ($leaf_window - $balance_tolerance)}]] {
                delay_leaf [$block findNet $net_name] $iterms $cell
                set net_name [[[lindex $iterms 0] getNet] getName]
                incr added
            }
        }
        set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
        set ordered [lsort -real [dict values $means]]
        set count [llength $ordered]
        puts [format "cts: %s leaves, median %.3f, 90%% %.3f, 98%% %.3f" $clock [lindex $ordered [expr {$count / 2}]] \
            [lindex $ordered [expr {$count * 9 / 10}]] [lindex $ordered [expr {$count * 98 / 100}]]]
        puts [format "cts: %s balance pass %d, %d leaves from %.3f to %.3f (%s), %d delay cells added" $clock $pass \
            [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $target $latest $added]
        if {$added == 0} {
            break
        }
        connect_supplies
    }
}
puts "cts: $shared_cells delay cells shared by the leaves under one tree buffer"
detailed_placement
estimate_parasitics -placement

# Register arrivals of clk at slow, active edges
set register_arrivals [lmap entry [concat {*}[dict values [leaf_arrivals clk {}]]] {lindex $entry 0}]
set register_mean [mean $register_arrivals]
puts [format "cts: clk registers %d, arrival %.3f to %.3f, mean %.3f" [llength $register_arrivals] \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $register_mean]
set pixel_arrivals [lmap entry [concat {*}[dict values [leaf_arrivals pix_clk u_core.u_pixel_rx.capture_*]]] {lindex $entry 0}]
puts [format "cts: pix_clk registers %d, arrival %.3f to %.3f" [llength $pixel_arrivals] \
    [tcl::mathfunc::min {*}$pixel_arrivals] [tcl::mathfunc::max {*}$pixel_arrivals]]

# Delay cells bring each hung group to its target. An SRAM's target is its lead
# ahead of the earliest of its own read-data registers.
proc group_target {name target} {
    if {[dict exists $::sram_groups $name]} {
        set earliest [tcl::mathfunc::min {*}[lmap pin [dict get $::sram_groups $name] {get_property $pin arrival_max_rise}]]
        return [expr {$earliest - $::sram_clock_lead}]
    }
    return $target
}
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set added 0
    foreach group $hang_groups {
        lassign $group name clock_net iterms pins target
        set target [group_target $name $target]
        set arrival [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
        set deficit [expr {$target - $arrival}]
        if {$deficit < $balance_tolerance} {
            continue
        }
        foreach cell [delay_chain $deficit] {
            delay_leaf [[lindex $iterms 0] getNet] $iterms $cell
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    connect_supplies
}
foreach group $hang_groups {
    lassign $group name clock_net iterms pins target
    set target [group_target $name $target]
    puts [format "cts: %-45s target %.3f, arrival %.3f" $name $target [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]]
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
    set earliest [tcl::mathfunc::min {*}[lmap p [dict get $sram_groups [string map {. _} $inst_name]] {get_property $p arrival_max_rise}]]
    puts [format "cts: %-45s on %-24s lead %.3f on the earliest read register" $inst_name $net_name \
        [expr {$earliest - [get_property [get_pins $inst_name/$pin] arrival_max_rise]}]]
}
set monitor_arrivals [monitor_interface_arrivals]
puts [format "cts: monitor interface, falling edge of mon_clk, arrival %.3f to %.3f" \
    [tcl::mathfunc::min {*}$monitor_arrivals] [tcl::mathfunc::max {*}$monitor_arrivals]]
report_clock_latency -clock {clk pix_clk}

write_def $::env(RESULTS_DIR)/4_cts_tree.def
