# Clock tree: root buffers, register tree, SRAM leaves, balance, then timing repair
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_timing.tcl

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
read_db $out/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
# Clock wires are estimated on M5, where the tree's long wires run, and not at
# the platform's 51 ohm/um average, which is two and a half times M5's.
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# The chains must be in before the tree, since the lockup latch is a sink.
if {[llength [[[$block findBTerm {scan_in\[0\]}] getNet] getITerms]] == 0} {
    error "scan_in\[0\] drives nothing: the placed database has no scan chains"
}

estimate_parasitics -placement

# register duplication from placed timing, ideal clocks
source [file dirname [info script]]/duplicate.tcl

proc clock_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# clock nets from each port through the clock gates
proc clock_network {block port} {
    set pending [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $nets} {
            continue
        }
        lappend nets $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[$term isInputSignal] && [regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# SRAM clock pins off the tree
# The tree builder would give the six 25 fF macro pins a macro tree of their
# own, clocked well apart from the registers. They are disconnected here and
# each gets its own leaf buffer on the register tree once it is built.
#
# An SRAM behind a clock gate of its own (its chip enable) is taken off at the
# gate's clock pin instead, and the gate goes with it: left on the tree, a
# gate with no sinks made the tree builder put 39 delay buffers in front of
# it, which clocked the SRAM 400 ps after the registers that feed it.
set sram_clocks {}
set sram_gates {}
foreach port {clk hclk} {
    foreach net [clock_network $block $port] {
        foreach term [$net getITerms] {
            if {![[[$term getInst] getMaster] isBlock]} {
                continue
            }
            set gate [term_driver $net]
            if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
                set gate [$gate getInst]
                set gate_clock [$gate findITerm CLK]
                lappend sram_clocks [list [$term getInst] [[$term getMTerm] getName] [$gate_clock getNet]]
                dict set sram_gates [$term getInst] $gate
                $gate_clock disconnect
            } else {
                lappend sram_clocks [list [$term getInst] [[$term getMTerm] getName] $net]
            }
            $term disconnect
        }
    }
}

# root buffers
# Each root buffer sits on the line from its clock pin to the centre of the
# pin's loads, 30 um in from the pin: the port's driver then sees a short
# wire, and the trunk from there on is the tree's own.
set root_reach [expr {30 * $dbu}]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach port {clk hclk} {
    set term [$block findBTerm $port]
    set port_net [$term getNet]
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x 0
    set sum_y 0
    set loads [$port_net getITerms]
    foreach load $loads {
        lassign [clock_center [$load getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    set distance [expr {hypot($center_x - $pin_x, $center_y - $pin_y)}]
    set step [expr {min(1.0, $root_reach / max($distance, 1.0))}]
    set root_x [expr {round($pin_x + $step * ($center_x - $pin_x))}]
    set root_y [expr {max(round($pin_y + $step * ($center_y - $pin_y)), [[$block getCoreArea] yMin])}]

    set root [odb::dbInst_create $block $root_master ${port}_root_buffer]
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {$root_x - [$root_master getWidth] / 2}] [expr {$root_y - [$root_master getHeight] / 2}]
    $root setPlacementStatus PLACED
    puts [format "%s root buffer at %.1f %.1f um, %d loads centred at %.1f %.1f um" $port \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $loads] \
        [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# register tree
# Leaf clusters of up to 16 flops within 20 um keep the clock-pin slew at
# the slow corner near 60 ps, and level balancing keeps the branches behind
# the clock gates level with the free ones.
configure_cts_characterization -max_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
report_cts -out_file $reports/4_cts_tree.txt

# SRAM leaves
# Each SRAM clock pin hangs on a buffer of its own beside the leaf buffer of
# its gated domain nearest to it, fed from the same net, so it arrives with
# the flops of that leaf.
proc leaf_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set drives_buffers 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set drives_buffers 1
                }
            }
            if {$drives_buffers} {
                lappend pending $output
            } else {
                lappend found $inst
            }
        }
    }
    return $found
}

set sram_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set sram_buffers {}
foreach entry $sram_clocks {
    lassign $entry macro pin net
    set term [$macro findITerm $pin]
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set feed $net
    set best -1
    foreach leaf [leaf_buffers $net] {
        lassign [clock_center $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set feed [[$leaf findITerm A] getNet]
        }
    }
    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    if {[dict exists $sram_gates $macro]} {
        set gate [dict get $sram_gates $macro]
        [$gate findITerm CLK] connect $feed
        [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    } else {
        [$buffer findITerm A] connect $feed
    }
    [$buffer findITerm Y] connect $leaf_net
    $term connect $leaf_net

    # Beside the pin, just outside the macro's halo on the side that the pins face
    set macro_box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $halo - [$sram_buffer_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo}]
    }
    $buffer setLocation $x [expr {$pin_y - [$sram_buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    # the SRAM's own gate goes one row below its buffer
    if {[dict exists $sram_gates $macro]} {
        set gate [dict get $sram_gates $macro]
        $gate setLocation $x [expr {$pin_y - [$sram_buffer_master getHeight] / 2 - [[$gate getMaster] getHeight]}]
        $gate setPlacementStatus PLACED
    }
    lappend sram_buffers $buffer
}
detailed_placement

# timing with the tree
estimate_parasitics -placement
read_tree_sdc
write_clock_summary $reports/4_cts_clocks_built.txt "4_cts, tree as built, before balancing (ps)"

# branch balance
# The tree builder levels the free registers against the gated branches with
# chains of delay buffers, but a whole-unit gate with gates nested under it
# still comes out early, and the SRAM leaves hang off whichever net is
# nearest. Each early branch is padded with buffers in front of its clock
# gate (or SRAM leaf buffer) until it arrives within 10 ps of the mean of the
# clk flops at the slow corner. The hclk tree is padded at its root to the
# same mean: in shift both clocks come from the tester in phase, and every
# hclk-to-clk path would otherwise need the difference in hold buffers.
proc clock_gates_above {inst} {
    set gates {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [term_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            lappend gates $cell
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[$cell findITerm A] getNet]
        }
    }
    return $gates
}

proc flop_arrivals {arrivals clock} {
    set found {}
    dict for {pin time} [dict get $arrivals $clock func_slow] {
        if {[string match SDF* [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]] name]]} {
            dict set found $pin $time
        }
    }
    return $found
}

