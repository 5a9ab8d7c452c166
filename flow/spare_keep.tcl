# Spare cells out of reach of repair and buffer removal

# The spare flops stay free: repair moves their scan enable pins onto the
# scan_en buffers, the tree stages their clock pins onto leaves and hold repair
# buffers their scan links, and the database refuses each of these on a cell
# that is kept. The other cells and the tie nets carry no path to repair.
proc keep_spare_cells {} {
    set block [ord::get_db_block]
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr cells
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_.*_(low|high)_[0-9]+$} [$net getName]]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    return [list $cells $nets]
}
