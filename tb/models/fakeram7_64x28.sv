// Simulation model of the fakeram7_64x28 macro, with a plain write.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [27:0] mem [64];

  // A read returns the word held before this edge, also when the same edge
  // writes it. An unknown address or write enable with ce_in high spoils the
  // whole array, and rd_out is unknown after a cycle with ce_in low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int entry = 0; entry < 64; entry++) begin
          mem[entry] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
