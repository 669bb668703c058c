# Holds a placed database to the floorplan and scan targets of flow/settings.tcl.
# Run from the project's root: DATABASE=build/kolwezi_dpd/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
source [file dirname [info script]]/../flow/settings.tcl

set misses 0
proc miss {message} {
    global misses
    puts "MISS  $message"
    incr misses
}
proc pass {message} {
    puts "ok    $message"
}

# Whether a net is the scan enable port, straight or through repair buffers.
proc on_scan_enable {net} {
    global scan_enable_port
    for {set depth 0} {$net ne "NULL" && $depth < 2000} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] eq $scan_enable_port} {
                return 1
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

if {[catch {
    if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
        error "no readable database in DATABASE"
    }
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no block"
    }
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # outline
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    set core_ratio [expr {double([$core dx]) / [$core dy]}]
    set text [format "die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um (%.4f:1)" \
        [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]
    if {abs($die_ratio - $aspect_ratio) > 0.005 || abs($core_ratio - $aspect_ratio) > 0.005} {
        miss "outline is not $aspect_ratio:1: $text"
    } else {
        pass "outline $text"
    }
    # the die and core are the fixed figures of the floorplan settings
    foreach {what box fixed} [list die $die $fixed_die_area core $core $fixed_core_area] {
        set have [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set same 1
        foreach a $have b $fixed {
            if {abs($a - $b) > 0.0005} {
                set same 0
            }
        }
        if {$same} {
            pass "$what at the fixed {$fixed} um"
        } else {
            miss "$what is at {$have} um, not the fixed {$fixed} um"
        }
    }

    # starting utilization, from the areas the floorplan sized the core with
    set cell_property [odb::dbDoubleProperty_find $block starting_cell_area_um2]
    set macro_property [odb::dbDoubleProperty_find $block starting_macro_area_um2]
    if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
        error "the database does not record the floorplan's starting areas"
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    set text [format "starting utilization %.2f%% (target %.0f%%, tolerance %.0f point)" [expr {100 * $start}] \
        [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
    if {abs($start - $core_utilization) > $utilization_tolerance} {
        miss $text
    } else {
        pass $text
    }
    set placed_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            set placed_area [expr {$placed_area + $area}]
        }
    }
    if {abs($macro_area - [$macro_property getValue]) > 0.01} {
        miss "macro area changed since the floorplan"
    }
    pass [format "utilization now %.2f%%, cells and macros" [expr {100 * ($placed_area + $macro_area) / $core_area}]]

    # macros: order, orientation, north edge and keep-outs
    set west ""
    set halo [expr {round($macro_halo * $dbu)}]
    set blockages [$block getBlockages]
    foreach {wrapper orientation} $macro_row {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            miss "$wrapper holds [llength $found] SRAM macros, not one"
            continue
        }
        set macro [lindex $found 0]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            miss "$wrapper is not fixed in place"
        }
        if {[$macro getOrient] ne $orientation} {
            miss "$wrapper is [$macro getOrient], planned $orientation"
        }
        if {[$box yMax] != [$core yMax]} {
            miss [format "%s top is %.3f um, the core top %.3f um" $wrapper [um [$box yMax]] [um [$core yMax]]]
        }
        if {$west ne "" && [$box xMin] <= $west} {
            miss "$wrapper is not east of the macro before it"
        }
        set west [$box xMax]
        set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        set covered 0
        foreach blockage $blockages {
            set area [$blockage getBBox]
            if {[$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1] &&
                [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3]} {
                set covered 1
            }
        }
        if {!$covered} {
            miss "$wrapper has no placement blockage over its $macro_halo um halo"
        }
        set intruders 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set other [$inst getBBox]
            if {[$other xMax] > [lindex $keep_out 0] && [$other xMin] < [lindex $keep_out 2] &&
                [$other yMax] > [lindex $keep_out 1] && [$other yMin] < [lindex $keep_out 3]} {
                incr intruders
            }
        }
        if {$intruders > 0} {
            miss "$intruders cells inside the keep-out of $wrapper"
        }
        pass [format "%-22s %-3s at %.3f %.3f um" $wrapper [$macro getOrient] [um [$box xMin]] [um [$box yMin]]]
    }

    # pins: south edge, layer, order
    set planned {}
    foreach {group names} $pin_groups {
        lappend planned {*}$names
    }
    set placed {}
    foreach term [$block getBTerms] {
        set name [string map {\\ ""} [$term getName]]
        if {[[$term getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$term getBPins]
        if {[llength $pins] != 1} {
            miss "$name has [llength $pins] pins"
            continue
        }
        set boxes [[lindex $pins 0] getBoxes]
        if {[llength $boxes] != 1} {
            miss "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ne $pin_layer} {
            miss "$name is on $layer, not $pin_layer"
        }
        if {[$box yMin] != [$die yMin]} {
            miss [format "%s is not on the south edge (y %.3f um)" $name [um [$box yMin]]]
        }
        lappend placed [list [expr {[$box xMin] + [$box xMax]}] $name]
    }
    set order [lmap pair [lsort -integer -index 0 $placed] {lindex $pair 1}]
    if {$order ne $planned} {
        set index 0
        while {[lindex $order $index] eq [lindex $planned $index]} {
            incr index
        }
        miss "pin order differs from the plan at position $index: [lindex $order $index] where [lindex $planned $index] is planned"
    } else {
        pass "[llength $order] pins on the south edge on $pin_layer, west to east as planned"
    }

    # layers: nothing of the block above M7
    set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    miss "[$term getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set above 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getTopLayer]
                } else {
                    set layer [[$box getBlockVia] getTopLayer]
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    incr above
                }
            }
        }
    }
    # Routed wires: OpenDB's Tcl interface gives no layer for each segment of
    # a dbWire, so the signal wiring is read back from a DEF of the database.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed > 0} {
        set def_file [file join [file dirname [file normalize $::env(DATABASE)]] check_floorplan_wires.def]
        write_def $def_file
        set handle [open $def_file]
        set inside 0
        while {[gets $handle line] >= 0} {
            if {[regexp {^NETS } $line]} {
                set inside 1
            } elseif {[regexp {^END NETS} $line]} {
                set inside 0
            } elseif {$inside && [regexp {(ROUTED|NEW) +(\S+)} $line -> kind layer_name]} {
                set layer [[$block getTech] findLayer $layer_name]
                if {$layer eq "NULL"} {
                    close $handle
                    error "unknown layer $layer_name in the wiring of $def_file"
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    incr above
                }
            }
        }
        close $handle
        file delete $def_file
    }
    if {$above > 0} {
        miss "$above wires or vias lie above M7"
    } else {
        pass "no pin, grid or wire above M7"
    }
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            miss "$supply has no block pin"
            continue
        }
        set layers {}
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        if {[lsort -unique $layers] ne "M7"} {
            miss "$supply pins are on [lsort -unique $layers], not M7 alone"
        } else {
            pass "$supply pins on M7"
        }
    }

    # scan: every flop but the synchronizers' is a scan flop on scan_en
    set scan_enable [$block findNet $scan_enable_port]
    if {$scan_enable eq "NULL"} {
        error "no net $scan_enable_port"
    }
    set plain {}
    set kept {}
    set scan 0
    set unconnected 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan
            if {![on_scan_enable [[$inst findITerm SE] getNet]]} {
                incr unconnected
            }
        } elseif {[string match *DFF* $master]} {
            set first [expr {[regsub {\.first_reg$} $name {.second_reg} second] && [$block findInst $second] ne "NULL"}]
            if {[string match "$reset_synchronizer.*" $name] || $first} {
                lappend kept $name
            } else {
                lappend plain "$name ($master)"
            }
        } elseif {[string match ICG* $master] && ![on_scan_enable [[$inst findITerm SE] getNet]]} {
            miss "clock gate $name has SE off $scan_enable_port"
        }
    }
    if {[llength $plain] > 0} {
        miss "[llength $plain] flops outside the synchronizers are not scan flops, such as [lindex $plain 0]"
    }
    if {$unconnected > 0} {
        miss "$unconnected scan flops have SE off $scan_enable_port"
    }
    if {$scan == 0} {
        miss "no scan flops"
    }
    pass "$scan scan flops, [llength $kept] synchronizer flops kept plain"
} message]} {
    puts "ERROR $message"
    exit 2
}

if {$misses > 0} {
    puts "FAIL  $misses misses"
    exit 1
}
puts "PASS"
exit 0
