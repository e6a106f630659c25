source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl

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
file delete -force $report_dir/drc.rpt

# MISSES ON THE ROUTED WIRES
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]]
puts "ECO: $setup_misses setup ends within the margin and $hold_misses hold misses before repair"

set block [ord::get_db_block]
remove_fillers
set states_before [instance_states $block]
set pins_before [net_pins $block]

# HOLD PADDING ON LATE PATHS
# The tree stage pads hold on estimated wires and clocks, and on the routed wires
# some of that padding is more than hold needs: in run 13 the fabric input paths
# kept 40 ps of hold slack behind five hold buffers each and missed setup by 5 ps.
# On each path within the setup margin, a hold buffer goes while the hold slack
# through it, less its own early delay, keeps twice the hold margin. The hold
# repairs after this put back whatever either mode still needs.
# The buffers of every such path are listed before any goes, because removing one
# takes its pins off the other paths that the timer returned.
proc trim_hold_padding {setup_margin hold_margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $setup_margin] {
        set buffers {}
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set name [get_full_name $inst]
            if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]]
                && [get_property [$pin liberty_port] direction] eq "output"} {
                lappend buffers $name
            }
        }
        lappend paths $buffers
    }
    set removed 0
    foreach buffers $paths {
        foreach name $buffers {
            if {[get_cells -quiet $name] eq ""} continue
            set output [get_pins $name/Y]
            set delay 0.0
            foreach edge [get_timing_edges -of_objects [get_cells $name]] {
                foreach property {delay_min_rise delay_min_fall} {
                    set delay [expr {max($delay, [get_property $edge $property])}]
                }
            }
            if {[get_property $output slack_min] - $delay >= 2 * $hold_margin} {
                remove_buffers [list $name]
                incr removed
            }
        }
    }
    return $removed
}

# CLOCK GATES ON LATE PATHS
# A clock gate's enable is checked against the gate's own clock pin, which the tree
# reaches about 100 ps before the registers that launch the path, and the low-Vt
# gate needs 75 to 86 ps of setup time at the slow corner. Each gate at the end of
# a path within the setup margin takes the SLVT cell of its size (59 to 73 ps), which
# repair leaves alone.
proc faster_clock_gates {setup_margin} {
    set gates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $setup_margin] {
        set inst [[$path_end pin] instance]
        if {$inst eq "NULL"} continue
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell] && ![string match *_SL $cell]} {
            dict set gates [get_full_name $inst] $cell
        }
    }
    set swapped 0
    dict for {name cell} $gates {
        regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_SL faster
        set lib_cell [get_lib_cells -quiet */$faster]
        if {$lib_cell eq ""} continue
        replace_cell [get_cells $name] [lindex $lib_cell 0]
        incr swapped
    }
    return $swapped
}

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period of its
# clock's mean arrival. With the root cluster up the centre channel, a group of
# fabric output registers placed beside it came out of the routed tree up to 53 ps
# after the mean of clk_core (run 19). Each port register that lies more than
# a given margin inside that bar from the mean moves to the nearest leaf net of
# its own clock gate or root, within PORT_CLOCK_REACH, whose registers arrive
# within the bar less PORT_CLOCK_MARGIN and 5 ps for the longer wire. Each leaf
# takes at most six over all rounds: leaves that took more came out later than
# the bar, and their registers moved back and forth between rounds (first builds
# of run 20). Both nets are then routed again.
proc clock_domain {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [list $driver [$net getName]]
        }
        set input "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set input [$term getNet] }
        }
        if {$input eq "NULL"} { return [list $driver [$net getName]] }
        set net $input
    }
}

