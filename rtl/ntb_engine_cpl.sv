// Queue of completions that the engine itself sends on the fabric.
module ntb_engine_cpl
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] eng_rid,

  // unsupported requests from ingress translation, room reserved before dispatch
  input  logic urgent_push,
  input  logic [15:0] urgent_rid,
  input  logic [9:0] urgent_tag,
  input  logic [3:0] reserved,
  output logic [3:0] free,

  // other requesters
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

  localparam int DEPTH = 8;

  logic [3:0] count;
  logic [1:0] pointer;
  logic [1:0] pick;
  logic pick_valid;
  logic accept_other;
  logic push;
  logic [28:0] push_data;
  logic [28:0] head;

  assign free = 4'(DEPTH) - count;

  // Other requesters leave room for whatever translation has in flight plus one dispatch this cycle.
  assign accept_other = !urgent_push && (count + reserved + 4'd2 <= 4'(DEPTH));

  always_comb begin
    pick = pointer;
    pick_valid = request_valid != '0;
    for (int k = 3; k >= 0; k--) begin
      if (request_valid[2'(pointer + 2'(k))]) begin
        pick = 2'(pointer + 2'(k));
      end
    end
    request_ready = '0;
    if (accept_other && pick_valid) begin
      request_ready[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (accept_other && pick_valid) begin
      pointer <= pick + 2'd1;
    end
  end

  assign push = urgent_push || (accept_other && pick_valid);
  assign push_data = urgent_push ? {STATUS_UR, urgent_tag, urgent_rid}
                                 : {request_status[pick], request_tag[pick], request_rid[pick]};

  ntb_fifo #(.WIDTH(29), .DEPTH(DEPTH)) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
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
