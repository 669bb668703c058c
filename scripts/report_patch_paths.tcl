# Worst setup and hold paths through the functional ECO's logic, one corner and mode a session
# Run from the project's root: CORNER=SS MODE=func openroad -no_init -exit scripts/report_patch_paths.tcl
#   DATABASE (build/kolwezi_dpd/patch/6_final.odb) and SPEF (build/kolwezi_dpd/patch/6_final.spef) override the layout.
source flow/platform.tcl
source flow/settings.tcl
source flow/backend_timing.tcl

set database build/kolwezi_dpd/patch/6_final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set spef build/kolwezi_dpd/patch/6_final.spef
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
set corner $::env(CORNER)
set mode $::env(MODE)
suppress_message STA 1212
suppress_message STA 1111

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $database
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1

# The new and changed registers; the cells that the ECO added must be there too
set registers [get_cells {u_ctrl.clip_count* u_ctrl.sticky* u_ctrl.irq_enable* u_ctrl.irq_reg u_ctrl.read_q* u_dpd.clipped*}]
set added [get_cells {patch_*}]
if {[llength $registers] == 0 || [llength $added] == 0} {
    error "report_patch_paths: no register or cell of the ECO in $database"
}
read_sdc constraints/$mode.sdc
puts "==== $mode at $corner"
report_checks -path_delay max -to $registers -digits 1 -fields {slew cap fanout}
report_checks -path_delay max -from $registers -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -to $registers -digits 1
report_checks -path_delay min -from $registers -digits 1