proc port_register_clocks {block share margin target reach} {
    set dbu [$block getDbUnitsPerMicron]
    set port_registers {}
    foreach path_end [concat \
            [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] \
            [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]] {
        set end [get_full_name [$path_end pin]]
        dict set port_registers [join [lrange [split $end /] 0 end-1] /] 1
        set start [get_full_name [get_property $path_end startpoint]]
        dict set port_registers [join [lrange [split $start /] 0 end-1] /] 1
    }
    set moved 0
    global port_leaf_taken
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        set arrivals {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
        if {![dict size $arrivals]} continue
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set bar [expr {$share * $period}]
        # leaf nets with the mean arrival of their registers and their driver's place
        set leaves {}
        dict for {name arrival} $arrivals {
            set net [get_full_name [get_nets -of_objects [get_pins $name]]]
            dict lappend leaves $net $arrival
        }
        foreach register [dict keys $port_registers] {
            set pin_name $register/CLK
            if {![dict exists $arrivals $pin_name]} continue
            set arrival [dict get $arrivals $pin_name]
            if {abs($arrival - $mean) <= $bar - $margin} continue
            set inst [sta::sta_to_db_inst [get_cells $register]]
            set term [$inst findITerm CLK]
            set domain [clock_domain [$term getNet]]
            lassign [$inst getLocation] x y
            set best ""
            set best_distance ""
            dict for {net values} $leaves {
                set leaf_arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                if {abs($leaf_arrival - $mean) > $bar - $target - 5} continue
                set leaf [$block findNet $net]
                if {$leaf eq "NULL" || $leaf eq [$term getNet]} continue
                if {[dict exists $port_leaf_taken $net] && [dict get $port_leaf_taken $net] >= 6} continue
                set place ""
                foreach leaf_term [$leaf getITerms] {
                    if {[$leaf_term isOutputSignal]} { set place [[$leaf_term getInst] getLocation] }
                }
                if {$place eq ""} continue
                set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
                if {$distance > $reach || ($best_distance ne "" && $distance >= $best_distance)} continue
                if {[lindex [clock_domain $leaf] 1] ne [lindex $domain 1]} continue
                set best $leaf
                set best_distance $distance
            }
            if {$best eq ""} {
                puts "ECO: port register $register at [format %.1f $arrival] ps, mean [format %.1f $mean], no leaf in reach"
                continue
            }
            $term disconnect
            $term connect $best
            dict incr port_leaf_taken [$best getName]
            incr moved
            puts "ECO: port register $register from [format %.1f $arrival] ps to [$best getName], [format %.1f $best_distance] um away"
        }
    }
    return $moved
}

# INCREMENTAL REPAIR
# Slew first: the listed pins, then the tool's own repair with its margin and
# scan_en released as at placement; then setup and hold on the extracted wires.
global_route -start_incremental
# CLOCK SKEW AND INSERTION
# Clock, window and cap in ps. The divided clocks meet their skew with room, and
# their trees are worked on insertion alone; clk_core gets the skew limit of the
# requirements, less 4 ps, as its window. The caps leave 10 ps under the divided
# clocks' 450 ps limit for the routing of the resized cells, and keep clk_core
# within the 459.9 ps of run 20 (its 380 ps limit is not met). Once routed, the
# resized cells moved sinks by up to 4 ps (runs 21 and 22).
set clock_targets {clk_host 0 440 clk_mgmt 0 440 clk_core 56 455}
set clock_guards {}
foreach {clock width cap} $clock_targets {
    set sinks [clock_sinks $clock]
    lappend clock_guards $sinks [lindex [clock_bounds $sinks $width $cap] 1]
}
foreach {clock width cap} $clock_targets {
    puts "ECO: [balance_clock_tree $clock $width $cap 0 100 $clock_guards] $clock tree cells resized"
}
# The pairs between clk_core and clk_host get 56 ps on the timer's late arrivals,
# which read about 5% more skew than the clock report's and leave room for routing
# under the 60 ps limit. In run 22's first build clk_host ended at 448.9 ps and the
# host-to-core gearbox registers of clk_core at 347.5 ps, 65.8 ps apart.
set crossing_target 56
puts "ECO: [balance_crossings clk_host clk_core $crossing_target 0 100] clock cells slowed for crossings"
set port_leaf_taken {}
puts "ECO: [port_register_clocks $block 0.05 $::env(PORT_CLOCK_MARGIN) $::env(PORT_CLOCK_MARGIN) \
    $::env(PORT_CLOCK_REACH)] port registers moved to other leaves"
