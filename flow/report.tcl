# Timing and size of a stage's database, both modes at both corners
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl

set out $::env(BUILD_DIR)
set stage $::env(STAGE)
set reports $out/reports
file mkdir $reports
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $out/$stage.odb
load_timing
estimate_parasitics -placement

set block [ord::get_db_block]
set file [open $reports/$stage.txt w]

puts $file "$stage, placement parasitics, ideal clocks"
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

# size and threshold-voltage mix
set cells 0
set area 0.0
set macro_area 0.0
set tap_area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr flavour($vt)
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDefUnits] ** 2}]
puts $file ""
puts $file [format "cells %d, taps and macros aside, %.1f um2" $cells $area]
puts $file [format "utilization %.1f%% of the core (cells and macros), %.1f%% with taps" \
    [expr {100 * ($area + $macro_area) / $core_area}] [expr {100 * ($area + $macro_area + $tap_area) / $core_area}]]
puts $file "threshold voltage, against the 25% SLVT cap:"
foreach vt {L R SL} {
    puts $file [format "  %-3s %7d  %5.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
close $file

foreach mode {func shift} {
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_${mode}_setup.txt
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -digits 1 \
        > $reports/${stage}_${mode}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
