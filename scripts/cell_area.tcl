# Cell count, cell area and utilization of a database (DB=FILE), taps, fill and macros counted apart: openroad -no_init -exit scripts/cell_area.tcl
source flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]
set area 0.0; set n 0; set macro 0.0; set taps 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set a [expr {[$m getWidth]*[$m getHeight]/double($dbu)/$dbu}]
  if {[$m isBlock]} { set macro [expr {$macro+$a}]; continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$m getName]]} { set taps [expr {$taps+$a}]; continue }
  set area [expr {$area+$a}]; incr n
}
set core [$block getCoreArea]
set ca [expr {[$core dx]*[$core dy]/double($dbu)/$dbu}]
puts [format "cells %d area %.1f util %.1f%% with taps %.1f%%" $n $area [expr {100*($area+$macro)/$ca}] [expr {100*($area+$macro+$taps)/$ca}]]
