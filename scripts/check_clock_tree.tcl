# Utilization at the floorplan and at the end, and clock insertion delay, skew and clock-pin slew at each corner.
# Run from the project's root:
#   START=build/kolwezi_dpd/2_floorplan.odb DATABASE=build/kolwezi_dpd/6_final.odb [SPEF=file.spef] \
#       openroad -no_init -exit scripts/check_clock_tree.tcl
# Without SPEF the parasitics are estimated from placement, and the table says so.
source [file dirname [info script]]/../flow/platform.tcl

set corners {SS TT FF}
set port_skew_limit 30.0
set slew_corner TT
set slew_limit 60.0
# A leaf net with more clock sinks than this means that no tree has been built.
set max_leaf_sinks 100

# ports with budgets in constraints/func.sdc
set budget_inputs {tx_in_* fb_in_* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}
set budget_outputs {tx_out_* hrdata* hreadyout hresp irq}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# cells and macros over the core, taps, fill and decap aside
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# One corner, run in a session of its own so that no corner's delays leak
# into another's. It prints one ROW line per clock for the parent to judge.
proc measure_corner {corner} {
    global macro_libs platform_dir budget_inputs budget_outputs max_leaf_sinks
    suppress_message STA 1212
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }

    # sinks: register and SRAM clock pins, by clock
    set sinks {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        if {$net eq "NULL"} {
            error "clock pin $name is not connected"
        }
        set loads [llength [$net getITerms]]
        if {$loads > $max_leaf_sinks} {
            error "no built clock tree: $name is on [$net getName] with $loads pins"
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            incr unclocked
            continue
        }
        set clock [get_full_name [lindex $clocks 0]]
        set kind [expr {[[[$term getInst] getMaster] isBlock] ? "sram" : "register"}]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max]
        foreach value [list $late $early $slew] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                error "no clock arrival or slew at $name"
            }
        }
        set arrival [expr {($late + $early) / 2.0}]
        dict lappend sinks $clock [list $name $kind $arrival $slew]
    }
    if {[dict size $sinks] == 0} {
        error "no clocked register"
    }

    # port registers: endpoints of paths from inputs, startpoints of paths to outputs
    set port_registers {}
    foreach path [find_timing_paths -from [get_ports $budget_inputs] -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        lappend port_registers [instance_of [get_full_name [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports $budget_outputs] -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint -path_delay max] {
        lappend port_registers [instance_of [get_full_name [get_property $path startpoint]]]
    }
    set port_registers [lsort -unique $port_registers]

    dict for {clock entries} $sinks {
        set arrivals {}
        set sram_arrivals {}
        set port_arrivals {}
        set worst_slew {0.0 none}
        foreach entry $entries {
            lassign $entry name kind arrival slew
            lappend arrivals $arrival
            if {$kind eq "sram"} {
                lappend sram_arrivals $arrival
            }
            if {[instance_of $name] in $port_registers} {
                lappend port_arrivals [list $arrival $name]
            }
            if {$slew > [lindex $worst_slew 0]} {
                set worst_slew [list $slew $name]
            }
        }
        set row [list ROW $corner $clock [llength $arrivals] [llength $sram_arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
        if {[llength $sram_arrivals] > 0} {
            lappend row [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]
        } else {
            lappend row - -
        }
        if {[llength $port_arrivals] > 0} {
            set port_mean [mean [lmap pair $port_arrivals {lindex $pair 0}]]
            set worst {0.0 none}
            foreach pair $port_arrivals {
                set deviation [expr {abs([lindex $pair 0] - $port_mean)}]
                if {$deviation >= [lindex $worst 0]} {
                    set worst [list $deviation [lindex $pair 1]]
                }
            }
            lappend row [llength $port_arrivals] $port_mean {*}$worst
        } else {
            lappend row 0 - - -
        }
        lappend row {*}$worst_slew $unclocked
        puts $row
    }
}

# corner session
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
    if {[catch {measure_corner $::env(CLOCK_TREE_CORNER)} message]} {
        puts "ERROR $message"
        exit 2
    }
    exit 0
}

# utilization
if {[catch {
    foreach variable {START DATABASE} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "no readable database in $variable"
        }
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file readable $::env(SPEF)]} {
        error "cannot read SPEF $::env(SPEF)"
    }
    foreach {stage variable} {start START end DATABASE} {
        set database [odb::dbDatabase_create]
        odb::read_db $database $::env($variable)
        set block [[$database getChip] getBlock]
        set percent($stage) [utilization $block]
        odb::dbDatabase_destroy $database
    }
} message]} {
    puts "ERROR $message"
    exit 2
}
puts [format "utilization, cells and macros over the core (taps, fill and decap aside)"]
puts [format "  start  %5.1f%%  %s" $percent(start) $::env(START)]
puts [format "  end    %5.1f%%  %s" $percent(end) $::env(DATABASE)]
puts ""

