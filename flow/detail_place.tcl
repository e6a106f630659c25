source [file dirname [info script]]/common.tcl

read_stage $::env(STAGE_INPUT)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PORT BUFFERS
# Every signal port gets its own buffer next to its pin, so the logic behind it
# sees one known load and the outside one known driver.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, which also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design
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
