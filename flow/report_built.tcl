set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set figures [open $report_dir/figures.txt w]

# Worst slack and total negative slack of one clock at one corner, in ps.
proc slack_figures {clock corner delay} {
    set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set worst ""
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set path [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay $delay] 0]
        set worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
    list $worst $total [llength $paths]
}

# SETUP AND HOLD BY CLOCK AND CORNER
foreach corner {slow fast} {
    foreach clock {clk_core clk_host clk_mgmt} {
        report_checks -path_delay max -path_group $clock -corner $corner -group_path_count 5 \
            -format full_clock -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_${clock}_$corner.rpt
        report_checks -path_delay max -path_group $clock -corner $corner -group_path_count 20 \
            -format end -digits 1 > $report_dir/ends_${clock}_$corner.rpt
        report_checks -path_delay min -path_group $clock -corner $corner -group_path_count 5 \
            -format full_clock -digits 1 > $report_dir/hold_${clock}_$corner.rpt
        foreach {delay kind} {max setup min hold} {
            lassign [slack_figures $clock $corner $delay] worst total count
            puts $figures "${kind}_wns_${clock}_$corner $worst"
            puts $figures "${kind}_tns_${clock}_$corner $total"
            puts $figures "${kind}_failing_${clock}_$corner $count"
        }
    }
}

# LIMITS AND AREA
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_design_area > $report_dir/area.rpt
set area_file [open $report_dir/area.rpt]
regexp {Design area (\S+) um\^2 (\S+)% utilization} [read $area_file] -> area utilization
close $area_file
puts $figures "area_um2 $area"
puts $figures "utilization_pct $utilization"
puts $figures "instances [llength [[ord::get_db_block] getInsts]]"
close $figures
