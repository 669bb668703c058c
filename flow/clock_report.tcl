# Clock slew at the typical corner, where the clock-pin limit is judged, for one stage's database
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_timing.tcl

set out $::env(BUILD_DIR)
set stage $::env(STAGE)
set reports $out/reports
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $out/$stage.odb
set block [ord::get_db_block]
foreach lib [concat [cell_libs TT] $macro_libs] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routed databases are extracted, others estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Every pin on a net of the clock network, by kind of pin
set limit 60.0
set worst [dict create]
set over 0
foreach net [$block getNets] {
    set terms [$net getITerms]
    if {[llength $terms] == 0} {
        continue
    }
    set first [sta::find_pin "[[[lindex $terms 0] getInst] getName]/[[[lindex $terms 0] getMTerm] getName]"]
    if {$first eq "NULL" || ![sta::is_clock $first]} {
        continue
    }
    foreach term $terms {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set name "[$inst getName]/[[$term getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        set master [[$inst getMaster] getName]
        set kind [expr {[[$inst getMaster] isBlock] ? "SRAM" : [regsub {x.*} $master ""]}]
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $name]
        }
        if {$slew > $limit} {
            incr over
        }
    }
}

set file [open $reports/${stage}_clock_slew.txt w]
puts $file "$stage, clock slew at TT ([expr {$routed ? "extracted" : "placement estimate"}]), limit $limit ps at clock pins"
dict for {kind entry} $worst {
    puts $file [format "%-8s worst %6.1f ps  %s" $kind {*}$entry]
}
puts $file "clock network pins over $limit ps: $over"
close $file
write_clock_summary $reports/${stage}_clocks_typical.txt "$stage, clock arrival at the registers at TT (ps)"
