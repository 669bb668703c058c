# Clock insertion delay, port-register spread and port margins of a routed database at one corner.
# Run from the project's root, one corner a session:
#   DATABASE=build/kolwezi_dpd/6_final.odb SPEF=build/kolwezi_dpd/6_final.spef CORNER=SS [MODE=func] \
#       openroad -no_init -exit scripts/report_clocks.tcl
# A session with both corners loaded, as in the final stage, read the clk insertion at FF 15 ps
# below what a session of FF alone and sign-off read on run 11, so each corner gets its own.
source [file dirname [info script]]/../flow/platform.tcl

# port groups, as constraints/func.sdc and constraints/shift.sdc budget them
set input_groups {
    tx_in   {tx_in_tvalid tx_in_tdata*}
    fb_in   {fb_in_tvalid fb_in_tdata*}
    ahb_in  {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}
    rst_n   {rst_n}
    scan_en {scan_en}
    scan_in {scan_in*}
}
set output_groups {
    tx_out   {tx_out_tvalid tx_out_tdata*}
    ahb_out  {hrdata* hreadyout hresp irq}
    scan_out {scan_out*}
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc ps {time} {
    return [format %+.1f [expr {[sta::time_ui_sta $time] * 1e12}]]
}

# worst path of one kind, as {slack startpoint endpoint}, or {} without a timed path
proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc path_text {path} {
    if {[llength $path] == 0} {
        return "no timed path"
    }
    lassign $path slack from to
    return [format "%8s  %s -> %s" [ps $slack] $from $to]
}

if {[catch {
    foreach variable {DATABASE SPEF} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "no readable file in $variable"
        }
    }
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
    if {$corner ni {SS TT FF}} {
        error "CORNER must be SS, TT or FF"
    }
    set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
    if {$mode ni {func shift}} {
        error "MODE must be func or shift"
    }
    set_thread_count 4
    suppress_message STA 1212

    # The SDC is read after the SPEF, so that the reference register of the
    # port budgets is chosen on the extracted tree, as in the flow and sign-off.
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    # register arrivals, SRAMs aside, midway between early and late
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set arrivals $clock [sta::get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
    }
    if {[dict size $arrivals] == 0} {
        error "no register has a propagated clock arrival"
    }

    # SRAM clock pins
    set sram_arrivals {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $times {
            dict lappend sram_arrivals $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
    }

    # port registers: endpoints of paths from the inputs, startpoints of paths to the outputs
    set port_registers {}
    set budget_inputs [concat {*}[dict values [dict remove $input_groups rst_n scan_en scan_in]]]
    set budget_outputs [concat {*}[dict values [dict remove $output_groups scan_out]]]
    foreach path [find_timing_paths -from [get_ports $budget_inputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_registers [instance_of [get_full_name [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [get_ports $budget_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        dict set port_registers [instance_of [get_full_name [get_property $path startpoint]]] 1
    }

    # port margins
    set margins {}
    foreach {group patterns} $input_groups {
        set ports [get_ports $patterns]
        if {[llength $ports] == 0} {
            error "no port matches $patterns"
        }
        lappend margins [list $group [worst_path max -from $ports] [worst_path min -from $ports]]
    }
    foreach {group patterns} $output_groups {
        set ports [get_ports $patterns]
        if {[llength $ports] == 0} {
            error "no port matches $patterns"
        }
        lappend margins [list $group [worst_path max -to $ports] [worst_path min -to $ports]]
    }
    set registers [all_registers]
    set inside_setup [worst_path max -from $registers -to $registers]
    set inside_hold [worst_path min -from $registers -to $registers]
    if {[llength $inside_setup] == 0 || [llength $inside_hold] == 0} {
        error "no timed path between registers"
    }
} message]} {
    puts "ERROR $message"
    exit 2
}

puts "[file tail $::env(DATABASE)] with [file tail $::env(SPEF)], mode $mode, corner $corner, times in ps"
puts "arrivals are midway between early and late, as the port budgets count them"
puts ""
puts "mean: every register, as the budgets count it; min, max and spread: flip-flops; latches apart"
puts [format "%-6s %6s %8s %6s %8s %8s %8s  %s" clock sinks mean flops min max spread "reference register"]
dict for {clock pins} $arrivals {
    set average [mean [dict values $pins]]
    set flops {}
    set latches {}
    set reference ""
    dict for {pin arrival} $pins {
        if {$reference eq "" || abs($arrival - $average) < abs([dict get $pins $reference] - $average)} {
            set reference $pin
        }
        set inst [sta::sta_to_db_inst [[sta::find_pin $pin] instance]]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend latches [format "%s at %.1f" $pin $arrival]
        } else {
            lappend flops $arrival
        }
    }
    puts [format "%-6s %6d %8.1f %6d %8.1f %8.1f %8.1f  %s (%.1f)" $clock [dict size $pins] $average [llength $flops] \
        [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
        [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}] $reference [dict get $pins $reference]]
    foreach latch $latches {
        puts "       latch $latch"
    }
}
puts ""
puts [format "%-6s %5s %8s %8s" clock srams min max]
dict for {clock values} $sram_arrivals {
    puts [format "%-6s %5d %8.1f %8.1f" $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts ""
puts "port registers, and their largest distance from the clock's mean"
puts [format "%-6s %5s %8s %8s %8s  %s" clock count min max off "farthest"]
dict for {clock pins} $arrivals {
    set average [mean [dict values $pins]]
    set found {}
    set farthest ""
    dict for {pin arrival} $pins {
        if {![dict exists $port_registers [instance_of $pin]]} {
            continue
        }
        lappend found $arrival
        if {$farthest eq "" || abs($arrival - $average) > abs([dict get $pins $farthest] - $average)} {
            set farthest $pin
        }
    }
    if {[llength $found] == 0} {
        puts [format "%-6s %5d" $clock 0]
        continue
    }
    puts [format "%-6s %5d %8.1f %8.1f %8.1f  %s" $clock [llength $found] [tcl::mathfunc::min {*}$found] \
        [tcl::mathfunc::max {*}$found] [expr {abs([dict get $pins $farthest] - $average)}] $farthest]
}
puts ""
puts "worst slack by port group (setup, then hold)"
foreach margin $margins {
    lassign $margin group setup hold
    puts [format "%-8s setup %s" $group [path_text $setup]]
    puts [format "%-8s hold  %s" $group [path_text $hold]]
}
puts ""
puts "between registers"
puts "setup  [path_text $inside_setup]"
puts "hold   [path_text $inside_hold]"
exit 0
