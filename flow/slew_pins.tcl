# Pins whose slew comes within SLEW_MARGIN percent of its limit on the routed
# wires, as the sign-off timer's delay calculation reads them at the slow corner.
# The place-and-route tool's own calculation reads the far end of a long, thin
# wire much lower (253 against 393 ps at one scan input of run 10, on the same
# extracted wire), so its repair passes such pins by. The ECO puts a buffer
# ahead of each input pin listed here.
#
# In:  SLEW_DEF, SLEW_SPEF (routed design and its extraction), SDC_FILE
# Out: SLEW_PINS, one line per pin: kind (input or output), instance, pin,
#      slew and limit in ps; and the count on standard output.

source [file dirname [info script]]/common.tcl

read_kit
read_def $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# The library's slew limit (SLEW_LIMIT, which the constraints do not tighten),
# less the margin.
set limit_ps $::env(SLEW_LIMIT)
set aim_ps [expr {$limit_ps * (100.0 - $::env(SLEW_MARGIN)) / 100.0}]
set handle [open $::env(SLEW_PINS) w]
set count 0
set over 0
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim_ps} continue
    set name [get_full_name $pin]
    set cut [string last / $name]
    set inst [string range $name 0 [expr {$cut - 1}]]
    set term [string range $name [expr {$cut + 1}] end]
    set kind [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    puts $handle [format "%s %s %s %.1f %.1f" $kind $inst $term $slew $limit_ps]
    incr count
    if {$slew > $limit_ps} {
        incr over
    }
}
close $handle
puts "slew pins over [format %.1f $aim_ps] ps: $count"
puts "slew pins over [format %.1f $limit_ps] ps: $over"
