source [file dirname [info script]]/common.tcl

# One view per session. With both corners loaded the fast model took the slow
# clock to output and hid hold misses at the top.
set view $::env(HANDOFF_VIEW)
set corner [expr {$view eq "lib_fast" ? "fast" : "slow"}]
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set out_dir $::env(HANDOFF_DIR)
set ::clock_tree_built 1

switch $view {
    sdc_func -
    sdc_shift {
        # Constraints as the timer reads them on the routed block, with the port
        # budgets resolved against the built trees.
        set mode [string range $view 4 end]
        read_sdc constraints/ntb_engine_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -map_hpins $out_dir/ntb_engine_$mode.sdc
    }
    lib_slow -
    lib_fast {
        # The functional constraints without the driving cells at the ports, which
        # would otherwise be counted into every arc of the model.
        read_sdc $::env(HANDOFF_MODEL_SDC)
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ntb_engine_$corner $out_dir/ntb_engine_$corner.lib
    }
    lef {
        # Every used layer blocked over the die. A script then opens the top's own
        # M7 tracks again, because the tool's finer forms grow every wire shape.
        write_abstract_lef -bloat_occupied_layers $out_dir/ntb_engine_blocked.lef
    }
    default {
        error "unknown view $view"
    }
}
