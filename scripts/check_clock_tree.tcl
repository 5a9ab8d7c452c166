# Clock insertion delay and spread of arrivals at slow, on a routed DEF:
# openroad -exit -no_init scripts/check_clock_tree.tcl with CHECK_DEF set

source [file dirname [info script]]/../flow/settings.tcl

set insertion_limit 3.5

# Spread of register arrivals: clk's is derived in the plan (Power plan), pix_clk keeps 0.5 ns
set spread_limits {"clk registers" 1.0 "pix_clk registers" 0.5}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL: no DEF to check"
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
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $::env(VIEW_DIR)/*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires when a SPEF of the slow corner is given, estimates otherwise
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)]} {
        puts "FAIL: no SPEF at $::env(SPEF_FILE)"
        exit 1
    }
    read_spef $::env(SPEF_FILE)
    puts "clock wires: extracted, $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    puts "clock wires: estimated from placement"
}

# Arrivals, and the generated clocks' edges, once timing has been updated
report_worst_slack -max

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Inversions between a clock pin and its source, through the tree's buffers,
# inverters, delay cells and gates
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

# Every register here takes its clock on a rising edge at its own pin; a
# register on a falling edge of its clock has an inverter ahead of that pin.
# A cell outside this list stops the check, since its active edge is unknown.
set rising_edge_cells {sg13g2_sdfrbpq_* sg13g2_dfrbpq_* RM_IHPSG13_* analog_monitor}

# The scan chains' lockup latches work in shift alone and are left out
set lockup_latch_cell sg13g2_dllrq_*

# Arrival of each clock's active edge at each register clock pin, less the
# edge's time at the source and the board edge at the pad's own pin. Generated
# clocks are measured from the clk pad: mon_clk from its rising edge, which
# makes the divider's edges, and res_phase_clk from its falling edge, on which
# the sampler turns. Groups: registers of clk and of pix_clk (the spread
# applies), the pixel capture cluster, the SRAM clock pins and the early clock
# pins of the settings (each on a deliberate offset, reported apart), the
# monitor interface on the falling edge of mon_clk and the result port
# registers on res_phase_clk.
set pad(clk,rise) [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
set pad(clk,fall) [expr {[get_property [get_pins u_pad_clk/pad] arrival_max_fall] - [get_property [get_clocks clk] period] / 2.0}]
set pad(pix_clk,rise) [get_property [get_pins u_pad_pix_clk/pad] arrival_max_rise]
set pad(pix_clk,fall) [expr {[get_property [get_pins u_pad_pix_clk/pad] arrival_max_fall] - [get_property [get_clocks pix_clk] period] / 2.0}]

# Full names of the early clock pins of the settings
set early_pin_names [dict create]
foreach {pattern lead} $early_clock_pins {
    foreach pin [get_pins $pattern] {
        dict set early_pin_names [get_full_name $pin] $lead
    }
}


set groups {}
set measured 0
foreach clock {clk pix_clk mon_clk res_phase_clk} {
    set waveform [lmap edge_time [lrange [[get_clocks $clock] waveform] 0 1] {expr {$edge_time * 1e9}}]
    if {[llength $waveform] != 2} {
        fail "$clock has no waveform"
        continue
    }
    foreach inst [all_registers -clock $clock -cells] {
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[string match $lockup_latch_cell $cell]} {
            continue
        }
        set known 0
        foreach pattern $rising_edge_cells {
            if {[string match $pattern $cell]} {
                set known 1
            }
        }
        if {!$known} {
            fail "$name ($cell) has a clock pin whose active edge this check does not know"
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "is_register_clock"] {
            if {[get_full_name [get_property $pin clocks]] ne $clock} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} {
                fail "[get_full_name $pin] has no arrival of $clock"
                continue
            }
            set edge [expr {[clock_inversions [sta::sta_to_db_pin $pin]] % 2 ? "fall" : "rise"}]
            set edge_time [lindex $waveform [expr {$edge eq "fall"}]]
            if {$clock in {clk pix_clk}} {
                set reference $pad($clock,$edge)
            } elseif {$clock eq "res_phase_clk"} {
                set reference $pad(clk,fall)
            } else {
                set reference $pad(clk,rise)
            }
            set value [expr {$arrival - $edge_time - $reference}]
            if {[string match RM_IHPSG13_* $cell]} {
                set group "$clock SRAM clock pins"
            } elseif {$clock eq "pix_clk" && [string match u_core.u_pixel_rx.capture_* $name]} {
                set group "pix_clk capture cluster"
            } elseif {$clock eq "mon_clk" && $edge eq "fall"} {
                set group "mon_clk monitor interface"
            } elseif {[dict exists $early_pin_names [get_full_name $pin]]} {
                set group "$clock early clock pins"
            } elseif {$clock in {clk pix_clk}} {
                set group "$clock registers"
            } elseif {$clock eq "res_phase_clk"} {
                set group "res_phase_clk result port registers"
            } else {
                continue
            }
            dict lappend groups $group [list $value [get_full_name $pin] $edge]
            incr measured
        }
    }
}
if {$measured == 0} {
    fail "no register clock pin was measured"
}

foreach group {"clk registers" "pix_clk registers" "pix_clk capture cluster" "mon_clk monitor interface"
               "res_phase_clk result port registers" "clk SRAM clock pins" "clk early clock pins"} {
    if {![dict exists $groups $group]} {
        fail "no $group found"
        continue
    }
    set entries [lsort -real -index 0 [dict get $groups $group]]
    lassign [lindex $entries 0] earliest earliest_pin earliest_edge
    lassign [lindex $entries end] latest latest_pin latest_edge
    set spread [expr {$latest - $earliest}]
    set edges [lsort -unique [lmap entry $entries {lindex $entry 2}]]
    puts [format "clock %-27s %5d pins, %s edge, insertion %.3f to %.3f ns from the pad, spread %.3f ns" \
        $group [llength $entries] [join $edges " and "] $earliest $latest $spread]
    puts [format "  earliest %.3f %s (%s)" $earliest $earliest_pin $earliest_edge]
    puts [format "  latest   %.3f %s (%s)" $latest $latest_pin $latest_edge]
    if {$latest > $insertion_limit} {
        fail [format "%s: insertion %.3f ns is over %.1f ns" $group $latest $insertion_limit]
    }
    if {[dict exists $spread_limits $group] && $spread > [dict get $spread_limits $group]} {
        fail [format "%s: spread %.3f ns is over %.1f ns" $group $spread [dict get $spread_limits $group]]
    }
}

# SRAM clock lead, per macro: the earliest active-edge arrival at the clock pins
# of the macro's own read-data registers less the arrival at the macro's clock
# pin, both on the late side at slow. Each read register takes its data straight
# from the macro's pin, with no cell between. The bounds are the plan's (Timing
# budgets at the slow corner) and stand in flow/settings.tcl.
set sram_macros 0
foreach inst [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        continue
    }
    set name [get_full_name $inst]
    incr sram_macros
    set register_pins {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[regexp {^[AB]_CLK$} $port]} {
            lappend clock_pins $pin
        }
        if {![regexp {^[AB]_DOUT\[[0-9]+\]$} $port]} {
            continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            set master [get_property $load_cell ref_name]
            if {[string match sg13g2_*df* $master] && [get_property $load lib_pin_name] eq "D"} {
                lappend register_pins {*}[get_pins -of_objects $load_cell -filter "is_register_clock"]
            } else {
                fail "$name/$port drives [get_full_name $load_cell] ($master), not a read register's D pin"
            }
        }
    }
    if {[llength $clock_pins] == 0 || [llength $register_pins] == 0} {
        fail "$name: [llength $clock_pins] clock pins and [llength $register_pins] read registers found"
        continue
    }
    set macro_arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    set register_pins [lsort -unique $register_pins]
    set register_arrival [tcl::mathfunc::min {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
    set lead [expr {$register_arrival - $macro_arrival}]
    puts [format "clock SRAM lead %-45s %.3f ns (macro %.3f, earliest of %d read registers %.3f; bounds %.2f to %.2f)" \
        $name $lead $macro_arrival [llength $register_pins] $register_arrival $sram_lead_min $sram_lead_max]
    if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
        fail [format "%s: SRAM clock lead %.3f ns is outside %.2f to %.2f ns" $name $lead $sram_lead_min $sram_lead_max]
    }
}
if {$sram_macros == 0} {
    fail "no SRAM macro found"
}

# Spare flops: each takes a leaf of the ungated clk tree, never a clock gate or
# one of its copies, and the leaf keeps its clock slew within the limit at slow
# with the spare flops on it
set spare_slew_limit 0.150
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    incr spare_flops
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "spare flop $name has no clock"
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {}} {
        fail "spare flop $name: [$net getName] has no driver"
        continue
    }
    set leaf [$driver getInst]
    set leaf_cell [[$leaf getMaster] getName]
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value eq ""} {
                fail "[get_full_name $pin] has no $property"
            } elseif {$value > $slew} {
                set slew $value
            }
        }
    }
    puts [format "clock spare %-26s leaf %s (%s), net %s, %d loads, slew %.1f ps" $name [$leaf getName] $leaf_cell \
        [$net getName] [expr {[llength [$net getITerms]] - 1}] [expr {$slew * 1000.0}]]
    if {[string match sg13g2_*lgcp_* $leaf_cell]} {
        fail "spare flop $name takes its clock from the clock gate [$leaf getName] ($leaf_cell)"
    }
    if {$slew > $spare_slew_limit} {
        fail [format "spare flop %s: leaf %s has a clock slew of %.1f ps, over %.0f ps" $name [$net getName] \
            [expr {$slew * 1000.0}] [expr {$spare_slew_limit * 1000.0}]]
    }
}
if {$spare_flops == 0} {
    fail "no spare flop found"
}

if {$failures > 0} {
    puts "clock tree check: $failures failures"
    exit 1
}
puts "clock tree check: passed"
