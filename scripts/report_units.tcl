# Where each unit sits in the final layout, what it connects to, and the transmit-out paths at the slow corner.
# Run from the project's root:
#   DATABASE=build/kolwezi_dpd/6_final.odb SPEF=build/kolwezi_dpd/6_final.spef \
#       openroad -no_init -exit scripts/report_units.tcl
source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/backend_timing.tcl

set unit_order {u_input u_cfr0 u_pulse u_cfr1 u_dpd u_output u_capture u_adapt u_ctrl u_bus u_ahb u_bridge u_rst_sync}
set flat_groups {"clock tree" "hold buffers" "other buffers" "scan gates"}

# Flat names keep the hierarchy (u_cfr0.*). Cells that the flow added after
# synthesis are grouped by what made them. Clock-tree buffers are named after
# the nets they drive, so some of them hold a unit's name as well.
proc unit_of {name} {
    if {[regexp {^(clkbuf|delaybuf|clock_pad|clk_root_buffer|hclk_root_buffer)} $name] || [string match *_clock_buffer $name]} {
        return "clock tree"
    }
    if {[string first . $name] > 0} {
        return [lindex [split $name .] 0]
    }
    if {[string match hold* $name]} {
        return "hold buffers"
    }
    if {[string match scan_* $name]} {
        return "scan gates"
    }
    return "other buffers"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# nearest-rank percentile of a sorted list
proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A buffer that the flow added is looked through, so that a connection counts
# between the cells that synthesis made.
proc transparent {inst} {
    global transparent_cache
    if {![info exists transparent_cache($inst)]} {
        set transparent_cache($inst) [expr {[string first . [$inst getName]] < 0
            && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
    }
    return $transparent_cache($inst)
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# input pins behind a net, through added buffers
proc leaf_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[transparent $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend found $term
            }
        }
    }
    return $found
}

# the output pin in front of a net, through added buffers; empty for a port
proc root_driver {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![transparent [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no driver found in 1000 buffers before [$net getName]"
}

# Routed length of a net from its wire, in um: the distance between
# consecutive points of each path.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [um $length]
}

# Routed nets of a timing path: {total_um longest_um net from to}
proc path_wires {path_end} {
    set total 0.0
    set best [list 0.0 - - -]
    set points [get_property $path_end points]
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        set next [get_property [lindex $points [expr {$index + 1}]] pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set length [wire_length [sta::sta_to_db_net $net]]
        set total [expr {$total + $length}]
        if {$length > [lindex $best 0]} {
            set best [list $length [get_full_name $net] [get_full_name $pin] [get_full_name $next]]
        }
    }
    return [list $total {*}$best]
}

if {[catch {
    foreach variable {DATABASE SPEF} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "no readable file in $variable"
        }
    }
    set_thread_count 4
    suppress_message STA 1212
    suppress_message STA 1111
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no block"
    }
    set dbu [$block getDefUnits]

    # units
    array set xs {}
    array set ys {}
    array set area {}
    array set moment_x {}
    array set moment_y {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set unit [unit_of [$inst getName]]
        if {![info exists area($unit)]} {
            set area($unit) 0.0
            set moment_x($unit) 0.0
            set moment_y($unit) 0.0
        }
        lassign [center $inst] x y
        set x [um $x]
        set y [um $y]
        set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        lappend xs($unit) $x
        lappend ys($unit) $y
        set area($unit) [expr {$area($unit) + $cell_area}]
        set moment_x($unit) [expr {$moment_x($unit) + $cell_area * $x}]
        set moment_y($unit) [expr {$moment_y($unit) + $cell_area * $y}]
    }
    set units {}
    foreach unit [concat $unit_order [lsort [array names area]] $flat_groups] {
        if {[info exists area($unit)] && $unit ni $units} {
            lappend units $unit
        }
    }
    foreach unit $unit_order {
        if {![info exists area($unit)]} {
            error "no cells of $unit in the database"
        }
    }

    set die [$block getDieArea]
    puts [format "Units, %s: cell centres between the 10th and 90th percentile, centroid weighted by cell area (um)" \
        [file tail $::env(DATABASE)]]
    puts [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
    puts [format "%-14s %7s %10s %8s %8s %8s %8s %8s %8s" unit cells "area um2" "x 10%" "x 90%" "y 10%" "y 90%" \
        "centre x" "centre y"]
    set total_cells 0
    set total_area 0.0
    foreach unit $units {
        set x_sorted [lsort -real $xs($unit)]
        set y_sorted [lsort -real $ys($unit)]
        puts [format "%-14s %7d %10.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $unit [llength $x_sorted] $area($unit) \
            [percentile $x_sorted 0.1] [percentile $x_sorted 0.9] [percentile $y_sorted 0.1] [percentile $y_sorted 0.9] \
            [expr {$moment_x($unit) / $area($unit)}] [expr {$moment_y($unit) / $area($unit)}]]
        incr total_cells [llength $x_sorted]
        set total_area [expr {$total_area + $area($unit)}]
    }
    puts [format "%-14s %7d %10.1f" total $total_cells $total_area]

    # u_dpd by its parts, the unit that a region or guide would move
    array set part_xs {}
    array set part_ys {}
    array set part_area {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_dpd.* $name] || [unit_of $name] ne "u_dpd"} {
            continue
        }
        set levels [split $name .]
        set part [expr {[llength $levels] > 2 ? [string map {\\ ""} [lindex $levels 1]] : "(own registers and logic)"}]
        set master [$inst getMaster]
        lassign [center $inst] x y
        lappend part_xs($part) [um $x]
        lappend part_ys($part) [um $y]
        if {![info exists part_area($part)]} {
            set part_area($part) 0.0
        }
        set part_area($part) [expr {$part_area($part) + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts ""
    puts "u_dpd by part: cell centres between the 10th and 90th percentile and their median (um)"
    puts [format "%-26s %7s %10s %8s %8s %8s %8s %8s %8s" part cells "area um2" "x 10%" "x 90%" "y 10%" "y 90%" \
        "median x" "median y"]
    foreach part [lsort [array names part_area]] {
        set x_sorted [lsort -real $part_xs($part)]
        set y_sorted [lsort -real $part_ys($part)]
        puts [format "%-26s %7d %10.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $part [llength $x_sorted] $part_area($part) \
            [percentile $x_sorted 0.1] [percentile $x_sorted 0.9] [percentile $y_sorted 0.1] [percentile $y_sorted 0.9] \
            [percentile $x_sorted 0.5] [percentile $y_sorted 0.5]]
    }

    # SRAMs and the units behind their pins
    puts ""
    puts "SRAM macros (um) and the signal pins that each unit drives or loads, through added buffers"
    puts [format "%-28s %-8s %8s %8s %8s %8s  %s" macro orient "x from" "x to" "y from" "y to" "pins by unit"]
    foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
        set by_unit {}
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set ends {}
            if {[$term isInputSignal]} {
                set driver [root_driver $net]
                if {$driver ne ""} {
                    lappend ends [unit_of [[$driver getInst] getName]]
                }
            } else {
                foreach load [leaf_loads $net] {
                    if {[$load getInst] ne $macro} {
                        lappend ends [unit_of [[$load getInst] getName]]
                    }
                }
            }
            foreach unit [lsort -unique $ends] {
                dict incr by_unit $unit
            }
        }
        set box [$macro getBBox]
        puts [format "%-28s %-8s %8.2f %8.2f %8.2f %8.2f  %s" [$macro getName] [$macro getOrient] [um [$box xMin]] \
            [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] \
            [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {format "%s %d" $unit $count}] ", "]]
    }

    # pin groups and the units that their ports reach
    puts ""
    puts "Pin groups on the south edge (um) and the units that their ports reach, through added buffers"
    puts [format "%-13s %5s %8s %8s  %s" group pins "x from" "x to" "ports by unit"]
    foreach {group names} $pin_groups {
        set low ""
        set high ""
        set by_unit {}
        foreach name $names {
            set term [$block findBTerm $name]
            if {$term eq "NULL"} {
                error "no port $name"
            }
            set box [$term getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set low [expr {$low eq "" ? $x : min($low, $x)}]
            set high [expr {$high eq "" ? $x : max($high, $x)}]
            # The clocks and scan_en reach every unit and would say nothing here.
            if {$name in {clk hclk scan_en}} {
                continue
            }
            set net [$term getNet]
            set ends {}
            if {[$term getIoType] eq "INPUT"} {
                foreach load [leaf_loads $net] {
                    lappend ends [unit_of [[$load getInst] getName]]
                }
            } else {
                set driver [root_driver $net]
                if {$driver ne ""} {
                    lappend ends [unit_of [[$driver getInst] getName]]
                }
            }
            foreach unit [lsort -unique $ends] {
                dict incr by_unit $unit
            }
        }
        puts [format "%-13s %5d %8.2f %8.2f  %s" $group [llength $names] $low $high \
            [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {format "%s %d" $unit $count}] ", "]]
    }

    # data flow between units
    # Nets from a cell of one unit to cells of another, through added buffers.
    # Clock, scan and test-enable pins are left out, since the chains and the
    # tree cross every unit.
    array set flow {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [transparent [$driver getInst]]} {
            continue
        }
        set source_unit [unit_of [[$driver getInst] getName]]
        if {$source_unit in $flat_groups || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set targets {}
        foreach load [leaf_loads $net] {
            if {[[$load getMTerm] getName] in {CLK SI SE}} {
                continue
            }
            set target [unit_of [[$load getInst] getName]]
            if {$target ne $source_unit && $target ni $flat_groups} {
                lappend targets $target
            }
        }
        foreach target [lsort -unique $targets] {
            incr flow($source_unit,$target)
        }
    }
    puts ""
    puts "Nets between units, driver unit to load unit, through added buffers (clock, SI and SE pins aside)"
    puts [format "%-12s %-12s %6s" from to nets]
    set pairs {}
    foreach key [array names flow] {
        lappend pairs [list {*}[split $key ,] $flow($key)]
    }
    foreach pair [lsort -integer -decreasing -index 2 $pairs] {
        puts [format "%-12s %-12s %6d" {*}$pair]
    }

    # timing, as the final stage reads it
    set ::clock_tree_built 1
    load_timing
    read_spef $::env(SPEF)
    read_tree_sdc

    # worst setup path ending in each unit
    array set worst_slack {}
    array set worst_end {}
    foreach end [find_timing_paths -scenes func_slow -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        set unit [expr {[$endpoint is_top_level_port] ? "ports" : [unit_of [get_full_name [get_cells -of_objects $endpoint]]]}]
        set slack [get_property $end slack]
        if {![info exists worst_slack($unit)] || $slack < $worst_slack($unit)} {
            set worst_slack($unit) $slack
            set worst_end($unit) $end
        }
    }
    puts ""
    puts "Worst setup path at func_slow ending in each unit or at a port, extracted, with its routed nets"
    puts [format "%-14s %9s %8s %8s  %-44s  %s" unit "slack ps" "path um" "wire um" startpoint endpoint]
    foreach unit [concat $units ports] {
        if {![info exists worst_slack($unit)]} {
            continue
        }
        set end $worst_end($unit)
        lassign [path_wires $end] total length
        puts [format "%-14s %9.1f %8.2f %8.2f  %-44s  %s" $unit $worst_slack($unit) $total $length \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    # transmit-out ports
    puts ""
    puts "Transmit out at func_slow, extracted: worst setup path into each port, its routed nets and the longest of them"
    puts [format "%-18s %8s %9s  %-32s %8s %8s  %s" port "pin x" "slack ps" startpoint "path um" "wire um" \
        "longest net: from -> to"]
    set transmit_out [dict get $pin_groups transmit_out]
    set ports {}
    foreach port [get_ports {tx_out_tvalid tx_out_tdata*}] {
        dict set ports [get_full_name $port] $port
    }
    set registers {}
    foreach name $transmit_out {
        if {![dict exists $ports $name]} {
            error "no port $name"
        }
        set ends [find_timing_paths -to [dict get $ports $name] -scenes func_slow -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            error "no timing path to $name"
        }
        set end [lindex $ends 0]
        set register [get_cells -of_objects [get_property $end startpoint]]
        lappend registers $register
        lassign [path_wires $end] total length net from to
        set box [[$block findBTerm $name] getBBox]
        puts [format "%-18s %8.2f %9.1f  %-32s %8.2f %8.2f  %s: %s -> %s" $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [get_property $end slack] [get_full_name $register] $total $length $net $from $to]
    }

    # The worst path into an output register comes from the reset
    # synchronizer, so the worst one from the predistorter is given as well.
    puts ""
    puts "Output registers at func_slow, extracted: worst setup path into each, and the worst from u_dpd with its routed nets"
    puts [format "%-32s %7s %6s %9s %-26s %9s %8s %8s  %s" register x y "slack ps" "from" "u_dpd ps" "path um" \
        "wire um" "longest net: from -> to"]
    foreach register $registers {
        set data ""
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                set data $pin
            }
        }
        if {$data eq ""} {
            error "[get_full_name $register] has no D pin"
        }
        set ends [find_timing_paths -to $data -scenes func_slow -path_delay max -group_path_count 100 \
            -endpoint_path_count 100 -unique_paths_to_endpoint]
        if {[llength $ends] == 0} {
            error "no timing path to [get_full_name $data]"
        }
        set worst [lindex $ends 0]
        set from_dpd ""
        foreach end $ends {
            if {[string match u_dpd.* [get_full_name [get_property $end startpoint]]]} {
                set from_dpd $end
                break
            }
        }
        if {$from_dpd eq ""} {
            error "no path from u_dpd among the worst 100 into [get_full_name $data]"
        }
        lassign [path_wires $from_dpd] total length net from to
        lassign [center [sta::sta_to_db_inst $register]] x y
        puts [format "%-32s %7.2f %6.2f %9.1f %-26s %9.1f %8.2f %8.2f  %s: %s -> %s" [get_full_name $register] [um $x] [um $y] \
            [get_property $worst slack] [get_full_name [get_cells -of_objects [get_property $worst startpoint]]] \
            [get_property $from_dpd slack] $total $length $net $from $to]
    }
} message]} {
    puts "ERROR $message"
    exit 1
}
exit 0
