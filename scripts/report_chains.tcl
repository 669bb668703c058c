# Scan chains of a database, traced from each scan_out port back to its scan_in port.
# Run from the project's root: DATABASE=build/kolwezi_dpd/6_final.odb openroad -no_init -exit scripts/report_chains.tcl
source [file dirname [info script]]/../flow/settings.tcl

set chain_count 16

# Buffers and inverters that repair and the tree may put on a chain or a clock net.
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The driver of a net: {port NAME} or {pin ITERM}.
proc driver {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list pin $term]
        }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$term getNet]
}

# Walks back over repeaters from a net to the first other driver.
proc source_of {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        lassign [driver $net] kind found
        if {$kind eq "port"} {
            return [list port $found]
        }
        set inst [$found getInst]
        if {![is_repeater [$inst getMaster]]} {
            return [list pin $found]
        }
        set net [input_net $inst A]
    }
    error "more than 100 repeaters before [$net getName]"
}

# The clock port behind a clock pin, over the tree's buffers and clock gates.
proc clock_port {inst pin} {
    global clock_of_net
    set net [input_net $inst $pin]
    set visited {}
    while {![info exists clock_of_net([$net getName])]} {
        lappend visited [$net getName]
        lassign [driver $net] kind found
        if {$kind eq "port"} {
            set clock_of_net([$net getName]) $found
            break
        }
        set driver_inst [$found getInst]
        set master [$driver_inst getMaster]
        if {[is_repeater $master]} {
            set net [input_net $driver_inst A]
        } elseif {[string match ICG* [$master getName]]} {
            set net [input_net $driver_inst CLK]
        } else {
            error "clock of [$inst getName] comes from [$driver_inst getName] ([$master getName])"
        }
        if {[llength $visited] > 200} {
            error "clock of [$inst getName] passes more than 200 cells"
        }
    }
    set port $clock_of_net([$net getName])
    foreach name $visited {
        set clock_of_net($name) $port
    }
    return $port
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
    set scan_enable [$block findBTerm $scan_enable_port]
    if {$scan_enable eq "NULL"} {
        error "no port $scan_enable_port"
    }

    set rows {}
    set seen {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
            error "no connected port scan_out\[$chain\]"
        }

        # back from scan_out, one chain element at a time
        set net [$out_port getNet]
        set elements {}
        set start ""
        while {$start eq ""} {
            lassign [source_of $net] kind found
            if {$kind eq "port"} {
                error "chain $chain reaches port $found without its scan_in gate"
            }
            set inst [$found getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} {
                error "[$inst getName] is on chain $chain and chain [dict get $seen [$inst getName]]"
            }
            dict set seen [$inst getName] $chain
            if {[string match SDF* $master]} {
                set elements [linsert $elements 0 [list flop [clock_port $inst CLK] [$inst getName]]]
                set net [input_net $inst SI]
            } elseif {[string match DLL* $master]} {
                set elements [linsert $elements 0 [list latch [clock_port $inst CLK] [$inst getName]]]
                set net [input_net $inst D]
            } elseif {[string match AND2* $master]} {
                # scan_in and the chain end pass an AND with scan_en: follow the other input.
                set chain_net ""
                foreach pin {A B} {
                    set candidate [input_net $inst $pin]
                    if {[source_of $candidate] ne [list port $scan_enable_port]} {
                        set chain_net $candidate
                    }
                }
                if {$chain_net eq ""} {
                    error "[$inst getName] on chain $chain has scan_en on both inputs"
                }
                lassign [source_of $chain_net] kind found
                if {$kind eq "port"} {
                    set start $found
                } else {
                    set net $chain_net
                }
            } else {
                error "chain $chain passes [$inst getName] ($master)"
            }
        }
        if {$start ne "scan_in\[$chain\]"} {
            error "chain $chain starts at $start, not scan_in\[$chain\]"
        }
        # runs of flops on one clock, in shift order, with each latch between them
        set runs {}
        set flops 0
        foreach element $elements {
            lassign $element kind clock name
            if {$kind eq "latch"} {
                lappend runs "latch $name on $clock"
                continue
            }
            incr flops
            if {[regexp {^(\S+) (\d+)$} [lindex $runs end] -> last count] && $last eq $clock} {
                lset runs end "$clock [incr count]"
            } else {
                lappend runs "$clock 1"
            }
        }
        if {$flops == 0} {
            error "chain $chain has no flop"
        }
        lappend rows [list $chain $start [$out_port getName] $flops $runs]
    }

    # Scan flops off the chains, such as the register copies made for fanout,
    # which take their original's scan input.
    set beside {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
            continue
        }
        set twin ""
        foreach term [[input_net $inst SI] getITerms] {
            set other [$term getInst]
            if {[[$term getMTerm] getName] eq "SI" && [dict exists $seen [$other getName]]} {
                set twin "[$other getName] on chain [dict get $seen [$other getName]]"
            }
        }
        lappend beside [list [$inst getName] [expr {$twin eq "" ? "no chain flop" : $twin}]]
    }
} message]} {
    puts "ERROR $message"
    exit 2
}

puts "scan chains of [file tail $::env(DATABASE)], traced from scan_out to scan_in"
puts [format "%-5s %-12s %-13s %6s  %s" chain "scan in" "scan out" flops "from scan in: flops by clock and latches"]
set total 0
foreach row $rows {
    lassign $row chain start end count runs
    puts [format "%-5d %-12s %-13s %6d  %s" $chain $start $end $count [join $runs ", "]]
    incr total $count
}
puts "flops on chains: $total"
puts "scan flops off the chains: [llength $beside]"
foreach entry $beside {
    puts [format "  %s shares its scan input with %s" {*}$entry]
}
exit 0
