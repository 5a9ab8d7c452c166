# Scan chains by location, after global placement. Chain k runs from the core
# side of pix_data[k] to the spare input of the result mux of res_data[k].
# Falling-edge flops lead their chains, so that no lockup latch is needed, and a
# chain never ends on a synchronizer's first stage. Within a chain the flops of
# one functional clock stay together, which keeps the chain's crossings between
# clocks to one for each clock in its band.

set chain_count 8
set column_width [expr {20 * $dbu}]

# Follows a clock pin back through buffers, inverters, clock gates and the
# functional side of clock muxes; returns the inversions and the source reached
proc clock_source {iterm} {
    set inversions 0
    for {set level 0} {$level < 32} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list $inversions unconnected]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            return [list $inversions [$net getName]]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            incr inversions
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_buf_* $cell]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_mux2_* $cell]} {
            set iterm [$inst findITerm A0]
        } else {
            return [list $inversions [$inst getName]]
        }
    }
    return [list $inversions [$net getName]]
}

set rising {}
set falling {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [clock_source [$inst findITerm CLK]] inversions source
    if {$inversions % 2} {
        lappend falling [list $inst $x $y $source]
    } else {
        lappend rising [list $inst $x $y $source]
    }
}
set total [expr {[llength $rising] + [llength $falling]}]

# Falling-edge flops, sorted by clock, are split evenly over the chain heads. The
# rest fill bands of equal count from south to north, chain 0 in the south like its pad.
set falling [lsort -index 3 [lsort -integer -index 2 $falling]]
set rising [lsort -integer -index 2 $rising]
set chains {}
set head_counts {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set size [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    set first [expr {$k * [llength $falling] / $chain_count}]
    set heads [lrange $falling $first [expr {($k + 1) * [llength $falling] / $chain_count - 1}]]
    lappend head_counts [llength $heads]
    set band [lrange $rising $start [expr {$start + $size - [llength $heads] - 1}]]
    incr start [expr {$size - [llength $heads]}]

    # Clocks in the order of their mean x, each west to east in 20 um columns,
    # up one column and down the next
    set clocks [dict create]
    foreach flop $band {
        dict lappend clocks [lindex $flop 3] $flop
    }
    set clock_order {}
    dict for {source flops} $clocks {
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        lappend clock_order [list $source [expr {$sum / [llength $flops]}]]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $clock_order] {
        set columns [dict create]
        foreach flop [dict get $clocks [lindex $entry 0]] {
            dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
        }
        set upward 1
        foreach column [lsort -integer [dict keys $columns]] {
            set flops [lsort -integer -index 2 [dict get $columns $column]]
            if {!$upward} {
                set flops [lreverse $flops]
            }
            lappend ordered {*}$flops
            set upward [expr {!$upward}]
        }
    }

    # No synchronizer's first stage at the tail
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [regexp {sync[^./]*[./]stage1} [[lindex $ordered $last 0] getName]]} {
        set ordered [linsert [lreplace $ordered $last $last] 0 [lindex $ordered $last]]
    }
    lappend chains [concat $heads $ordered]
}

# Wiring, and the chain list for the shift simulation, with names as the netlist
# writes them
proc plain_name {name} {
    return [string map [list {\[} {[} {\]} {]}] $name]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance edge clock_source; scan in at pix_data\[chain\], out at res_data\[chain\]"
for {set k 0} {$k < $chain_count} {incr k} {
    set previous [[[$block findInst u_pad_pix_data_$k] findITerm p2c] getNet]
    set position 0
    set crossings 0
    set previous_source {}
    foreach flop [lindex $chains $k] {
        lassign $flop inst x y source
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        set edge [expr {$position < [lindex $head_counts $k] ? "fall" : "rise"}]
        puts $chain_file "$k $position [plain_name [$inst getName]] $edge [plain_name $source]"
        if {$position > 0 && $source ne $previous_source} {
            incr crossings
        }
        set previous_source $source
        incr position
    }

    set mux {}
    set tie {}
    foreach inst [$block getInsts] {
        if {[regexp "u_result_tx\[./\]u_scan_mux_$k\[./\]u_mux\$" [$inst getName]]} {
            set mux $inst
        } elseif {[regexp "u_result_tx\[./\]u_scan_mux_$k\[./\]u_tail\$" [$inst getName]]} {
            set tie $inst
        }
    }
    if {$mux eq {} || $tie eq {}} {
        error "scan: no result mux or tie cell for chain $k"
    }
    set tie_net [[$tie findITerm L_LO] getNet]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $previous
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $k [llength [lindex $chains $k]] flops, [lindex $head_counts $k] on the falling edge, $crossings clock changes"
}
close $chain_file
