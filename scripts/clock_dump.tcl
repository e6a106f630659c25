# One corner per session: with both loaded, a divided clock takes the slow
# latency up to its divider at the fast corner too.
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_REPORT_DIR)
file mkdir $out_dir

# VIEWS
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
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)

# Multicycle exceptions are kept as they are read, so that paths under them can
# be marked in the list of paths between clocks.
set multicycles {}
rename set_multicycle_path sdc_set_multicycle_path
proc set_multicycle_path {args} {
    lappend ::multicycles $args
    uplevel 1 [list sdc_set_multicycle_path {*}$args]
}
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc instance_names {objects} {
    set names {}
    foreach object $objects {
        if {[catch {get_full_name [$object instance]} name]} {
            set name [get_full_name $object]
        }
        dict set names $name 1
    }
    return $names
}

# Instances at the two ends of each multicycle exception ({} for either end left open).
set multicycle_ends {}
foreach exception $multicycles {
    set from {}
    set to {}
    for {set i 0} {$i < [llength $exception]} {incr i} {
        switch -- [lindex $exception $i] {
            -from { set from [instance_names [lindex $exception [incr i]]] }
            -to { set to [instance_names [lindex $exception [incr i]]] }
        }
    }
    lappend multicycle_ends [list $from $to]
}

proc under_multicycle {start end} {
    foreach ends $::multicycle_ends {
        lassign $ends from to
        if {([dict size $from] == 0 || [dict exists $from $start]) && ([dict size $to] == 0 || [dict exists $to $end])} {
            return 1
        }
    }
    return 0
}

# CLOCK PIN ARRIVALS
# Latency of the rising edge at every register and macro clock pin, early and
# late, as the timer reports the arrival of the pin's own clock.
set clocks {clk_core clk_host clk_mgmt}
set arrivals [open $out_dir/arrivals_$corner.tsv w]
puts $arrivals "clock\tkind\tinstance\tearly_ps\tlate_ps"
foreach clock $clocks {
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [$pin instance]
        set kind [expr {[get_property $cell ref_name] in $::env(MACROS) ? "macro" : "register"}]
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        puts $arrivals "$clock\t$kind\t[get_full_name $cell]\t$early\t$late"
    }
}
close $arrivals

# PATHS BETWEEN CLOCKS
set paths [open $out_dir/paths_$corner.tsv w]
puts $paths "launch\tcapture\tcheck\tstart\tend\tslack_ps\tmulticycle"
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        foreach {delay check} {max setup min hold} {
            set seen {}
            foreach path [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
                    -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set start [get_full_name [[get_property $path startpoint] instance]]
                set end [get_full_name [[get_property $path endpoint] instance]]
                if {[dict exists $seen $start,$end]} continue
                dict set seen $start,$end 1
                set slack [get_property $path slack]
                puts $paths "$launch\t$capture\t$check\t$start\t$end\t$slack\t[under_multicycle $start $end]"
            }
        }
    }
}
close $paths
puts "clock report inputs written for the $corner corner"
