# SLVT share of one level's cells (openroad; FLOW_LEVEL, FLOW_BUILD, optional FLOW_ODB)

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$build/9_final.odb"}]
if {![file exists $odb]} {
    puts "FAIL slvt $level: no database $odb"
    exit 1
}
read_db $odb

# Cells by threshold voltage
# Every standard cell counts, tie cells, clock buffers and spare gates included. Fill, decap
# (LEF class CORE SPACER), taps (CORE WELLTAP) and the macros or tiles do not.
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown [$master getName]
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%s: %d cells (LVT %d, RVT %d, SLVT %d), %d fill, decap, tap or macro instances left out" \
    $level $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $left_out]
set failures 0
if {[llength $unknown]} {
    puts "FAIL slvt $level: [llength $unknown] cells of no known Vt ([lsort -unique $unknown])"
    incr failures
}
if {$cells == 0} {
    puts "FAIL slvt $level: no standard cells in $odb"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= 25.0 ? "PASS" : "FAIL"}]
puts [format "%s slvt %s: %.1f%% of cells are SLVT (limit 25%%)" $verdict $level $share]
if {$verdict eq "FAIL"} {
    incr failures
}
exit [expr {$failures ? 1 : 0}]
