# Functional ECO on the released layout: the new RTL's changed cones, placed in the gaps, stitched and routed
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_timing.tcl
source [file dirname [info script]]/patch_route.tcl

set base $::env(BASE_DIR)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $base/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
load_timing
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

remove_fillers
global_route -start_incremental
set before [net_pins $block]
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}

# edits
# Nets of the new netlist are keyed n:BIT, outputs of the base's registers
# and macros q:INSTANCE:PIN, and ports p:NAME.
set patch_nets [dict create]
set new_cells {}
set new_flops {}
set new_gates {}

proc patch_net {key} {
    global block patch_nets
    if {[dict exists $patch_nets $key]} {
        return [dict get $patch_nets $key]
    }
    switch -glob -- $key {
        n:* {
            set net [odb::dbNet_create $block "patch_net_[string range $key 2 end]"]
        }
        q:* {
            regexp {^q:(.*):(\w+)$} $key -> name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch: no instance $name in the base layout"
            }
            set term [$inst findITerm $pin]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "patch_net_[$inst getName]_$pin"]
                $term connect $net
            }
        }
        p:* {
            set name [string range $key 2 end]
            set term [$block findBTerm $name]
            if {$term eq "NULL"} {
                error "patch: no port $name in the base layout"
            }
            set net [$term getNet]
        }
        default {
            error "patch: unknown net key $key"
        }
    }
    dict set patch_nets $key $net
    return $net
}

proc patch_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "patch: no cell $name"
    }
    return $master
}

proc patch_cell {name master pins} {
    global block new_cells
    set inst [odb::dbInst_create $block [patch_master $master] $name]
    foreach {pin key} $pins {
        [$inst findITerm $pin] connect [patch_net $key]
    }
    lappend new_cells $inst
}

# A new clock gate drives its registers with no tree below it, so it is
# taken at four times the drive of the netlist's ICGx1. Its test enable comes
# from the nearest register's scan enable, as the base's gates have theirs.
proc patch_gate {name master gclk references} {
    global block new_cells new_gates
    set inst [odb::dbInst_create $block [patch_master [string map {ICGx1_ ICGx4_} $master]] $name]
    [$inst findITerm GCLK] connect [patch_net $gclk]
    lappend new_cells $inst
    lappend new_gates [list $inst $references]
}

proc patch_flop {name master qn clock references} {
    global block new_cells new_flops
    if {[$block findInst $name] ne "NULL"} {
        error "patch: register $name is in the base layout already"
    }
    set inst [odb::dbInst_create $block [patch_master $master] $name]
    [$inst findITerm QN] connect [patch_net $qn]
    if {$clock ne ""} {
        [$inst findITerm CLK] connect [patch_net $clock]
    }
    lappend new_cells $inst
    lappend new_flops [list $inst $references]
}

# The base's logic in front of a changed register is left without loads
# and swept below.
set old_inputs {}
set root_names {}
proc patch_root {name pin key} {
    global block old_inputs root_names start_insts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no register $name"
    }
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        lappend old_inputs [$old getName]
    }
    $term connect [patch_net $key]
    if {[dict exists $start_insts $name] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend root_names $name
    }
}

source $out/patch_edits.tcl
puts "patch: [llength $new_cells] cells added, [llength $new_flops] registers, [llength $new_gates] clock gates"

