# Global placement and chain order

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/scan_chains.tcl

read_stage $build/4_scan.odb
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
remove_buffers

# Cells that the level places itself
# They stay fixed while the placer places the rest, and are movable again afterwards.
set preplaced {}
if {[info exists preplace]} {
    lassign $preplace script procedure
    source $root/$script
    set preplaced [$procedure $block]
}

# CI places without timing and routability, and legalises at once, to stay within its
# time. Its database serves the early sign-off and the floorplan check only.
if {[info exists ::env(FLOW_CI)]} {
    global_placement -density $place_density -pad_left 1 -pad_right 1
    detailed_placement
} else {
    global_placement -timing_driven -routability_driven -density $place_density \
        -pad_left 1 -pad_right 1
}

foreach inst $preplaced {
    $inst setPlacementStatus PLACED
}

# Chains by location
stitch_chains $block [level_chains $block [scan_flops $block] $scan_chains chains_by_location] $scan_first_chain

global_connect
write_stage $build/5_global.odb
