# Holds a hand-off SDC to a plain STA session: the kit's Liberty and the final netlist, no other file.
# Run from the project's root: SDC=build/handoff/kolwezi_dpd_func_ss.sdc sta -no_init -exit scripts/check_handoff_sdc.tcl
#   CORNER (SS, TT or FF; by default from the file name) and NETLIST (build/handoff/kolwezi_dpd.v) override the inputs.
set misses 0
proc miss {message} {
    global misses
    puts "MISS  $message"
    incr misses
}
proc pass {message} {
    puts "ok    $message"
}

proc finish {} {
    global misses
    if {$misses > 0} {
        puts "FAIL  $misses misses"
        exit 1
    }
    puts "PASS"
    exit 0
}

# Lines of a report that a command prints, and whether the command failed.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    return [list $failed $message [split [string trimright $text] \n]]
}

# The SDC itself is the only file that reading may open.
proc seal {sdc} {
    foreach command {source exec load} {
        rename $command sealed_$command
        proc $command {args} "error \"$command \$args would read another file\""
    }
    rename open sealed_open
    proc open {name args} [string map [list SDC [file normalize $sdc]] {
        if {[file normalize $name] ne {SDC}} {
            error "open $name would read another file"
        }
        sealed_open $name {*}$args
    }]
}
proc unseal {} {
    foreach command {source exec load open} {
        rename $command {}
        rename sealed_$command $command
    }
}

if {[catch {
    source flow/platform.tcl
    source flow/settings.tcl
    set sdc $::env(SDC)
    set netlist build/handoff/$design_top.v
    if {[info exists ::env(NETLIST)]} {
        set netlist $::env(NETLIST)
    }
    if {[info exists ::env(CORNER)]} {
        set corner $::env(CORNER)
    } elseif {![regexp {_(ss|tt|ff)\.sdc$} $sdc -> corner]} {
        error "no corner in the name of $sdc: set CORNER"
    }
    set corner [string toupper $corner]
    foreach file [list $sdc $netlist] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design_top
} message]} {
    puts "ERROR $message"
    exit 2
}

# reading
# Every warning counts, a port or pin that is not found among them.
seal $sdc
lassign [captured {read_sdc $sdc}] failed message lines
unseal
if {$failed} {
    miss "reading stopped: $message"
    finish
}
set notes 0
foreach line $lines {
    if {[regexp {(port|pin|cell|net|clock|instance) '([^']*)' not found} $line -> kind name]} {
        miss "$kind $name not read: $line"
        incr notes
    } elseif {[regexp -nocase {warning|error} $line]} {
        miss "reading: $line"
        incr notes
    }
}
if {$notes == 0} {
    pass "$sdc read with $corner Liberty and $netlist alone, no other file, no warning"
}

# clocks
set clocks [all_clocks]
if {[llength $clocks] == 0} {
    miss "no clock"
}
foreach clock $clocks {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        miss "clock $name is ideal; the final netlist has its tree"
    } else {
        pass [format "clock %s, period %g, propagated" $name [get_property $clock period]]
    }
}

# setup check
# Every finding of check_setup is a miss but an input without a delay, which
# passes when it starts no unconstrained path: rst_n, bounded by set_max_delay,
# and scan_in in func, held off by scan_en.
lassign [captured {check_setup -verbose}] failed message lines
if {$failed} {
    miss "check_setup stopped: $message"
}
set found {}
set section ""
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        dict set found $section {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        dict lappend found $section $name
    } elseif {$line ne ""} {
        miss "check_setup: unread line '$line'"
    }
}
set undelayed {}
dict for {section names} $found {
    if {[string match "input port* missing set_input_delay" $section]} {
        set undelayed $names
    } else {
        set examples [join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}]
        miss "check_setup: [llength $names] $section ($examples)"
    }
}

# inputs without a delay
# An unconstrained path that stops at a gate input held by a constant reaches
# no endpoint and counts for nothing. An endpoint is an output or a pin with
# a setup, hold, recovery or removal check.
proc endpoint {pin} {
    if {[$pin is_top_level_port]} {
        return [expr {[get_property $pin direction] ne "input"}]
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] in {setup hold recovery removal}} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

set inputs [all_inputs]
set outputs [all_outputs]
set free {}
foreach name $undelayed {
    if {[llength [get_ports -quiet $name]] != 1} {
        miss "check_setup names $name, which is no port"
        continue
    }
    foreach end [find_timing_paths -from [get_ports $name] -unconstrained -path_delay min_max \
            -group_path_count 10000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] && [endpoint [[$end path] pin]]} {
            lappend free $name
            break
        }
    }
}
if {[llength $free] > 0} {
    miss "[llength $free] inputs without a delay start unconstrained paths ([join [lrange $free 0 4] {, }])"
}
if {[llength $undelayed] == 0} {
    pass "[llength $inputs] inputs and [llength $outputs] outputs, every input with a delay"
} elseif {[llength $free] == 0} {
    set examples [join [lrange $undelayed 0 2] {, }][expr {[llength $undelayed] > 3 ? ", ..." : ""}]
    pass [format "%d inputs and %d outputs; the %d inputs without a delay start no unconstrained path (%s)" \
        [llength $inputs] [llength $outputs] [llength $undelayed] $examples]
}

finish
