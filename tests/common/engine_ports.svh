  // HOST A
  logic ha_link_up;
  logic [1:0] ha_rx_valid = '0;
  logic [1:0] ha_rx_sop = '0;
  logic [1:0] ha_rx_eop = '0;
  logic [1:0] ha_rx_nullify = '0;
  logic [511:0] ha_rx_data = '0;
  logic [1:0] ha_rx_cred_p_hdr;
  logic [1:0] ha_rx_cred_p_data;
  logic [1:0] ha_rx_cred_np_hdr;
  logic [1:0] ha_rx_cred_cpl_hdr;
  logic [1:0] ha_rx_cred_cpl_data;
  logic [1:0] ha_tx_valid;
  logic [1:0] ha_tx_sop;
  logic [1:0] ha_tx_eop;
  logic [1:0] ha_tx_nullify;
  logic [511:0] ha_tx_data;
  logic [1:0] ha_tx_cred_p_hdr = '0;
  logic [1:0] ha_tx_cred_p_data = '0;
  logic [1:0] ha_tx_cred_np_hdr = '0;
  logic [1:0] ha_tx_cred_cpl_hdr = '0;
  logic [1:0] ha_tx_cred_cpl_data = '0;

  // HOST B
  logic hb_link_up;
  logic [1:0] hb_rx_valid = '0;
  logic [1:0] hb_rx_sop = '0;
  logic [1:0] hb_rx_eop = '0;
  logic [1:0] hb_rx_nullify = '0;
  logic [511:0] hb_rx_data = '0;
  logic [1:0] hb_rx_cred_p_hdr;
  logic [1:0] hb_rx_cred_p_data;
  logic [1:0] hb_rx_cred_np_hdr;
  logic [1:0] hb_rx_cred_cpl_hdr;
  logic [1:0] hb_rx_cred_cpl_data;
  logic [1:0] hb_tx_valid;
  logic [1:0] hb_tx_sop;
  logic [1:0] hb_tx_eop;
  logic [1:0] hb_tx_nullify;
  logic [511:0] hb_tx_data;
  logic [1:0] hb_tx_cred_p_hdr = '0;
  logic [1:0] hb_tx_cred_p_data = '0;
  logic [1:0] hb_tx_cred_np_hdr = '0;
  logic [1:0] hb_tx_cred_cpl_hdr = '0;
  logic [1:0] hb_tx_cred_cpl_data = '0;

  // FABRIC
  logic fab_link_up;
  logic fab_rx_valid = 1'b0;
  logic fab_rx_sop = 1'b0;
  logic fab_rx_eop = 1'b0;
  logic fab_rx_nullify = 1'b0;
  logic [255:0] fab_rx_data = '0;
  logic fab_rx_cred_p_hdr;
  logic fab_rx_cred_p_data;
  logic fab_rx_cred_np_hdr;
  logic fab_rx_cred_cpl_hdr;
  logic fab_rx_cred_cpl_data;
  logic fab_rx_cred_fl_hdr;
  logic fab_tx_valid;
  logic fab_tx_sop;
  logic fab_tx_eop;
  logic fab_tx_nullify;
  logic [255:0] fab_tx_data;
  logic fab_tx_cred_p_hdr = 1'b0;
  logic fab_tx_cred_p_data = 1'b0;
  logic fab_tx_cred_np_hdr = 1'b0;
  logic fab_tx_cred_cpl_hdr = 1'b0;
  logic fab_tx_cred_cpl_data = 1'b0;
  logic fab_tx_cred_fl_hdr = 1'b0;

  // EVENT RING
  logic evt_in_valid = 1'b0;
  logic evt_in_ready;
  logic [63:0] evt_in_data = '0;
  logic evt_out_valid;
  logic evt_out_ready = 1'b0;
  logic [63:0] evt_out_data;
