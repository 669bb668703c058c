# Scan chains stitched by placement, sourced with the placed database open
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 16
set scan_enable [$block findNet scan_en]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_out_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set chain_file $::env(BUILD_DIR)/scan_chains.txt

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bus ports are stored with escaped brackets.
proc scan_port {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$term eq "NULL"} {
        error "no port $name"
    }
    return $term
}

proc scan_port_net {block name} {
    return [[scan_port $block $name] getNet]
}

# clock domains
# Each flop is traced from its clock port through the clock gates (and any
# buffers or inverters), so a gated register keeps the domain of its gate.
set domain [dict create]
foreach port {hclk clk} {
    set pending [list [scan_port_net $block $port]]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDF* $master] && $pin eq "CLK"} {
                dict set domain $inst $port
            }
        }
    }
}

set hclk_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $domain $inst]} {
        error "scan flop [$inst getName] is reached by neither clock"
    }
    if {[dict get $domain $inst] eq "hclk"} {
        lappend hclk_flops $inst
    } else {
        lappend clk_flops $inst
    }
}
set flop_count [expr {[llength $hclk_flops] + [llength $clk_flops]}]

# scan enable
# Repair may have buffered scan_en, in chains of many buffers, so a flop counts
# as connected when its SE net leads back to the port through buffers alone.
proc scan_enable_reaches {net port_net} {
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        if {$net eq $port_net} {
            return 1
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set enable_fixed 0
foreach inst [concat $hclk_flops $clk_flops] {
    set term [$inst findITerm SE]
    if {![scan_enable_reaches [$term getNet] $scan_enable]} {
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $scan_enable
        incr enable_fixed
    }
}

# chain lengths
# The chains differ by one flop at most, and the hclk flops count toward the
# chain that they head.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# strips
# The clk flops are cut west to east into one strip per chain. A chain runs
# north through the west half of its strip and back south through the east
# half, so both of its ends sit near the pins on the south edge.
set hclk_x 0
foreach inst $hclk_flops {
    incr hclk_x [lindex [scan_center $inst] 0]
}
set hclk_x [expr {[llength $hclk_flops] > 0 ? $hclk_x / [llength $hclk_flops] : 0}]

set placed {}
foreach inst $clk_flops {
    lassign [scan_center $inst] x y
    lappend placed [list $x $y $inst]
}
set placed [lsort -integer -index 0 $placed]

# The strip that holds the hclk flops' mean x takes them, and gives up as many
# clk flops.
set strip_sizes $lengths
set start 0
set hclk_chain -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {$start + [lindex $lengths $chain] - 1}]
    if {$hclk_chain < 0 && ($chain == $chain_count - 1 || [lindex $placed $last 0] >= $hclk_x)} {
        set hclk_chain $chain
    }
    set start [expr {$last + 1}]
}
lset strip_sizes $hclk_chain [expr {[lindex $lengths $hclk_chain] - [llength $hclk_flops]}]

