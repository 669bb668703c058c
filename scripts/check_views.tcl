# Holds the hand-off views (LEF abstract, Liberty at SS, TT and FF, final netlist) to the pin plan of flow/settings.tcl.
# Run from the project's root: openroad -no_init -exit scripts/check_views.tcl
#   LEF, LIBERTY_SS, LIBERTY_TT, LIBERTY_FF and NETLIST override the files in build/handoff.
set here [file dirname [info script]]
set clocks {clk hclk}

set misses 0
proc miss {message} {
    global misses
    puts "MISS  $message"
    incr misses
}
proc pass {message} {
    puts "ok    $message"
}

proc libraries {} {
    set found {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

proc view_file {variable default} {
    if {[info exists ::env($variable)]} {
        set file $::env($variable)
    } else {
        set file $default
    }
    if {![file readable $file]} {
        error "cannot read $file ($variable)"
    }
    return $file
}

proc read_view {command file} {
    if {[catch {$command $file} message]} {
        error "cannot read $file: $message"
    }
}

proc bus_of {name} {
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
        return $bus
    }
    return ""
}

# {bit {direction bus port}} for each port bit of an STA cell, Liberty or
# netlist: bus is the bus that holds the bit, or empty for a single port.
proc cell_ports {ports direction} {
    set found {}
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                set bit [$bits next]
                dict set found [$bit bus_name] [list [sta::$direction $bit] [get_name $port] $bit]
            }
            $bits finish
        } else {
            dict set found [get_name $port] [list [sta::$direction $port] "" $port]
        }
    }
    $ports finish
    return $found
}

# One miss for each kind of difference, with the first few pins as examples.
proc report {view kind names} {
    if {[llength $names] == 0} {
        return 0
    }
    set examples [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
        append examples ", ..."
    }
    miss "$view: [llength $names] $kind ($examples)"
    return 1
}

# the plan's pins against a view's
proc compare {view found} {
    global planned lef_direction supplies
    set absent {}
    set turned {}
    set unbundled {}
    set supply {}
    set extra {}
    foreach name $planned {
        if {![dict exists $found $name]} {
            lappend absent $name
            continue
        }
        lassign [dict get $found $name] direction bus
        if {[dict exists $lef_direction $name] && $direction ne [dict get $lef_direction $name]} {
            lappend turned "$name $direction"
        }
        if {$bus ne [bus_of $name]} {
            lappend unbundled "$name in [expr {$bus eq "" ? "no bus" : "bus $bus"}]"
        }
    }
    dict for {name value} $found {
        if {$name in $supplies} {
            lappend supply $name
        } elseif {$name ni $planned} {
            lappend extra $name
        }
    }
    set bad [report $view "planned pins missing" $absent]
    incr bad [report $view "pins in another direction than in the LEF" $turned]
    incr bad [report $view "pins whose bus differs from the plan's" $unbundled]
    incr bad [report $view "supply pins, which belong to the LEF alone" $supply]
    incr bad [report $view "pins that the plan does not list" $extra]
    if {$bad == 0 && $view eq "LEF"} {
        pass "$view: [dict size $found] signal pins as planned"
    } elseif {$bad == 0} {
        pass "$view: [dict size $found] pins as planned, directions as in the LEF"
    }
}

