# Copy of a database in which one predistorter flop drives 25 more buffers
read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
    if {[string match u_dpd.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no scan flop in u_dpd"
}
set net [[$flop findITerm QN] getNet]
for {set index 0} {$index < 25} {incr index} {
    set load [odb::dbInst_create $block $buffer overload_$index]
    [$load findITerm A] connect $net
}
puts "[$flop getName] drives 25 more buffers"
write_db $::env(OVERLOADED)
