# copied from constraints/je_slice.sdc by make handoff REVISION=screen-flag, do not edit
# clk
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 952
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$sdc_mode eq "shift"} {
    # scan enable held high in shift
    set_case_analysis 1 [get_ports scan_en]
    # test mode held high in shift
    set_case_analysis 1 [get_ports test_mode]
} else {
    # scan enable held low in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # test mode held low in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they carry twice the derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port is registered on both sides of the boundary. The spine's flop and
# its wire take half the period, and the slice the other half.
if {$sdc_mode eq "shift"} {
    set port_budget 4000
} else {
    set port_budget [expr {$clk_period / 2}]
}
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
