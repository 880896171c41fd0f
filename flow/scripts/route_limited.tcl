# Detailed route that stops at a set iteration (FLOW_ROUTE_ITERATIONS)
#
# The router counts its iterations from 0, and -droute_end_iter N runs iterations 0 to N. For
# a level whose detailed route is slow to converge, so that it goes on to its ECO stage, whose
# incremental route takes over the violations that are left. The column tile's route had
# 50,804, 18,268 and 17,564 violations after iterations 0, 1 and 2 in run 39, most on M2,
# each iteration taking about 33 minutes at eight threads; iteration 3, where the router
# raises the cost of its markers, left 1,030.

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

if {![info exists ::env(FLOW_ROUTE_ITERATIONS)] || ![string is integer -strict $::env(FLOW_ROUTE_ITERATIONS)]} {
    puts "Error: FLOW_ROUTE_ITERATIONS is not set to a whole number"
    exit 1
}

read_kit
read_db $build/7_grt.odb

set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)
puts "route: stopped after iteration $::env(FLOW_ROUTE_ITERATIONS)"

write_stage $build/8_route.odb
