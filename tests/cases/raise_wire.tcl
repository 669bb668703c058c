# Copy of a routed database with one extra signal wire on M8, above the block's top layer
read_db $::env(DATABASE)
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M8]
set net [odb::dbNet_create $block check_floorplan_raised_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder addPoint [expr {[$die xMin] + 10000}] $y
$encoder addPoint [expr {[$die xMin] + 20000}] $y
$encoder end
write_db $::env(RAISED)
