# Copy of a placed database whose recorded starting cell area puts the starting
# utilization twice the tolerance over the target of flow/settings.tcl
source [file dirname [info script]]/../../flow/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

set cell_property [odb::dbDoubleProperty_find $block starting_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block starting_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    error "the database does not record the floorplan's starting areas"
}
set start [expr {$core_utilization + 2 * $utilization_tolerance}]
$cell_property setValue [expr {$start * $core_area - [$macro_property getValue]}]
puts [format "starting cell area set to %.1f um2, for a starting utilization of %.2f%%" \
    [$cell_property getValue] [expr {100 * $start}]]

write_db $::env(GROWN)
