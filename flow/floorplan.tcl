# Floorplan stage: outline, pad ring, macros, scan flops and power grid

source [file dirname [info script]]/setup.tcl
load_stage synth

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# Die and core
# The core corner sits on the site and track grid, and the die is rounded up to
# whole microns so that the pad rows fill exactly with 1 um fillers.
set site_width 0.48
set row_height 3.78
set track_y 0.42
set ring_depth [expr {$::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set margin [expr {$ring_depth + $core_space}]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $track_y) * $track_y}]
set core_x1 [expr {$core_x0 + round($core_width / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + round($core_height / $row_height) * $row_height}]
set die_x1 [expr {ceil($core_x1 + $margin)}]
set die_y1 [expr {ceil($core_y1 + $margin)}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $flow_dir/pads.tcl

# Port pins
# Each port's pin lies on its bond pad, which place_bondpad draws on TopMetal2.
# Signals must stay on Metal5 and below, ports included, so the pin moves to the
# bond pad's Metal5, which the pad reaches on every layer from Metal2 up.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $moved $metal5 {*}$box
        }
        $moved setPlacementStatus $status
    }
}
source $flow_dir/macros.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

save_stage 2_floorplan
