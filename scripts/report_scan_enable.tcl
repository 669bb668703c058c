# How scan_en reaches its loads in the final layout: buffer levels, fanout, and the insertion delay and slew at the
# SE pins in shift mode at the slow and fast corners, with extracted parasitics.
# Run from the project's root:
#   DATABASE=build/kolwezi_dpd/6_final.odb SPEF=build/kolwezi_dpd/6_final.spef \
#       openroad -no_init -exit scripts/report_scan_enable.tcl
source [file dirname [info script]]/../flow/platform.tcl

set corners {SS FF}
set port_name scan_en

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pin names without the database's escapes, so that both tools agree on them
proc plain {name} {
    return [string map {\\ ""} $name]
}

# The enable tree from the port: the nets of each level, and every load that is
# not one of its buffers. Repair buffers on the enable are plain buffers.
proc enable_tree {block port_name} {
    set term [$block findBTerm $port_name]
    if {$term eq "NULL"} {
        error "no port $port_name"
    }
    set levels {}
    set sinks {}
    set frontier [list [$term getNet]]
    while {[llength $frontier] > 0} {
        set level [llength $levels]
        set next {}
        set fanouts {}
        set buffers {}
        foreach net $frontier {
            set fanout 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                incr fanout
                set inst [$load getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend sinks [list [plain "[$inst getName]/[[$load getMTerm] getName]"] $level \
                        [[$inst getMaster] getName] $net]
                }
            }
            lappend fanouts $fanout
        }
        lappend levels [list $frontier $fanouts $buffers]
        if {$level > 1000} {
            error "the enable tree is deeper than 1000 levels"
        }
        set frontier $next
    }
    return [list $levels $sinks]
}

# Routed length of a net from its wire, in um
proc wire_length {net dbu} {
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
    return [expr {$length / double($dbu)}]
}

# One corner, in a session of its own so that no corner's delays leak into
# another's. It prints one SINK line for each enable pin of a flop or clock
# gate, and the slew limit and violations for the parent to tabulate.
proc measure_corner {corner} {
    global macro_libs port_name
    suppress_message STA 1212
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    # The SPEF goes in before the SDC, whose port budgets count from the
    # registers' mean clock arrival with these parasitics.
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc

    set block [ord::get_db_block]
    lassign [enable_tree $block $port_name] levels sinks
    set port [sta::find_pin $port_name]
    set port_rise [get_property $port arrival_max_rise]
    set port_fall [get_property $port arrival_max_fall]

    # Insertion is the late arrival at the pin less that at the port, for the
    # later of the two edges, with the mode's derates.
    set worst_slew {0.0 ""}
    foreach sink $sinks {
        lassign $sink name level master net
        if {![regexp {^(SDF|ICG)} $master]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin $name"
        }
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        set slew [get_property $pin slew_max]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        foreach value [list $rise $fall $slew $setup $hold] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                error "no enable arrival, slew or slack at $name: rise $rise fall $fall slew $slew slack $setup $hold"
            }
        }
        set insertion [expr {max($rise - $port_rise, $fall - $port_fall)}]
        puts [format "SINK %s %.3f %.3f %.3f %.3f" $name $insertion $slew $setup $hold]
        if {$slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $pin]
        }
    }

    # The limit is the one that the timer applies at the pin with the largest
    # slew, as the libraries give it.
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net [get_nets -of_objects [lindex $worst_slew 1]]
    set text [sta::redirect_string_end]
    if {![regexp {max slew\s+([0-9.]+)} $text -> limit]} {
        error "no slew limit in the check of [get_full_name [lindex $worst_slew 1]]"
    }
    puts "LIMIT $limit"

    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set over 0
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+) } $line -> name] && [regexp {/SE$} $name]} {
            incr over
        }
    }
    puts "OVER $over"
}

# corner session
if {[info exists ::env(SCAN_ENABLE_CORNER)]} {
    if {[catch {measure_corner $::env(SCAN_ENABLE_CORNER)} message]} {
        puts "ERROR $message"
        exit 2
    }
    exit 0
}

