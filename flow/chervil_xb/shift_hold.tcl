# Hold of the tester's inputs in the repairs of the clock tree and global route stages
#
# The functional SDC cuts hold from the reset pins, which are asynchronous there, and every
# path from scan_in, which carries nothing while scan_en is low. In the shift mode the tester
# drives all of them 0 ps after the shift clocks' mean arrival, and test_mode takes the reset
# pins past their synchronisers straight to the reset registers. Repair on the functional
# SDC alone left them unrepaired: run 65 missed shift-mode hold by 118 ps from rst_n to the
# core synchroniser's first stage, 61 ps from rst_n to the core reset stage and 90 ps from
# scan_in[20], each to a register clocked after the mean. For the hold repair, the stage's
# session therefore lifts those cuts and the case on test_mode, so that both reset paths
# are timed, and gives the reset pins the shift mode's earliest input delay; scan_in keeps
# its input delays and its setup cut. Setup from the reset pins keeps the functional
# bound of one period. Only the stage's session sees this: the written database holds no
# constraints.
proc time_tester_hold {} {
    sta::unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
    sta::unset_path_exceptions -from [get_ports scan_in]
    set_false_path -setup -from [get_ports scan_in]
    unset_case_analysis [get_ports test_mode]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
    foreach port {rst_n reg_rst_n scan_in[20]} {
        report_checks -path_delay min -from [get_ports $port] -format end -digits 1
    }
}
