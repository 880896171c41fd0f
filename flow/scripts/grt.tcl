# Global route, repair on routed parasitics, incremental route

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_kit
read_db $build/6_cts.odb
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set reports $build/reports
file mkdir $reports

# Clocks and port budgets
# The router must know the clock nets, so the SDC is read first. Its port budgets count
# from the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Layer adjustments
# M2 carries the cells' pin access and the followpin rails, so the router leaves half of its
# tracks to detailed routing. A row tile's register-file pins leave through 4 um channels
# on M3 and M5, which need nearly all their tracks, so those two layers keep 90%. M4 and
# the layers above M5 take 0.2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
if {$top_layer ne "M5"} {
    set_global_routing_layer_adjustment M6-$top_layer 0.2
}

# Layer above the top
# The global router blocks the top routing layer over a macro whose obstructions end right
# below it, since a wire there cannot turn. That top layer is the only one that crosses the
# row tile's register files (M5) and the top's column tile (M7), so the router gets the
# next layer as well, at zero capacity. No wire goes there, and detailed routing stops at
# the top layer.
set tech [[ord::get_db] getTech]
set above [[$tech findRoutingLayer [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal M2-$above -clock M4-$above
set_global_routing_layer_adjustment $above 1.0

global_route -congestion_iterations 100 -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# Timing on routed parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical repair
# With routed parasitics repair_design routes its new nets incrementally, and on the row
# tile that stopped on one of them (GRT-0183, heap underflow in 3D maze routing). It works
# on placement estimates here, and the design is routed again whole after it.
estimate_parasitics -placement
repair_design
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/7_grt_congestion_design.rpt

# Setup and hold repair
# Hold keeps the 8 ps of the clock tree stage, with the HB delay cells free.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_passes 8
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/7_grt_congestion_timing.rpt

global_connect
write_stage $build/7_grt.odb

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/7_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_grt_drv.rpt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
