# kolwezi_dpd functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test pins
# Scan shift is off in functional mode, so the scan muxes and the clock gates' test enables stay idle.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, so rst_n reaches the core only through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# transmit in and feedback
set outside [at_mean_arrival clk]
set transmit_in [get_ports {tx_in_tvalid tx_in_tdata*}]
set_input_delay {*}$outside -max 400 $transmit_in
set_input_delay {*}$outside -min 0 $transmit_in
set feedback_in [get_ports {fb_in_tvalid fb_in_tdata*}]
set_input_delay {*}$outside -max 450 $feedback_in
set_input_delay {*}$outside -min 0 $feedback_in

# transmit out
set transmit_out [get_ports {tx_out_tvalid tx_out_tdata*}]
set_output_delay {*}$outside -max 500 $transmit_out
set_output_delay {*}$outside -min 0 $transmit_out

# AHB-Lite slave, its reset and its interrupt
set outside [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$outside -max 2500 $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set ahb_out [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$outside -max 2500 $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# core reset
# rst_n is asynchronous to clk and only reaches the reset synchronizer, so its delay is bounded and not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The assertion has no hold relation to clk, and the synchronizer releases the reset on a clk edge.
set_false_path -hold -from [get_ports rst_n]

# bridge crossings
# The bridge request, address and write data cross from hclk into two-flop synchronizers and held registers in clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation to check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge, read data, core reset state and interrupt cross from clk into hclk the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so this direction has no hold relation either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
