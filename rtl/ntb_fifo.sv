// Small first-word-fall-through queue whose head comes straight from a register.
module ntb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;

  logic take;
  logic [COUNT_BITS-1:0] store_count;

  assign take = !head_valid || pop;

  generate
    if (STORE == 0) begin : g_head_only

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_valid <= 1'b0;
        end else if (take) begin
          head_valid <= push;
        end
      end

      always_ff @(posedge clk) begin
        if (take && push) begin
          head_data <= push_data;
        end
      end

      assign store_count = '0;

    end else begin : g_store

      logic [WIDTH-1:0] memory [STORE];
      logic [POINTER_BITS-1:0] read_pointer;
      logic [POINTER_BITS-1:0] write_pointer;
      logic [COUNT_BITS-1:0] stored;
      logic refill;
      logic push_store;

      assign refill = take && (stored != '0);
      assign push_store = push && !(take && (stored == '0));
      assign store_count = stored;

      function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(STORE - 1)) begin
          return '0;
        end
        return pointer + 1'b1;
      endfunction

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_valid <= 1'b0;
          read_pointer <= '0;
          write_pointer <= '0;
          stored <= '0;
        end else begin
          if (take) begin
            head_valid <= refill || push;
          end
          if (refill) begin
            read_pointer <= advance(read_pointer);
          end
          if (push_store) begin
            write_pointer <= advance(write_pointer);
          end
          stored <= stored + COUNT_BITS'(push_store) - COUNT_BITS'(refill);
        end
      end

      always_ff @(posedge clk) begin
        if (refill) begin
          head_data <= memory[read_pointer];
        end else if (take && push) begin
          head_data <= push_data;
        end
        if (push_store) begin
          memory[write_pointer] <= push_data;
        end
      end

    end
  endgenerate

  assign count = COUNT_BITS'(head_valid) + store_count;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("ntb_fifo: push into a full queue");
      assert (!(pop && !head_valid))
        else $error("ntb_fifo: pop from an empty queue");
    end
  end

endmodule
