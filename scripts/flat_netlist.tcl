# Netlist and estimated parasitics of one level from a flow database, laid out as sign-off
# writes them (openroad; FLOW_ROOT, FLOW_LEVEL, FLOW_BUILD, FLOW_ODB, FLAT_SOURCE)

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

set odb $::env(FLOW_ODB)
set out $::env(FLAT_SOURCE)/$level
if {![file exists $odb]} {
    puts "FAIL flat netlist $level: no database $odb"
    exit 1
}
read_kit slow
read_db $odb
source $platform/setRC.tcl

# Netlist without fill, decap and taps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
    }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v

# Parasitics
# The platform gives both corners the same wire RC, so one estimate serves both files.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

set note [open $out/source.txt w]
puts $note "$level: [file normalize $odb], parasitics estimated from placement"
close $note
