// Host receive port: link-up and credit return.
module ntb_host_rx #(
  parameter int P_HDR_CREDITS = 2,
  parameter int P_DATA_CREDITS = 8,
  parameter int NP_HDR_CREDITS = 2,
  parameter int CPL_HDR_CREDITS = 2,
  parameter int CPL_DATA_CREDITS = 8
) (
  input  logic            clk_host,
  input  logic            rst_host_hn,
  input  logic            rst_core_hn,

  // CREDIT RETURN PORT
  output logic [1:0]      rx_cred_p_hdr,
  output logic [1:0]      rx_cred_p_data,
  output logic [1:0]      rx_cred_np_hdr,
  output logic [1:0]      rx_cred_cpl_hdr,
  output logic [1:0]      rx_cred_cpl_data,

  // CORE STATE, clk_core
  input  logic            core_up,
  input  logic            frozen,

  output logic            link_up,
  output logic            link_up_next,   // D input of link_up

  // CREDITS FREED BY THE GEARBOX
  input  logic [4:0][1:0] freed
);

  // Credit types in the order p_hdr, p_data, np_hdr, cpl_hdr, cpl_data.
  localparam int TYPES = 5;
  localparam logic [TYPES-1:0][3:0] TYPE_INIT = {4'(CPL_DATA_CREDITS), 4'(CPL_HDR_CREDITS), 4'(NP_HDR_CREDITS),
                                                 4'(P_DATA_CREDITS), 4'(P_HDR_CREDITS)};

  // LINK-UP
  logic core_up_host;
  logic frozen_host;

  always_ff @(posedge clk_host) begin
    core_up_host <= core_up;
    frozen_host <= frozen;
  end

  assign link_up_next = rst_host_hn & rst_core_hn & core_up_host;

  always_ff @(posedge clk_host) begin
    link_up <= link_up_next;
  end

  // CREDIT RETURN
  // Credits owed to the host start at the granted amount while the link is
  // down and are paid at most two per type and host cycle.
  logic [TYPES-1:0][3:0] owed;
  logic [TYPES-1:0][3:0] owed_now;
  logic [TYPES-1:0][1:0] grant;
  logic [TYPES-1:0][1:0] rx_cred;
  logic                  paying;

  assign paying = link_up_next & !frozen_host;

  for (genvar t = 0; t < TYPES; t++) begin : g_type
    assign owed_now[t] = owed[t] + {2'b00, freed[t]};

    always_comb begin
      if (!paying) begin
        grant[t] = 2'd0;
      end else if (owed_now[t] > 4'd1) begin
        grant[t] = 2'd2;
      end else begin
        grant[t] = owed_now[t][1:0];
      end
    end

    always_ff @(posedge clk_host) begin
      if (!link_up_next) begin
        owed[t] <= TYPE_INIT[t];
      end else begin
        owed[t] <= owed_now[t] - {2'b00, grant[t]};
      end
      rx_cred[t] <= grant[t];
    end

    a_owed_within_grant: assert property (@(posedge clk_host) disable iff (link_up_next !== 1'b1)
      owed_now[t] <= TYPE_INIT[t]);
  end

  assign rx_cred_p_hdr = rx_cred[0];
  assign rx_cred_p_data = rx_cred[1];
  assign rx_cred_np_hdr = rx_cred[2];
  assign rx_cred_cpl_hdr = rx_cred[3];
  assign rx_cred_cpl_data = rx_cred[4];

  a_no_credit_while_down: assert property (@(posedge clk_host)
    (link_up === 1'b0) -> (rx_cred == '0));

endmodule
