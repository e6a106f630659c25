source [file dirname [info script]]/common.tcl

read_libraries_by_corner
set_mode func
read_db $::env(STAGE_INPUT)
read_wire_model
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
extract_for_timing $stage_dir/5_3_eco_input.spef
read_built_constraints
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# MISSES ON THE ROUTED WIRES
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]]
puts "ECO: $setup_misses setup ends within the margin and $hold_misses hold misses before repair"

# Cell, place and pins of every instance, to find the nets that the repair touches.
proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    }
    return $pins
}

set block [ord::get_db_block]
remove_fillers
set states_before [instance_states $block]
set pins_before [net_pins $block]

# INCREMENTAL REPAIR
# Slew first, with its margin and scan_en released as at placement, then setup
# and hold on the extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Scan shift joins as a second mode for its hold misses alone. With the functional
# margin over both modes, repair padded thousands of scan paths that sign-off
# passes, and the rerouted nets came back with spacing errors.
add_shift_scene $stage_dir/5_3_eco_input.spef
set shift_misses [llength [find_timing_paths -path_delay min -scenes shift_fast -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
puts "ECO: $shift_misses hold misses in scan shift before repair"
repair_timing -hold -hold_margin 0
detailed_placement

# Wires of every net whose pins, cells or places changed are taken up, so the
# router lays them anew from the updated guides.
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set states_after [instance_states $block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq [dict get $states_after $name]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, wires taken up on $destroyed"
global_route -end_incremental

# ROUTE AGAIN
# With nothing touched the routed wires stand, and the router's report of the
# routed stage holds.
if {[dict size $touched] > 0} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
        -output_drc $report_dir/drc.rpt -verbose 1
    if {[info exists ::env(ROUTE_HOOKS)] && $::env(ROUTE_HOOKS) ne ""} {
        source $::env(ROUTE_HOOKS)
    }
} else {
    file copy -force $::env(ROUTE_DRC) $report_dir/drc.rpt
}
puts "ECO: nets of leftover markers routed again: [reroute_marked_nets $report_dir/drc.rpt]"
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage 5_3_eco

# REPORTS
extract_for_timing $stage_dir/5_3_eco.spef
read_built_constraints
source [file dirname [info script]]/report_built.tcl
