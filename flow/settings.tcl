# Floorplan and scan targets, read by the flow and by scripts/check_floorplan.tcl
set design_top kolwezi_dpd

# outline
# Fixed at RTL freeze, so that a synthesis which moves the cell area a little
# cannot add or drop a row and change the abstract that the chip reserves
# space for. The figures are those that the 54% starting utilization gave the
# frozen netlist: 475 rows of 0.27 um, a 2:1 core and die, the core 5 rows
# above the die's south edge so that the SRAM pins sit on M4 tracks, and
# 1.08 um above it. The floorplan report and scripts/check_floorplan.tcl give
# the starting utilization that results, which must stay within one point of
# the target.
set core_utilization 0.54
set utilization_tolerance 0.01
set aspect_ratio 2.0
set row_height 0.27
set site_width 0.054
set fixed_die_area {0 0 261.36 130.68}
set fixed_core_area {2.43 1.35 258.93 129.6}

# SRAM row along the north core edge, west to east. The macros have their pins
# on the west edge, so MY faces them east: each pair faces a shared channel.
set macro_row {
    u_capture.u_ram_x   MY
    u_capture.u_ram_fb  R0
    u_adapt.u_ram_fft_a MY
    u_adapt.u_ram_fft_b R0
    u_adapt.u_ram_err   MY
    u_adapt.u_ram_wgt   R0
}
set macro_row_start 0.25
set macro_channel 12.0
set macro_halo 2.0

# pins, all on the south edge on M5, west to east
set pin_layer M5
set pin_length 0.192

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# I and Q bits alternate from the LSB: tdata[k] is I bit k, tdata[16+k] is Q bit k.
proc stream {name} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits "$name\[$bit\]" "$name\[[expr {$bit + 16}]\]"
    }
    return $bits
}

set pin_groups [list \
    transmit_in [concat tx_in_tvalid [stream tx_in_tdata]] \
    feedback [concat fb_in_tvalid [stream fb_in_tdata]] \
    core {clk rst_n} \
    transmit_out [concat tx_out_tvalid [stream tx_out_tdata]] \
    ahb [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] \
        [bus hprot 4] hmastlock hready [bus hwdata 32] [bus hrdata 32] hreadyout hresp irq] \
    test [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]]

# scan: plain flops and their scan twins, and the flops that stay plain
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set reset_synchronizer u_rst_sync

# Threads are fixed, not taken from the machine, so runs repeat.
set threads 8
