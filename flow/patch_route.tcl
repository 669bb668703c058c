# Incremental routing of an ECO on the routed database, shared by flow/patch.tcl and flow/patch_hold.tcl

# Each net's pins and their places, to find the nets that the edits touch
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Every other cell is locked while the new ones (a dict of names) are
# legalized, so that only new cells move.
proc legalize_new {block new_names} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The detailed router can stop with DRT-1231, a pin without an access point,
# on a net that the edits did not touch. That pin's instance then has the
# wires of all its nets removed, and the router runs again, three times at
# most. The error says only "DRT-1231", so the pins are read from its log.
proc patch_detailed_route {block drc_report} {
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
            error "patch: detailed route stopped: $message"
        }
        set cleared 0
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
            set inst [$block findInst [lindex [split $pin /] 0]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} [lindex [split $pin /] 0]]]
            }
            if {$inst eq "NULL"} {
                continue
            }
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        if {$cleared == 0} {
            error "patch: detailed route stopped with DRT-1231 and no wire to remove"
        }
        puts "patch: DRT-1231, wires of $cleared nets removed, detailed route again"
    }
}

# The wires of every net whose pins changed or moved are removed, so that
# the incremental global route and the detailed router redo them; then
# antennas, fill and supplies. Detailed routing runs on 8 threads (38.7 GB
# peak in the first patch run).
proc patch_route {block before prefix} {
    global route_touched route_violations route_antenna_rounds route_antenna_nets
    set route_touched 0
    dict for {name terms} [net_pins $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr route_touched
        }
    }
    puts "patch: $route_touched nets to route"
    global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

    set_thread_count 8
    patch_detailed_route $block ${prefix}_drc.rpt
    set route_antenna_rounds 0
    while {[check_antennas] > 0 && $route_antenna_rounds < 3} {
        incr route_antenna_rounds
        repair_antennas
        patch_detailed_route $block ${prefix}_drc.rpt
    }
    set route_antenna_nets [check_antennas]

    filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    check_placement
    global_connect

    set route_violations 0
    if {[file exists ${prefix}_drc.rpt]} {
        set file [open ${prefix}_drc.rpt]
        set route_violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
}

proc patch_route_summary {} {
    global route_touched route_violations route_antenna_rounds route_antenna_nets
    return "$route_touched nets rerouted, detailed route violations $route_violations,\
        antenna repair rounds $route_antenna_rounds, nets over the antenna rule $route_antenna_nets"
}
