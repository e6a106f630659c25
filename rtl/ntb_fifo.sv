// First-word-fall-through queue. Wide queues keep their words behind clock gates and read the head through a
// multiplexer; narrow ones whose head feeds a grant can keep the head, and the entry behind it, in registers.
module ntb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REGISTERED_HEAD = 1'b0,
  parameter bit REGISTERED_NEXT = 1'b0,  // with REGISTERED_HEAD and DEPTH of 3 or more
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic [COUNT_BITS-1:0] count
);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  generate
    if (REGISTERED_HEAD && REGISTERED_NEXT) begin : g_next

      // Head and next entry in registers, the others in a small plain memory behind them.
      localparam int STORE = DEPTH - 2;
      localparam int STORE_BITS = (STORE > 1) ? $clog2(STORE) : 1;

      logic [WIDTH-1:0] memory [STORE];
      logic [STORE_BITS-1:0] read_pointer;
      logic [STORE_BITS-1:0] write_pointer;

      function automatic logic [STORE_BITS-1:0] store_next(input logic [STORE_BITS-1:0] pointer);
        if (pointer == STORE_BITS'(STORE - 1)) begin
          return '0;
        end
        return pointer + 1'b1;
      endfunction

      logic [COUNT_BITS-1:0] stored;
      logic take;
      logic move;
      logic push_head;
      logic push_next;
      logic refill;
      logic push_store;

      assign take = !head_valid || pop;
      assign move = !next_valid || take;
      assign push_head = push && take && !next_valid;
      assign refill = move && (stored != '0);
      assign push_next = push && !push_head && move && (stored == '0);
      assign push_store = push && !push_head && !push_next;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_valid <= 1'b0;
          next_valid <= 1'b0;
          read_pointer <= '0;
          write_pointer <= '0;
          stored <= '0;
        end else begin
          if (take) begin
            head_valid <= next_valid || push;
          end
          if (move) begin
            next_valid <= refill || push_next;
          end
          if (refill) begin
            read_pointer <= store_next(read_pointer);
          end
          if (push_store) begin
            write_pointer <= store_next(write_pointer);
          end
          stored <= stored + COUNT_BITS'(push_store) - COUNT_BITS'(refill);
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          head_data <= next_valid ? next_data : push_data;
        end
        if (refill) begin
          next_data <= memory[read_pointer];
        end else if (push_next) begin
          next_data <= push_data;
        end
        if (push_store) begin
          memory[write_pointer] <= push_data;
        end
      end

      assign count = COUNT_BITS'(head_valid) + COUNT_BITS'(next_valid) + stored;

    end else if (REGISTERED_HEAD) begin : g_head

      // The head register is the first entry, and the others wait in a small plain memory behind it.
      localparam int STORE = DEPTH - 1;
      localparam int STORE_BITS = (STORE > 1) ? $clog2(STORE) : 1;

      logic [WIDTH-1:0] memory [STORE];
      logic [STORE_BITS-1:0] read_pointer;
      logic [STORE_BITS-1:0] write_pointer;

      function automatic logic [STORE_BITS-1:0] store_next(input logic [STORE_BITS-1:0] pointer);
        if (pointer == STORE_BITS'(STORE - 1)) begin
          return '0;
        end
        return pointer + 1'b1;
      endfunction
      logic [COUNT_BITS-1:0] stored;
      logic take;
      logic refill;
      logic push_store;

      assign take = !head_valid || pop;
      assign refill = take && (stored != '0);
      assign push_store = push && !(take && (stored == '0));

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
            read_pointer <= store_next(read_pointer);
          end
          if (push_store) begin
            write_pointer <= store_next(write_pointer);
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

      assign count = COUNT_BITS'(head_valid) + stored;
      assign next_valid = 1'b0;
      assign next_data = '0;

    end else begin : g_store

      logic [POINTER_BITS-1:0] read_pointer;
      logic [POINTER_BITS-1:0] write_pointer;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_pointer <= '0;
          write_pointer <= '0;
          count <= '0;
          head_valid <= 1'b0;
        end else begin
          if (pop) begin
            read_pointer <= advance(read_pointer);
          end
          if (push) begin
            write_pointer <= advance(write_pointer);
          end
          count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
          head_valid <= (count + COUNT_BITS'(push) - COUNT_BITS'(pop)) != '0;
        end
      end

      ntb_store #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_store (
        .clk(clk),
        .test_enable(test_enable),
        .write(push),
        .write_index(write_pointer),
        .write_data(push_data),
        .read_index(read_pointer),
        .read_data(head_data)
      );

      assign next_valid = 1'b0;
      assign next_data = '0;

    end
  endgenerate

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
