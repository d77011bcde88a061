set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# corner names as the kit spells them in its Liberty files
array set corner_tag {slow SS typical TT fast FF}

proc vt_suffix {vt} {
    return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lefs {vts} {
    global kit_dir
    set lefs {}
    foreach vt $vts {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_[vt_suffix $vt]_1x_220121a.lef
    }
    return $lefs
}

proc cell_libs {corner vts} {
    global lib_dir corner_tag
    set tag $corner_tag($corner)
    set libs {}
    foreach vt $vts {
        foreach group {AO OA SIMPLE} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $libs
}

proc macro_lefs {macros} {
    global kit_dir
    set lefs {}
    foreach macro $macros {
        lappend lefs $kit_dir/lef/$macro.lef
    }
    return $lefs
}

# the SRAM macros have a typical view only, which serves every corner
proc macro_libs {macros} {
    global lib_dir
    set libs {}
    foreach macro $macros {
        lappend libs $lib_dir/$macro.lib
    }
    return $libs
}

# synthesis sees each input driven by a small buffer and each output loaded by four
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
