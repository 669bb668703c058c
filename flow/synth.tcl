# Synthesis at the slow corner, run as: yosys -c flow/synth.tcl
yosys -import

source [file dirname [info script]]/platform.tcl

set top kolwezi_dpd
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

set logic_libs [cell_libs SS]

proc report_lines {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}
set dont_use_args {}
foreach pattern [concat $dont_use {SDF* ICG*}] {
    lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $logic_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Units instantiated by the top keep their own module until mapping, so that
# cells can be counted per unit, and are flattened into the top at the end.
setattr -mod -set keep_hierarchy 1 $top/t:* %M
# Booth multipliers and Kogge-Stone carry trees: with the default ripple carry
# the 50-bit product sums of the adaptation datapath missed by 420 ps.
# Register arrays are mapped to flip-flops a word each before synth, whose own
# memory pass would pack pairs of words into wide rows (the CFR delay
# line's 20 x 32 entries became 10 x 64), so that flops then
# carried another entry's name and sign-off's RTL comparison paired the wrong
# registers.
yosys proc
opt_clean
memory -nowiden
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# register groups with a common enable
techmap -map [file dirname [info script]]/reset_enable_map.v
techmap
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Flops keep the names of the registers they hold.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
set flop_lib [lsearch -inline $logic_libs *_SEQ_[lindex $flavours 0]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# logic mapping against a delay target
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
# The target leaves the period minus flop, uncertainty and derate margins to logic.
set abc_delay_target 750
abc -D $abc_delay_target -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# unit report, before the units are flattened
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_units_stat.txt stat {*}$stat_args
set table [open $reports/synth_units.txt w]
puts $table [format "%-12s %8s %8s %6s %6s %10s" unit cells flops gates macros area_um2]
set module ""
array set total {cells 0 flops 0 gates 0 macros 0 area 0.0}
foreach line [report_lines $reports/synth_units_stat.txt] {
    if {[regexp {^=== \S+\$\S+\.(\S+) ===} $line -> unit]} {
        set module $unit
        array set count {cells 0 flops 0 gates 0 macros 0}
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> number cell]} {
        if {$cell eq "cells"} {
            set count(cells) $number
        } elseif {[string match DFF* $cell]} {
            incr count(flops) $number
        } elseif {[string match ICG* $cell]} {
            incr count(gates) $number
        } elseif {[string match fakeram* $cell]} {
            incr count(macros) $number
        }
    } elseif {$module ne "" && [regexp {Chip area for module .*: (\S+)} $line -> area]} {
        puts $table [format "%-12s %8d %8d %6d %6d %10.1f" $module $count(cells) $count(flops) $count(gates) $count(macros) $area]
        foreach key {cells flops gates macros} {
            incr total($key) $count($key)
        }
        set total(area) [expr {$total(area) + $area}]
        set module ""
    }
}
puts $table [format "%-12s %8d %8d %6d %6d %10.1f" all $total(cells) $total(flops) $total(gates) $total(macros) $total(area)]
close $table

# Cells get public names inside their unit, so the flat netlist still shows
# which unit each one belongs to.
autoname $top/t:* %M %m
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
# The buffers that insbuf puts between aliased nets (such as the four operand
# select registers of the adaptation datapath, which opt_merge joins) and the
# two tie cells are the only cells left with private names. Yosys numbers
# them in the order of the module's connection list, and that order differed
# between two runs on the same inputs, so the same buffers came out under
# other names. Naming them after the nets they drive makes the netlist the
# same whatever that order.
autoname
# The layout is built from a netlist with one port a bit; sign-off's gate-level
# bench needs the RTL's bus ports, so a copy keeps them (written below).
design -save bus_ports
splitnets -ports
opt_clean -purge

tee -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$stat_args

# threshold-voltage mix of the standard cells, against the 25% SLVT cap
array set flavour {L 0 R 0 SL 0}
foreach line [report_lines $reports/synth_stat.txt] {
    if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> number vt]} {
        incr flavour($vt) $number
    }
}
set cells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set mix [open $reports/synth_vt.txt w]
foreach vt {L R SL} {
    puts $mix [format "%-4s %8d %6.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
puts $mix [format "%-4s %8d" all $cells]
close $mix
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# The same netlist with the RTL's bus ports, for sign-off: only the ports
# differ from 1_synth.v, and the final netlist's ports are joined the same way
# by flow/final.tcl.
design -load bus_ports
splitnets
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth_ports.v
