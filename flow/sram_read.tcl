# SRAM read registers (plan, Timing budgets at the slow corner): each read-data
# register sits at its macro's data pin and takes the data straight from it.

# The nets from the SRAMs' data outputs, each with its read register's D pin
proc sram_read_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_DOUT\[[0-9]+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [list $inst $iterm [$iterm getNet]]
            }
        }
    }
    if {[llength $nets] == 0} {
        error "no SRAM data output is connected"
    }
    return $nets
}

# Repair and the tree stages leave these nets as they are: no buffer between
# the macro and its read register
proc keep_sram_read_nets {} {
    foreach entry [sram_read_nets] {
        [lindex $entry 2] setDoNotTouch 1
    }
}

# After global placement, each read register moves beside its data pin, on the
# side of the macro that the pin faces; legalization then finds it a site. A
# data output that nothing reads (the write ports of the two-port macros) is left.
proc place_sram_read_registers {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set moved 0
    foreach entry [sram_read_nets] {
        lassign $entry inst iterm net
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set macro [$inst getBBox]
        set step [expr {round(4.0 * $dbu)}]
        set y [expr {$pin_y < ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - $step : [$macro yMax] + $step}]
        set registers 0
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {$load_inst eq $inst || ![$load isInputSignal]} {
                continue
            }
            if {![string match sg13g2_*df* [[$load_inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] drives [$load_inst getName], not a read register's D pin"
            }
            $load_inst setLocation [expr {$pin_x - [[$load_inst getMaster] getWidth] / 2}] $y
            incr registers
            incr moved
        }
        if {$registers > 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] drives $registers read registers, not one"
        }
    }
    puts "sram: $moved read registers moved beside their data pins"
}
