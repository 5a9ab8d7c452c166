# ECO on the routed layout, sourced by the final stage ahead of the fill cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

proc driving_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "no buffer drives [$net getName]"
}

global_route -start_incremental

# irq register clock
# The irq output missed by 16 ps at slow: the 5 pF on its pad takes 3.1 ns of the
# 5.6 ns that the port leaves after the clock. Its register takes its clock one
# level higher in the tree, about 0.16 ns earlier. Two levels also met timing but
# put the register 0.63 ns from the mean of the port registers, over the 0.5 allowed.
set clock_pin [[$block findInst {u_core.u_regfile.irq$_DFF_PP0_}] findITerm CLK]
set leaf_net [$clock_pin getNet]
set branch_net [[driving_input $leaf_net] getNet]
if {[llength [$branch_net getITerms]] > 8} {
    error "[$branch_net getName] has no room for the irq register's clock"
}
$clock_pin disconnect
$clock_pin connect $branch_net
lappend touched $leaf_net $branch_net
puts "eco: u_core.u_regfile.irq clocked from [$branch_net getName], off [$leaf_net getName]"

# Clock slew
# The tree builder hung one register straight on a branch net, 450 um from its
# driver, which gives it 274 ps of clock slew at typical against 150. A buffer
# beside the register takes the wire.
set sink [$block findInst {u_core.u_correlator.stats_dy[1]$_DFF_PP0_}]
set sink_pin [$sink findITerm CLK]
lappend touched [$sink_pin getNet]
lassign [$sink getLocation] sink_x sink_y
set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins {u_core.u_correlator.stats_dy[1]$_DFF_PP0_/CLK}] \
    -location [list [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu) + 3.78}]] \
    -buffer_name clock_slew_buffer -net_name clock_slew]
lappend touched [$sink_pin getNet]
connect_supplies
detailed_placement
puts "eco: u_core.u_correlator.stats_dy\[1\] clocked through [get_full_name $buffer]"

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/6_eco_drc.rpt -verbose 1