if {[catch {
    source $here/../flow/platform.tcl
    source $here/../flow/settings.tcl
    set lef_file [view_file LEF build/handoff/$design_top.lef]
    set liberty_files {}
    foreach corner {SS TT FF} {
        set suffix [string tolower $corner]
        lappend liberty_files $corner [view_file LIBERTY_$corner build/handoff/${design_top}_$suffix.lib]
    }
    set netlist_file [view_file NETLIST build/handoff/$design_top.v]

    set planned {}
    foreach {group names} $pin_groups {
        lappend planned {*}$names
    }

    # LEF: signal pins along the south edge in the plan's order, supply pins beside them
    read_lef $tech_lef
    read_view read_lef $lef_file
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        error "$lef_file holds no macro $design_top"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set lef_direction {}
    set supplies {}
    set uses {}
    set placed {}
    set pin_shapes {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies $name
            lappend uses [$term getSigType]
            continue
        }
        dict set lef_direction $name [string tolower [$term getIoType]]
        set box [$term getBBox]
        set layers {}
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
                lappend pin_shapes [list $name [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {[lsort -unique $layers] ne $pin_layer} {
            miss "LEF pin $name is on [lsort -unique $layers], not $pin_layer"
        }
        if {[$box yMin] != 0} {
            miss [format "LEF pin %s is not on the south edge (y %.3f um)" $name [expr {[$box yMin] / double($dbu)}]]
            continue
        }
        lappend placed [list [expr {[$box xMin] + [$box xMax]}] $name]
    }
    if {"POWER" ni $uses || "GROUND" ni $uses} {
        miss "LEF supply pins are {$supplies}, not a power and a ground pin"
    } else {
        pass "LEF supply pins $supplies"
    }
    set found {}
    dict for {name direction} $lef_direction {
        dict set found $name [list $direction [bus_of $name]]
    }
    compare LEF $found
    set order [lmap pair [lsort -integer -index 0 $placed] {lindex $pair 1}]
    if {[llength $order] != [llength $planned]} {
        miss "LEF has [llength $order] signal pins on the south edge, the plan [llength $planned]"
    }
    set differ {}
    set position 0
    foreach name $order plan $planned {
        if {$name ne $plan} {
            lappend differ "position $position: $name where $plan is planned"
        }
        incr position
    }
    if {[llength $differ] > 0} {
        miss "LEF pin order differs from the plan at [llength $differ] positions, first at [lindex $differ 0]"
    } else {
        pass "LEF: [llength $order] signal pins on the south edge on $pin_layer, west to east as planned"
    }

    # LEF obstructions: routing layers alone, and none over a signal pin
    set implants {}
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            lappend implants [$layer getName]
            continue
        }
        foreach shape $pin_shapes {
            lassign $shape name pin_layer_name x0 y0 x1 y1
            if {$pin_layer_name eq [$layer getName] && $x0 < [$box xMax] && [$box xMin] < $x1
                    && $y0 < [$box yMax] && [$box yMin] < $y1} {
                lappend covered $name
            }
        }
    }
    set covered [lsort -unique $covered]
    if {[llength $implants] > 0} {
        miss "LEF obstructs layers that are no routing layers ([join [lsort -unique $implants] {, }])"
    }
    report LEF "signal pins under an obstruction of their layer" $covered
    if {[llength $implants] == 0 && [llength $covered] == 0} {
        pass "LEF: obstructions on routing layers alone, none over a signal pin"
    }

    # Liberty: one library a corner, clocks marked on the clock pins alone
    foreach {corner file} $liberty_files {
        set before [libraries]
        read_view read_liberty $file
        set added {}
        foreach library [libraries] {
            if {$library ni $before} {
                lappend added $library
            }
        }
        if {[llength $added] != 1} {
            error "$file gives [llength $added] new libraries, not one"
        }
        set library [lindex $added 0]
        set cell [$library find_liberty_cell $design_top]
        if {$cell eq "NULL"} {
            error "$file has no cell $design_top"
        }
        set found [cell_ports [$cell liberty_port_iterator] liberty_port_direction]
        compare "Liberty $corner" $found
        set marked {}
        dict for {name value} $found {
            if {[get_property [lindex $value 2] is_clock]} {
                lappend marked $name
            }
        }
        if {[lsort $marked] ne [lsort $clocks]} {
            miss "Liberty $corner marks {$marked} as clocks, not {$clocks}"
        } else {
            pass "Liberty $corner: clocks on $clocks"
        }
    }

    # netlist: the ports of the linked top module
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_view read_verilog $netlist_file
    if {[catch {link_design $design_top} message]} {
        error "cannot link $design_top from $netlist_file: $message"
    }
    set found [cell_ports [[[sta::top_instance] cell] port_iterator] port_direction]
    compare netlist $found
    set bad 0
    foreach clock $clocks {
        if {![dict exists $found $clock] || [lindex [dict get $found $clock] 0] ne "input"} {
            miss "netlist has no input $clock"
            incr bad
        }
    }
    if {$bad == 0} {
        pass "netlist: clocks $clocks are inputs"
    }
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