# Every clk flop's clock gates, outermost last
set gates_of {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set gates [clock_gates_above $inst]
        if {[llength $gates] > 0} {
            dict set gates_of [sta::get_full_name [sta::find_pin "[$inst getName]/CLK"]] $gates
        }
    }
}

set pad_master BUFx4_ASAP7_75t_L
set pad_step 20.0
set tolerance 10.0
set pads 0
for {set pass 0} {$pass < 8} {incr pass} {
    set arrivals [register_arrivals]
    set clk_flops [flop_arrivals $arrivals clk]
    set target [mean [dict values $clk_flops]]

    # mean arrival under each gate, nested gates counted in their parents
    set under {}
    dict for {pin time} $clk_flops {
        if {[dict exists $gates_of $pin]} {
            foreach gate [dict get $gates_of $pin] {
                dict lappend under $gate $time
            }
        }
    }
    set late_parents {}
    set padded 0
    # Outermost gates first; a gate whose parent is padded in this pass waits
    # for the next measurement.
    set order [lsort -command {apply {{a b} {
        expr {[llength [clock_gates_above $a]] - [llength [clock_gates_above $b]]}
    }}} [dict keys $under]]
    foreach gate $order {
        set parents [lrange [clock_gates_above $gate] 0 end]
        set skip 0
        foreach parent $parents {
            if {$parent in $late_parents} {
                set skip 1
            }
        }
        set early [expr {$target - [mean [dict get $under $gate]]}]
        if {$skip || $early <= $tolerance} {
            continue
        }
        set count [expr {max(1, int($early / $pad_step))}]
        lassign [clock_center $gate] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $pad_master -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_pad -net_name clock_pad
        }
        lappend late_parents $gate
        incr padded $count
    }

    foreach buffer $sram_buffers {
        set entry [lindex $sram_clocks [lsearch $sram_buffers $buffer]]
        set pin [[lindex $entry 0] getName]/[lindex $entry 1]
        set early [expr {$target - [dict get [pin_arrival $pin] clk func_slow]}]
        if {$early > $tolerance} {
            lassign [clock_center $buffer] x y
            insert_buffer -buffer_cell $pad_master -load_pins [get_pins [$buffer getName]/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_pad -net_name clock_pad
            incr padded
        }
    }

    set hclk_flops [flop_arrivals $arrivals hclk]
    set early [expr {$target - [mean [dict values $hclk_flops]]}]
    if {$early > $tolerance} {
        set root [$block findInst hclk_root_buffer]
        lassign [clock_center $root] x y
        for {set index 0} {$index < max(1, int($early / $pad_step))} {incr index} {
            insert_buffer -buffer_cell $pad_master -load_pins [get_pins hclk_root_buffer/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_pad -net_name clock_pad
            incr padded
        }
    }

    puts [format "balance pass %d: target %.1f ps, %d pad buffers" $pass $target $padded]
    if {$padded == 0} {
        break
    }
    incr pads $padded
    detailed_placement
    estimate_parasitics -placement
}
puts "balance: $pads pad buffers"
read_tree_sdc
write_clock_summary $reports/4_cts_clocks_balanced.txt "4_cts, tree after balancing, before repair (ps)"

# repair
# Hold is repaired with a margin for the difference between the placement
# estimate here and the extracted parasitics of sign-off.
repair_electrical
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_tree_sdc

# reports
write_slack_table $reports/4_cts.txt "4_cts, placement parasitics, propagated clocks (ps)"
write_clock_summary $reports/4_cts_clocks.txt "4_cts, clock arrival at the registers (ps)"
set file [open $reports/4_cts_clocks.txt a]
puts $file "\nSRAM clock pins (ps, midway between early and late)"
foreach entry $sram_clocks {
    set pin [[lindex $entry 0] getName]/[lindex $entry 1]
    puts $file "$pin [pin_arrival $pin]"
}
close $file
file delete -force $reports/4_cts_skew.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $reports/4_cts_skew.txt
    report_clock_skew -hold -scenes $scene -digits 1 >> $reports/4_cts_skew.txt
}
foreach mode {func shift} {
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/4_cts_${mode}_setup.txt
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -digits 1 \
        > $reports/4_cts_${mode}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

write_db $out/4_cts.odb