if {[catch {
    foreach variable {DATABASE SPEF} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "no readable file in $variable"
        }
    }

    # timing, one session a corner
    array set insertion {}
    array set slew {}
    foreach corner $corners {
        set ::env(SCAN_ENABLE_CORNER) $corner
        set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
        unset ::env(SCAN_ENABLE_CORNER)
        set count 0
        foreach line [split $output "\n"] {
            switch -- [lindex $line 0] {
                SINK {
                    lassign $line - name delay transition setup hold
                    set insertion($corner,$name) $delay
                    set slew($corner,$name) $transition
                    set setup_slack($corner,$name) $setup
                    set hold_slack($corner,$name) $hold
                    incr count
                }
                LIMIT {
                    set limit($corner) [lindex $line 1]
                }
                OVER {
                    set over($corner) [lindex $line 1]
                }
                ERROR {
                    error "$corner: [string range $line 6 end]"
                }
            }
        }
        if {$status != 0 || $count == 0 || ![info exists limit($corner)] || ![info exists over($corner)]} {
            puts [join [lrange [split $output "\n"] end-10 end] "\n"]
            error "$corner: the timing session gave no figures"
        }
    }

    # structure
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [enable_tree $block $port_name] levels sinks

    array set level_of {}
    array set net_of {}
    array set kinds {}
    array set sinks_at {}
    foreach sink $sinks {
        lassign $sink name level master net
        set level_of($name) $level
        set net_of($name) $net
        regexp {^([A-Za-z]+)} $master -> kind
        incr kinds($kind/[lindex [split $name /] end])
        incr sinks_at($level)
    }
    set measured [lsort [lmap key [array names insertion SS,*] {string range $key 3 end}]]
    foreach corner $corners {
        if {[llength [array names insertion $corner,*]] != [llength $measured]} {
            error "$corner measured a different set of enable pins"
        }
    }
    foreach name $measured {
        if {![info exists level_of($name)]} {
            error "$name was timed but is not on the enable tree"
        }
    }

    set buffer_count 0
    array set masters {}
    set total_wire 0.0
    foreach entry $levels {
        lassign $entry nets fanouts buffers
        incr buffer_count [llength $buffers]
        foreach buffer $buffers {
            incr masters([[$buffer getMaster] getName])
        }
        foreach net $nets {
            set total_wire [expr {$total_wire + [wire_length $net $dbu]}]
        }
    }

    puts "scan_en in shift mode, [file tail $::env(DATABASE)] with [file tail $::env(SPEF)]"
    puts [format "%d loads through %d buffers in %d levels, %.1f um of routed wire" [llength $sinks] $buffer_count \
        [expr {[llength $levels] - 1}] $total_wire]
    puts "loads by cell and pin: [join [lmap key [lsort [array names kinds]] {format "%s %d" $key $kinds($key)}] {, }]"
    puts "buffers by cell: [join [lmap key [lsort [array names masters]] {format "%s %d" $key $masters($key)}] {, }]"

    # levels
    # Level n holds the nets behind n buffers: the port's net is level 0.
    puts ""
    puts "Levels: nets, fanout per net, buffers that the level drives, enable loads, and the mean insertion delay of"
    puts "those loads (ps)"
    puts [format "%5s %5s %5s %6s %5s %8s %6s %9s %9s" level nets "fan" "fan" "fan" buffers loads "SS mean" "FF mean"]
    puts [format "%5s %5s %5s %6s %5s %8s %6s %9s %9s" "" "" min mean max "" "" "" ""]
    set level 0
    foreach entry $levels {
        lassign $entry nets fanouts buffers
        set row [format "%5d %5d %5d %6.1f %5d %8d %6d" $level [llength $nets] [tcl::mathfunc::min {*}$fanouts] \
            [mean $fanouts] [tcl::mathfunc::max {*}$fanouts] [llength $buffers] \
            [expr {[info exists sinks_at($level)] ? $sinks_at($level) : 0}]]
        foreach corner $corners {
            set values {}
            foreach name $measured {
                if {$level_of($name) == $level} {
                    lappend values $insertion($corner,$name)
                }
            }
            if {[llength $values] > 0} {
                append row [format " %9.1f" [mean $values]]
            } else {
                append row [format " %9s" -]
            }
        }
        puts $row
        incr level
    }

    # insertion and slew
    puts ""
    puts "Enable pins of flops and clock gates: insertion delay from the port (late arrival, derated), slew, its"
    puts "limit and the pins over it, and the worst setup and hold slack at the pins (ps)"
    puts [format "%-6s %6s %9s %9s %9s %9s %7s %5s %9s %9s" corner pins "ins min" "ins mean" "ins max" "slew max" limit over \
        setup hold]
    foreach corner $corners {
        set delays [lmap name $measured {set insertion($corner,$name)}]
        set slews [lmap name $measured {set slew($corner,$name)}]
        set setups [lmap name $measured {set setup_slack($corner,$name)}]
        set holds [lmap name $measured {set hold_slack($corner,$name)}]
        puts [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f %7.1f %5d %9.1f %9.1f" $corner [llength $measured] \
            [tcl::mathfunc::min {*}$delays] [mean $delays] [tcl::mathfunc::max {*}$delays] \
            [tcl::mathfunc::max {*}$slews] $limit($corner) $over($corner) \
            [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
    }

    # longest branch: the pin with the largest insertion at SS, traced back to the port
    set latest [lindex $measured 0]
    foreach name $measured {
        if {$insertion(SS,$name) > $insertion(SS,$latest)} {
            set latest $name
        }
    }
    set deepest [lindex $measured 0]
    foreach name $measured {
        if {$level_of($name) > $level_of($deepest)} {
            set deepest $name
        }
    }
    puts ""
    puts "Longest branches"
    foreach {label name} [list "latest at SS" $latest "deepest" $deepest] {
        set net $net_of($name)
        set length 0.0
        set buffers 0
        set nets 1
        while {1} {
            set length [expr {$length + [wire_length $net $dbu]}]
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            incr buffers
            incr nets
            set net [[$driver findITerm A] getNet]
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [lindex [split $name /] 0]]]
        set box [$inst getBBox]
        puts [format "  %-13s %s at (%.1f, %.1f) um: %d buffers, %.1f um of routed wire in its %d nets, insertion SS %.1f ps, FF %.1f ps" \
            $label $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            $buffers $length $nets $insertion(SS,$name) $insertion(FF,$name)]
    }
    set box [[$block findBTerm $port_name] getBBox]
    puts [format "  port %s at x %.1f um on the south edge" $port_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
} message]} {
    puts "ERROR $message"
    exit 1
}
exit 0
