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

# Violations in a router report.
proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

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
        # The next round's extraction stops on shorts, which one call can leave
        # beside a macro's pins or in the root cluster (run 21). The router goes on
        # from its wires; taking up the marked nets and routing them anew left
        # them open at their pins there.
        for {set pass 0} {$pass < 2 && [route_violations $report_dir/drc.rpt] > 0} {incr pass} {
            detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
                -output_drc $report_dir/drc.rpt -verbose 1
        }
    } elseif {![file exists $report_dir/drc.rpt]} {
        file copy -force $::env(ROUTE_DRC) $report_dir/drc.rpt
    }
    return [dict size $touched]
}

# The slew buffers keep their size: a later repair took one on a scan input from
# BUFx4f to BUFx2, behind 93 um of wire, and sign-off read 324.9 ps of slew at its
# load (run 20). Returns the number held.
proc hold_slew_buffers {block} {
    set held 0
    foreach inst [$block getInsts] {
        if {[string match eco_slew* [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    return $held
}

# CLOCK SKEW
# The gated FIFO words of the egress read stores hang on subtrees that cross the
# log columns, and their routed wires made them the latest clk_core sinks by 20 to
# 30 ps, while the earliest leaves sat beside their clock gates (run 20: 368.5 to
# 459.9 ps at the slow corner). The trunk from the clock port and the levels that
# the tree builder matches ahead of the dividers vary from build to build (run 21
# put the divided clocks about 20 ps later than run 20). On the extracted wires,
# the tree's buffers are resized one at a time towards a window of the given
# width above the earliest sinks (the 0.2nd percentile), whose top is also held to
# a cap; with no width, the window is everything below the cap. The trials are
# every larger size of a buffer or clock gate on the chain of the latest sink
# outside the window, up to the port, and smaller sizes and slower thresholds at
# the leaf or parent of the earliest one. Sizes are not monotonic here (a BUFx8
# made a leaf later than the BUFx6f it replaced), so every size is timed. Each
# step takes the trial that cuts the sinks' summed distance outside the window
# most, never makes the clock's latest sink later, and keeps the other clocks
# within their windows; a leaf that no trial helps is left. Nothing is done while every sink lies within
# the tolerance of the window. Returns the number of cells changed.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {![string match u_clock_gen.* [get_full_name $pin]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc clock_arrivals {sinks} {
    lmap pin $sinks {get_property $pin arrival_max_rise}
}

# Summed distance outside the window, the latest arrival, and the latest and the
# earliest sink outside the window whose leaf is not in the skip list.
proc clock_window {sinks low high skip} {
    set excess 0.0
    set latest 0.0
    set late_pin ""
    set early_pin ""
    set late_arrival ""
    set early_arrival ""
    foreach pin $sinks arrival [clock_arrivals $sinks] {
        if {$arrival > $latest} { set latest $arrival }
        if {$arrival > $high} {
            set excess [expr {$excess + $arrival - $high}]
        } elseif {$arrival < $low} {
            set excess [expr {$excess + $low - $arrival}]
        } else {
            continue
        }
        set leaf [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $skip $leaf]} continue
        if {$arrival > $high && ($late_arrival eq "" || $arrival > $late_arrival)} {
            set late_arrival $arrival
            set late_pin $pin
        }
        if {$arrival < $low && ($early_arrival eq "" || $arrival < $early_arrival)} {
            set early_arrival $arrival
            set early_pin $pin
        }
    }
    return [list $excess $latest $late_pin $early_pin]
}

# Tree buffers and clock gates from a sink up to the clock port, leaf first. The
# root cluster's cells stay as they are, and the chain goes on from the clock pin
# of a divider or the latest input of a root mux.
proc clock_chain {pin} {
    set chain {}
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver ""
        foreach term [get_pins -of_objects $net -filter "direction==output"] {
            set driver [get_cells -of_objects $term]
        }
        if {$driver eq ""} break
        set cell [get_property $driver ref_name]
        set fixed [[sta::sta_to_db_inst $driver] isDoNotTouch]
        set input [get_pins -of_objects $driver -filter "is_clock==1"]
        if {[string match BUF* $cell]} {
            set input [get_pins -of_objects $driver -filter "direction==input"]
        } elseif {$input eq "" && $fixed} {
            set latest ""
            foreach term [get_pins -of_objects $driver -filter "direction==input"] {
                set arrival [get_property $term arrival_max_rise]
                if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                    set input $term
                    set latest $arrival
                }
            }
        } elseif {![string match ICG* $cell] && !$fixed} {
            break
        }
        if {[llength $input] != 1} break
        if {!$fixed} {
            lappend chain $driver
        }
        set net [get_nets -of_objects $input]
    }
    return $chain
}

