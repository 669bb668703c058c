# Per-instance power of a sign-off folder's layout at TT, with and without register data activity.
# Run from the project's root (make power-table sets every variable from SIGNOFF_DIR):
#   DATABASE=final.odb SPEF=TT.spef ACTIVITY=activity.tcl PORTS_SDC=ports.sdc MACRO_LIBERTY="macro0.lib macro1.lib" \
#   OUTPUT=build/kolwezi_dpd/power_table openroad -no_splash -exit scripts/power_table.tcl

set register_pattern {^(SDFH|DFFH|DLL)}
set gate_pattern {^ICG}
set buffer_pattern {^(BUF|INV|HB)}
set macro_pattern {^fakeram}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc leaf_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# The timer reports a duty to three decimals only, so activities are read
# from the activity file's own table.
proc pin_activity {pin} {
    set name [string map {/ .} [leaf_name $pin]]
    if {![info exists ::so::activity($name)]} {
        error "no activity for $name"
    }
    return $::so::activity($name)
}

if {[catch {
    set_thread_count 3
    set database [readable [need DATABASE]]
    set spef [readable [need SPEF]]
    set activity [readable [need ACTIVITY]]
    set ports_sdc [readable [need PORTS_SDC]]
    set output [need OUTPUT]
    set nldm [need FLOW_HOME]/platforms/asap7/lib/NLDM
    # SEQ_LIBERTY can point at another copy of the SEQ libraries, to compare.
    set seq_folder $nldm
    if {[info exists ::env(SEQ_LIBERTY)] && $::env(SEQ_LIBERTY) ne ""} {
        set seq_folder $::env(SEQ_LIBERTY)
    }
    file mkdir $output

    # TT libraries, in the order of the sign-off power run
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        lappend libraries $nldm/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
        lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
        lappend libraries $nldm/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
        lappend libraries $seq_folder/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
        lappend libraries $nldm/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    }
    # The platform's SRAM models give rd_out rising_edge arcs, under which the
    # timer drops the activity of the pins that the read data drives, so the
    # sign-off folder's copies with combinational arcs are read instead.
    lappend libraries {*}[need MACRO_LIBERTY]
    suppress_message STA 1212
    foreach library $libraries {
        read_liberty [readable $library]
    }
    puts "libraries: [llength $libraries], SEQ from $seq_folder"

    read_db $database
    set block [ord::get_db_block]

    # The SPEF names its own divider; the netlist's is '/'.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no parasitic annotation count in: $annotation"
    }
    puts "SPEF: $unannotated unannotated drivers"

    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $ports_sdc
    # The activity file fills ::so::activity and applies it to every pin and port.
    namespace eval ::so {}
    source $activity
    set activity_entries [array size ::so::activity]

    # instances and activity coverage
    set instances [sta::network_leaf_instances]
    set database_count [llength [$block getInsts]]
    if {[llength $instances] != $database_count} {
        error "[llength $instances] leaf instances in the timer, $database_count in the database"
    }
    set annotated 0
    set missing {}
    # Tap and filler cells have no Liberty cell and no signal pin.
    foreach instance $instances {
        set has_liberty [expr {[$instance liberty_cell] ne "NULL"}]
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            if {!$has_liberty} {
                error "no Liberty cell for [leaf_name $instance] ([get_property $instance ref_name])"
            }
            if {[lindex [get_property $pin activity] 2] eq "user"} {
                incr annotated
            } else {
                lappend missing [leaf_name $pin]
            }
        }
    }
    set ports 0
    foreach port [get_ports *] {
        if {[get_property $port direction] in {input output bidirect}} {
            incr ports
        }
    }
    puts "activity: $activity_entries entries, $annotated pins and $ports ports"
    if {[llength $missing] > 0} {
        error "[llength $missing] connected pins without activity, first [lindex $missing 0]"
    }
    if {$annotated + $ports != $activity_entries} {
        error "$activity_entries activity entries but $annotated pins and $ports ports"
    }

    # full activity
    set scene [sta::cmd_scene]
    set table [open $output/instances.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    set registers {}
    set macros {}
    foreach instance $instances {
        set cell [get_property $instance ref_name]
        lassign [sta::instance_power $instance $scene] internal switching leakage
        puts $table [join [list [leaf_name $instance] $cell $internal $switching $leakage] \t]
        if {[regexp $register_pattern $cell]} {
            lappend registers $instance
        } elseif {[regexp $macro_pattern $cell]} {
            lappend macros $instance
        }
    }
    close $table
    puts "instances: [llength $instances], registers [llength $registers], macros [llength $macros]"

    # clock path of every register and macro
    # Each clock net is walked once, from its driver back through buffers,
    # inverters and clock gates to a port; the result is kept per net.
    set net_path(-) {}
    proc clock_path {net} {
        global net_path gate_pattern buffer_pattern
        set name [$net getName]
        if {[info exists net_path($name)]} {
            return $net_path($name)
        }
        set result [list port:? {}]
        foreach bterm [$net getBTerms] {
            set result [list [$bterm getName] {}]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set input [expr {[regexp $gate_pattern $master] ? "CLK" : "A"}]
            if {![regexp $gate_pattern $master] && ![regexp $buffer_pattern $master]} {
                set result [list cell:$master [list [$driver getName]]]
                break
            }
            set upstream [[$driver findITerm $input] getNet]
            if {$upstream eq "NULL"} {
                set result [list open [list [$driver getName]]]
                break
            }
            lassign [clock_path $upstream] root cells
            set result [list $root [linsert $cells 0 [$driver getName]]]
            break
        }
        set net_path($name) $result
        return $result
    }

    set table [open $output/clock_sinks.tsv w]
    puts $table "instance\tcell\tclock_rate\toutput_rate\tenable_duty\twrite_duty\troot\tgate\tpath"
    foreach instance [concat $registers $macros] {
        set name [leaf_name $instance]
        set cell [get_property $instance ref_name]
        set is_macro [regexp $macro_pattern $cell]
        set clock_pin [expr {$is_macro ? "clk" : "CLK"}]
        set output_rate 0.0
        set outputs 0
        set enable_duty -
        set write_duty -
        foreach pin [get_pins -quiet -of_objects $instance] {
            set port [get_property $pin lib_pin_name]
            if {[$pin net] eq "NULL"} {
                continue
            }
            set pin_activity [pin_activity $pin]
            if {$port eq $clock_pin} {
                set clock_rate [lindex $pin_activity 0]
            } elseif {[get_property $pin direction] eq "output"} {
                set output_rate [expr {$output_rate + [lindex $pin_activity 0]}]
                incr outputs
            } elseif {$port eq "ce_in"} {
                set enable_duty [lindex $pin_activity 1]
            } elseif {$port eq "we_in"} {
                set write_duty [lindex $pin_activity 1]
            }
        }
        if {$outputs > 0} {
            set output_rate [expr {$output_rate / $outputs}]
        }
        set dbinst [sta::sta_to_db_inst $instance]
        set net [[$dbinst findITerm $clock_pin] getNet]
        if {$net eq "NULL"} {
            error "$name has no clock net"
        }
        lassign [clock_path $net] root cells
        set roots($root) 1
        set gate -
        foreach cell_name $cells {
            if {[regexp $gate_pattern [[[$block findInst $cell_name] getMaster] getName]]} {
                set gate $cell_name
                break
            }
        }
        set path [string map {\\ {}} [join $cells ,]]
        set gate [string map {\\ {}} $gate]
        puts $table [join [list $name $cell $clock_rate $output_rate $enable_duty $write_duty $root $gate $path] \t]
    }
    close $table

    set table [open $output/clock_roots.tsv w]
    puts $table "root\trate"
    foreach root [lsort [array names roots]] {
        if {![info exists ::so::activity($root)]} {
            error "no activity for clock root $root"
        }
        puts $table "$root\t[lindex $::so::activity($root) 0]"
    }
    close $table

    # register data activity removed
    # Every register pin but the clock gets a zero rate. The duty stays,
    # because the clock pin's internal power is weighted by 'when' states of
    # D, SE, SI and QN, and a changed duty would move it. The pins that QN
    # drives keep their activity: their power is their own cells', and the
    # output net's switching power is counted at QN.
    foreach instance $registers {
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} {
                continue
            }
            sta::set_power_pin_activity $pin 0 [lindex [pin_activity $pin] 1]
        }
    }
    set table [open $output/registers_quiet.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    foreach instance $registers {
        lassign [sta::instance_power $instance $scene] internal switching leakage
        puts $table [join [list [leaf_name $instance] [get_property $instance ref_name] $internal $switching $leakage] \t]
    }
    close $table
} message]} {
    puts "ERROR $message"
    exit 1
}
puts "power table inputs written to $output"
exit 0
