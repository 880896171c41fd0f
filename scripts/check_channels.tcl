# Channel widths of the top (openroad; FLOW_BUILD, optional FLOW_ODB)

set build $::env(FLOW_BUILD)
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$build/9_final.odb"}]
if {![file exists $odb]} {
    puts "FAIL channels: no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles and outline
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $tiles]} {
    puts "FAIL channels: no tiles in $odb"
    exit 1
}
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    lappend outline [[$points get $index] getX] [[$points get $index] getY]
}

# Free grid
# The free area is the outline less the tiles. Cut at every outline and tile edge, it falls
# into grid cells that are either wholly free or wholly taken.
set xs [lsort -integer -unique [concat [lmap {x y} $outline {set x}] [lmap tile $tiles {lindex $tile 1}] [lmap tile $tiles {lindex $tile 3}]]]
set ys [lsort -integer -unique [concat [lmap {x y} $outline {set y}] [lmap tile $tiles {lindex $tile 2}] [lmap tile $tiles {lindex $tile 4}]]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

proc inside_outline {x y} {
    global outline
    set inside 0
    foreach {x1 y1} [lrange $outline end-1 end] break
    foreach {x2 y2} $outline {
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($x2 - $x1) * ($y - $y1) / double($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
        set x1 $x2
        set y1 $y2
    }
    return $inside
}

for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        set free($i,$j) [inside_outline $x $y]
        foreach tile $tiles {
            lassign $tile name x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set free($i,$j) 0
            }
        }
    }
}

proc column_free {i j1 j2} {
    global free columns
    if {$i < 0 || $i >= $columns} {
        return 0
    }
    for {set j $j1} {$j <= $j2} {incr j} {
        if {!$free($i,$j)} {
            return 0
        }
    }
    return 1
}

# Maximal free rectangles
# Each free rectangle that cannot grow on any side is one channel, and its short side is
# the channel's width. A crossing of two channels is covered by both.
set channels {}
for {set i1 0} {$i1 < $columns} {incr i1} {
    for {set j 0} {$j < $rows} {incr j} {
        set open($j) 1
    }
    for {set i2 $i1} {$i2 < $columns} {incr i2} {
        for {set j 0} {$j < $rows} {incr j} {
            set open($j) [expr {$open($j) && $free($i2,$j)}]
        }
        for {set j1 0} {$j1 < $rows} {incr j1} {
            if {!$open($j1) || ($j1 > 0 && $open([expr {$j1 - 1}]))} {
                continue
            }
            set j2 $j1
            while {$j2 + 1 < $rows && $open([expr {$j2 + 1}])} {
                incr j2
            }
            if {![column_free [expr {$i1 - 1}] $j1 $j2] && ![column_free [expr {$i2 + 1}] $j1 $j2]} {
                lappend channels [list [lindex $xs $i1] [lindex $ys $j1] [lindex $xs $i2+1] [lindex $ys $j2+1]]
            }
        }
    }
}

# Widths
# Only a channel that holds placement rows carries logic. The core margin along the
# outline holds none.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    lappend cells [list [expr {[$box xMin] + $width / 2}] [expr {[$box yMin] + $height / 2}] [expr {double($width) * $height}]]
}

set failures 0
set checked 0
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}]
    set length [expr {max($x2 - $x1, $y2 - $y1) / double($dbu)}]
    set beside {}
    foreach tile $tiles {
        lassign $tile name tx1 ty1 tx2 ty2
        if {($tx1 == $x2 || $tx2 == $x1) && $ty1 < $y2 && $ty2 > $y1 ||
            ($ty1 == $y2 || $ty2 == $y1) && $tx1 < $x2 && $tx2 > $x1} {
            lappend beside $name
        }
    }
    set logic 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            set logic 1
            break
        }
    }
    set where [format "%.2f x %.2f um at (%.2f, %.2f), beside %s" [expr {($x2 - $x1) / double($dbu)}] \
        [expr {($y2 - $y1) / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {[llength $beside] ? [lsort $beside] : "no tile"}]]
    if {!$logic} {
        puts "no rows, not judged: $where"
        continue
    }
    incr checked

    # Cell utilisation of the channel, reported for the floorplan but not judged
    set used 0.0
    foreach cell $cells {
        lassign $cell cx cy area
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
            set used [expr {$used + $area}]
        }
    }
    set utilisation [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]

    set verdict [expr {$width <= 12.0 ? "PASS" : "FAIL"}]
    puts [format "%s channel %.2f um wide, %.1f um long, cells %.0f%%: %s" $verdict $width $length $utilisation $where]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
if {!$checked} {
    puts "FAIL channels: no channel with rows found"
    exit 1
}
puts "channels: $checked judged against 12 um, $failures over"
exit [expr {$failures ? 1 : 0}]