# Cells to try in place of a tree buffer: larger SLVT sizes, or smaller sizes and
# slower thresholds.
proc clock_cell_trials {cell direction} {
    if {[regexp {^(ICG[^_]+)_ASAP7_75t_([A-Z]+)$} $cell -> size flavor]} {
        if {$direction ne "faster"} {
            return {}
        }
        set sizes {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
    } elseif {[regexp {^(BUF[^_]+)_ASAP7_75t_([A-Z]+)$} $cell -> size flavor]} {
        set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    } else {
        return {}
    }
    set index [lsearch $sizes $size]
    if {$index < 0} {
        return {}
    }
    set cells {}
    if {$direction eq "faster"} {
        foreach larger [lrange $sizes $index end] {
            if {"${larger}_ASAP7_75t_SL" ne $cell} { lappend cells ${larger}_ASAP7_75t_SL }
        }
    } else {
        foreach smaller [lrange $sizes 0 [expr {$index - 1}]] { lappend cells ${smaller}_ASAP7_75t_$flavor }
        foreach slower [dict get {SL {L R} L {R} R {}} $flavor] { lappend cells ${size}_ASAP7_75t_$slower }
    }
    return $cells
}

proc clock_latest {sinks} {
    tcl::mathfunc::max {*}[clock_arrivals $sinks]
}

# The lower and upper end of a clock's window.
proc clock_bounds {sinks width cap} {
    set arrivals [lsort -real [clock_arrivals $sinks]]
    if {$width > 0} {
        set low [lindex $arrivals [expr {[llength $arrivals] / 500}]]
        return [list $low [expr {min($low + $width, $cap)}]]
    }
    return [list 0.0 $cap]
}

# Guards are pairs of a clock's sinks and the top of its window: a trial may not
# take a guard clock's latest sink later than that top, or than it already was.
proc balance_clock_tree {clock width cap tolerance iterations guards} {
    set sinks [clock_sinks $clock]
    set arrivals [lsort -real [clock_arrivals $sinks]]
    lassign [clock_bounds $sinks $width $cap] low high
    if {[lindex $arrivals 0] >= $low - $tolerance && [lindex $arrivals end] <= $high + $tolerance} {
        puts "ECO: $clock sinks from [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps,\
 within [format %.0f $tolerance] ps of the window"
        return 0
    }
    set skip {}
    lassign [clock_window $sinks $low $high $skip] excess latest late_pin early_pin
    set start [list [lindex $arrivals 0] [lindex $arrivals end] $excess]
    set changed 0
    for {set i 0} {$i < $iterations && ($late_pin ne "" || $early_pin ne "")} {incr i} {
        set trials {}
        if {$late_pin ne ""} {
            foreach inst [clock_chain $late_pin] {
                foreach cell [clock_cell_trials [get_property $inst ref_name] faster] {
                    lappend trials [list $inst $cell]
                }
            }
        }
        if {$early_pin ne ""} {
            foreach inst [lrange [clock_chain $early_pin] 0 1] {
                foreach cell [clock_cell_trials [get_property $inst ref_name] slower] {
                    lappend trials [list $inst $cell]
                }
            }
        }
        set best ""
        set best_excess [expr {$excess - 0.5}]
        set guard_latest [lmap {guard top} $guards {expr {max([clock_latest $guard], $top)}}]
        foreach trial $trials {
            lassign $trial inst cell
            set old [get_property $inst ref_name]
            replace_cell $inst [lindex [get_lib_cells */$cell] 0]
            lassign [clock_window $sinks $low $high $skip] trial_excess trial_latest
            set later 0
            if {$trial_latest <= $latest + 0.01 && $trial_excess < $best_excess} {
                foreach {guard top} $guards bound $guard_latest {
                    if {[clock_latest $guard] > $bound + 0.01} { set later 1 }
                }
            }
            replace_cell $inst [lindex [get_lib_cells */$old] 0]
            if {$trial_latest > $latest + 0.01 || $later} continue
            if {$trial_excess < $best_excess} {
                set best $trial
                set best_excess $trial_excess
            }
        }
        if {$best eq ""} {
            foreach pin [list $late_pin $early_pin] {
                if {$pin ne ""} { dict set skip [get_full_name [get_nets -of_objects $pin]] 1 }
            }
        } else {
            lassign $best inst cell
            puts "ECO: clock buffer [get_full_name $inst] [get_property $inst ref_name] to $cell, [format %.0f $best_excess] ps outside the window"
            replace_cell $inst [lindex [get_lib_cells */$cell] 0]
            incr changed
        }
        lassign [clock_window $sinks $low $high $skip] excess latest late_pin early_pin
    }
    set arrivals [lsort -real [clock_arrivals $sinks]]
    if {$late_pin ne ""} {
        puts "ECO: $clock latest sink left outside the window: [get_full_name $late_pin]"
    }
    puts "ECO: $clock sinks from [format %.1f [lindex $start 0]] to [format %.1f [lindex $start 1]] ps ([format %.0f [lindex $start 2]] ps outside [format %.1f $low] to [format %.1f $high]), now [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps ([format %.0f $excess] ps outside)"
    return $changed
}

# CROSSING SKEW
# Each register of the early clock on a path to or from the late clock, with the
# clock pins of its partners there.
proc crossing_partners {late_clock early_clock} {
    set partners {}
    foreach {launch capture} [list $late_clock $early_clock $early_clock $late_clock] {
        foreach path [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set ends {}
            foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                lappend ends [get_pins -of_objects [$point instance] -filter "is_clock==1"]
            }
            lassign $ends start end
            if {$launch eq $early_clock} {
                lassign [list $end $start] start end
            }
            dict lappend partners [get_full_name $end] $start
        }
    }
    return $partners
}

