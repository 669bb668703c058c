# Copy of a stitched database in which one flop of chain 2 is left out of the chain:
# the tenth flop takes its scan input from where the ninth took its own.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\\\[2\\\]"] getNet]
set flops {}
set inputs {}
for {set step 0} {$step < 200 && [llength $flops] < 10} {incr step} {
    set next ""
    foreach term [$net getITerms] {
        set pin [[$term getMTerm] getName]
        set master [[$term getInst] getMaster]
        if {$pin eq "SI"} {
            lappend flops [$term getInst]
            lappend inputs $net
            set next [[[$term getInst] findITerm QN] getNet]
            break
        }
        # lockup latch or repair buffer on the chain
        if {$pin in {A D} && [llength [$master getMTerms]] <= 5} {
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
    }
    if {$next eq ""} {
        error "chain 2 ends after [llength $flops] flops"
    }
    set net $next
}
set skipped [lindex $flops 8]
set flop [lindex $flops 9]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [lindex $inputs 8]
puts "[$skipped getName] is left out of chain 2"
write_db $::env(BROKEN)
