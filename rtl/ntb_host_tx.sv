// Host transmit register and running totals of the credits that the host returns.
module ntb_host_tx (
  input  logic         clk_host,
  input  logic         link_up,
  input  logic         link_up_next,

  // PACKED SEGMENTS
  input  logic [1:0]   seg_valid,
  input  logic [1:0]   seg_sop,
  input  logic [1:0]   seg_eop,
  input  logic [1:0]   seg_nullify,
  input  logic [511:0] seg_data,

  // TRANSMIT PORT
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

  // CREDIT TOTALS, clk_host
  output logic [7:0]   host_cred_p_hdr,
  output logic [7:0]   host_cred_p_data,
  output logic [7:0]   host_cred_np_hdr,
  output logic [7:0]   host_cred_cpl_hdr,
  output logic [7:0]   host_cred_cpl_data
);

  // TRANSMIT REGISTER
  // Gated with the next link-up value so that no beat leaves in the first
  // cycle of a link-down. The data is held as its complement, because the
  // library's flops have an inverted output only and the port then needs no
  // inverter.
  logic [511:0] tx_data_n;

  always_ff @(posedge clk_host) begin
    tx_valid <= seg_valid & {2{link_up_next}};
    tx_sop <= seg_sop;
    tx_eop <= seg_eop;
    tx_nullify <= seg_nullify;
    tx_data_n <= ~seg_data;
  end

  assign tx_data = ~tx_data_n;

  // CREDIT TOTALS
  localparam int TYPES = 5;

  logic [TYPES-1:0][1:0] returned;
  logic [TYPES-1:0][7:0] total;

  assign returned = {tx_cred_cpl_data, tx_cred_cpl_hdr, tx_cred_np_hdr, tx_cred_p_data, tx_cred_p_hdr};

  for (genvar t = 0; t < TYPES; t++) begin : g_type
    always_ff @(posedge clk_host) begin
      if (!link_up_next) begin
        total[t] <= '0;
      end else begin
        total[t] <= total[t] + {6'd0, returned[t]};
      end
    end
  end

  assign host_cred_p_hdr = total[0];
  assign host_cred_p_data = total[1];
  assign host_cred_np_hdr = total[2];
  assign host_cred_cpl_hdr = total[3];
  assign host_cred_cpl_data = total[4];

  a_no_beat_while_down: assert property (@(posedge clk_host)
    (link_up === 1'b0) -> (tx_valid == 2'b00));

  a_segments_in_order: assert property (@(posedge clk_host)
    (tx_valid[1] === 1'b1) -> tx_valid[0]);

endmodule
