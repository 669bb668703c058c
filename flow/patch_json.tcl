# A synthesized netlist as JSON, with the cells' pin directions, for flow/patch_cones.py
yosys -import

source [file dirname [info script]]/platform.tcl

foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -lib -overwrite $lib
}
read_verilog $::env(NETLIST)
hierarchy -top kolwezi_dpd
write_json $::env(OUTPUT)