proc scan_serpentine {points direction band} {
    set rows [dict create]
    foreach point $points {
        dict lappend rows [expr {[lindex $point 1] / $band}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# Rows of the serpentine are four cell rows tall.
set band [expr {round(4 * 0.27 * $dbu)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [lindex $strip_sizes $chain]
    set strip [lsort -integer -index 0 [lrange $placed $start [expr {$start + $size - 1}]]]
    incr start $size
    set west_size [expr {($size + 1) / 2}]
    set order [concat \
        [scan_serpentine [lrange $strip 0 [expr {$west_size - 1}]] north $band] \
        [scan_serpentine [lrange $strip $west_size end] south $band]]
    lappend chains [lmap point $order {lindex $point 2}]
}

# hclk head
# The hclk flops are walked nearest first from the chain's scan_in pin.
set pin_box [[scan_port $block "scan_in\[$hclk_chain\]"] getBBox]
set here [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]
set left $hclk_flops
set head {}
while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
        lassign [scan_center $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $left $best]
    lappend head $inst
    set here [scan_center $inst]
    set left [lreplace $left $best $best]
}

# Lockup latch between the hclk head and the first clk flop. The hclk flops
# launch on the rising edge of hclk, so the latch is transparent while hclk is
# low (DLLx1 on hclk): it passes the last hclk bit half a cycle after that
# edge and holds it through the next rising edge. The clk flop after it then
# has half a shift cycle of hold margin against any skew between the two
# trees. A latch on clk would open in the same half cycle as the hclk launch
# and give no margin.
if {[llength $head] > 0} {
    set last_hclk [lindex $head end]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
    # The place stage holds the clock nets untouched until its end, so the
    # hold is lifted for this one connection.
    set hclk_net [scan_port_net $block hclk]
    set held [$hclk_net isDoNotTouch]
    $hclk_net setDoNotTouch 0
    [$latch findITerm CLK] connect $hclk_net
    $hclk_net setDoNotTouch $held
    lassign [scan_center $last_hclk] x y
    $latch setLocation [expr {$x - [$lockup_master getWidth] / 2}] [expr {$y - [$lockup_master getHeight] / 2}]
    $latch setPlacementStatus PLACED
    lset chains $hclk_chain [concat $head [list $latch] [lindex $chains $hclk_chain]]
}

# No chain may end on a synchronizer's first stage, where scan_out would
# carry a metastable bit. Those stay plain flops, so this only guards a
# change of the floorplan's swap.
foreach chain_order $chains {
    if {[string match *.first_reg [[lindex $chain_order end] getName]]} {
        error "chain ends on synchronizer first stage [[lindex $chain_order end] getName]"
    }
}

# stitch
# SDFHx1 has only QN, so every flop inverts the shifted bit; the latch does
# not. A flop whose QN had no net gets one.
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # scan_in reaches the chain head through an AND with scan_en, so the port
    # has no timing path in functional mode, where the tester holds it.
    set head_gate [odb::dbInst_create $block $scan_out_gate_master "scan_in_gate_$chain"]
    set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$head_gate findITerm A] connect [scan_port_net $block "scan_in\[$chain\]"]
    [$head_gate findITerm B] connect $scan_enable
    [$head_gate findITerm Y] connect $previous
    lassign [scan_center [lindex $chains $chain 0]] x y
    $head_gate setLocation $x $y
    $head_gate setPlacementStatus PLACED
    set parity 0
    set lines {}
    set position 0
    foreach inst [lindex $chains $chain] {
        set is_latch [string match DLL* [[$inst getMaster] getName]]
        set input [$inst findITerm [expr {$is_latch ? "D" : "SI"}]]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set output [$inst findITerm [expr {$is_latch ? "Q" : "QN"}]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        set clock [expr {$is_latch ? "hclk" : [dict get $domain $inst]}]
        lappend lines [format "%5d %-6s %-5s %d %s" $position [expr {$is_latch ? "latch" : "flop"}] $clock $parity [$inst getName]]
        if {!$is_latch} {
            set parity [expr {1 - $parity}]
        }
        set previous $net
        incr position
    }

    # The scan_out port buffer was fed by a tie cell: move it to the chain end.
    set out_net [scan_port_net $block "scan_out\[$chain\]"]
    set port_buffer ""
    foreach term [$out_net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set driver [$term getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set port_buffer $driver
        } else {
            $term disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    if {$port_buffer eq ""} {
        set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
        [$port_buffer findITerm Y] connect $out_net
        set pin_box [[scan_port $block "scan_out\[$chain\]"] getBBox]
        $port_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
        $port_buffer setPlacementStatus PLACED
    }
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    if {$tie_net ne "NULL"} {
        $buffer_input disconnect
        if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }
    # The chain end reaches scan_out through an AND with scan_en, so the port
    # holds 0 in functional mode, as the RTL ties it, and has no timing path there.
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
    set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gate_net
    lassign [scan_center $port_buffer] x y
    $gate setLocation [expr {$x - [$scan_out_gate_master getWidth]}] [expr {$y - [$scan_out_gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    $buffer_input connect $gate_net
    lappend records [list $chain [llength [lindex $chains $chain]] $parity $lines]
}

# chain record for the shift simulation
set file [open $chain_file w]
puts $file "# Generated by flow/scan_stitch.tcl: scan chain order and inversion parity, scan_in first."
puts $file "# A bit shifted in at scan_in is held in an element as the bit XOR its parity, and it"
puts $file "# leaves at scan_out XOR the chain's out_parity. The lockup latch takes no shift cycle."
foreach record $records {
    lassign $record chain elements out_parity lines
    set flops [llength [lsearch -all -not -regexp $lines { latch }]]
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops out_parity $out_parity"
    foreach line $lines {
        puts $file $line
    }
}
close $file

puts [format "scan: %d flops in %d chains of %d to %d, %d hclk flops head chain %d, %d SE pins moved to scan_en" \
    $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [llength $hclk_flops] $hclk_chain $enable_fixed]
