# Interim views of a tile for a trial of the top, from a stage before detailed routing
#
# Not part of the flow: the top's stages read the views of the routed tiles (views.tcl).
# A trial reads these instead, written from FLOW_INTERIM_STAGE (for example 7_grt) into
# FLOW_INTERIM_OUT, one corner a session as views.tcl does. Parasitics are estimated from
# placement, so the timing is an estimate. The abstract's obstructions cover every layer
# of the tile (M1 to its top layer) over the whole outline, since the tile has no routes
# yet to mark the layers it will use.

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

set corner $::env(FLOW_CORNER)
set out $::env(FLOW_INTERIM_OUT)
set ::env(FLOW_VIEWS) 1
set tag [dict get {slow SS typical TT fast FF} $corner]
read_kit $corner
read_db $build/$::env(FLOW_INTERIM_STAGE).odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $out
write_timing_model -library_name ${level}_$tag $out/${level}_$tag.lib
set file [open $out/${level}_$tag.clock w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

if {$corner eq "slow"} {
    write_abstract_lef $out/$level.lef.tmp
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set tech [[ord::get_db] getTech]
    set obs "    OBS\n"
    for {set level_index 1} {$level_index <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level_index} {
        append obs "      LAYER [[$tech findRoutingLayer $level_index] getName] ;\n        RECT $box ;\n"
    }
    append obs "    END\n"
    set in [open $out/$level.lef.tmp]
    set text [read $in]
    close $in
    # The writer's own obstructions are replaced by the whole outline on every layer.
    regsub {\n\s*OBS\n.*?\n\s*END\n} $text "\n$obs" text
    if {![string match "*OBS*" $text]} {
        regsub "\nEND $level\n" $text "\n$obs    END $level\n" text
    }
    set lef [open $out/$level.lef w]
    puts -nonewline $lef $text
    close $lef
    file delete $out/$level.lef.tmp
}
