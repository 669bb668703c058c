# Copy of a stitched database in which one flop of chain 2 is left out of the chain:
# the tenth flop takes its scan input from where the ninth took its own.
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The port is scan_in[2] once flow/names.tcl has joined the bus ports, and
# scan_in\[2\] (escaped) before that.
set port [$block findBTerm "scan_in\[2\]"]
if {$port eq "NULL"} {
    set port [$block findBTerm "scan_in\\\[2\\\]"]
}
if {$port eq "NULL"} {
    error "no port scan_in\[2\]"
}
set net [$port getNet]

# The next flop's SI pin, breadth-first from a net through the scan-in gate,
# lockup latches and repair or hold buffers; functional gates are not followed.
# Gives the flop and the net on its SI pin.
proc next_scan_flop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach one $frontier {
            foreach term [$one getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} {
                    return [list $inst $one]
                }
                if {$pin in {A D} && ([regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]]
                        || [string match scan_in_gate_* [$inst getName]])} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

set flops {}
set inputs {}
while {[llength $flops] < 10} {
    set found [next_scan_flop $net]
    if {$found eq {}} {
        error "chain 2 ends after [llength $flops] flops"
    }
    lassign $found flop input
    lappend flops $flop
    lappend inputs $input
    set net [[$flop findITerm QN] getNet]
}
set skipped [lindex $flops 8]
set flop [lindex $flops 9]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [lindex $inputs 8]
puts "[$skipped getName] is left out of chain 2"
write_db $::env(BROKEN)
