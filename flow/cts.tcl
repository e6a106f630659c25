source [file dirname [info script]]/common.tcl

read_libraries_by_corner
read_db $::env(STAGE_INPUT)
read_wire_model
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# ROOT CLUSTER
# The placer leaves the dividers and root muxes beside the clk_core pin on the
# north edge. They go to the registers' middle across the die and to
# ROOT_CLUSTER_Y up the channel between the centre log columns, and stay there,
# which leaves one trunk from the pin. At the registers' middle height (151 um)
# the trees of the clk_mgmt registers along the north edge ran back up the die.
set block [ord::get_db_block]
set cluster {}
set x_sum 0.0
set y_sum 0.0
set registers 0
foreach inst [$block getInsts] {
    if {[string match u_clock_gen.* [$inst getName]]} {
        lappend cluster $inst
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        lassign [$inst getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr registers
    }
}
set root_x [expr {round($x_sum / $registers)}]
set root_y [expr {round($::env(ROOT_CLUSTER_Y) * [$block getDbUnitsPerMicron])}]
# The cluster keeps the SLVT cells of the RTL, which placement repair had swapped for
# slower ones. The divider flops and their buffers get stronger sizes, because
# every divided register waits on them.
set db [ord::get_db]
foreach inst $cluster {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL name
    if {[dict exists $::env(ROOT_CLUSTER_SIZES) $name]} {
        set name [dict get $::env(ROOT_CLUSTER_SIZES) $name]
    }
    $inst swapMaster [$db findMaster $name]
    $inst setLocation $root_x $root_y
}
detailed_placement
foreach inst $cluster {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
puts "root cluster of [llength $cluster] cells at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] um"

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well ahead
# of the registers and costs hold buffers at every macro input. SRAM clock pins on a
# net that also clocks registers leave it for the build and join the register tree
# after it. A macro alone behind its clock gate stays, so the gate gets its subtree.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    lappend sram_clocks $pin [$net getName]
    $pin disconnect
}
puts "SRAM clock pins off their nets: [expr {[llength $sram_clocks] / 2}]"

# CLOCK TREES
# The trees of clk_core, clk_host and clk_mgmt start at the root muxes, which carry
# scan_clk in shift mode. The port net of clk_core crosses the log to the root
# cluster, about 210 um, so the strongest buffers are offered. Non-default rules
# are left off the tree, because repair after the tree stopped with ODB-0445 on
# ruled clock nets.
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(TREE_OPTIONS)

# ROOT BUFFER AT THE PORT
# The constraints drive the clock port from a BUFx4, and the tree builder may leave
# the root buffer well inside the edge: 22 um in run 21 against 9 um in run 20,
# which made every clock about 8 ps later. The buffers on the port's net go to
# the core's top row at the pin, and drive the trunk from there.
set core [$block getCoreArea]
foreach port_term [$block getBTerms] {
    set port_net [$port_term getNet]
    if {$port_net eq "NULL" || [$port_term getName] ne "clk_core"} continue
    set pin_box [$port_term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach term [$port_net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        set x [expr {$pin_x - [$master getWidth] / 2}]
        set y [expr {[$core yMax] - [$master getHeight]}]
        $inst setLocation $x $y
        puts "root buffer [$inst getName] beside the clock port at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
}

# Nets that a tree net feeds through buffers and inverters alone, with the count
# of inversions, down to the nets that clock registers.
proc register_leaves {net} {
    set leaves {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set registers 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] && ![$sink isClocked]} continue
            set master [[$sink getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV)} $name]} {
                set output [lindex [lmap term [[$sink getInst] getITerms] {
                    expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    lappend pending $next [expr {$inversions + [string match INV* $name]}]
                }
            } elseif {[$master isSequential] && ![string match ICG* $name]} {
                incr registers
            }
        }
        if {$registers && $inversions % 2 == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The buffer that drives a net, and the net at its input.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc driver_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return "NULL"
}

# CLK_CORE ROOT TAP
# The tree is balanced from the port, so the clk_core root mux waits behind a
# chain of buffers that matches the divider and root mux of the divided clocks.
# The gated clk_core branches that span the log columns still reached their
# registers about 60 ps after the divided ones on the routed wires, so the mux
# input moves up that chain to the first net that is CORE_ROOT_ADVANCE earlier.
# Paths from clk_host to clk_core give up that much setup, and hold on paths
# the other way is repaired below.
set mux_name u_clock_gen.u_core_root.u_select
set mux_input [get_pins $mux_name/A1]
set tap_arrival [get_property $mux_input arrival_max_rise]
set tap_net [[[$block findInst $mux_name] findITerm A1] getNet]
set target [expr {$tap_arrival - $::env(CORE_ROOT_ADVANCE)}]
while {1} {
    set driver [net_driver $tap_net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [driver_input $driver]
    set upstream_driver [net_driver $upstream]
    if {$upstream_driver eq ""} break
    set tap_net $upstream
    set arrival [get_property [get_pins [$upstream_driver getName]/Y] arrival_max_rise]
    if {$arrival <= $target} break
}
unset_dont_touch [get_cells $mux_name]
disconnect_pin [get_nets -of_objects $mux_input] $mux_input
connect_pin [get_nets [$tap_net getName]] $mux_input
set_dont_touch [get_cells $mux_name]
puts "clk_core root mux on [$tap_net getName], [format %.1f [expr {$tap_arrival - [get_property $mux_input arrival_max_rise]}]] ps earlier"

# SRAM LEAVES
# A macro clock pin loads 25 fF, as much as 40 register pins. Joined to a leaf, it
# slowed that leaf's registers to over 60 ps of clock slew at the typical corner and
# made them the latest of clk_core. Each macro gets a copy of the leaf nearest its
# clock pin: the same cell, fed from the same net, so the leaf keeps the load that the
# tree was balanced for. The copy stands at the macro's clock pin, because a leaf can
# lie 100 um away, and that wire behind a leaf-sized buffer made the far macros the
# latest sinks of clk_core by 80 ps. A gated macro stays behind its clock gate.
set sram_count 0
foreach {pin name} $sram_clocks {
    set net [$block findNet $name]
    lassign [$pin getAvgXY] found x y
    set leaf_driver ""
    set best_distance ""
    foreach leaf [register_leaves $net] {
        set driver [net_driver $leaf]
        if {$driver eq "" || [driver_input $driver] eq "NULL"} continue
        lassign [$driver getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set leaf_driver $driver
            set best_distance $distance
        }
    }
    if {$leaf_driver eq ""} {
        $pin connect $net
        puts "SRAM clock [[$pin getInst] getName] on [$net getName]"
        continue
    }
    incr sram_count
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_count]
    set output [odb::dbNet_create $block clknet_sram_$sram_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [driver_input $leaf_driver]
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "SRAM clock [[$pin getInst] getName] on [$buffer getName] ([[$leaf_driver getMaster] getName]),\
 a copy of [$leaf_driver getName] [expr {$best_distance / 1000.0}] um away"
}
puts "SRAM leaf copies: $sram_count"
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again first.
estimate_parasitics -placement
read_built_constraints
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold at both corners. The padding of the SRAM inputs lands next to their pins,
# which face the channels.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies

save_stage 4_cts

# REPORTS
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)
report_cts -out_file $::env(REPORT_DIR)/cts.rpt
source [file dirname [info script]]/report_built.tcl
