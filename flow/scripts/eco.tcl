# ECO on the routed database, first session: extraction and setup repair by Vt swaps
#
# The kit's L, R and SL flavours of a cell share one layout but for the implant layers, so a
# swap keeps every pin and route. Cells on the failing paths at the slow corner go to SLVT,
# the worst paths first, while the SLVT share stays under its limit, and a swap that ends up
# on a hold miss at either corner is taken back.
#
# Extraction rewrites the routes that it reads, and a database written after it lost three
# M2 shapes in the GDS, so this session only writes the SPEF and the list of swaps.
# eco_apply.tcl makes the swaps on the routed database in a session of its own, repairs
# what they leave and routes the nets that it changes.

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

# A round reads the routed database FLOW_ECO_INPUT and names its files after FLOW_ECO_OUTPUT:
# the first round goes from 8_route to 8_eco, a second from 8_eco to 8_eco2.
set eco_input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "8_route"}]
set eco_output [expr {[info exists ::env(FLOW_ECO_OUTPUT)] ? $::env(FLOW_ECO_OUTPUT) : "8_eco"}]

read_kit
read_db $build/$eco_input.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Extracted parasitics, as the final stage reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_output.spef

# The SDC takes the registers' mean clock arrival as the reference of its port budgets when it
# is read. Read before the SPEF, it took another register, and every output path read about
# 10 ps better than in the final stage, so the SPEF is read before it and again after it.
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_output.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_output.spef
}

# SLVT share kept a point under the 25% limit
set eco_slvt_limit 0.24
set eco_setup_target 0.0
set eco_rounds 6

proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc eco_slvt_count {} {
    set slvt 0
    foreach inst [eco_cells] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return $slvt
}

# Instances on the clock network are left alone, so that the tree's balance stays as built.
set clock_insts [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_insts [[$iterm getInst] getName] 1
            }
        }
    }
}

# The cell of a path point, or nothing for a port
proc eco_cell_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_cells -of_objects $pin]
}

proc eco_report {tag} {
    puts "eco $tag:"
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts [format "  %s %s worst slack %s" $corner $check \
                [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
        }
    }
    report_tns -digits 1
}

eco_report before
set cells [llength [eco_cells]]
set slvt_limit [expr {int($eco_slvt_limit * $cells)}]
puts "eco: $cells cells, [eco_slvt_count] SLVT, limit $slvt_limit"

# Rounds of swaps on the failing paths at the slow corner
set swapped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set room [expr {$slvt_limit - [eco_slvt_count]}]
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $eco_setup_target]
    if {[llength $paths] == 0 || $room <= 0} {
        break
    }
    set round_swaps [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [eco_cell_of [get_property $point pin]]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            if {[dict exists $round_swaps $name] || [dict exists $clock_insts $name]} {
                continue
            }
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
                continue
            }
            set twin [get_lib_cells -quiet */${stem}SL]
            if {[llength $twin] == 0} {
                continue
            }
            dict set round_swaps $name [list $cell $master [lindex $twin 0]]
        }
    }
    if {[dict size $round_swaps] == 0} {
        break
    }
    set count 0
    dict for {name swap} $round_swaps {
        if {$count >= $room} {
            break
        }
        lassign $swap cell master twin
        replace_cell $cell $twin
        lappend swapped [list $cell $master [get_name $twin]]
        incr count
    }
    puts "eco round $round: [llength $paths] failing endpoints, $count cells to SLVT"
}

# Swaps that lie on a hold miss at either corner go back, until none does
set restored 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set on_hold [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set cell [eco_cell_of [get_property $point pin]]
                if {$cell ne ""} {
                    dict set on_hold [get_full_name $cell] 1
                }
            }
        }
    }
    set kept {}
    set back 0
    foreach swap $swapped {
        lassign $swap cell master
        if {[dict exists $on_hold [get_full_name $cell]]} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            incr back
        } else {
            lappend kept $swap
        }
    }
    set swapped $kept
    incr restored $back
    if {$back == 0} {
        break
    }
}
puts "eco: [llength $swapped] cells to SLVT, $restored more taken back for hold"

eco_report after
puts "eco: [eco_slvt_count] SLVT of $cells cells"
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${eco_output}_setup.rpt

# Swap list
set list [open $build/${eco_output}_swaps.tcl.tmp w]
foreach swap $swapped {
    lassign $swap cell master twin
    puts $list [list [[sta::sta_to_db_inst $cell] getName] $twin]
}
close $list
file rename -force $build/${eco_output}_swaps.tcl.tmp $build/${eco_output}_swaps.tcl