# Summed skew beyond the target over the pairs, and the early clock's register
# whose partners are furthest ahead of it.
proc crossing_excess {partners target skip} {
    set excess 0.0
    set worst 0.0
    set worst_pin ""
    dict for {name starts} $partners {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set ahead 0.0
        foreach start $starts {
            set skew [expr {abs([get_property $start arrival_max_rise] - $arrival)}]
            if {$skew > $target} {
                set excess [expr {$excess + $skew - $target}]
            }
            set ahead [expr {max($ahead, [get_property $start arrival_max_rise] - $arrival - $target)}]
        }
        if {$ahead > $worst && ![dict exists $skip [get_full_name [get_nets -of_objects [get_pins $name]]]]} {
            set worst $ahead
            set worst_pin [get_pins $name]
        }
    }
    return [list $excess $worst_pin]
}

# Registers of the early clock whose clock comes more than the target ahead of a
# partner's get a slower leaf or leaf parent, one trial at a time. No trial may
# take the early clock's latest sink later, so its skew cannot grow.
proc balance_crossings {late_clock early_clock target tolerance iterations} {
    set partners [crossing_partners $late_clock $early_clock]
    set sinks [clock_sinks $early_clock]
    set skip {}
    lassign [crossing_excess $partners [expr {$target + $tolerance}] $skip] excess
    if {$excess == 0.0} {
        puts "ECO: $early_clock and $late_clock pairs within [format %.0f [expr {$target + $tolerance}]] ps"
        return 0
    }
    lassign [crossing_excess $partners $target $skip] excess pin
    set start $excess
    set changed 0
    for {set i 0} {$i < $iterations && $pin ne ""} {incr i} {
        set latest [clock_latest $sinks]
        set best ""
        set best_excess [expr {$excess - 0.5}]
        foreach inst [lrange [clock_chain $pin] 0 1] {
            set old [get_property $inst ref_name]
            foreach cell [clock_cell_trials $old slower] {
                replace_cell $inst [lindex [get_lib_cells */$cell] 0]
                if {[clock_latest $sinks] <= $latest + 0.01} {
                    lassign [crossing_excess $partners $target $skip] trial_excess
                    if {$trial_excess < $best_excess} {
                        set best [list $inst $cell]
                        set best_excess $trial_excess
                    }
                }
                replace_cell $inst [lindex [get_lib_cells */$old] 0]
            }
        }
        if {$best eq ""} {
            dict set skip [get_full_name [get_nets -of_objects $pin]] 1
        } else {
            lassign $best inst cell
            puts "ECO: clock buffer [get_full_name $inst] [get_property $inst ref_name] to $cell for crossings,\
 [format %.0f $best_excess] ps beyond [format %.0f $target] ps"
            replace_cell $inst [lindex [get_lib_cells */$cell] 0]
            incr changed
        }
        lassign [crossing_excess $partners $target $skip] excess pin
    }
    puts "ECO: $early_clock and $late_clock pairs [format %.0f $start] ps beyond [format %.0f $target] ps, now\
 [format %.0f $excess] ps"
    return $changed
}
