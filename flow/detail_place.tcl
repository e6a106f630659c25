source [file dirname [info script]]/common.tcl

read_stage $::env(STAGE_INPUT)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PORT BUFFERS
# Every signal port gets its own buffer next to its pin, so the logic behind it
# sees one known load and the outside one known driver. The functional mode holds
# test_mode at 0, which makes the scan outputs constant, and constant outputs get
# no buffer, so test_mode is released for this step.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]

# Later repair replaced some port buffers with pairs of inverters. The port nets
# are held as they are, so each port keeps its one buffer, which can still be sized.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    if {![string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held
}
puts "port nets held with their buffers: $held"

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, which also builds the buffer tree of scan_en.
# The functional mode holds scan_en at 0, and the timer gives a constant net no
# slew, so the tree and the scan inputs are repaired with it released. Sign-off
# judges their slew in every mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# TIMING REPAIR
# Setup on ideal clocks; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

save_stage place

# REPORTS
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