# clock tree, one session a corner
set rows {}
foreach corner $corners {
    set ::env(CLOCK_TREE_CORNER) $corner
    set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
    unset ::env(CLOCK_TREE_CORNER)
    set found 0
    foreach line [split $output "\n"] {
        if {[lindex $line 0] eq "ROW"} {
            lappend rows [lrange $line 1 end]
            incr found
        } elseif {[string match "ERROR *" $line]} {
            puts "ERROR $corner: [string range $line 6 end]"
            exit 2
        }
    }
    if {$status != 0 || $found == 0} {
        puts [join [lrange [split $output "\n"] end-10 end] "\n"]
        puts "ERROR $corner: the timing session gave no figures"
        exit 2
    }
}

set parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "from $::env(SPEF)" : "estimated from placement"}]
puts "clock tree, func mode, parasitics $parasitics, times in ps"
puts "sinks are register and SRAM clock pins, arrivals are midway between early and late as the port"
puts "budgets count them, skew is the spread of the arrivals, port skew is the largest distance of a"
puts "port register's arrival from their mean, and slew is the larger of rise and fall"
puts [format "%-6s %-5s %6s %5s %8s %8s %8s %7s %8s %8s %5s %9s %8s" \
    corner clock sinks srams ins_min ins_mean ins_max skew sram_min sram_max ports port_skew max_slew]
set misses {}
foreach row $rows {
    lassign $row corner clock count srams low average high sram_low sram_high ports port_mean port_skew port_worst slew slew_pin unclocked
    puts [format "%-6s %-5s %6d %5d %8.1f %8.1f %8.1f %7.1f %8s %8s %5d %9s %8.1f" \
        $corner $clock $count $srams $low $average $high [expr {$high - $low}] \
        [expr {$sram_low eq "-" ? "-" : [format %.1f $sram_low]}] [expr {$sram_high eq "-" ? "-" : [format %.1f $sram_high]}] \
        $ports [expr {$port_skew eq "-" ? "-" : [format %.1f $port_skew]}] $slew]
    if {$port_skew ne "-" && $port_skew > $port_skew_limit} {
        lappend misses [format "%s %s: port register %s is %.1f ps from the mean of the port registers, over %.0f ps" \
            $corner $clock $port_worst $port_skew $port_skew_limit]
    }
    if {$corner eq $slew_corner && $slew > $slew_limit} {
        lappend misses [format "%s %s: clock-pin slew %.1f ps at %s, over %.0f ps" $corner $clock $slew $slew_pin $slew_limit]
    }
    if {$unclocked > 0} {
        puts "note: $unclocked register clock pins carry no clock at $corner"
    }
}
puts ""
if {[llength $misses] > 0} {
    foreach miss $misses {
        puts "MISS  $miss"
    }
    puts "FAIL  [llength $misses] misses"
    exit 1
}
puts "PASS  port skew within $port_skew_limit ps at every corner, clock-pin slew within $slew_limit ps at $slew_corner"
exit 0
