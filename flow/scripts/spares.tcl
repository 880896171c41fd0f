# Spare gates beside each row's credit-mask registers

# The empty-queue floor comes later as a functional ECO on the routed row tile, with the
# clock tree and macros frozen and at most 200 cells added or moved. It is an OR of two
# kept nets ahead of each mask bit's reset gate, 16 a row, so every row gets 16 OR gates
# and a few other functions next to its mask flops. Inputs are tied low, outputs left
# open, and every spare is dont_touch so that repair leaves it alone. No flops are
# spared, because a dont_touch flop stops the tree builder.
set spare_mix {
    OR2x2_ASAP7_75t_L   16
    NAND2x1_ASAP7_75t_L 4
    NOR2x1_ASAP7_75t_L  4
    AOI21x1_ASAP7_75t_L 2
    OAI21x1_ASAP7_75t_L 2
    INVx1_ASAP7_75t_L   4
    BUFx2_ASAP7_75t_L   2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Mask flops by row
set mask_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^row\\?\[(\d)\\?\]\.u_row\.u_credit\.crd_mask} [$inst getName] -> row]} {
        dict lappend mask_flops $row $inst
    }
}

set spares {}
set spare_nets {}
set spare_count 0
dict for {row flops} $mask_flops {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_row${row}_tie]
    set low [odb::dbNet_create $block spare_row${row}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie

    foreach {cell count} $spare_mix {
        set master [$db findMaster $cell]
        set function [string tolower [lindex [split $cell _] 0]]
        for {set i 0} {$i < $count} {incr i} {
            set spare [odb::dbInst_create $block $master spare_row${row}_${function}_$i]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            lappend spares $spare
            incr spare_count
        }
    }
    lappend spare_nets $low
}

# Supplies first, because global_connect skips dont_touch cells.
global_connect
foreach spare $spares {
    $spare setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: $spare_count gates beside the mask flops of [dict size $mask_flops] rows"
