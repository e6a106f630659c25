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
file delete -force $report_dir/drc.rpt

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

# SLEW AT THE FAR END OF LONG WIRES
# The pins that the sign-off timer reads within the slew margin on the routed
# wires (flow/slew_pins.tcl, SLEW_PINS) and that this tool's delay calculation
# reads lower. The listed loads of one net share a buffer half way from the
# driver to their mean place; a listed driver gets a buffer beside it that takes
# all its loads. Returns the number of buffers.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver_place {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [pin_place $term]
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] on the slew list has no driver"
}

# The clock root muxes are dont_touch, and their test_mode select can come onto
# the slew list. A buffer ahead of such a pin leaves the cell as it is, so the
# mark is lifted for the insertion alone.
proc release_touch {insts} {
    set held {}
    foreach inst [lsort -unique $insts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    return $held
}

proc buffer_slew_pins {block list_file buffer} {
    set loads {}
    set drivers {}
    set handle [open $list_file]
    foreach line [split [read $handle] "\n"] {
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
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "slew list names pin $inst_name/$term_name, which has no net"
        }
        set net_name [[$iterm getNet] getName]
        if {$kind eq "input"} {
            dict lappend loads $net_name [list $iterm $inst_name/$term_name]
        } else {
            dict set drivers $net_name $inst_name/$term_name
        }
    }
    close $handle
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    dict for {net_name driver} $drivers {
        set net [get_nets -of_objects [get_pins $driver]]
        lassign [net_driver_place [$block findNet $net_name]] x y
        set held [release_touch [lmap term [[$block findNet $net_name] getITerms] {$term getInst}]]
        insert_buffer -buffer_cell $buffer -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew -net_name eco_slew
        foreach inst $held { $inst setDoNotTouch 1 }
        incr added
    }
    dict for {net_name members} $loads {
        if {[dict exists $drivers $net_name]} continue
        lassign [net_driver_place [$block findNet $net_name]] x0 y0
        set sx 0.0
        set sy 0.0
        foreach member $members {
            lassign [pin_place [lindex $member 0]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $members]
        set x [expr {($x0 + $sx / $count) / 2.0 / $dbu}]
        set y [expr {($y0 + $sy / $count) / 2.0 / $dbu}]
        set pins [lmap member $members {get_pins [lindex $member 1]}]
        set held [release_touch [lmap member $members {[lindex $member 0] getInst}]]
        insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew
        foreach inst $held { $inst setDoNotTouch 1 }
        incr added
    }
    return $added
}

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
set port_leaf_taken {}
puts "ECO: [port_register_clocks $block 0.05 $::env(PORT_CLOCK_MARGIN) $::env(PORT_CLOCK_MARGIN) \
    $::env(PORT_CLOCK_REACH)] port registers moved to other leaves"
puts "ECO: [buffer_slew_pins $block $::env(SLEW_PINS) $::env(ECO_SLEW_BUFFER)] buffers ahead of pins on the slew list"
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

# Wires of every net whose pins, cells or places changed are taken up, so the
# router lays them anew from the updated guides. With nothing touched the routed
# wires stand, and the last router report holds: the routed stage's, if no round
# has routed yet. Returns the number of nets touched.
proc route_touched {block states_before pins_before report_dir} {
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
    if {[dict size $touched] > 0} {
        detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
            -output_drc $report_dir/drc.rpt -verbose 1
        if {[info exists ::env(ROUTE_HOOKS)] && $::env(ROUTE_HOOKS) ne ""} {
            source $::env(ROUTE_HOOKS)
        }
    } elseif {![file exists $report_dir/drc.rpt]} {
        file copy -force $::env(ROUTE_DRC) $report_dir/drc.rpt
    }
    return [dict size $touched]
}
route_touched $block $states_before $pins_before $report_dir

# LATER ROUNDS
# Nets that the repair added or moved were timed on their global routes, and some
# came back slower once routed: in run 19 a slew buffer's 47 fF wire had 150 ps of
# slew and its path missed setup by 9.8 ps, and leaves that took six moved port
# registers came out about 10 ps later than timed; in the first build of run 20 a
# path to a macro's address pin missed setup by 13.8 ps after the second round.
# Each round extracts the routed wires; port registers that now lie within
# PORT_CLOCK_RECHECK of the bar move once more, and where setup is within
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
    set moved [port_register_clocks $block 0.05 $::env(PORT_CLOCK_RECHECK) $::env(PORT_CLOCK_MARGIN) \
        $::env(PORT_CLOCK_REACH)]
    set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_RECHECK_MARGIN)]]
    puts "ECO: round $round: $moved port registers moved again and $setup_misses setup ends within the recheck margin"
    if {$moved == 0 && $setup_misses == 0} {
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
