# Netlist and traced scan chains of one level for the flush simulation
# (openroad; SCAN_ODB, SCAN_OUT, SCAN_MODELS)

set odb $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
set models $::env(SCAN_MODELS)

read_db $odb
set block [ord::get_db_block]
write_verilog $out/netlist.v

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Driver of a net: an input port or an instance's output pin
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

# write_verilog names a net as it stands, so an internal net that carries a port's name
# is merged with that port in the netlist.
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] ne "NULL"} {
        fail "internal net [$net getName] has the name of a port, which the written netlist joins to it"
    }
}

# Scan flops of this level
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# Trace every chain back from its scan output
# A chain at this level passes flops, buffers and inverters. At the top it may also
# pass a hardened tile, from the tile's scan_out[j] to its scan_in[j].
set chains {}
set seen [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]

set table {}
set chained 0
foreach index $chains {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set inversions 0
    set tiles {}
    set ok 1
    for {set step 0} {$ok} {incr step} {
        if {$net eq "NULL" || $step > 2 * $scan_flops + 100} {
            fail "chain $index is open or loops"
            set ok 0
            break
        }
        set driver [net_driver $net]
        if {$driver eq {}} {
            fail "chain $index: net [$net getName] has no driver"
            set ok 0
            break
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_in\[$index\]"} {
                fail "chain $index starts at [$object getName]"
                set ok 0
            }
            break
        }
        set inst [$object getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$object getMTerm] getName]
        if {[string match SDF* $master_name] && $pin eq "QN"} {
            if {[dict exists $seen [$inst getName]]} {
                fail "chain $index: [$inst getName] is on chain [dict get $seen [$inst getName]] too"
                set ok 0
                break
            }
            dict set seen [$inst getName] $index
            lappend flops [$inst getName]
            incr inversions
            set net [pin_net $inst SI]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^INV} $master_name]} {
            incr inversions
            set net [pin_net $inst A]
        } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> tile_chain]} {
            lappend tiles "[$inst getName] chain $tile_chain"
            set net [pin_net $inst "scan_in\[$tile_chain\]"]
        } else {
            fail "chain $index passes [$inst getName] ($master_name) at $pin"
            set ok 0
            break
        }
    }
    if {!$ok} {
        continue
    }
    set length [llength $flops]
    incr chained $length
    lappend table [list $index $length [expr {$inversions % 2}] [lreverse $flops] $tiles]
}
if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
}

# Chain list for the record, and every chain in shift order
set file [open $out/chain_flops.txt w]
foreach row $table {
    lassign $row index length inverted flops
    foreach flop $flops {
        puts $file "$index $flop"
    }
}
close $file

set file [open $out/chains.txt w]
foreach row $table {
    lassign $row index length inverted flops tiles
    if {$length > 0} {
        puts $file "chain $index: $length flops, [expr {$inverted ? "inverted" : "not inverted"}], first [lindex $flops 0], last [lindex $flops end]"
    } elseif {[llength $tiles]} {
        puts $file "chain $index: through [join $tiles {, }]"
    } else {
        puts $file "chain $index: no flops"
    }
}
close $file

# Instance of the level and chain table for the testbench
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set width [llength $chains]
set file [open $out/scan_dut.svh w]
puts $file "localparam integer SCAN_WIDTH = $width;"
puts $file "reg  \[SCAN_WIDTH-1:0\] scan_in;"
puts $file "wire \[SCAN_WIDTH-1:0\] scan_out;"
puts $file ""
puts $file "[$block getName] dut ("
set connections [list "    .clk (clk)" "    .scan_en (scan_en)" "    .scan_in (scan_in)" "    .scan_out (scan_out)"]
if {"reg_clk" in $ports} {
    lappend connections "    .reg_clk (clk)"
}
if {"test_mode" in $ports} {
    lappend connections "    .test_mode (1'b1)"
}
puts $file "[join $connections ",\n"]\n);"
puts $file ""
puts $file "initial begin"
set count 0
foreach row $table {
    lassign $row index length inverted
    if {$length > 0} {
        puts $file "    chain_port\[$count\] = $index;"
        puts $file "    chain_length\[$count\] = $length;"
        puts $file "    chain_inverted\[$count\] = $inverted;"
        incr count
    }
}
puts $file "    chain_count = $count;"
puts $file "end"
close $file

# Empty modules for hardened tiles, whose chains are flushed at their own level
set file [open $out/stubs.v w]
set stubbed [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] || [dict exists $stubbed $name] || [file exists $models/$name.v]} {
        continue
    }
    dict set stubbed $name 1
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
        set top [expr {[dict exists $widths $pin] ? max([dict get $widths $pin], $bit) : $bit}]
        dict set widths $pin $top
        dict set directions $pin [string tolower [$mterm getIoType]]
    }
    puts $file "module $name ([join [dict keys $widths] {, }]);"
    dict for {pin top} $widths {
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        puts $file "    [dict get $directions $pin] $range$pin;"
    }
    puts $file "endmodule\n"
}
close $file

puts "scan flops: $scan_flops, chained: $chained"
if {$failures} {
    puts "scan trace: $failures failures"
    exit 1
}
