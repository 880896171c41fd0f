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

# Clock tree rules
# The tree builder gives its root nets a non-default rule (double spacing). With it, repair
# on routed parasitics stopped in the router's incremental mode (GRT-0183, heap underflow
# in 3D maze routing) on the row tile. The clock nets route on the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "clock nets taken off their non-default rule: $ndr_nets"

global_route -congestion_iterations 100 -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# Timing on routed parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical repair
# On routed parasitics repair_design stopped in the router's incremental mode on a net of its
# own (GRT-0183, heap underflow in 3D maze routing), with the clock rules removed as well. It
# runs on placement estimates here, with margins for the routed wires: the row tile's
# bank-select nets (fanout 63) passed on estimates and read 860 ps of slew on routed
# parasitics, against a limit of 320 ps. Its nets are routed once the cells are legal.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# Setup and hold repair on routed parasitics
# Each repair routes the nets that it changes, and the nets of cells that legalisation moves
# are routed again incrementally. A second full route of the row tile instead left nets that
# reached none of their pins and read 170 ps worse than the first route of the same
# netlist. Hold keeps the 8 ps of the clock tree stage, with the HB delay cells free.
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_passes 8
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_timing.rpt

global_connect
write_stage $build/7_grt.odb

# Reports
estimate_parasitics -global_routing
foreach {name delay} {setup max hold min} {
    sta::redirect_file_begin $reports/7_grt_$name.rpt
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}
sta::redirect_file_begin $reports/7_grt_drv.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
