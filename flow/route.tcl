# Routing: global route and repair, a check before detailed routing, antennas, detailed route and fill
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
read_db $out/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_dont_use $dont_use

# port buffers
# Every input but the clocks reaches its logic through one buffer beside its
# pin (sign-off's port_buffers item). Setup repair's unbuffer move took some
# of them out in run 08 (8 inputs), so any input without one gets it back
# here, and setup repair below runs without buffer removal.
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 || [$term getName] in {clk hclk}} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set pin [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set location [list [expr {([$pin xMin] + [$pin xMax]) / 2000.0}] [expr {[$pin yMax] / 1000.0 + 1.0}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name route_port_buffer_$port_buffers -net_name route_port_net_$port_buffers
    incr port_buffers
}
puts "port buffers: $port_buffers inputs buffered again"
# The buffers are placed before routing: inserted after global routing,
# the first one stopped the stage inside the legalizer (signal 8 in
# dpl::Opendp::pointOffMacro).
if {$port_buffers > 0} {
    detailed_placement
    check_placement -verbose
}

# Clock routing rule
# The tree builder gives the first half of every tree's levels its
# double-spacing rule, and every clock gate starts a tree of its own, so the
# root nets of the gated branches carried it too (535 of the 580 nets with
# the rule in run 08).
# Those short nets gain little from it, and in run 08 the last markers of
# detailed routing, which took passes 6 to 15 to clear, all lay on such nets
# under the pulse store. The rule stays on the trunk: the nets reached from
# the clock ports through buffers and inverters alone, before any gate.
set trunk {}
set pending {}
foreach port {clk hclk} {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $trunk [$net getName]]} {
        continue
    }
    dict set trunk [$net getName] 1
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set kept 0
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {[dict exists $trunk [$net getName]]} {
        incr kept
    } else {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "clock rule: kept on $kept trunk nets, taken off $cleared gated-branch nets"

# Nothing of the block is routed above M7, where the chip's grid runs.
set_routing_layers -signal M2-M7 -clock M4-M7

# layer adjustments
# A first global route of the tree's database at the platform's flat 0.25
# needed two extra iterations to clear its overflow and then used 37% of M2,
# 31% of M3, 20% of M4, 9% of M5 and M6 and under 1% of M7. The crowding
# sits on the layers that the detailed router also needs for pin access, so
# M2 and M3 are held back harder and the nearly empty upper layers are
# opened up to take the longer nets.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# global route
# It stops with an error where congestion remains, and leaves the map in the reports.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_tree_sdc
write_slack_table $reports/5_global_route_before_repair.txt "5_route, global route parasitics, before repair (ps)"

# repair on global route parasitics
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_repair_design.rpt
estimate_parasitics -global_routing
# No pin swaps here: in run 08 this repair swapped the inputs of 12
# commutative gates (XOR2, OR3, NAND2, the B pair of an AO221), and sign-off's
# rtl check then failed (900 registers, 38 SRAM inputs) on a netlist that
# equals the passing clock-tree netlist but for buffers and those swaps; with
# the 12 swaps undone on the same database it passed 7 of 7 (record of run 09).
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
# Cross-clock hold margin
# In shift, clk and hclk come from the tester in phase and the paths from the
# bridge's clk registers into the AHB slave's hclk registers are timed. On run
# 08's layout all 33 hold misses of the flow's own extracted timing (to -12.5
# ps) lay on such paths, each 22 to 29 ps below its slack at global route,
# where the other endpoints under 5 ps had lost 5 to 19 ps (record of run
# 09): the global-route estimate misses the skew between the two trees. Their
# hold repair here carries 25 ps more uncertainty (33 ps in all), which is
# taken off again afterwards.
sta::set_cmd_scene shift_slow
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks hclk]
repair_timing -hold -hold_margin 10 -repair_tns 100
sta::set_cmd_scene shift_slow
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks hclk]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
read_tree_sdc

write_slack_table $reports/5_global_route.txt "5_route, global route parasitics, after repair (ps)"
write_clock_summary $reports/5_global_route_clocks.txt "5_route, clock arrival at the registers on global route parasitics (ps)"
foreach mode {func shift} {
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/5_global_route_${mode}_setup.txt
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -digits 1 \
        > $reports/5_global_route_${mode}_hold.txt
}
write_db $out/5_1_global_route.odb

# check before detailed routing
# Detailed routing took 4 h 54 min in run 08, so it starts only when global
# routing left no overflow (checked above) and timing is nearly met. Setup
# usually gains 20 ps or more from here to the extracted layout.
set setup_floor -25.0
set hold_floor -5.0
set setup [tcl::mathfunc::min [sta::worst_slack -scene func_slow -max] [sta::worst_slack -scene shift_slow -max]]
set hold [tcl::mathfunc::min [sta::worst_slack -scene func_fast -min] [sta::worst_slack -scene shift_fast -min] \
    [sta::worst_slack -scene func_slow -min] [sta::worst_slack -scene shift_slow -min]]
if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "timing at global route is off (setup %.1f ps, hold %.1f ps): read the paths in %s before detailed routing" \
        $setup $hold $reports]
}

# antennas
# ASAP7's technology LEF has no antenna rules, so this should find nothing.
check_antennas -report_file $reports/5_antennas_global_route.txt
repair_antennas -iterations 3

# detailed route
# Its memory (38.1 GB peak on 8 threads in run 08) leaves room for nothing
# beside it, so it takes 12 of the machine's 15 cores, a fixed count like the
# other stages' 8, so that runs repeat.
set_thread_count 12
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/5_antennas.txt

# The routed database is saved before fill, which is a stage of its own
# (flow/fill.tcl): a fill failure then costs minutes, not the routing.
set file [open $reports/5_2_detail_route.txt w]
puts $file "5_2_detail_route: written before fill"
close $file
write_db $out/5_2_detail_route.odb
