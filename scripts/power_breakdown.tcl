# Power at the workload, broken down by what spends it.
#
#   openroad -exit -no_init scripts/power_breakdown.tcl
#
# Environment:
#   POWER_RUN   a sign-off run's folder (build/signoff/kauri_trn): its power
#               libraries, port loads and the workload's activity are read from
#               power/power.tcl there, so that the figures are the sign-off's own
#   DEF         optional: a stage's DEF to judge instead of the run's layout; its
#               wires are then estimated from placement (set_wire_rc of the
#               platform), and clock gate copies take their gate's activity
#   SDC         the functional constraints (constraints/func.sdc), for the clocks
#   OUT         the table to write (TSV: group, cells, internal, switching,
#               leakage, total in mW)
#
# Groups. A cell belongs to the clock network when one of its outputs carries
# a clock. Its switching power includes the wire and the pins that it drives,
# so a leaf buffer carries the clock pins' capacitance of its registers.
#   clock gates        clock gate cells
#   clock tree         buffers and inverters of the trees, the clock pads aside
#   clock balance      balance and delay cells placed for skew (clock_balance_*,
#                      pixel_capture_delay_*, delay gates)
#   clock leaf eco     cells of the clock leaf ECO (clock_leaf_*)
#   register clock     internal power of flops and latches with only their
#                      clock pins toggling (a second pass with every other
#                      register pin held still)
#   sram               every SRAM's power, clock and access
#   pads               pad cells
#   monitor            the analog monitor's figure
#   data logic         the rest: logic, and the registers' data share
#   leakage            every cell's leakage, decaps and fill included; the
#                      groups above hold dynamic power only

foreach name {POWER_RUN SDC OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set run $::env(POWER_RUN)
set power_script $run/power/power.tcl
if {![file exists $power_script]} {
    puts "Error: no $power_script"
    exit 1
}
# The sign-off's libraries, layout, parasitics and activity file
set text [read [open $power_script]]
foreach key {libs odb spef annotate} {
    if {![regexp "set ::so::$key (\[^\n\]*)\n" $text -> value]} {
        puts "Error: $power_script names no $key"
        exit 1
    }
    set so($key) [eval list $value]
    if {[llength $so($key)] == 1} {
        set so($key) [lindex $so($key) 0]
    }
}

suppress_message STA 1212
foreach lib $so(libs) {
    read_liberty $lib
}

set estimated [expr {[info exists ::env(DEF)] && $::env(DEF) ne ""}]
if {$estimated} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                     $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
                     $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                     $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                     $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                     views/analog_monitor.lef] {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    read_db $so(odb)
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
if {$estimated} {
    set_routing_layers -signal Metal1-Metal5
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $so(spef)] 1]
    read_spef $so(spef)
    sta::set_path_divider /
}
namespace eval ::so {}
source $so(annotate)

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Gate copies that the activity file does not name switch as their gate does
set copied 0
if {$estimated} {
    foreach inst [get_cells -hierarchical *_copy_*] {
        set name [plain $inst]
        if {![regexp {^(.*)_copy_[0-9]+$} $name -> base]} {
            continue
        }
        set key "$base.GCLK"
        if {![info exists ::so::activity($key)]} {
            continue
        }
        set pin [get_pins -quiet [get_full_name $inst]/GCLK]
        if {[llength $pin]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($key)
            incr copied
        }
    }
}

# First pass: every cell as the sign-off computes it, before any constraint is read
set scene [sta::cmd_scene]
set total 0.0
set cells {}
foreach inst [sta::network_leaf_instances] {
    set figures [sta::instance_power $inst $scene]
    set total [expr {$total + [lindex $figures 3]}]
    lappend cells [list $inst [plain $inst] [get_property $inst ref_name] {*}[lrange $figures 0 2]]
}

# Classes: the clocks come from the functional constraints, read only now
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [plain [$pin instance]] 1
    }
}
set register_cells [dict create]
foreach inst [all_registers -cells] {
    if {[string match sg13g2_* [get_property $inst ref_name]]} {
        dict set register_cells [plain $inst] 1
    }
}

proc group_of {name cell} {
    if {[string match RM_IHPSG13_* $cell]} { return sram }
    if {[string match sg13g2_IOPad* $cell] || $cell eq "bondpad_70x70"} { return pads }
    if {$cell eq "analog_monitor"} { return monitor }
    if {[dict exists $::clock_cells $name]} {
        if {[string match sg13g2_*lgcp_* $cell]} { return "clock gates" }
        if {[string match clock_leaf_* $name]} { return "clock leaf eco" }
        if {[string match clock_balance_* $name] || [string match pixel_capture_delay_* $name]
            || [string match sg13g2_dlygate* $cell]} { return "clock balance" }
        return "clock tree"
    }
    return "data logic"
}

set groups {"clock gates" "clock tree" "clock balance" "clock leaf eco" "register clock" sram pads monitor "data logic" leakage}
foreach group $groups {
    set sum($group) {0 0.0 0.0 0.0}
}
proc add {group count internal switching leakage} {
    lassign $::sum($group) c i s l
    set ::sum($group) [list [expr {$c + $count}] [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}]]
}

set registers {}
foreach entry $cells {
    lassign $entry inst name cell internal switching leakage
    add leakage 0 0.0 0.0 $leakage
    set group [group_of $name $cell]
    if {$group eq "data logic" && [dict exists $register_cells $name]} {
        lappend registers [list $inst $internal $switching]
        continue
    }
    add $group 1 $internal $switching 0.0
}

# Second pass: registers with only their clock pins toggling; the rest of
# their internal power is the data's
foreach entry $registers {
    set inst [lindex $entry 0]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} {
            continue
        }
        sta::set_power_pin_activity $pin 0 0
    }
}
foreach entry $registers {
    lassign $entry inst internal switching
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    if {$clock_internal > $internal} {
        set clock_internal $internal
    }
    add "register clock" 1 $clock_internal 0.0 0.0
    add "data logic" 0 [expr {$internal - $clock_internal}] $switching 0.0
}

set out [open $::env(OUT) w]
puts $out "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set check 0.0
foreach group $groups {
    lassign $sum($group) count internal switching leakage
    set all [expr {$internal + $switching + $leakage}]
    set check [expr {$check + $all}]
    puts $out [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $group $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
}
puts $out [format "total\t\t\t\t\t%.3f" [expr {$total * 1e3}]]
close $out
puts [format "power: %.3f mW in all, %.3f mW in the groups, %d gate copies given their gate's activity" \
    [expr {$total * 1e3}] [expr {$check * 1e3}] $copied]
if {abs($check - $total) > 1e-6 * abs($total) + 1e-9} {
    puts "Error: the groups do not add up to the total"
    exit 1
}
