# Hold ECO on the routed database by threshold flavour alone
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
read_db $out/6_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
read_spef $out/6_eco.spef
read_tree_sdc
write_slack_table $reports/6_eco_vt_before.txt "6_eco_vt, extracted parasitics, before the swaps (ps)"

# The ECO's hold repair met its margin on estimated wires, and its full
# reroute then took hold at the fast corner down to 2.6 ps (run 12). A chip
# that times the block flat sees hold inside it 4 to 6 ps worse than the
# block alone. The few paths under the target get slower cells of the same
# footprint: the three flavours' layouts differ only in the implant layers,
# so no wire or cell moves and the extracted parasitics still hold.
set hold_target 10.0
# A cell is slowed only where the setup slack through it stays well clear;
# one flavour step costs a few ps at the slow corner.
set setup_guard 60.0
set input_margin 2.0
set slower {SL L L R}

proc slower_master {name} {
    global slower
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour] || ![dict exists $slower $flavour]} {
        return ""
    }
    return $base[dict get $slower $flavour]
}

proc hold_ends {target} {
    sta::find_timing_paths -path_delay min -scenes {func_fast shift_fast} -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $target
}

# The database instance of a timer name; sta_to_db_inst crashed here.
proc db_instance {name} {
    global block
    foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco_vt: no instance $name in the database"
}

# Instance and output pin names that drive the data part of a hold path,
# from the endpoint back to the launching register; the clock tree ahead of
# it is left alone.
proc path_drivers {end} {
    set drivers {}
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        if {[sta::pin_direction $pin] ne "output"} {
            continue
        }
        set name [get_full_name [$pin instance]]
        lappend drivers [list $name [get_full_name $pin]]
        set master [[[db_instance $name] getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
            break
        }
    }
    return $drivers
}

# data inputs of an instance, its clock pin aside
proc input_pins {name} {
    set pins {}
    foreach term [[db_instance $name] getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
            lappend pins $name/[[$term getMTerm] getName]
        }
    }
    return $pins
}

proc slack_at {pin side} {
    get_property [sta::find_pin $pin] slack_$side
}

# Every swap is chosen on the timing as read, then all are made at once:
# after a swap in the same session the timer read setup 5.5 ns negative
# where a fresh session on the swapped database read it unchanged, and a
# later path search crashed (trial on run 12's database).
set ends [hold_ends $hold_target]
set chains [lmap end $ends {path_drivers $end}]
set endpoints [lmap end $ends {get_full_name [$end pin]}]
set slacks [lmap end $ends {expr {[$end slack] * 1e12}}]
set chosen {}
set unserved {}
foreach chain $chains endpoint $endpoints slack $slacks {
    set served 0
    foreach driver $chain {
        lassign $driver name pin
        if {[dict exists $chosen $name]} {
            set served 1
            break
        }
        set from [[[db_instance $name] getMaster] getName]
        set to [slower_master $from]
        if {$to eq "" || [slack_at $pin max] < $setup_guard} {
            continue
        }
        # A register's own inputs need some margin first, since its hold
        # time changes with the flavour.
        set inputs_clear 1
        foreach input [input_pins $name] {
            set input_slack [slack_at $input min]
            if {[string is double -strict $input_slack] && $input_slack < $hold_target + $input_margin} {
                set inputs_clear 0
            }
        }
        if {$inputs_clear} {
            dict set chosen $name [list $from $to]
            set served 1
            break
        }
    }
    if {!$served} {
        lappend unserved [format "%.1f ps %s" $slack $endpoint]
    }
}

set file [open $reports/6_eco_vt.txt w]
puts $file [format "6_eco_vt: %d endpoints under %.1f ps at the fast corner, %d cells swapped to a slower flavour, %d endpoints without a candidate" \
    [llength [lsort -unique $endpoints]] $hold_target [dict size $chosen] [llength [lsort -unique $unserved]]]
dict for {name swap} $chosen {
    lassign $swap from to
    [db_instance $name] swapMaster [[ord::get_db] findMaster $to]
    puts $file "swapped $name $from $to"
}
foreach line [lsort -unique $unserved] {
    puts $file "no candidate $line"
}
close $file

check_placement
write_db $out/6_named.odb
