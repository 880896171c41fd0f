# chervil_xb, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk and reg_clk
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Test mode takes the resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {crd_mask csr_ack csr_rdata scan_out}]
set_load 10 [get_ports {egr_valid egr_start egr_end egr_data}]

set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Tester ports
# The scan stage gives the register domain the last chain (scan_in[23] to scan_out[23]),
# which shifts on reg_clk, and the core domain the others.
set reg_chain 23
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {ing_* egr_ready}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {crd_mask egr_valid egr_start egr_end egr_data}] \
    [get_ports $core_scan_out]]
set register_inputs [concat [get_ports {csr_req csr_write csr_addr csr_wdata}] \
    [get_ports "scan_in\[$reg_chain\]"]]
set register_outputs [concat [get_ports {csr_ack csr_rdata}] \
    [get_ports "scan_out\[$reg_chain\]"]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan enable
# The tester changes scan_en after the falling edge of the shift clocks, half a period away
# from the edges that shift, and the tree is timed against each domain's clock to its scan
# flops and clock gates. Each reference is meant only for its own domain, so the other one
# gets the loose bound of one period, ahead of the crossing bounds below.
set_input_delay {*}$core -clock_fall -max 3000 [get_ports scan_en]
set_input_delay {*}$core -clock_fall -min 0 [get_ports scan_en]
set_input_delay {*}$register -clock_fall -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -clock_fall -min 0 -add_delay [get_ports scan_en]
# Only scan insertion gives the register domain's flops a scan enable.
if {[llength [get_pins -quiet u_reg_bridge.*/SE]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# The tiles time their own enable trees from 4000 ps after the falling edge, so the top's
# tree must bring scan_en to their pins within 1000 ps of its own pin. The arrival counts the
# tester's 3000 ps from the top registers' mean clock arrival, which the tiles' registers
# match, so the bound adds that arrival (at the slow corner where several are loaded).
if {[catch {mean_clock_arrival clk} register_arrival]} {
    set register_arrival [mean_clock_arrival clk slow]
}
set_max_delay [expr {4000 + $register_arrival}] -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_pins {u_row_tile*/scan_en u_col_tile/scan_en}]

# Reset pins
# In test mode the reset pins drive the reset flops directly, as ordinary tester inputs.
set_input_delay {*}$core -max 3000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 3000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# Register bridge crossings
# The two domains are separate chains, so only the functional crossings join them, with
# the same bound as in the functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
