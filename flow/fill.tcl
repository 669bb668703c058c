# Fill: filler cells of every threshold flavour in each free site, supplies connected, violation count
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $out/5_2_detail_route.odb

# A filler must match the implant of its neighbours: with R fillers alone the
# placer stops at the first LVT gap (DPL-0050, "No fillers found for LVTN").
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set file [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set file [open $reports/5_route.txt w]
puts $file "5_route: detailed route violations $violations"
close $file

write_db $out/5_route.odb
