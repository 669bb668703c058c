# No flip-flop in the crest-factor stages or the predistorter drives more than 24 sinks.
# Run from the project's root: DATABASE=build/kolwezi_dpd/6_final.odb openroad -no_init -exit scripts/check_fanout.tcl
set units {u_cfr0 u_cfr1 u_dpd}
set max_sinks 24

if {[catch {
    if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
        error "no readable database in DATABASE"
    }
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no block"
    }

    # Sinks are the input pins and output ports on the flop's output nets,
    # counted at the pin, so a repair buffer is one sink.
    set fanouts {}
    array set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        set unit [lindex [split $name .] 0]
        if {$unit ni $units} {
            continue
        }
        incr registers($unit)
        set sinks 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set net [$term getNet]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    incr sinks
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    incr sinks
                }
            }
        }
        lappend fanouts [list $sinks $name [$master getName]]
    }
    foreach unit $units {
        if {![info exists registers($unit)]} {
            error "no flip-flop found in $unit"
        }
    }
} message]} {
    puts "ERROR $message"
    exit 2
}

set fanouts [lsort -integer -decreasing -index 0 $fanouts]
set over {}
foreach entry $fanouts {
    if {[lindex $entry 0] > $max_sinks} {
        lappend over $entry
    }
}
puts [format "%-8s %10s" unit flip-flops]
foreach unit $units {
    puts [format "%-8s %10d" $unit $registers($unit)]
}
puts ""
puts "highest fanouts (limit $max_sinks sinks):"
foreach entry [lrange $fanouts 0 9] {
    lassign $entry sinks name master
    puts [format "  %4d  %s (%s)" $sinks $name $master]
}
puts ""
if {[llength $over] > 0} {
    foreach entry $over {
        lassign $entry sinks name
        puts "MISS  $name drives $sinks sinks"
    }
    puts "FAIL  [llength $over] flip-flops over $max_sinks sinks"
    exit 1
}
puts "PASS  no flip-flop in $units drives more than $max_sinks sinks"
exit 0
