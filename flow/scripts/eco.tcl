# ECO on the routed database: hold and setup repair on extracted parasitics, and the
# router's last violations

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_kit
read_db $build/8_route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco_before.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/8_eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Nets of the router's violations, power aside
set drc_nets [dict create]
set drc [open $reports/8_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
    foreach word [regexp -all -inline {net:\S+} $line] {
        set name [string map {\\ ""} [string range $word 4 end]]
        if {$name ni {VDD VSS}} {
            dict set drc_nets $name 1
        }
    }
}
close $drc
puts "eco: [dict size $drc_nets] nets with routing violations"

# Cells before the repair
# Every cell keeps its site. Only new and resized cells may move in legalisation.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair
# Parasitics of the nets that the repair changes are estimated from placement until the
# routes exist again.
global_route -start_incremental
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
set_dont_use {HB*_ASAP7_75t_*}
# Setup repair here only sizes cells and swaps their Vt and pins. Buffer removal crashed on
# extracted parasitics (signal 11 in Resizer::stitchTrees), and new buffers stopped it,
# because it builds their trees from global routes that a routed database lacks (RSZ-0074).
repair_timing -setup -setup_margin 0 -max_passes 4 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Routes to redo
set reroute [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] $net
        }
    }
}
dict for {name dummy} $drc_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $reroute] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/8_eco_drc.rpt -verbose 1

global_connect
write_stage $build/8_eco.odb
