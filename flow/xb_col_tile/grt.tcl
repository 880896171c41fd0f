# Column tile global route
#
# The match fence is packed closely, and the first route needed 15 extra iterations to
# clear its overflow. The incremental routes that follow repair in the common global route
# stage had not ended after 40 minutes, even with no cell changed (run 30), so this tile is
# routed once here and repaired on extracted parasitics in the ECO stage.

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_kit
read_db $build/6_cts.odb
source $platform/setRC.tcl

set reports $build/reports
file mkdir $reports

# Clocks and port budgets
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Layer adjustments
# Every layer takes the kit's 0.25. With 0.1 on M3 and M5, as the row tile has for its
# register-file channels, a global route without overflow (run 31) gave a detailed route
# that did not converge, and with M2 at 0.5 the read crossbar's slices overflowed (run 36).
# The layer above the top gets zero capacity, so that the top layer can turn over the
# tile's edge.
set_global_routing_layer_adjustment M2-$top_layer 0.25
set tech [[ord::get_db] getTech]
set above [[$tech findRoutingLayer [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal M2-$above -clock M4-$above
set_global_routing_layer_adjustment $above 1.0

# Clock nets on the default rule
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The last overflow, one track here and there, clears slowly and at the cost of timing.
# Run 39 left 168 after 40 rounds, with the clock tree's upper nets and the match's long
# nets detoured on M2 and M3 (setup -1,125 ps, hold -311 ps), and 182 after 12 rounds
# with the router weighing each layer's resistance (setup -284 ps, hold +3.9 ps). The route
# stops after 12 rounds, and the detailed router takes what is left.
global_route -congestion_iterations 12 -allow_congestion -resistance_aware \
    -congestion_report_file $reports/7_grt_congestion.rpt -verbose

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
