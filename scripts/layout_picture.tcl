# Layout picture for the documents: openroad -exit scripts/layout_picture.tcl
# with LAYOUT_DEF and LAYOUT_PNG set, under QT_QPA_PLATFORM=offscreen

source [file dirname [info script]]/../flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lef [lsort [glob -nocomplain $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The signal layers and rails would hide the cells, so only the top metals show
set hidden {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 800 {*}$options $::env(LAYOUT_PNG)
