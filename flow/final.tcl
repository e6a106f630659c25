source [file dirname [info script]]/common.tcl

read_libraries_by_corner
read_db $::env(STAGE_INPUT)
read_wire_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# FINAL VIEWS
# The netlist for gate-level simulation keeps the fill and tap cells, and the one
# for the equivalence check leaves them out.
save_stage 6_final
write_verilog $stage_dir/final.v
write_verilog -remove_cells [list FILLER* TAPCELL*] $stage_dir/final_logic.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef
read_built_constraints

# REPORTS
source [file dirname [info script]]/report_built.tcl
report_check_types -max_slew -max_capacitance -max_fanout > $::env(REPORT_DIR)/limits_all.rpt