puts "ECO: [buffer_slew_pins $block $::env(SLEW_PINS) $::env(ECO_SLEW_BUFFER)] buffers ahead of pins on the slew list"
puts "ECO: [hold_slew_buffers $block] slew buffers held at their size"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
puts "ECO: [trim_hold_padding $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN)] hold buffers taken off paths within the setup margin"
puts "ECO: [faster_clock_gates $::env(ECO_SETUP_MARGIN)] clock gates at the end of late paths made SLVT"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Hold repair keeps the setup margin too: without it, the padding of a macro
# address input took a path from 19 ps of setup slack to none (run 13).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

# Scan shift joins as a second mode for its hold misses alone. With the functional
# margin over both modes, repair padded thousands of scan paths that sign-off
# passes, and the rerouted nets came back with spacing errors.
add_shift_scene $stage_dir/5_3_eco_input.spef
set shift_misses [llength [find_timing_paths -path_delay min -scenes shift_fast -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
puts "ECO: $shift_misses hold misses in scan shift before repair"
repair_timing -hold -hold_margin 0 -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement

route_touched $block $states_before $pins_before $report_dir

# LATER ROUNDS
# Nets that the repair added or moved were timed on their global routes, and some
# came back slower once routed: in run 19 a slew buffer's 47 fF wire had 150 ps of
# slew and its path missed setup by 9.8 ps, and leaves that took six moved port
# registers came out about 10 ps later than timed; in the first build of run 20 a
# path to a macro's address pin missed setup by 13.8 ps after the second round.
# Each round extracts the routed wires; the clock trees are resized again where a
# sink lies more than 4 ps outside its window, port registers that now lie
# within PORT_CLOCK_RECHECK of the bar move once more, and where setup is within
# ECO_RECHECK_MARGIN, slew, setup and hold are repaired again and the touched nets
# routed anew. Rounds end when nothing is left to do, after at most three more.
set eco_rounds 3
set clean 0
for {set round 2} {$round <= $eco_rounds + 1} {incr round} {
    extract_for_timing $stage_dir/5_3_eco_round.spef
    read_spef -corner shift_fast $stage_dir/5_3_eco_round.spef
    set states_before [instance_states $block]
    set pins_before [net_pins $block]
    global_route -start_incremental
    set resized 0
    foreach {clock width cap} $clock_targets {
        incr resized [balance_clock_tree $clock $width $cap 4 100 $clock_guards]
    }
    incr resized [balance_crossings clk_host clk_core $crossing_target 2 100]
    set moved [port_register_clocks $block 0.05 $::env(PORT_CLOCK_RECHECK) $::env(PORT_CLOCK_MARGIN) \
        $::env(PORT_CLOCK_REACH)]
    set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_RECHECK_MARGIN)]]
    puts "ECO: round $round: $resized clock tree cells resized, $moved port registers moved again and\
 $setup_misses setup ends within the recheck margin"
    if {$resized == 0 && $moved == 0 && $setup_misses == 0} {
        global_route -end_incremental
        set clean 1
        break
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(SLEW_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin 0 -setup_margin $::env(ECO_SETUP_MARGIN)
    detailed_placement
    route_touched $block $states_before $pins_before $report_dir
}

# Where the last round still left work, its wires are extracted once more, and
# ends within the recheck margin get faster threshold flavors of their cells.
# These share footprint and pins, so no wire changes and the timing read here
# stands (the first builds of run 20 ended with a path 13.8 ps and then 42.6 ps
# late after their last round).
if {!$clean} {
    extract_for_timing $stage_dir/5_3_eco_round.spef
    read_spef -corner shift_fast $stage_dir/5_3_eco_round.spef
    set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_RECHECK_MARGIN)]]
    puts "ECO: after the last round, $setup_misses setup ends within the recheck margin"
    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap
    }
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
