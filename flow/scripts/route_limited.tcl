# Detailed route that stops after a set number of iterations (FLOW_ROUTE_ITERATIONS)
#
# For a level whose detailed route does not converge, so that it still reaches its ECO, fill
# and GDS, with the violations that are left listed as a miss. The column tile's route had
# 50,804, 18,268 and 17,564 violations after its first three iterations in run 39, most on
# M2, where the row tile's fell to 1,723 (runs/27_col_crossbar_order.rst); each iteration
# takes about 33 minutes at eight threads, and the third cleared only 4%.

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
puts "route: stopped after $::env(FLOW_ROUTE_ITERATIONS) iterations"

write_stage $build/8_route.odb
