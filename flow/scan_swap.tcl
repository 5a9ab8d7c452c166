# Scan flops: each flop is rebuilt as its scan twin before the power grid exists
# (scan_replace crashes on this kit once the grid is there). The scan input
# loops back to the flop's own Q until the chains are stitched after placement.

set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach old $flops {
    set name [$old getName]
    set master [$db findMaster [dict get $scan_twin [[$old getMaster] getName]]]
    $old rename ${name}__old
    set new [odb::dbInst_create $block $master $name]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $old
    [$new findITerm SCE] connect $scan_enable
    [$new findITerm SCD] connect [[$new findITerm Q] getNet]
    incr swapped
}

# Clock gates open on scan_en during shift. A tie cell left without a load goes.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set old_net [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {$old_net ne "NULL" && $old_net ne $scan_enable && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
    }
}
puts "scan: $swapped flops swapped to scan flops, $gates clock gates on [$scan_enable getName]"
