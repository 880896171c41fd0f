# The tiles' clock pins against the top registers, on the parasitics loaded
#
# Each tile's view folds the mean clock arrival at its registers into its arcs, so a tile's
# clk pin must see the edge that much ahead of the top's registers, and the column tile
# tile_offset after them (cts.tcl). The clock tree stage balances this on placement
# estimates, with every clock wire as M5; the global route and the detailed route put the
# wires on other layers and lengths. balance_tile_clocks measures each tile at the slow
# corner on the parasitics that are loaded (the ECO stage's extraction), against
# the top registers' mean as the SDC's helper takes it, and gives each tile that sees the
# edge more than delay_step/2 early delay cells in front of the last buffer of its branch,
# beside it; each that sees it that late loses delay cells of its branch, nearest the tile
# first. on_reconnect is called with the net and the pin that a removed cell's load moves to.
# Returns the cells added and the count taken out.

# Tiles' targets after the top registers' mean, in ps at the slow corner
# The column tile's inputs carry the top's worst setup paths (row tile 0's requests) and its
# outputs the egress registers' hold paths, in the strip under it. In run 67 the clock tree
# stage left the column tile 7.9 ps before the registers' mean, where run 66 had it 10.3 ps after, and
# the hold repairs put 928 buffers on egress registers' data pins in the south strip under
# and beside the tile against 353; the global route's first overflow there rose from 221 to
# 2,678 (runs/43_register_bridge_relayout.rst). The column tile is therefore brought to
# 15 ps after the mean, within the 30 ps that the tile-to-tile budgets keep for skew. The
# ECO stage (eco_fix.tcl) aims at the same figure.
set tile_offset [dict create u_col_tile 15.0]

# A tile's clock against the top registers' mean top_mean at the slow corner, in ps: the
# arrival at its clk pin plus the mean insertion that its view carries
proc tile_clock_offset {inst top_mean} {
    global tile_views
    set master [$inst getMaster]
    set path $tile_views/[$master getName]/views/[$master getName]_SS.clock
    set file [open $path]
    set insertion [string trim [read $file]]
    close $file
    # The vertex's paths are read as they stand, so the arrivals are brought up to date first.
    sta::find_timing
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
    return [expr {$arrival + $insertion - $top_mean}]
}

# The branch from a tile's clk pin back up to the trunk, the tile's end first: each buffer
# on it drives only the next
proc tile_clock_branch {inst} {
    set branch {}
    set net [[$inst findITerm clk] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            break
        }
        lappend branch $driver
        set net [[$driver findITerm A] getNet]
    }
    return $branch
}

proc balance_tile_clocks {prefix delay_master delay_step tile_offset on_reconnect} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set top_mean [mean_clock_arrival clk slow]
    puts [format "%s: top registers' mean clock arrival %.1f ps at SS" $prefix $top_mean]
    set new_cells {}
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set off [tile_clock_offset $inst $top_mean]
        set target [expr {[dict exists $tile_offset $name] ? [dict get $tile_offset $name] : 0.0}]
        set count [expr {int(round(($target - $off) / $delay_step))}]
        puts [format "%s: %s sees the edge %+.1f ps from the top registers, %+d delay cells" $prefix $name $off $count]

        set branch [tile_clock_branch $inst]
        set last [lindex $branch 0]
        if {$count > 0} {
            lassign [$last getLocation] x y
            set input [$last findITerm A]
            for {set i 0} {$i < $count} {incr i} {
                set cell [odb::dbInst_create $block [$db findMaster $delay_master] ${prefix}_delay_${name}_$i]
                set out [odb::dbNet_create $block ${prefix}_delay_net_${name}_$i]
                if {$cell eq "NULL" || $out eq "NULL"} {
                    puts "Error: $prefix: cannot create delay cell ${prefix}_delay_${name}_$i"
                    exit 1
                }
                $out setSigType CLOCK
                [$cell findITerm A] connect [$input getNet]
                [$cell findITerm Y] connect $out
                $input disconnect
                $input connect $out
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                lappend new_cells $cell
            }
        } elseif {$count < 0} {
            foreach cell $branch {
                if {$count == 0} {
                    break
                }
                if {![string match *delay* [$cell getName]]} {
                    continue
                }
                set in_net [[$cell findITerm A] getNet]
                set out_net [[$cell findITerm Y] getNet]
                foreach iterm [$out_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $in_net
                        {*}$on_reconnect $in_net $iterm
                    }
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $out_net
                incr removed
                incr count
            }
            if {$count < 0} {
                puts "$prefix: $name keeps [expr {-$count}] delay steps of lateness, no delay cell left on its branch"
            }
        }
    }
    puts "$prefix: [llength $new_cells] delay cells added, $removed taken out"
    return [list $new_cells $removed]
}

# The tiles' clock by Vt swaps alone
# The kit's R, L and SL flavours of a buffer share one layout, so a swap on a tile's branch
# moves its clock without a new cell or route. A tile more than tolerance ps from its target
# has its branch cells swapped one flavour at a time, slower (SL to L to R) if it sees the
# edge early and faster if late, until it is within tolerance or no swap brings it nearer:
# of the swaps that bring it within tolerance the one that moves it least, and while none
# does, the one that brings it nearest its target. A tile is brought no nearer than
# that, since each picosecond that a row tile moves trades setup into the column tile
# against setup out of it. Returns the swaps as {instance master} pairs.
proc vt_twin {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch -exact $order $vt] + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $stem[lindex $order $index]
}

proc balance_tile_clocks_by_vt {prefix tile_offset tolerance} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set top_mean [mean_clock_arrival clk slow]
    puts [format "%s: top registers' mean clock arrival %.1f ps at SS" $prefix $top_mean]
    set swaps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set target [expr {[dict exists $tile_offset $name] ? [dict get $tile_offset $name] : 0.0}]
        set off [tile_clock_offset $inst $top_mean]
        set start $off
        set branch [tile_clock_branch $inst]
        set count 0
        while {abs($off - $target) > $tolerance} {
            set direction [expr {$off < $target ? "slower" : "faster"}]
            set best ""
            set best_error [expr {abs($off - $target)}]
            set within ""
            foreach cell $branch {
                set master [[$cell getMaster] getName]
                set twin [vt_twin $master $direction]
                if {$twin eq ""} {
                    continue
                }
                $cell swapMaster [$db findMaster $twin]
                set trial [tile_clock_offset $inst $top_mean]
                $cell swapMaster [$db findMaster $master]
                set error [expr {abs($trial - $target)}]
                if {$error <= $tolerance && ($within eq "" || abs($trial - $off) < abs([lindex $within 2] - $off))} {
                    set within [list $cell $twin $trial]
                }
                if {$error < $best_error - 0.05} {
                    set best [list $cell $twin $trial]
                    set best_error $error
                }
            }
            if {$within ne ""} {
                set best $within
            }
            if {$best eq ""} {
                break
            }
            lassign $best cell twin off
            $cell swapMaster [$db findMaster $twin]
            lappend swaps [list [$cell getName] $twin]
            incr count
        }
        puts [format "%s: %s from %+.1f to %+.1f ps from the top registers (target %+.1f), %d swaps on its branch of %d cells" \
            $prefix $name $start $off $target $count [llength $branch]]
    }
    return $swaps
}
