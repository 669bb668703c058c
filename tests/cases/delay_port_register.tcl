# Copy of a database with a built clock tree in which the transmit-out valid flop
# gets its clock through ten more buffers
read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flop [$block findInst u_output.tx_out_tvalid_reg]
if {$flop eq "NULL"} {
    error "no flop u_output.tx_out_tvalid_reg"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 10} {incr index} {
    set delay [odb::dbInst_create $block $buffer clock_delay_$index]
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_net_$index]
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "u_output.tx_out_tvalid_reg is clocked through 10 more buffers"
write_db $::env(DELAYED)
