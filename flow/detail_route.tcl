source [file dirname [info script]]/common.tcl

read_built_stage $::env(STAGE_INPUT) -global_routing
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# DETAILED ROUTE
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
    -output_drc $report_dir/drc.rpt -verbose 1
if {[info exists ::env(ROUTE_HOOKS)] && $::env(ROUTE_HOOKS) ne ""} {
    source $::env(ROUTE_HOOKS)
}

# A marker that outlasts the router's last pass is cleared by routing its nets again.
puts "nets of leftover markers routed again: [reroute_marked_nets $report_dir/drc.rpt]"

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage 5_2_route

# REPORTS
# Extraction comes after the save, because it drops the router's patches.
extract_for_timing $stage_dir/5_2_route.spef
read_built_constraints
source [file dirname [info script]]/report_built.tcl
