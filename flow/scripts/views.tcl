# Abstract and timing view of a routed level, one corner a session

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

# With both corners loaded the fast view takes the slow clock-to-output, so each
# corner is written from a session of its own. FLOW_VIEWS leaves the clock port's driving
# cell out of the SDC, because write_timing_model would add its delay to every arc.
set corner $::env(FLOW_CORNER)
set ::env(FLOW_VIEWS) 1
set tag [dict get {slow SS typical TT fast FF} $corner]
read_kit $corner
read_db $build/9_final.odb
read_spef $build/9_final.spef

# The SDC sets loads, and a load set after the SPEF is timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef

file mkdir $build/views
write_timing_model -library_name ${level}_$tag $build/views/${level}_$tag.lib.tmp
file rename -force $build/views/${level}_$tag.lib.tmp $build/views/${level}_$tag.lib

# Mean clock arrival at the registers, in ps from the clock pin, for the top's tree
set file [open $build/views/${level}_$tag.clock w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
