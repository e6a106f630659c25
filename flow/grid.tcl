source [file dirname [info script]]/common.tcl

read_stage $::env(STAGE_INPUT)

# TAPS
# Rows keep a small halo from the macros, which also keeps cells off their pin edges.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# SUPPLY NETS
add_global_connection -net $::env(POWER_NET) -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps over the cells and macros, M7
# straps every 21.6 um, and M8 and M9 straps that carry the block's supply pins.
# The M7 straps lift the M6 grid to M8, because a stacked M6 to M8 via left the
# lower grid cut off, and each lies under an M9 strap. With M7 and M8 straps
# 43.2 um apart each M7 strap carried the current of a 43 um square and the static
# drop reached 5% of the supply. M9 straps 43.2 um apart left the drop at 2.4%
# and 2.6% beside a doorbell macro, with the M8 straps carrying the current along
# up to 21.6 um to the next M9 strap. Wider M6 straps in place of the added M7
# ones left the router shorts on M6 in the crowded middle of the die. The M2 rails
# halve the drop along the rows at the die edge, where the port buffers draw most.
# The M5 straps stay narrow for routing (see the routing share in the settings).
# The M7 and M9 straps are shifted so that an M7 pair runs over each doorbell macro.
# With the pairs 21.6 um apart, side B's doorbell macro sat midway between two, its
# current crossed 10 um of M6 strap, and its static drop read 2.2% and 2.3%.
set block [ord::get_db_block]
set doorbells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DOORBELL_MACRO)} {
        set box [$inst getBBox]
        lappend doorbells [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
}
set pair_middle [expr {0.544 + 1.6 / 2}]
set m7_offset 10.8
set best_miss ""
for {set step 0} {$step < 108} {incr step} {
    set offset [expr {$step * 0.2}]
    set miss 0.0
    foreach center $doorbells {
        set distance [expr {fmod($center - $offset - $pair_middle, $::env(M7_STRAP_PITCH))}]
        if {$distance < 0} {
            set distance [expr {$distance + $::env(M7_STRAP_PITCH)}]
        }
        set distance [expr {min($distance, $::env(M7_STRAP_PITCH) - $distance)}]
        set miss [expr {max($miss, $distance)}]
    }
    if {$best_miss eq "" || $miss < $best_miss} {
        set best_miss $miss
        set m7_offset $offset
    }
}
puts "M7 and M9 strap offset [format %.1f $m7_offset] um, doorbell macros within [format %.1f $best_miss] um of a pair"

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch $::env(M7_STRAP_PITCH) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $::env(M8_STRAP_PITCH) -offset 10.8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(M9_STRAP_PITCH) -offset $m7_offset -extend_to_boundary

# Pairs added over the macros that draw most. The outer LUT columns stand against
# the east and west core edges, 10 to 13 um from the nearest regular pair, and their
# current crossed that on the narrow M6 straps (2.17% of static drop on VSS). Each
# column gets an M7 and an M9 pair over its middle, and each doorbell macro an M7
# pair. A doorbell's M9 pair would meet the regular one.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set edge_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} {
        lappend edge_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
}
set core_left [expr {[$core xMin] / double($units)}]
foreach center [lsort -real -unique $edge_columns] {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch $::env(M7_STRAP_PITCH) \
        -offset [expr {$center - $core_left - $pair_middle}] -number_of_straps 1
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(M9_STRAP_PITCH) \
        -offset [expr {$center - $core_left - 2.4}] -number_of_straps 1 -extend_to_boundary
    puts "M7 and M9 pair over the edge column at [format %.2f $center] um"
}
foreach center $doorbells {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch $::env(M7_STRAP_PITCH) \
        -offset [expr {$center - $core_left - $pair_middle}] -number_of_straps 1
    puts "M7 pair over the doorbell macro at [format %.2f $center] um"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays at V6 and V8 break the kit's cut spacing, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins lie on M4 under the M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo [list $::env(MACRO_ROW_HALO) $::env(MACRO_ROW_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# pdngen also makes pins where lower straps meet the die edge. The block's supply
# pins stay on M8 and M9 alone, where the top connects to them.
foreach supply [list $::env(POWER_NET) $::env(GROUND_NET)] {
    set bterm [$block findBTerm $supply]
    set kept {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] in $::env(SUPPLY_PIN_LAYERS)} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
}

save_stage floorplan
