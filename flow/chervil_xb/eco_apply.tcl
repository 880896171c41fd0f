# Top ECO round on the routed database
#
# The common round (flow/scripts/eco_apply.tcl) with the legaliser's reach of the top's
# clock tree and global route stages. Its repair puts repeaters on the long wires between
# the tiles, some of them over a tile, up to 60 um from the nearest row, and in run 66 the
# legaliser's default reach left one of them unplaced (DPL-0036, wire16050). Every
# detailed_placement of the round therefore gets that reach unless it names its own.

rename detailed_placement common_detailed_placement
proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
        lappend args -max_displacement {2500 300}
    }
    common_detailed_placement {*}$args
}

source $::env(FLOW_ROOT)/flow/scripts/eco_apply.tcl
