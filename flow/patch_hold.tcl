# Hold after the functional ECO, on its routed and extracted database: buffers in front of the last endpoints
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_timing.tcl
source [file dirname [info script]]/patch_route.tcl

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
read_db $out/6_cones.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_timing
read_spef $out/6_cones.spef
read_tree_sdc
write_slack_table $reports/patch_hold_before.txt "patch_hold, extracted parasitics, before the buffers (ps)"

# The cone patch chose its hold buffers on the base's parasitics, but a leaf
# of the tree that takes a new register is routed again, and in the first
# patch run the two output flags' gated leaves came out later than read
# (u_dpd.clipped_high SI -8.1 ps at FF, and out_data[15] of the base at
# -0.5 ps beside it). Every endpoint under the target at the fast corner
# gets BUFx2 cells in front of its pin, one for each 10 ps missing, where
# setup through the pin keeps the guard. Only data nets change, so no clock
# arrives differently after the reroute.
set hold_target 10.0
set hold_margin 4.0
set hold_step 10.0
set setup_guard 80.0
set setup_step 30.0

proc db_term {pin} {
    global block
    set name [get_full_name [$pin instance]]
    foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return [$inst findITerm [get_full_name [$pin port]]]
        }
    }
    error "patch_hold: no instance $name in the database"
}

# slew
# A scan link of the cone patch that crosses the block can be too long for
# its BUFx4 (u_dpd.clipped_delay_1 SI, 183.6 um from its chain neighbour,
# read 362.8 ps at SS in the first patch run against the 320 ps limit). Each
# input pin over the limit gets a BUFx4 halfway between its driver and it.
report_check_types -max_slew -violators > $reports/patch_hold_slew.txt
set file [open $reports/patch_hold_slew.txt]
set slew_pins {}
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        lappend slew_pins $name
    }
}
close $file
proc db_term_named {name} {
    global block
    set cut [string last / $name]
    set instance [string range $name 0 [expr {$cut - 1}]]
    foreach candidate [list $instance [string map {[ \\[ ] \\]} $instance]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        }
    }
    error "patch_hold: no instance $instance in the database"
}

set ends [sta::find_timing_paths -path_delay min -scenes {func_fast shift_fast} -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_target]
set fixes [dict create]
foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($hold_target + $hold_margin - $hold) / $hold_step))}]
    set count [expr {min($count, int(($setup - $setup_guard) / $setup_step))}]
    set count [expr {max($count, 0)}]
    if {![dict exists $fixes $name] || [lindex [dict get $fixes $name] 1] < $count} {
        dict set fixes $name [list [db_term $pin] $count $hold $setup]
    }
}

remove_fillers
global_route -start_incremental
set before [net_pins $block]
set new_names [dict create]
set slew_buffers 0
foreach name [lsort -unique $slew_pins] {
    set term [db_term_named $name]
    if {![$term isInputSignal]} {
        error "patch_hold: slew over the limit at output $name, which this stage does not mend"
    }
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        error "patch_hold: no driver for the net of $name"
    }
    set from [$driver getBBox]
    set to [[$term getInst] getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "patch_slew_buffer_$slew_buffers"]
    set output [odb::dbNet_create $block "patch_slew_net_$slew_buffers"]
    incr slew_buffers
    $term disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $term connect $output
    $buffer setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    dict set new_names [$buffer getName] 1
}
puts "patch_hold: $slew_buffers buffers on pins over the slew limit"

set buffers 0
set file [open $reports/patch_hold.txt w]
dict for {name fix} $fixes {
    lassign $fix term count hold setup
    puts $file [format "%-70s hold %7.1f ps  setup %7.1f ps  buffers %d" $name $hold $setup $count]
    for {set step 0} {$step < $count} {incr step} {
        set net [$term getNet]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "patch_hold_end_buffer_$buffers"]
        set output [odb::dbNet_create $block "patch_hold_end_net_$buffers"]
        incr buffers
        $term disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $term connect $output
        set box [[$term getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        dict set new_names [$buffer getName] 1
    }
}
close $file
puts "patch_hold: $buffers buffers on [dict size $fixes] endpoints"

# clock pins
# A new register on a gated leaf of the base's tree can sit far from that
# leaf's other registers: u_dpd.clipped_high and clipped_low, placed between
# their cone and u_ctrl, read 90.6 ps of clock slew at TT in sign-off of run
# 14 against the 60 ps limit. Such a register moves beside the nearest base
# register of its leaf, and its nets are routed again.
set clock_reach [expr {12 * [$block getDefUnits]}]
set clock_joins {}
set file [open $out/reports/patch_clocks.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+)/CLK \S+$} $line -> name]} {
        error "patch_hold: unread line in patch_clocks.txt: $line"
    }
    dict set clock_joins $name 1
}
close $file
set moved {}
dict for {name unused} $clock_joins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch_hold: no new register $name"
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set best ""
    set best_distance 0
    foreach term [[[$inst findITerm CLK] getNet] getITerms] {
        set other [$term getInst]
        if {![$term isInputSignal] || [dict exists $clock_joins [$other getName]]} {
            continue
        }
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best ne "" && $best_distance > $clock_reach} {
        $inst setLocation {*}[$best getLocation]
        $inst setPlacementStatus PLACED
        dict set new_names $name 1
        lappend moved [format "%s beside %s, %.1f um away" $name [$best getName] [expr {double($best_distance) / [$block getDefUnits]}]]
    }
}
set file [open $reports/patch_hold_moved.txt w]
puts $file [join $moved \n]
close $file
puts "patch_hold: [llength $moved] new registers moved beside their clock leaf"

legalize_new $block $new_names

patch_route $block $before $reports/patch_hold
set file [open $reports/patch_hold_summary.txt w]
puts $file "patch_hold: $buffers buffers on [dict size $fixes] endpoints under $hold_target ps at FF,\
    $slew_buffers on pins over the slew limit, [llength $moved] new registers moved to their clock leaf,\
    [patch_route_summary]"
close $file
write_db $out/6_hold.odb
