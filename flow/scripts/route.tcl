# Detailed route

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_kit
read_db $build/7_grt.odb

set reports $build/reports
file mkdir $reports

# ASAP7 has no antenna rules, so no repair follows.
detailed_route -output_drc $reports/8_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

write_stage $build/8_route.odb
