set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Worst setup paths of each clock, in its own path group
foreach clock {clk_core clk_host clk_mgmt} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format full_clock \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_$clock.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end \
        -digits 1 > $report_dir/ends_$clock.rpt
}
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report_dir/worst.rpt
report_tns -digits 1 > $report_dir/tns.rpt
report_design_area > $report_dir/area.rpt
