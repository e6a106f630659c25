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

# Supply pins of every cell, those added since the grid was built included.
proc connect_supplies {} {
    add_global_connection -net $::env(POWER_NET) -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net $::env(GROUND_NET) -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Every stage leaves a database for the router and a DEF for the open tools.
proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

# From the clock tree on, the slow and the fast corner are timed together. The
# SRAMs have one view, which serves both.
proc read_libraries_by_corner {} {
    global platform
    define_corners slow fast
    set lib_dir $platform/lib/NLDM
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $::env(MACROS) {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

# Clock wires are estimated on the layers that the trees route on, not with the
# kit's generic clock value, which is close to three times the resistance of M5.
proc read_wire_model {} {
    read_parasitics_model
    set_wire_rc -clock -layers [split $::env(CLOCK_WIRE_LAYERS)]
}

# A stage after the clock tree starts from the router's own database, which
# keeps the global routes. Port budgets count from the built tree, so the
# constraints are read once the wires have an estimate.
proc read_built_stage {odb parasitics} {
    read_libraries_by_corner
    read_db $odb
    read_wire_model
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    estimate_parasitics $parasitics
    read_built_constraints
}

proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
    }
}

# Scan shift at the fast corner, as a second mode beside the functional one, so that
# hold repair sees the shift paths too. The scene comes before its constraints,
# because their port budgets count from the clock arrivals of the scene that reads
# them. The functional mode must have been named with set_mode before its own
# constraints were read, since the first mode named replaces the default one.
proc add_shift_scene {spef} {
    set fast [lmap library [get_libs {*_FF_* fakeram*}] {get_name $library}]
    set_mode shift
    define_scene shift_fast -mode shift -liberty $fast
    read_spef -corner shift_fast $spef
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
}

# Nets named in a violation report lose their wires and are routed again from the
# global routes, for the few markers that the detailed router can leave. Returns
# the number of nets routed again.
proc reroute_marked_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $handle
    if {[dict size $names] == 0} {
        return 0
    }
    global_route -start_incremental
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "violation report names net $name, which the database lacks"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $report -verbose 1
    if {[info exists ::env(ROUTE_HOOKS)] && $::env(ROUTE_HOOKS) ne ""} {
        source $::env(ROUTE_HOOKS)
    }
    return [dict size $names]
}

# Parasitics of the routed wires for the timer, through a SPEF file, which keeps
# the database free of the extraction.
proc extract_for_timing {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
