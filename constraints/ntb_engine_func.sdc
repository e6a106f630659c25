# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]

# The divided clocks are defined on the buffer behind each divider flop, because a
# generated clock on the flop's own output stops the clock tree builder.
set host_divider_buffer u_clock_gen.u_host_buffer
set mgmt_divider_buffer u_clock_gen.u_mgmt_buffer
create_generated_clock -name clk_host -source [get_ports clk_core] -divide_by 2 [get_pins $host_divider_buffer/Y]
create_generated_clock -name clk_mgmt -source [get_ports clk_core] -divide_by 4 [get_pins $mgmt_divider_buffer/Y]

# Setup uncertainty is 3% of each period; clk_mgmt is rounded up to 85.7 ps.
set_clock_uncertainty -setup 21.42 [get_clocks clk_core]
set_clock_uncertainty -setup 42.84 [get_clocks clk_host]
set_clock_uncertainty -setup 85.70 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_host clk_mgmt}]

# MODE
# Functional mode: the root muxes pass clk_core and the dividers, scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test controller holds scan_in low outside test mode, and scan_in reaches only
# the SI pins of the chain heads, which scan_en deselects here anyway.
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%. Their
# setup and hold checks grow by 10% too (55 ps of hold at the pins).
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Host ports A (west) and B (east), clk_host
set host_clock [at_mean_arrival clk_host]
set host_inputs [get_ports {ha_rx_valid* ha_rx_sop* ha_rx_eop* ha_rx_nullify* ha_rx_data* ha_tx_cred_*
                            hb_rx_valid* hb_rx_sop* hb_rx_eop* hb_rx_nullify* hb_rx_data* hb_tx_cred_*}]
set host_outputs [get_ports {ha_tx_valid* ha_tx_sop* ha_tx_eop* ha_tx_nullify* ha_tx_data* ha_rx_cred_* ha_link_up
                             hb_tx_valid* hb_tx_sop* hb_tx_eop* hb_tx_nullify* hb_tx_data* hb_rx_cred_* hb_link_up}]
set_input_delay {*}$host_clock -max 500 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 570 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# Fabric port (south), clk_core
set core_clock [at_mean_arrival clk_core]
set fabric_inputs [get_ports {fab_rx_valid fab_rx_sop fab_rx_eop fab_rx_nullify fab_rx_data* fab_tx_cred_*}]
set fabric_outputs [get_ports {fab_tx_valid fab_tx_sop fab_tx_eop fab_tx_nullify fab_tx_data* fab_rx_cred_* fab_link_up}]
set_input_delay {*}$core_clock -max 390 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 360 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# Divider alignment pulse, clk_core
set_input_delay {*}$core_clock -max 320 [get_ports clk_align]
set_input_delay {*}$core_clock -min 0 [get_ports clk_align]

# Event ring (north), clk_mgmt
set mgmt_clock [at_mean_arrival clk_mgmt]
set ring_inputs [get_ports {evt_in_valid evt_in_data* evt_out_ready}]
set ring_outputs [get_ports {evt_out_valid evt_out_data* evt_in_ready}]
set_input_delay {*}$mgmt_clock -max 1290 $ring_inputs
set_input_delay {*}$mgmt_clock -min 0 $ring_inputs
set_output_delay {*}$mgmt_clock -max 1290 $ring_outputs
set_output_delay {*}$mgmt_clock -min 0 $ring_outputs

# RESETS
# The four resets are asynchronous and each enters only the first flop of a
# three-stage synchronizer, so no clock relation applies. Bound the route from the
# pin to every first stage to 500 ps, and drop hold, which the synchronizer covers.
set reset_inputs [get_ports {rst_core_n rst_mgmt_n ha_rst_n hb_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
