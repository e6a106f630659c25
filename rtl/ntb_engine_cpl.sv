// Queue of completions that the engine itself sends on the fabric.
module ntb_engine_cpl
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [15:0] eng_rid,

  // requesters
  input  logic [3:0] request_valid,
  input  logic [3:0][15:0] request_rid,
  input  logic [3:0][9:0] request_tag,
  input  logic [3:0][2:0] request_status,
  output logic [3:0] request_ready,

  // merge source
  output logic cpl_valid,
  output logic [HDR_BITS-1:0] cpl_header,
  input  logic cpl_pop
);

  localparam int DEPTH = 2;

  logic [1:0] count;
  logic [1:0] pointer;
  logic [1:0] pick;
  logic pick_valid;
  logic accept;
  logic [28:0] head;

  assign accept = count < 2'(DEPTH);

  always_comb begin
    pick = pointer;
    pick_valid = request_valid != '0;
    for (int k = 3; k >= 0; k--) begin
      if (request_valid[2'(pointer + 2'(k))]) begin
        pick = 2'(pointer + 2'(k));
      end
    end
    request_ready = '0;
    if (accept && pick_valid) begin
      request_ready[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (accept && pick_valid) begin
      pointer <= pick + 2'd1;
    end
  end

  ntb_fifo #(.WIDTH(29), .DEPTH(DEPTH)) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(accept && pick_valid),
    .push_data({request_status[pick], request_tag[pick], request_rid[pick]}),
    .pop(cpl_pop),
    .head_valid(cpl_valid),
    .head_data(head),
    .count(count)
  );

  always_comb begin
    cpl_header = '0;
    cpl_header[H_TYPE_LSB +: 3] = TYPE_CPL;
    cpl_header[H_RID_LSB +: 16] = head[15:0];
    cpl_header[H_TAG_LSB +: 10] = head[25:16];
    cpl_header[H_STATUS_LSB +: 3] = head[28:26];
    cpl_header[H_CID_LSB +: 16] = eng_rid;
  end

endmodule
