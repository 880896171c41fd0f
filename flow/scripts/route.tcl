# Detailed route

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_kit
read_db $build/7_grt.odb

set reports $build/reports
file mkdir $reports

# ASAP7 has no antenna rules, so no repair follows.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1

write_stage $build/8_route.odb
