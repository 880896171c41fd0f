# Scan flop swap and chain stitching on the database

# Each plain flop has a scan twin of the same drive and Vt.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Replace every DFFHQN by its SDFH twin under the same name, with SE on scan_en. The twin
# joins the old flop's group, so that a placement region set at the floorplan holds it.
# SI is left for the stitching below.
proc swap_scan_flops {block scan_enable} {
    set db [ord::get_db]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            if {![string match SDF* $master_name]} {
                lappend refused "[$inst getName] ($master_name)"
            }
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    if {[llength $refused]} {
        error "flops without a scan twin: [join $refused {, }]"
    }
    return $swapped
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Output net of a flop. A flop whose QN is unused gets a net of its own.
proc flop_output {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Placed flops: the one nearest to a placed port moves to the end of its chain. The port
# is timed in the functional mode too, and the last flop drives it straight from QN.
proc end_near_port {block chain port_name} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [llength $chain] < 2} {
        return $chain
    }
    set port [$bterm getBBox]
    if {[$port dx] == 0 && [$port dy] == 0 && [$port xMin] == 0 && [$port yMin] == 0} {
        return $chain
    }
    set best -1
    set best_distance 0
    set position 0
    foreach flop $chain {
        if {![$flop isPlaced]} {
            return $chain
        }
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [$port xCenter]) + abs($y - [$port yCenter])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    set nearest [lindex $chain $best]
    return [concat [lreplace $chain $best $best] [list $nearest]]
}

# Link each chain scan_in[i] -> SI ... QN -> scan_out[i], from chain first on. Chains arrive as
# lists of flops in shift order.
proc stitch_chains {block chains {first 0}} {
    set index $first
    foreach chain $chains {
        set chain [end_near_port $block $chain "scan_out\[$index\]"]

        # A chain must not end on a synchroniser's first stage, which the crossing check
        # rejects, so such a flop trades places with the one before it.
        set last [lindex $chain end]
        if {[llength $chain] > 1 && [string match *first_stage* [$last getName]]} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }
        set previous [port_net $block "scan_in\[$index\]"]
        foreach flop $chain {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [flop_output $block $flop]
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            # the RTL tie-off, now driving nothing
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        } elseif {$old ne "NULL" && [$old getName] eq [$out getName]} {
            # A net left with the port's name still drives logic; write_verilog would
            # join it to the port.
            $old rename "[$out getName]_internal"
        }
        incr index
    }
}

# Deal the flops into chain_count chains by place: bands from north to south, each walked
# west to east in strips that alternate direction, so that every hop stays short.
proc chains_by_location {flops chain_count} {
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $x $y $flop]
    }
    set placed [lsort -integer -decreasing -index 1 $placed]
    set per_chain [expr {int(ceil([llength $placed] / double($chain_count)))}]
    set chains {}
    for {set i 0} {$i < $chain_count} {incr i} {
        set band [lrange $placed [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]
        set strips [expr {max(1, int(sqrt([llength $band] / 16.0)))}]
        set band [lsort -integer -index 0 $band]
        set per_strip [expr {int(ceil([llength $band] / double($strips)))}]
        set chain {}
        for {set s 0} {$s < $strips} {incr s} {
            set strip [lrange $band [expr {$s * $per_strip}] [expr {($s + 1) * $per_strip - 1}]]
            set order [expr {$s % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -integer $order -index 1 $strip] {
                lappend chain [lindex $entry 2]
            }
        }
        lappend chains $chain
    }
    return $chains
}

# Before placement, chains follow the instance names, which keeps each row unit together.
proc chains_by_name {flops chain_count} {
    set named {}
    foreach flop $flops {
        lappend named [list [$flop getName] $flop]
    }
    set named [lsort -dictionary -index 0 $named]
    set per_chain [expr {int(ceil([llength $named] / double($chain_count)))}]
    set chains {}
    for {set i 0} {$i < $chain_count} {incr i} {
        set chain {}
        foreach entry [lrange $named [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]] {
            lappend chain [lindex $entry 1]
        }
        lappend chains $chain
    }
    return $chains
}

# Clock port behind a flop, through buffers and clock gates
proc clock_root {block flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Chains of one level: every chain stays in one clock domain, so no lockup latch is needed.
# A domain gets chains in proportion to its flops, at least one.
proc level_chains {block flops chain_count order} {
    set domains [dict create]
    foreach flop $flops {
        dict lappend domains [clock_root $block $flop] $flop
    }
    if {[dict size $domains] == 1} {
        return [$order $flops $chain_count]
    }
    set chains {}
    set left $chain_count
    set domain_names [dict keys $domains]
    set total [llength $flops]
    set remaining [llength $domain_names]
    foreach name $domain_names {
        set members [dict get $domains $name]
        incr remaining -1
        set count [expr {max(1, min($left - $remaining, int(round($chain_count * [llength $members] / double($total)))))}]
        incr left -$count
        set chains [concat $chains [$order $members $count]]
    }
    return $chains
}
