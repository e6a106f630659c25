source [file dirname [info script]]/common.tcl

read_stage $::env(STAGE_INPUT)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL PLACEMENT
# Timing-driven on ideal clocks; the scan chains are stitched from this placement.
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage global
