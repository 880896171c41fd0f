# Clock arrival at one level's registers and macro clock pins, one corner a session
# (openroad; FLOW_ROOT, FLOW_LEVEL, FLOW_BUILD, FLOW_CORNERS, CHECKS_BUILD, optional FLOW_ODB)

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$build/9_final.odb"}]
set corner $::env(FLOW_CORNERS)
if {![file exists $odb]} {
    puts "FAIL clocks $level $corner: no database $odb"
    exit 1
}
if {$level eq "chervil_xb"} {
    foreach lib $macro_libs($corner) {
        if {![file exists $lib]} {
            puts "FAIL clocks $level $corner: no tile view $lib"
            exit 1
        }
    }
}

# The SDC propagates the clocks and takes port delays from the mean arrival once this is set.
set ::clock_tree_built 1
read_kit $corner
read_db $odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted with the kit's rules. Before routing the wires are
# estimated from placement, and the figures are labelled so.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $::env(CHECKS_BUILD)/${level}_$corner.spef
    file mkdir $::env(CHECKS_BUILD)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "$level $corner: [file tail $odb], parasitics $parasitics"

# Sinks
# Insertion is taken midway between the early and the late arrival of the rising edge, with
# the SDC's derates. The timer counts macros among the registers, so they are taken apart
# by the database. At the top the macro pins are the tiles' clk pins, whose own trees only
# the flat timing adds.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [list [get_name $clock] registers] $pin
        }
    }
}
foreach master [lsort -unique $macros] {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            foreach clock [get_property $pin clocks] {
                dict lappend sinks [list [get_name $clock] macros] $pin
            }
        }
    }
}
if {![dict size $sinks]} {
    puts "FAIL clocks $level $corner: no clock reaches a register"
    exit 1
}
set groups [lsort -index 1 -decreasing [lsort -index 0 [dict keys $sinks]]]
foreach group $groups {
    lassign $group clock kind
    set times {}
    foreach pin [dict get $sinks $group] {
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%s %s %s: %d %s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $level $corner $clock \
        [llength $times] [dict get {registers registers macros "macro clock pins"} $kind] $low $high $mean [expr {$high - $low}]]
    if {$kind eq "registers"} {
        set register_mean($clock) $mean
    }
    set spread($group) [list $low $high]
}

# Limits
# The bar is the one sign-off holds port registers to on ASAP7, 5% of the period or 30 ps,
# whichever is larger. Here it covers every register and every macro clock pin of the level.
set failures 0
foreach group $groups {
    lassign $group clock kind
    if {$level eq "chervil_xb" && $kind eq "macros"} {
        continue
    }
    if {![info exists register_mean($clock)]} {
        puts "FAIL clocks $level $corner $clock: macro clock pins but no registers"
        incr failures
        continue
    }
    set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    lassign $spread($group) low high
    set off [expr {max($high - $register_mean($clock), $register_mean($clock) - $low)}]
    set verdict [expr {$off <= $bar ? "PASS" : "FAIL"}]
    puts [format "%s clocks %s %s %s %s: worst %.1f ps from the registers' mean (bar %.1f ps)" \
        $verdict $level $corner $clock $kind $off $bar]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