# sweep
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
set pending $old_inputs
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [loads $net] > 0} {
        continue
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set dead 1
    set inputs {}
    foreach term [$driver getITerms] {
        set other [$term getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isOutputSignal] && [loads $other] > 0} {
            set dead 0
        } elseif {[$term isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    set kind [[$driver getMaster] getName]
    if {!$dead || [regexp {^(SDF|DFF|ICG|DLL|fakeram)} $kind]} {
        continue
    }
    lappend removed [$driver getName]
    foreach term [$driver getITerms] {
        set other [$term getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$term isOutputSignal]} {
            lappend pending [$other getName]
        }
    }
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
}
set file [open $reports/patch_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "patch: [llength $removed] cells of the base swept"

# placement
# Each new cell starts at the mean place of the cells it connects to, taken
# again a few times so that cells between new cells settle too, and then the
# legalizer moves only new cells.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set known [dict create]
foreach inst $new_cells {
    dict set known $inst ""
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $known $neighbour]} {
                    set place [dict get $known $neighbour]
                    if {$place eq ""} {
                        continue
                    }
                } else {
                    set place [center $neighbour]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs] > 0} {
            dict set known $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    set place [dict get $known $inst]
    if {$place eq ""} {
        error "patch: no place for [$inst getName], which reaches no placed cell"
    }
    $inst setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $known $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# clocks and scan enable
# A new register takes the clock net of the nearest base register that the
# new netlist clocks from the same net: its leaf of the tree, gated or not.
proc nearest {inst names} {
    global block
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} {
            error "patch: reference register $name is not in the base layout"
        }
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
set scan_flops {}
foreach name [dict keys $start_insts] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $name
    }
}
set clock_joins {}
foreach pair [concat $new_gates $new_flops] {
    lassign $pair inst references
    if {[llength $references] > 0} {
        set reference [nearest $inst $references]
        [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    }
    lappend clock_joins "[$inst getName]/CLK [[[$inst findITerm CLK] getNet] getName]"
    set reference [nearest $inst $scan_flops]
    [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
}
set file [open $reports/patch_clocks.txt w]
puts $file [join $clock_joins \n]
close $file

# scan
# Each new register goes to the shortest chain, so the 16 chains stay within
# two flops of each other, behind that chain's clk register nearest to it.
# A new flop inverts, like every SDFH, so the parity of all that follows it
# in its chain turns over.
set chains {}
set headers {}
set file [open $base/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+) out_parity ([01])$} $line -> chain scan_in scan_out]} {
        lappend headers [list $chain $scan_in $scan_out]
        lappend chains {}
    } elseif {[regexp {^\s*(\d+) (flop|latch)\s+(\w+)\s+([01]) (\S+)$} $line -> position kind clock parity name]} {
        set last [expr {[llength $chains] - 1}]
        lset chains $last [concat [lindex $chains $last] [list [list $kind $clock $name]]]
    } elseif {$line ne "" && ![string match #* $line]} {
        error "patch: unread line in $base/scan_chains.txt: $line"
    }
}
close $file
if {[llength $chains] != 16} {
    error "patch: [llength $chains] chains in $base/scan_chains.txt, not 16"
}
proc flop_count {chain} {
    set count 0
    foreach element $chain {
        if {[lindex $element 0] eq "flop"} {
            incr count
        }
    }
    return $count
}
# Every new link has a buffer. A link longer than the reach gets a BUFx4 at
# the end where it starts, so that no register drives the long wire. A short
# link gets a BUFx2 at the end where it arrives, for hold: the base's direct
# links needed such buffers at the fast corner, where the two registers sit
# on different leaves.
set scan_reach [expr {25 * $dbu}]
set scan_buffers 0
proc scan_buffer {master net beside} {
    global block new_cells scan_buffers known
    set buffer [odb::dbInst_create $block [patch_master $master] "patch_scan_buffer_$scan_buffers"]
    set output [odb::dbNet_create $block "patch_scan_net_$scan_buffers"]
    incr scan_buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [center $beside] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set known $buffer [list $x $y]
    return $output
}
set stitched {}
foreach pair $new_flops {
    set inst [lindex $pair 0]
    set shortest {}
    set fewest -1
    for {set index 0} {$index < 16} {incr index} {
        set count [flop_count [lindex $chains $index]]
        if {$fewest < 0 || $count < $fewest} {
            set shortest [list $index]
            set fewest $count
        } elseif {$count == $fewest} {
            lappend shortest $index
        }
    }
    lassign [center $inst] x y
    set best ""
    foreach index $shortest {
        set chain [lindex $chains $index]
        for {set position 0} {$position < [llength $chain] - 1} {incr position} {
            lassign [lindex $chain $position] kind clock name
            lassign [lindex $chain [expr {$position + 1}]] next_kind next_clock
            if {$kind ne "flop" || $clock ne "clk" || $next_kind ne "flop" || $next_clock ne "clk"} {
                continue
            }
            lassign [center [$block findInst $name]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $index $position $distance]
            }
        }
    }
    lassign $best index position distance
    set chain [lindex $chains $index]
    set previous [$block findInst [lindex $chain $position 2]]
    set next [$block findInst [lindex $chain [expr {$position + 1}] 2]]
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    if {$distance > $scan_reach} {
        [$inst findITerm SI] connect [scan_buffer BUFx4_ASAP7_75t_R $link $previous]
        [$next findITerm SI] connect [scan_buffer BUFx4_ASAP7_75t_R [[$inst findITerm QN] getNet] $inst]
    } else {
        [$inst findITerm SI] connect [scan_buffer BUFx2_ASAP7_75t_R $link $inst]
        [$next findITerm SI] connect [scan_buffer BUFx2_ASAP7_75t_R [[$inst findITerm QN] getNet] $next]
    }
    lset chains $index [linsert $chain [expr {$position + 1}] [list flop clk [$inst getName]]]
    lappend stitched [format "%s chain %d after %s, %.1f um" [$inst getName] $index [lindex $chain $position 2] \
        [expr {double($distance) / $dbu}]]
}
set file [open $out/scan_chains.txt w]
puts $file "# Generated by flow/patch.tcl from the base layout's chains and the registers that the ECO adds."
puts $file "# A bit shifted in at scan_in is held in an element as the bit XOR its parity, and it"
puts $file "# leaves at scan_out XOR the chain's out_parity. The lockup latch takes no shift cycle."
foreach header $headers chain $chains {
    lassign $header number scan_in scan_out
    set parity 0
    set lines {}
    set position 0
    foreach element $chain {
        lassign $element kind clock name
        lappend lines [format "%5d %-6s %-5s %d %s" $position $kind $clock $parity $name]
        if {$kind eq "flop"} {
            set parity [expr {1 - $parity}]
        }
        incr position
    }
    puts $file "chain $number $scan_in $scan_out flops [flop_count $chain] out_parity $parity"
    puts $file [join $lines \n]
}
close $file
set file [open $reports/patch_scan.txt w]
puts $file [join $stitched \n]
close $file

