# Fill, final database, DEF and netlist, extraction and sign-off reports

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

# The last ECO round's database: 8_eco, or 8_eco2 at a level with a second round
set final_input [expr {[info exists ::env(FLOW_FINAL_INPUT)] ? $::env(FLOW_FINAL_INPUT) : "8_eco"}]

read_kit
read_db $build/$final_input.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Fill
# The kit's filler and decap cells are the platform's FILL_CELLS_T, in each Vt of the level.
set config [open $platform/config.mk]
set text [string map {"\\\n" " "} [read $config]]
close $config
regexp -line {^export FILL_CELLS_T\s*=\s*(.*)$} $text -> fill_stems
set fill_cells {}
foreach vt {L R SL} {
    foreach stem $fill_stems {
        lappend fill_cells $stem$vt
    }
}
filler_placement $fill_cells
check_placement
global_connect

# Database, DEF and netlist
# These are written before extraction, which drops the router's patches.
write_stage $build/9_final.odb
write_def $build/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/9_final.v

# Extraction
# The kit has one set of rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef.tmp
file rename -force $build/9_final.spef.tmp $build/9_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_final.spef
}

# Timing with extracted parasitics
# The SDC sets loads, and a load set after the SPEF is timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_final.spef
}

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/9_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_drv.rpt
report_clock_skew -digits 1
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        puts "$corner $check"
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format slack_only -digits 1
    }
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Cells without fill and taps, and their SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
