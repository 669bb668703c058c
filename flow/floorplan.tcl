# Floorplan: scan flops, outline, macro row, pins, taps and power grid
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $threads
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# Every plain flop becomes its scan twin, with SE on scan_en and SI left for
# stitching. The reset synchronizer and each synchronizer's first stage stay
# plain. scan_replace is not used because it crashes on this platform.
set scan_enable [$block findNet $scan_enable_port]
set first_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regsub {\.first_reg$} $name {.second_reg} second] && [$block findInst $second] ne "NULL"} {
        lappend first_stages $name
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(L|R|SL)$} $master -> plain vt]} {
        continue
    }
    if {[string match "$reset_synchronizer.*" $name] || $name in $first_stages} {
        continue
    }
    set twin [$db findMaster "[dict get $scan_twins $plain]_ASAP7_75t_$vt"]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates from synthesis come with SE tied low: move them to scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
set report [open $reports/floorplan_scan.txt w]
puts $report "flops swapped to scan twins: $swapped"
puts $report "clock gate test enables moved to $scan_enable_port: $gates"
puts $report "synchronizer first stages kept plain: [llength $first_stages]"
foreach name $first_stages {
    puts $report "  $name"
}
close $report

# outline
# The die and core are the fixed figures of flow/settings.tcl. The cell area,
# scan flops included, and the macro area are recorded, so that the report
# and the floorplan check give the starting utilization that results.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $fixed_die_area die_x0 die_y0 die_x1 die_y1
lassign $fixed_core_area core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set rows [expr {round($core_height / $row_height)}]
set side_margin $core_x0
initialize_floorplan -site asap7sc7p5t -die_area $fixed_die_area -core_area $fixed_core_area
source $platform_dir/openRoad/make_tracks.tcl

odb::dbDoubleProperty_create $block starting_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block starting_macro_area_um2 $macro_area

# SRAM row
# Each macro is found by its wrapper instance. Facing pairs leave a channel
# for their pins' logic and hold buffers, back-to-back pairs only two halos.
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set x [expr {[$core xMin] / double($dbu) + $macro_row_start * $core_width}]
set top [expr {[$core yMax] / double($dbu)}]
set previous ""
foreach {wrapper orientation} $macro_row {
    set macro ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        error "no SRAM macro under $wrapper"
    }
    set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
    if {$previous eq "R0"} {
        set x [expr {$x + 2 * $macro_halo}]
    } elseif {$previous eq "MY"} {
        set x [expr {$x + $macro_channel}]
    }
    set x [expr {ceil($x / $site_width) * $site_width}]
    place_macro -macro_name [$macro getName] -location [list $x [expr {$top - $height}]] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    set x [expr {$x + $width}]
    set previous $orientation
}

# Placement keeps the halo clear around each macro.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

# pins
# Groups run west to east along the south edge, one free track pitch between
# them, and each pin sits on an M5 track.
set pins {}
set slots 0
foreach {group names} $pin_groups {
    if {$slots > 0} {
        incr slots
    }
    foreach name $names {
        lappend pins $name $slots
        incr slots
    }
}
set track_pitch 0.048
set track_offset 0.012
set first_x [expr {$side_margin}]
set pitch [expr {floor(($core_width / ($slots - 1)) / $track_pitch) * $track_pitch}]
foreach {name slot} $pins {
    set pin_x [expr {$track_offset + round(($first_x + $slot * $pitch - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary -placed_status
}

# taps, with rows cut under the macros and their halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
# M1 and M2 rails, M5 and M6 straps as the platform's, and M7 straps that carry
# the block's supply pins. The SRAMs' M4 rails join the M5 straps over them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array under an M7 strap breaks the 45 nm cut spacing, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# one tie cell per load
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

set report [open $reports/floorplan.txt w]
puts $report [format "cell area (scan flops included)  %10.1f um2" $cell_area]
puts $report [format "macro area                       %10.1f um2" $macro_area]
puts $report [format "core %.3f x %.3f um, %d rows, %.1f um2" $core_width $core_height $rows [expr {$core_width * $core_height}]]
puts $report [format "die  %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "starting utilization %.2f%% (target %.0f%%, tolerance %.0f point)" [expr {100 * $start}] \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
close $report

write_db $out/2_floorplan.odb
