# Copy of a routed trial database with the wire of one net removed, for tests/cases/trial_top_open.sh
# ROUTED, NET and OPEN name the database, the net and the copy.
read_db $::env(ROUTED)
set net [[ord::get_db_block] findNet $::env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "ERROR no routed net $::env(NET) in $::env(ROUTED)"
    exit 2
}
odb::dbWire_destroy [$net getWire]
write_db $::env(OPEN)
