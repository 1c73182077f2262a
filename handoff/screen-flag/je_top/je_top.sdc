# copied from constraints/je_top.sdc by make handoff REVISION=screen-flag, do not edit
# clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set lite_period 10000
} else {
    set clk_period 952
    set lite_period 1904
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]

# lite_clk is clk divided by two outside the block with rising edges aligned, so paths
# between the two are timed as synchronous. They take 20 ps more each way for the skew
# between the two clock pins and the two trees.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 50 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 28 -from [get_clocks lite_clk] -to [get_clocks clk]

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

# the bra queue has a typical view only, so it carries twice the derate
set memories [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port groups
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set stream_in_ready [get_ports s_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set stream_out_ready [get_ports m_axis_tready]
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set test_in [get_ports {scan_en test_mode}]

# last chain on lite_clk, the rest on clk
# The chain count is taken from the ports, so it follows je_pkg.
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend scan_in_clk "scan_in\[$chain\]"
    lappend scan_out_clk "scan_out\[$chain\]"
}
set scan_in_clk [get_ports $scan_in_clk]
set scan_out_clk [get_ports $scan_out_clk]
set scan_in_lite [get_ports "scan_in\[$last_chain\]"]
set scan_out_lite [get_ports "scan_out\[$last_chain\]"]

# port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

if {$sdc_mode eq "shift"} {
    set stream_in_budget 4000
    set stream_out_budget 4000
    set lite_budget 4000
    set clk_budget 4000
    set lite_other_budget 4000
} else {
    set stream_in_budget 430
    set stream_out_budget 380
    set lite_budget 950
    set clk_budget [expr {$clk_period / 2}]
    set lite_other_budget [expr {$lite_period / 2}]
}

set_input_delay {*}$clk_outside -max $stream_in_budget $stream_in
set_input_delay {*}$clk_outside -min 0 $stream_in
set_output_delay {*}$clk_outside -max $stream_in_budget $stream_in_ready
set_output_delay {*}$clk_outside -min 0 $stream_in_ready

set_output_delay {*}$clk_outside -max $stream_out_budget $stream_out
set_output_delay {*}$clk_outside -min 0 $stream_out
set_input_delay {*}$clk_outside -max $stream_out_budget $stream_out_ready
set_input_delay {*}$clk_outside -min 0 $stream_out_ready

set_input_delay {*}$lite_outside -max $lite_budget $lite_in
set_input_delay {*}$lite_outside -min 0 $lite_in
set_output_delay {*}$lite_outside -max $lite_budget $lite_out
set_output_delay {*}$lite_outside -min 0 $lite_out

set_input_delay {*}$clk_outside -max $clk_budget [concat $test_in $scan_in_clk]
set_input_delay {*}$clk_outside -min 0 [concat $test_in $scan_in_clk]
set_output_delay {*}$clk_outside -max $clk_budget $scan_out_clk
set_output_delay {*}$clk_outside -min 0 $scan_out_clk
set_input_delay {*}$lite_outside -max $lite_other_budget $scan_in_lite
set_input_delay {*}$lite_outside -min 0 $scan_in_lite
set_output_delay {*}$lite_outside -max $lite_other_budget $scan_out_lite
set_output_delay {*}$lite_outside -min 0 $scan_out_lite

# asynchronous resets
set reset_bound 952
set_input_delay {*}$clk_outside -max 0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$lite_outside -max 0 [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -min 0 [get_ports lite_rst_n]

# rst_n is asynchronous and reaches only the first stage of its synchronizer. The
# bound keeps the wire from the west pin within one core cycle.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the first synchronizer stage, which may go metastable
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and bounded like rst_n
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports lite_rst_n]
# no hold check on the first synchronizer stage, which may go metastable
set_false_path -hold -from [get_ports lite_rst_n]
