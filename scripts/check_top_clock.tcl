# Tile clock pins against the top's registers, one corner a session
# (openroad; FLOW_ROOT, FLOW_LEVEL=chervil_xb, FLOW_BUILD, FLOW_CORNERS, optional FLOW_ODB, CHECKS_BUILD)

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$build/6_cts.odb"}]
set corner $::env(FLOW_CORNERS)
set tag [dict get {slow SS typical TT fast FF} $corner]
if {![file exists $odb]} {
    puts "FAIL top clock $corner: no database $odb"
    exit 1
}

# The SDC propagates the clocks once this is set.
set ::clock_tree_built 1
read_kit $corner
read_db $odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Tile insertion delays, as the views wrote them
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [list [$inst getName] [[$inst getMaster] getName]]
    }
}
foreach tile [lsort -index 0 $tiles] {
    lassign $tile name master
    set path $tile_views/$master/views/${master}_$tag.clock
    if {![file exists $path]} {
        puts "FAIL top clock $corner: no insertion delay $path"
        exit 1
    }
    set file [open $path]
    set insertion($name) [string trim [read $file]]
    close $file
}

# Parasitics
# A routed database is extracted with the kit's rules. Before routing, clock wires are
# estimated on M5 as the clock tree stage builds them.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $::env(CHECKS_BUILD)/chervil_xb_top_clock_$corner.spef
    file mkdir $::env(CHECKS_BUILD)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "chervil_xb $corner: [file tail $odb], parasitics $parasitics"

# Balance
# A tile's registers see the edge at its pin's arrival, midway between early and late, plus
# its own mean insertion. The bar is 30 ps, the skew allowance of every tile-to-tile budget.
set top_mean [mean_clock_arrival clk]
puts [format "top registers: mean arrival %.1f ps" $top_mean]
set failures 0
foreach tile [lsort -index 0 $tiles] {
    set name [lindex $tile 0]
    set pin [get_pins $name/clk]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set effective [expr {$arrival + $insertion($name)}]
    set off [expr {$effective - $top_mean}]
    set verdict [expr {abs($off) <= 30.0 ? "PASS" : "FAIL"}]
    puts [format "%s top clock %s %s: pin %.1f ps + tile %.1f ps = %.1f ps, %+.1f ps from the top registers" \
        $verdict $corner $name $arrival $insertion($name) $effective $off]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
