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

# Scan lockup latches on the capture clock join the cluster
set capture_clock [[sta::sta_to_db_pin [lindex [get_pins u_core.u_pixel_rx.capture_*/CLK] 0]] getNet]
foreach iterm [$capture_clock getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_dll* [[$inst getMaster] getName]]} {
        set x [expr {$cluster_x + ($index % 4) * 8.0}]
        set y [expr {$pad_y + ($index / 4 - 1) * 2 * 3.78}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr index
    }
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

# Clock gates
# Each gate is copied until no copy drives more than gate_fanout registers, and
# every copy stands at the centre of its own registers. A gated register then sits
# one cell behind the tree's leaf level, as an ungated one sits behind its leaf
# buffer, and no gate grows a subtree of its own across the core.
proc split_loads {loads groups} {
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {round([llength $loads] * double($first_groups) / $groups)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first_count - 1}]] $first_groups] \
                   [split_loads [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]]
}

# Groups wider than gate_span are split further, so that no copy drives a
# register far from the others
proc span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc compact_groups {groups} {
    set result {}
    foreach group $groups {
        if {[llength $group] > 1 && [span $group] > $::gate_span} {
            lappend result {*}[compact_groups [split_loads $group 2]]
        } else {
            lappend result $group
        }
    }
    return $result
}

set gate_copies 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [$inst getName] $inst [[$inst getMaster] getName]}] {* sg13g2_*lgcp_*}]
foreach entry $gates {
    lassign $entry gate_name gate
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[pin_location $iterm]]
        }
    }
    set groups [expr {([llength $loads] + $gate_fanout - 1) / $gate_fanout}]
    set index 0
    foreach group [compact_groups [split_loads $loads $groups]] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy_$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block ${gate_name}_copy_${index}_clock]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $copy_net
            }
            incr gate_copies
        }
        set x [mean [lmap load $group {lindex $load 1}]]
        set y [mean [lmap load $group {lindex $load 2}]]
        set master [$copy getMaster]
        $copy setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
connect_supplies
detailed_placement
puts "cts: [llength $gates] clock gates, $gate_copies copies added, at most $gate_fanout registers each"

# Trees
# Every net that clocks registers or gates gets a tree, except the gates' own
# outputs, which are leaf nets already. Long wires, the trunk from the pad
# included, are buffered afterwards.
set tree_nets {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
    lappend tree_nets [[sta::sta_to_db_pin $pin] getNet]
}
foreach entry $gates {
    lappend tree_nets [[[lindex $entry 1] findITerm CLK] getNet]
}
set tree_nets [lsort -unique $tree_nets]
set tree_nets [lmap net $tree_nets {
    if {$net eq "NULL"} continue
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} continue
    $net getName
}]
puts "cts: [llength $tree_nets] clock nets get a tree"

estimate_parasitics -placement
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
    -buf_list $::env(CTS_BUF_LIST) -tree_buf $cts_tree_buffer \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -apply_ndr none \
    -sink_buffer_max_cap_derate $cts_sink_cap_derate -dont_use_dummy_load
repair_clock_nets -max_wire_length $clock_wire_length

write_def $::env(RESULTS_DIR)/4_0_tree.def
