# xb_col_tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The tile's timing views are written without a clock driver, because write_timing_model
# would add its delay to every arc.
if {![info exists ::env(FLOW_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set outside [at_mean_arrival clk]
set inputs [get_ports {rst req_* end_next rd_valid rd_start rd_end rd_data col_stop scan_in}]

# Tester ports
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# The tester changes scan_en after the falling edge of the shift clock, half a period away
# from the edges that shift, and the tree is timed from the pin to every scan flop and
# clock gate. The top passes scan_en on to the tile within 1000 ps of its own pin, so the
# tile allows 4000 where the top's pin has 3000.
set_input_delay {*}$outside -clock_fall -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_en]
