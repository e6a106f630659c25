// Queue whose entries keep their ingress ordering state current every cycle.
module ntb_order_queue
  import ntb_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  progress_t progress,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  order_t push_order,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output order_t head_order,
  output logic [COUNT_BITS-1:0] count
);

  // The payload waits in a plain queue. Only the ordering state shifts, because every entry must follow the
  // posted progress each cycle.
  order_t order [DEPTH];
  logic [COUNT_BITS-1:0] write_slot;

  ntb_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_data (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .count(count)
  );

  assign write_slot = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pop && e < DEPTH - 1) begin
        order[e] <= order_update(order[e + 1], progress);
      end else begin
        order[e] <= order_update(order[e], progress);
      end
      if (push && write_slot == COUNT_BITS'(e)) begin
        order[e] <= order_update(push_order, progress);
      end
    end
  end

  assign head_order = order[0];

endmodule
