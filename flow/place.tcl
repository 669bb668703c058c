# Placement after global placement: electrical repair, legalization and setup repair
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl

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
read_db $out/3_1_global_place.odb

load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# The clock nets wait for the tree. Repair would otherwise buffer them as long
# wires, so they are held from the ports through the clock gates until the end
# of this stage.
set clock_nets {}
set pending {}
foreach port {clk hclk} {
    lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $clock_nets} {
        continue
    }
    lappend clock_nets $net
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}

estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair, both modes at both corners
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach net $clock_nets {
    $net setDoNotTouch 0
}
write_db $out/3_place.odb
