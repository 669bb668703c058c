# Timing helpers for the stages after placement: SDC with the tree, clock arrivals, slack tables

# Both SDCs again, once the tree and parasitics are in, so that the port
# budgets count from the registers' mean arrival. read_sdc -mode does not
# switch modes once scenes exist, so each mode is selected by one of its
# scenes. sdc.tcl refuses a second reference pin on a port across modes, so
# its record is kept apart for each mode.
proc read_tree_sdc {} {
    global tree_sdc_referenced
    set ::clock_tree_built 1
    foreach mode {func shift} {
        sta::set_cmd_scene ${mode}_slow
        set ::clock_arrival::referenced [expr {[info exists tree_sdc_referenced($mode)] ? $tree_sdc_referenced($mode) : {}}]
        read_sdc constraints/$mode.sdc
        set tree_sdc_referenced($mode) $::clock_arrival::referenced
    }
}

# Electrical repair after placement
# Without a margin, repair_design counts a pin that is a little over its
# limit and makes no move on it: on run 18's clock-tree database it found the
# output inverter of tx_out_tvalid, 53 um from its pin, at 330 ps against
# 320 ps at the slow corner, and resized and buffered nothing. With a margin
# it repairs every pin within that share of its limit; at 20% it resized that
# inverter, which then read 164 ps. Every repair after placement uses the
# margin, since routed wires add to the placement estimate.
set repair_slew_margin 20
set repair_cap_margin 20
proc repair_electrical {} {
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
}

# Worst and total slack, setup and hold, for each mode and corner
proc write_slack_table {file_name title} {
    set file [open $file_name w]
    puts $file $title
    foreach mode {func shift} {
        foreach corner {slow fast} {
            foreach side {max min} {
                set scene ${mode}_$corner
                puts $file [format "%-5s %-4s %-5s  WNS %9.1f ps  TNS %12.1f ps" $mode $corner \
                    [expr {$side eq "max" ? "setup" : "hold"}] \
                    [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
            }
        }
    }
    close $file
}

# Clock arrival at the registers, as the port budgets count it (sdc.tcl's own measure)

# {clock {scene {pin_name ps}}} for every register clock pin, macros aside
proc register_arrivals {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin scenes} $pins {
            dict for {scene seconds} $scenes {
                dict set found $clock $scene [sta::get_full_name $pin] [expr {$seconds * 1e12}]
            }
        }
    }
    return $found
}

# {clock {scene ps}} at one pin, midway between early and late
proc pin_arrival {name} {
    set pin [sta::find_pin $name]
    set found {}
    dict for {clock scenes} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {scene seconds} $scenes {
            dict set found $clock $scene [expr {$seconds * 1e12}]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins on paths from or to the ports with a budget, by name
set budget_ports {tx_in_* fb_in_* tx_out_* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock
    hready hwdata* hrdata* hreadyout hresp irq}

proc port_registers {} {
    global budget_ports
    set found {}
    foreach port [get_ports $budget_ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -flat -endpoints_only]
        } else {
            set ends [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $ends {
            set inst [get_cells -of_objects $pin]
            if {[string match SDF* [get_property [get_lib_cells -of_objects $inst] name]]} {
                dict set found [get_full_name $inst]/CLK 1
            }
        }
    }
    return [dict keys $found]
}

# Insertion, spread and port-register offsets for each clock and scene
proc write_clock_summary {file_name title} {
    set arrivals [register_arrivals]
    set ports [port_registers]
    set file [open $file_name w]
    puts $file $title
    puts $file [format "%-6s %-12s %6s %8s %8s %8s %8s %14s" clock scene sinks min mean max spread "port regs off"]
    dict for {clock scenes} $arrivals {
        dict for {scene pins} $scenes {
            set values [dict values $pins]
            set average [mean $values]
            set worst 0.0
            set count 0
            foreach pin $ports {
                if {[dict exists $pins $pin]} {
                    set worst [expr {max($worst, abs([dict get $pins $pin] - $average))}]
                    incr count
                }
            }
            puts $file [format "%-6s %-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f (%d)" $clock $scene [llength $values] \
                [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst $count]
        }
    }
    close $file
    return $arrivals
}
