# Egress stage placed port by port in the south strip
#
# Each port's egress and spare registers, 132 flops, take a stripe of the south strip, ports
# west to east in order, with the port's pins below. Under the column tile alone, the stage
# (about 1,100 um2 with its port buffers and selects) would fill 86% of the strip, and the
# global placer left alone pushed whole ports up to 30 um west of their column's pins in no
# order, so that the column tile's output wires crossed in the strip (run 38: 16,600 of the
# global route's horizontal overflow lay in the strip). The stripes therefore start west of
# the column tile (egress_x), where the strip under the west arm is empty, and each port's
# flops are spread over every row of its stripe in bit order, the way the column tile's pins
# and the port's pins run, so that the spare and output flop of a bit sit one above the
# other and the select between them and the port buffer find room beside them.
#
# The packing is the column tile's crossbar_pack.

source $root/flow/xb_col_tile/crossbar.tcl

# Flops of one port in pin order: spare start and end, then each data bit's spare and output
proc egress_flops {block port} {
    set prefix "u_egress.g_port\\\[$port\\\]"
    set names [list "$prefix.spare_start_bit\$_DFF_P_" "$prefix.spare_end_bit\$_DFF_P_"]
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "$prefix.spare_data\\\[$bit\\\]\$_DFF_P_" "$prefix.out_data\\\[$bit\\\]\$_DFF_P_"
    }
    set insts {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "egress: no flop $name"
        }
        lappend insts $inst
    }
    return $insts
}

# x range of a port's stripe in um
proc egress_stripe {port} {
    global egress_x
    lassign $egress_x left right
    set width [expr {($right - $left) / 16.0}]
    return [list [expr {$left + $port * $width}] [expr {$left + ($port + 1) * $width}]]
}

proc egress_place {block} {
    global egress_rows
    set dbu [$block getDbUnitsPerMicron]
    # Rows by height; the strip's rows run the whole width, one row a height.
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [lindex [$row getOrigin] 1] $row
    }]]
    set site [[lindex $rows 0 1] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core_left [lindex [[lindex $rows 0 1] getOrigin] 0]
    set core_bottom [lindex $rows 0 0]
    lassign $egress_rows first last
    for {set row 0} {$row <= $last} {incr row} {
        if {[lindex $rows $row 0] != $core_bottom + $row * $row_height} {
            error "egress: row $row is not the strip's"
        }
    }

    # Taps by row
    array set taps {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set row [expr {([$box yMin] - $core_bottom) / $row_height}]
            lappend taps($row) [list [$box xMin] [$box xMax]]
        }
    }

    set placed {}
    for {set port 0} {$port < 16} {incr port} {
        lassign [egress_stripe $port] left right
        set left [expr {$core_left + int(ceil(($left * $dbu - $core_left) / $site_width)) * $site_width}]
        set right [expr {$core_left + int(floor(($right * $dbu - $core_left) / $site_width)) * $site_width}]
        set insts [egress_flops $block $port]
        crossbar_pack "egress $port" $insts $left $right $first $last rows taps 1
        lappend placed {*}$insts
    }
    puts "egress: [llength $placed] flops placed"
    return $placed
}
