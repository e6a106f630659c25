source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl

# The timer's slew list on the ECO's result still named a pin over the limit in
# run 21: a repair buffer in the crowded channel by the root cluster, whose input
# wire the router had taken round a macro column. A buffer put midway on that
# wire was placed 19 um off, across the column, and the pin still read 547 ps.
# This pass leaves the wires and makes the driver of each listed pin's net
# stronger: a buffer takes the next of BUFx12f, BUFx16f and BUFx24 in its own
# threshold; any other driver, or a BUFx24, gets a buffer beside it that takes all
# its loads. The touched nets are routed again and the ECO's database and reports
# written anew.
read_libraries_by_corner
set_mode func
read_db $::env(STAGE_INPUT)
read_wire_model
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_built_constraints
set report_dir $::env(REPORT_DIR)

proc stronger_buffer {cell} {
    if {![regexp {^BUF([^_]+)_ASAP7_75t_([A-Z]+)$} $cell -> size flavor]} {
        return ""
    }
    set sizes {x12f x16f x24}
    set index [lsearch $sizes $size]
    if {$index < 0} {
        return BUFx12f_ASAP7_75t_$flavor
    }
    set next [lindex $sizes [expr {$index + 1}]]
    return [expr {$next eq "" ? "" : "BUF${next}_ASAP7_75t_$flavor"}]
}

set block [ord::get_db_block]
remove_fillers
set states_before [instance_states $block]
set pins_before [net_pins $block]
global_route -start_incremental

set drivers_list $report_dir/slew_drivers.txt
set handle [open $::env(SLEW_PINS)]
set lines [split [read $handle] "\n"]
close $handle
set out [open $drivers_list w]
set resized 0
foreach line $lines {
    set fields [split [string trim $line] " "]
    if {[llength $fields] == 0 || [lindex $fields 0] eq ""} continue
    if {[llength $fields] != 5} {
        error "slew list line not understood: $line"
    }
    lassign $fields kind inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "slew list names instance $inst_name, which the database lacks"
    }
    set net [[$inst findITerm $term_name] getNet]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
        error "net [$net getName] on the slew list has no driver"
    }
    set driver_inst [$driver getInst]
    set cell [stronger_buffer [[$driver_inst getMaster] getName]]
    if {$cell eq ""} {
        puts $out "output [$driver_inst getName] [[$driver getMTerm] getName] [lindex $fields 3] [lindex $fields 4]"
        continue
    }
    set held [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    puts "ECO slew pass: [$driver_inst getName] [[$driver_inst getMaster] getName] to $cell, for $inst_name/$term_name"
    replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$cell] 0]
    $driver_inst setDoNotTouch $held
    incr resized
}
close $out
puts "ECO slew pass: $resized drivers made stronger"
puts "ECO slew pass: [buffer_slew_pins $block $drivers_list $::env(ECO_SLEW_BUFFER)] buffers beside other drivers"
puts "ECO slew pass: [hold_slew_buffers $block] slew buffers held at their size"
detailed_placement
route_touched $block $states_before $pins_before $report_dir
puts "ECO slew pass: nets of leftover markers routed again: [reroute_marked_nets $report_dir/drc.rpt]"
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage 5_3_eco

# REPORTS
extract_for_timing $stage_dir/5_3_eco.spef
read_built_constraints
source [file dirname [info script]]/report_built.tcl
