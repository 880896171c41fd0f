# Utilisation of one tile's final database (openroad; FLOW_LEVEL, FLOW_BUILD, optional FLOW_ODB)

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$build/9_final.odb"}]
set targets [dict create xb_row_tile 52 xb_col_tile 50]
if {![dict exists $targets $level]} {
    puts "FAIL utilisation $level: the specification sets no utilisation for this level"
    exit 1
}
set target [dict get $targets $level]
if {![file exists $odb]} {
    puts "FAIL utilisation $level: no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas by kind
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macros" :
                    [$master getType] eq "CORE_WELLTAP" ? "taps" :
                    [$master getType] eq "CORE_SPACER" ? "fill" : "cells"}]
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[dict get $area cells] == 0.0 || $core_area == 0.0} {
    puts "FAIL utilisation $level: no cells or no core in $odb"
    exit 1
}
dict with area {
    puts [format "%s: core %.0f um2, cells %.0f, taps %.0f, macros %.0f, fill and decap %.0f" \
        $level $core_area $cells $taps $macros $fill]
    set rows [expr {100.0 * $cells / ($core_area - $macros)}]
    set total [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
}
puts [format "%s: standard cells take %.1f%% of the core outside the macros" $level $rows]

# The figure is the one held at placement (cells, taps and macros over the core), with the
# same 3 points, so the specification's target is not widened after placement. A test tree
# added 1.1 points in the row tile and 1.2 in the column tile, which leaves about 2 points
# for the repair after it.
set verdict [expr {abs($total - $target) <= 3.0 ? "PASS" : "FAIL"}]
puts [format "%s utilisation %s: %.1f%% of the core (target %d%% +-3)" $verdict $level $total $target]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
