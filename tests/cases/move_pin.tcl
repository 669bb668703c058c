# Copy of a placed database with clk moved to the east end of the south edge
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {([$die xMax] - 2000) / double([$block getDefUnits])}]
set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
write_db $::env(MOVED)
