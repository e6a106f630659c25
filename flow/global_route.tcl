source [file dirname [info script]]/common.tcl

read_built_stage $::env(STAGE_INPUT) -placement
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# GLOBAL ROUTE
# Signals on M2 to M7 and the trunks of the trees on M4 to M7. The floorplan left
# every third M7 track out of the grid, so the router has no capacity there. Any
# overflow stops the stage.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTING_ADJUSTMENT_M6)
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# ANTENNAS
# The kit's LEF states no antenna rules, so this finds nothing today, and it
# stays in case the rules arrive.
check_antennas -report_file $report_dir/antenna.rpt

# TIMING REPAIR ON ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

save_stage 5_1_grt

# REPORTS
estimate_parasitics -global_routing
source [file dirname [info script]]/report_built.tcl
