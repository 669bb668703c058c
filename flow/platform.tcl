# ASAP7 views, read where the platform ships them
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The first flavour gives the flops. SLVT is capped at 25% of the cells.
set flavours {LVT RVT SLVT}

proc cell_libs {corner} {
    global lib_dir flavours
    set files {}
    foreach vt $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAMs ship one typical view, used at every corner.
set macro_libs [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef $platform_dir/lef/fakeram_256x64.lef]

# Cells kept out of mapping and repair. DFFHQx4 and DFFLQx4 have no scan twin,
# and the platform keeps the x1p and xp sizes out to ease congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL*}

# Both modes at the slow and fast corners, as scenes MODE_slow and MODE_fast.
# The SDCs are read from the project's root. Both are read before any scene is
# defined: an SDC read after define_scene lands in the first mode as well.
proc load_timing {} {
    global macro_libs platform_dir
    foreach lib [concat [cell_libs SS] [cell_libs FF] $macro_libs] {
        read_liberty $lib
    }
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty [concat [cell_libs SS] $macro_libs]
        define_scene ${mode}_fast -mode $mode -liberty [concat [cell_libs FF] $macro_libs]
    }
    source $platform_dir/setRC.tcl
}
