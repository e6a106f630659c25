set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)

# KIT VIEWS
# Slow corner only up to placement: setup is what placement can still move.
proc read_kit {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    set lib_dir $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty $lib_dir/$macro.lib
    }
}

# Layer resistance and capacitance of the kit, for estimated parasitics.
proc read_parasitics_model {} {
    global platform
    source $platform/setRC.tcl
}

# A stage that starts from the DEF of the one before, with its constraints.
proc read_stage {def} {
    read_kit
    read_def $def
    read_sdc $::env(SDC_FILE)
    read_parasitics_model
    set_dont_use $::env(DONT_USE)

    # Settings that only the place-and-route tool knows
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
    }
}

# Every stage leaves a database for the router and a DEF for the open tools.
proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}
