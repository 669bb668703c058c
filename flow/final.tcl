# Final database, DEF, netlist, parasitics, slack and the GDS streamed by KLayout
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_timing.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# flow/names.tcl has renamed ports and nets in the input (6_named.odb).
read_db $out/6_named.odb
set ::clock_tree_built 1
load_timing

# database, DEF and netlist
# Written before extraction, which drops the router's patches.
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/6_final.v

# extracted timing
# ASAP7 has one set of extraction rules, used at both corners.
# The technology LEF gives the cuts no resistance, so extraction would take
# vias as ideal: they get the platform's via resistances (setRC.tcl, in kohm).
foreach {layer kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# extract_parasitics alone leaves the timer without wire parasitics (slack
# then came out 60 ps off sign-off's on hold): the SPEF is read back.
read_spef $out/6_final.spef
read_tree_sdc
write_slack_table $reports/6_final.txt "6_final, extracted parasitics (ps)"
write_clock_summary $reports/6_final_clocks.txt "6_final, clock arrival at the registers, extracted (ps)"
file delete -force $reports/6_final_skew.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $reports/6_final_skew.txt
    report_clock_skew -hold -scenes $scene -digits 1 >> $reports/6_final_skew.txt
}
foreach mode {func shift} {
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/6_final_${mode}_setup.txt
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -digits 1 \
        > $reports/6_final_${mode}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# fanout of the CFR and predistorter registers
set file [open $reports/6_final_fanout.txt w]
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_(cfr0|cfr1|dpd)\.} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > 24} {
        puts $file "[$inst getName] drives $sinks sinks"
        incr over
    }
}
puts $file "registers in u_cfr0, u_cfr1 and u_dpd over 24 sinks: $over"
close $file

# GDS
# The technology file's LEF paths count from the DEF's folder, and a path
# that doesn't resolve only warns and drops the vias, so they are written
# relative to it. The SRAMs have no layout and stay empty cells.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $out
set cell_gds [lmap vt {L R SL} {file normalize $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design_top -rd in_def=$out/6_final.def -rd in_files=$cell_gds \
    -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out/logs/6_final_gds.log 2>@1
