// Register file with one clock gate per entry, so a word needs no load multiplexer.
module ntb_store #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic clk,
  input  logic test_enable,
  input  logic write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] word [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_word
    logic word_clk;

    ntb_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_index == INDEX_BITS'(e)),
      .test_enable(test_enable),
      .gclk(word_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge word_clk) begin
      value <= write_data;
    end

    assign word[e] = value;
  end

  assign read_data = word[read_index];

endmodule
