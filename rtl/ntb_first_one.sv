// Lowest set bit of a wide vector, found in groups of 16.
module ntb_first_one #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int GROUPS = (WIDTH + 15) / 16,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  logic [GROUPS*16-1:0] padded;
  logic [GROUPS-1:0] group_any;
  logic [GROUP_BITS-1:0] group;
  logic [15:0] group_bits;
  logic [3:0] member;

  assign padded = {{(GROUPS * 16 - WIDTH){1'b0}}, bits};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = padded[16 * g +: 16] != '0;
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = GROUP_BITS'(g);
      end
    end
    group_bits = padded[16 * group +: 16];
    member = '0;
    for (int m = 15; m >= 0; m--) begin
      if (group_bits[m]) begin
        member = 4'(m);
      end
    end
  end

  assign found = group_any != '0;
  assign index = INDEX_BITS'({group, member});

endmodule
