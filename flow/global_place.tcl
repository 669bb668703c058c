# Global placement, timing-driven, then scan chains stitched by location
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl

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
read_db $out/2_floorplan.odb

load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# Density leaves room around the cells for repair buffers, and the SRAM
# channels keep their share.
global_placement -timing_driven -density 0.62

# Legalize at once, so the macro keep-outs hold from here on and the chains
# are stitched on final flop sites.
detailed_placement

source [file dirname [info script]]/scan_stitch.tcl

write_db $out/3_1_global_place.odb
