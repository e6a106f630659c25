// One host side of the engine: receive, both gearboxes and transmit.
module ntb_host_side (
  input  logic         clk_host,
  input  logic         clk_core,
  input  logic         rst_host_hn,   // host side reset, clk_host
  input  logic         rst_host_cn,   // host side reset, clk_core
  input  logic         rst_core_hn,   // core reset, clk_host
  input  logic         rst_core_cn,   // core reset, clk_core

  // HOST PINS, clk_host
  input  logic [1:0]   rx_valid,
  input  logic [1:0]   rx_sop,
  input  logic [1:0]   rx_eop,
  input  logic [1:0]   rx_nullify,
  input  logic [511:0] rx_data,
  output logic [1:0]   rx_cred_p_hdr,
  output logic [1:0]   rx_cred_p_data,
  output logic [1:0]   rx_cred_np_hdr,
  output logic [1:0]   rx_cred_cpl_hdr,
  output logic [1:0]   rx_cred_cpl_data,
  output logic [1:0]   tx_valid,
  output logic [1:0]   tx_sop,
  output logic [1:0]   tx_eop,
  output logic [1:0]   tx_nullify,
  output logic [511:0] tx_data,
  input  logic [1:0]   tx_cred_p_hdr,
  input  logic [1:0]   tx_cred_p_data,
  input  logic [1:0]   tx_cred_np_hdr,
  input  logic [1:0]   tx_cred_cpl_hdr,
  input  logic [1:0]   tx_cred_cpl_data,
  output logic         link_up,

  // CORE BOUNDARY, clk_core
  input  logic         core_up,
  input  logic         frozen,
  output logic         link_up_core,
  output logic         egr_valid,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic         egr_nullify,
  output logic [255:0] egr_data,
  input  logic         egr_ready,
  input  logic [3:0]   reads_queued,
  output logic         frozen_release,
  output logic [5:0]   frozen_release_index,
  input  logic         ing_valid,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic         ing_nullify,
  input  logic [255:0] ing_data,
  output logic         ing_ready,
  output logic [7:0]   host_cred_p_hdr,
  output logic [7:0]   host_cred_p_data,
  output logic [7:0]   host_cred_np_hdr,
  output logic [7:0]   host_cred_cpl_hdr,
  output logic [7:0]   host_cred_cpl_data
);

  // Receive credits that the engine grants to the host. The host-to-core
  // stores hold exactly what they allow.
  localparam int P_HDR_CREDITS = 2;
  localparam int P_DATA_CREDITS = 15;
  localparam int NP_HDR_CREDITS = 5;
  localparam int CPL_HDR_CREDITS = 2;
  localparam int CPL_DATA_CREDITS = 8;
  localparam int HEADERS = P_HDR_CREDITS + NP_HDR_CREDITS + CPL_HDR_CREDITS;
  localparam int PAYLOAD = P_DATA_CREDITS + CPL_DATA_CREDITS;

  logic            link_up_next;
  logic [4:0][1:0] freed;
  logic [1:0]      seg_valid;
  logic [1:0]      seg_sop;
  logic [1:0]      seg_eop;
  logic [1:0]      seg_nullify;
  logic [511:0]    seg_data;

  // LINK-UP AND RECEIVE CREDITS
  ntb_host_rx #(
    .P_HDR_CREDITS    (P_HDR_CREDITS),
    .P_DATA_CREDITS   (P_DATA_CREDITS),
    .NP_HDR_CREDITS   (NP_HDR_CREDITS),
    .CPL_HDR_CREDITS  (CPL_HDR_CREDITS),
    .CPL_DATA_CREDITS (CPL_DATA_CREDITS)
  ) u_rx (
    .clk_host         (clk_host),
    .rst_host_hn      (rst_host_hn),
    .rst_core_hn      (rst_core_hn),
    .rx_cred_p_hdr    (rx_cred_p_hdr),
    .rx_cred_p_data   (rx_cred_p_data),
    .rx_cred_np_hdr   (rx_cred_np_hdr),
    .rx_cred_cpl_hdr  (rx_cred_cpl_hdr),
    .rx_cred_cpl_data (rx_cred_cpl_data),
    .core_up          (core_up),
    .frozen           (frozen),
    .link_up          (link_up),
    .link_up_next     (link_up_next),
    .freed            (freed)
  );

  // HOST TO CORE
  ntb_gearbox_h2c #(
    .HEADERS        (HEADERS),
    .PAYLOAD        (PAYLOAD),
    .NP_HDR_CREDITS (NP_HDR_CREDITS)
  ) u_h2c (
    .clk_host     (clk_host),
    .clk_core     (clk_core),
    .rst_host_cn  (rst_host_cn),
    .rst_core_cn  (rst_core_cn),
    .link_up      (link_up),
    .rx_valid     (rx_valid),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_nullify   (rx_nullify),
    .rx_data      (rx_data),
    .freed        (freed),
    .frozen       (frozen),
    .link_up_core (link_up_core),
    .egr_valid    (egr_valid),
    .egr_sop      (egr_sop),
    .egr_eop      (egr_eop),
    .egr_nullify  (egr_nullify),
    .egr_data     (egr_data),
    .egr_ready    (egr_ready),
    .reads_queued (reads_queued),
    .frozen_release       (frozen_release),
    .frozen_release_index (frozen_release_index)
  );

  // CORE TO HOST
  ntb_gearbox_c2h u_c2h (
    .clk_host     (clk_host),
    .clk_core     (clk_core),
    .rst_host_hn  (rst_host_hn),
    .link_up_core (link_up_core),
    .ing_valid    (ing_valid),
    .ing_sop      (ing_sop),
    .ing_eop      (ing_eop),
    .ing_nullify  (ing_nullify),
    .ing_data     (ing_data),
    .ing_ready    (ing_ready),
    .seg_valid    (seg_valid),
    .seg_sop      (seg_sop),
    .seg_eop      (seg_eop),
    .seg_nullify  (seg_nullify),
    .seg_data     (seg_data)
  );

  // TRANSMIT
  ntb_host_tx u_tx (
    .clk_host           (clk_host),
    .link_up            (link_up),
    .link_up_next       (link_up_next),
    .seg_valid          (seg_valid),
    .seg_sop            (seg_sop),
    .seg_eop            (seg_eop),
    .seg_nullify        (seg_nullify),
    .seg_data           (seg_data),
    .tx_valid           (tx_valid),
    .tx_sop             (tx_sop),
    .tx_eop             (tx_eop),
    .tx_nullify         (tx_nullify),
    .tx_data            (tx_data),
    .tx_cred_p_hdr      (tx_cred_p_hdr),
    .tx_cred_p_data     (tx_cred_p_data),
    .tx_cred_np_hdr     (tx_cred_np_hdr),
    .tx_cred_cpl_hdr    (tx_cred_cpl_hdr),
    .tx_cred_cpl_data   (tx_cred_cpl_data),
    .host_cred_p_hdr    (host_cred_p_hdr),
    .host_cred_p_data   (host_cred_p_data),
    .host_cred_np_hdr   (host_cred_np_hdr),
    .host_cred_cpl_hdr  (host_cred_cpl_hdr),
    .host_cred_cpl_data (host_cred_cpl_data)
  );

endmodule
