# ECO on the routed database: the last slew, setup and hold misses, rerouted incrementally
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
read_db $out/6_pre_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted timing before the change
# The database and parasitics are the final stage's, kept as 6_pre_eco.*.
# Extraction drops the router's patches from the database, which is then
# routed again. The one ECO run that extracted here saw its detailed router
# report 1.17 million markers a third of the way into its first pass, and
# was stopped; the dropped patches are the likely cause, not yet confirmed
# by a run without them.
read_spef $out/6_pre_eco.spef
read_tree_sdc
write_slack_table $reports/6_eco_before.txt "6_eco, extracted parasitics, before the ECO (ps)"

# Each net's pins and their places, to find the nets that the edits touch
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# edits
# Fill comes out first so that new and resized cells find room. Cells that
# were already placed are locked around legalization, so only new and resized
# cells move.
remove_fillers
global_route -start_incremental
set before [net_pins $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst [[$inst getMaster] getName]
    }
}
# Inputs that reach logic with no buffer (sign-off's port_buffers item; timing
# repair had removed some port buffers) get one beside their pin again.
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    if {[llength $loads] == 0 || [$term getName] in {clk hclk}} {
        continue
    }
    set pin [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set location [list [expr {([$pin xMin] + [$pin xMax]) / 2000.0}] [expr {[$pin yMax] / 1000.0 + 1.0}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    incr port_buffers
}
puts "eco: $port_buffers input ports buffered"
# Setup repair's unbuffer move would take them out again (it removed the
# flow's own port buffers), so it is left out here. They are not held with
# dont_touch: hold repair then cannot buffer their port nets and stops
# (RSZ-3009 on scan_in[4] in the first ECO run on run 08's layout).
repair_electrical
# No pin swaps, as in flow/route.tcl: sign-off's rtl check fails on them.
repair_timing -setup -skip_buffer_removal -skip_pin_swap -repair_tns 100
# The new buffers are timed here without wire parasitics (EST-0027): in run
# 10 the repair reached +4.0 ps and the extraction after it read -2.2 ps
# (sign-off -0.3 ps, 1 endpoint at FF); with 8 ps of margin run 11 read
# +4.6 ps at sign-off, 3.4 ps below the target. A chip that times the block
# flat sees hold inside it 4 to 6 ps worse than the block alone, so the block
# keeps 6 ps or more at sign-off: the target is 12 ps. Each hold buffer costs
# detailed-routing passes over the whole block: 30 new cells gave 128 markers
# in run 10, 99 gave 1,257 in run 09.
repair_timing -hold -hold_margin 12 -repair_tns 100
foreach {inst master} $placed {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst master} $placed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net whose pins changed or moved are removed, so that
# the incremental global route and the detailed router redo them.
set after [net_pins $block]
set touched 0
dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets rerouted"
# The detailed router resolves what little congestion the incremental global
# route leaves around the new cells (it stopped with GRT-0116 without this).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt

# detailed route, antennas and fill
# With no net touched the routing stands as it was, and the detailed router,
# which would still take about twenty minutes over the whole block, is not run.
file delete -force $reports/6_eco_drc.rpt
set antenna_rounds 0
# The detailed router can stop with DRT-1231, a pin without an access point,
# on a net that the edits did not touch. That pin's instance then has the
# wires of all its nets removed, and the router runs again, three times at
# most; a fourth stop ends the stage.
# The error that detailed_route raises says only "DRT-1231", so the pins
# are read from the router's log lines, which are kept while it runs.
proc eco_detailed_route {block drc_report} {
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
            error "eco: detailed route stopped: $message"
        }
        set names {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
            set name [lindex [split $pin /] 0]
            lappend names $name [string map {\\ ""} $name]
        }
        set cleared 0
        foreach name [lsort -unique $names] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            puts "eco: DRT-1231 on $name"
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        if {$cleared == 0} {
            error "eco: detailed route stopped with DRT-1231 and no instance was found among: $names"
        }
        puts "eco: DRT-1231, wires of $cleared nets removed, detailed route again"
    }
}
# As in flow/route.tcl, detailed routing runs alone on 12 threads (39.5 GB
# peak on 8 threads in run 09's ECO run on run 08's layout).
set_thread_count 12
if {$touched > 0} {
    # With the old wires kept around about a thousand new hold buffers, the
    # router stopped with DRT-1231 three times in run 12, each time on
    # another flop's D pin after its second pass. Every signal wire is
    # removed instead and the block is routed again on the kept guides,
    # which costs a full detailed route but is what the routing stage does.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: wires of $cleared nets removed for a full detailed route"
    eco_detailed_route $block $reports/6_eco_drc.rpt
    # Rerouted long nets can break the antenna rules again.
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
        incr antenna_rounds
        repair_antennas
        eco_detailed_route $block $reports/6_eco_drc.rpt
    }
}
set antenna_nets [check_antennas]
# fillers of every threshold flavour, as in flow/fill.tcl
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement
global_connect

set violations 0
if {[file exists $reports/6_eco_drc.rpt]} {
    set file [open $reports/6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set file [open $reports/6_eco.txt w]
puts $file "6_eco: $touched nets rerouted, detailed route violations $violations, antenna repair rounds $antenna_rounds, nets over the antenna rule $antenna_nets"
close $file

write_db $out/6_final.odb