# The scan buffers are legalized, with the base's cells held.
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# timing on estimated wires, for the record before routing
# The base's nets keep their extracted parasitics and the new nets are
# estimated, so that the clock tree times as it does in the base.
estimate_parasitics -placement
read_spef $base/6_final.spef
read_tree_sdc
write_slack_table $reports/patch_placed.txt "patch, placed, base parasitics and estimated new nets (ps)"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_placed_electrical.txt
set ends [get_cells {u_ctrl.clip_count* u_ctrl.sticky* u_ctrl.irq_* u_ctrl.read_q* u_dpd.clipped*}]
report_checks -path_delay max -scenes func_slow -to $ends -group_path_count 10 -digits 1 > $reports/patch_placed_setup.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -to $ends -group_path_count 10 -digits 1 \
    > $reports/patch_placed_hold.txt

# hold
# The new endpoints under the target at the fast corner get BUFx2 cells in
# front of their pin, one for each 10 ps missing, as the flow's own hold
# repair used them. All are chosen on one timing and then placed: timing
# read again in the same session after edits was not trusted (flow/eco_vt.tcl).
set hold_target 14.0
set hold_step 10.0
set setup_guard 80.0
proc sta_pin {inst pin} {
    foreach name [list [$inst getName] [string map {\\ ""} [$inst getName]]] {
        set found [sta::find_pin $name/$pin]
        if {$found ne "NULL" && $found ne ""} {
            return $found
        }
    }
    error "patch: no timing pin [$inst getName]/$pin"
}
set hold_pins {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend hold_pins [list $inst D] [list $inst SI]
    } elseif {[string match ICG* $master]} {
        lappend hold_pins [list $inst ENA]
    }
}
foreach name $root_names {
    lappend hold_pins [list [$block findInst $name] D]
}
set hold_fixes {}
foreach pair $hold_pins {
    lassign $pair inst pin
    set timing_pin [sta_pin $inst $pin]
    set hold [get_property $timing_pin slack_min]
    set setup [get_property $timing_pin slack_max]
    if {$hold >= $hold_target} {
        continue
    }
    set count [expr {min(6, int(ceil(($hold_target - $hold) / $hold_step)))}]
    if {$setup < $setup_guard + 30.0 * $count} {
        set count [expr {max(0, int(($setup - $setup_guard) / 30.0))}]
    }
    lappend hold_fixes [list $inst $pin $count $hold $setup]
}
set hold_buffers 0
set file [open $reports/patch_cone_hold.txt w]
foreach fix $hold_fixes {
    lassign $fix inst pin count hold setup
    puts $file [format "%-60s hold %7.1f ps  setup %7.1f ps  buffers %d" [$inst getName]/$pin $hold $setup $count]
    set term [$inst findITerm $pin]
    for {set step 0} {$step < $count} {incr step} {
        set net [$term getNet]
        set buffer [odb::dbInst_create $block [patch_master BUFx2_ASAP7_75t_R] "patch_hold_buffer_$hold_buffers"]
        set output [odb::dbNet_create $block "patch_hold_net_$hold_buffers"]
        incr hold_buffers
        $term disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $term connect $output
        lassign [center $inst] x y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
    }
}
close $file
puts "patch: $hold_buffers hold buffers on [llength $hold_fixes] endpoints"
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# routing
patch_route $block $before $reports/patch

set file [open $reports/patch.txt w]
puts $file "patch: [llength $new_cells] cells added, [llength $removed] removed, [patch_route_summary]"
close $file
write_db $out/6_patched.odb
