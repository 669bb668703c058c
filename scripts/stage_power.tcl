# Workload power of a placed or clock-tree database, for judging a change before routing
#
# DATABASE (the stage's database, with the bus-port names of flow/names.tcl),
# ACTIVITY (per-pin activity of the workload run on that database's netlist,
# as sign-off's gate-level simulation writes it) and OUTPUT (a TSV of every
# instance) are required; SPEF is optional. Without it the wires are
# estimated from placement, with the clock on M5 as in the flow.
source [file dirname [info script]]/../flow/platform.tcl

foreach name {DATABASE ACTIVITY OUTPUT} {
    if {![info exists ::env($name)] || ![file exists [expr {$name eq "OUTPUT" ? [file dirname $::env($name)] : $::env($name)}]]} {
        error "stage_power: $name is not set or does not exist"
    }
}
set_thread_count 2
suppress_message STA 1212

# typical corner, as sign-off's power
foreach lib [concat [cell_libs TT] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(DATABASE)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# clock at the signed-off period; port loads as sign-off's power run
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

# activity of every pin, by its plain name
namespace eval ::so {}
source $::env(ACTIVITY)

set table [open $::env(OUTPUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set missing 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr missing
        }
    }
}
close $table
puts "stage_power: $missing pins without workload activity"
