# Times in ps, loads in fF.

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift: the root muxes pass scan_clk to every tree and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_core is stopped while shifting, so the dividers and the align register,
# which stay off the chains, hold their state.
set_case_analysis 0 [get_ports clk_core]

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

# Every port against scan_clk
set scan_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* clk_align
                             ha_rx_valid* ha_rx_sop* ha_rx_eop* ha_rx_nullify* ha_rx_data* ha_tx_cred_*
                             hb_rx_valid* hb_rx_sop* hb_rx_eop* hb_rx_nullify* hb_rx_data* hb_tx_cred_*
                             fab_rx_valid fab_rx_sop fab_rx_eop fab_rx_nullify fab_rx_data* fab_tx_cred_*
                             evt_in_valid evt_in_data* evt_out_ready}]
set shift_outputs [get_ports {scan_out*
                              ha_tx_valid* ha_tx_sop* ha_tx_eop* ha_tx_nullify* ha_tx_data* ha_rx_cred_* ha_link_up
                              hb_tx_valid* hb_tx_sop* hb_tx_eop* hb_tx_nullify* hb_tx_data* hb_rx_cred_* hb_link_up
                              fab_tx_valid fab_tx_sop fab_tx_eop fab_tx_nullify fab_tx_data* fab_rx_cred_* fab_link_up
                              evt_out_valid evt_out_data* evt_in_ready}]
set_input_delay {*}$scan_clock -max 1290 $shift_inputs
set_input_delay {*}$scan_clock -min 0 $shift_inputs
set_output_delay {*}$scan_clock -max 1290 $shift_outputs
set_output_delay {*}$scan_clock -min 0 $shift_outputs

# RESETS
# The resets stay asynchronous in shift mode and reach only the first stage of
# each synchronizer, whose output test_mode overrides. Bound the route from the pin
# to 500 ps, as in functional mode, and drop hold.
set reset_inputs [get_ports {rst_core_n rst_mgmt_n ha_rst_n hb_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
