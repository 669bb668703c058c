# kolwezi_dpd scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Both clocks come from the tester at 100 MHz and are timed together, since a
# chain runs from the hclk flops into the clk flops.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Test mode is on while shifting, so the tester drives the core reset straight past its synchronizer.
# scan_en is left free and timed as an input, because a clock gate whose test enable is held at 1 passes
# no edge in OpenSTA and the registers behind it would go untimed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester ports on the core clock
set outside [at_mean_arrival clk]
set core_in [get_ports {tx_in_tvalid tx_in_tdata* fb_in_tvalid fb_in_tdata* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set core_out [get_ports {tx_out_tvalid tx_out_tdata* scan_out*}]
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# tester ports on the AHB clock
set outside [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$outside -max 4000 $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set ahb_out [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$outside -max 4000 $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out
