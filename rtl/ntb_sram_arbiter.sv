// Two-port arbiter in front of a single-port SRAM macro.
module ntb_sram_arbiter #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pri_req,
  input  logic pri_we,
  input  logic [ADDR_BITS-1:0] pri_addr,
  input  logic [DATA_BITS-1:0] pri_wdata,
  input  logic sec_req,
  input  logic [ADDR_BITS-1:0] sec_addr,
  input  logic [DATA_BITS-1:0] sec_wdata,
  output logic sec_ack,
  output logic sec_starved,
  output logic ram_ce,
  output logic ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [DATA_BITS-1:0] ram_wdata
);

  localparam logic [4:0] STARVE_LIMIT = 5'd16;

  logic [4:0] wait_count;   // cycles the pending secondary write has lost

  // GRANT
  assign sec_ack = sec_req & ~pri_req;
  assign ram_ce = pri_req | sec_req;
  assign ram_we = pri_req ? pri_we : 1'b1;
  assign ram_addr = pri_req ? pri_addr : sec_addr;
  assign ram_wdata = pri_req ? pri_wdata : sec_wdata;

  // STARVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!sec_req || !pri_req) begin
      wait_count <= '0;
    end else if (!sec_starved) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign sec_starved = wait_count == STARVE_LIMIT;

  // CHECKS
  // The reset is unknown until its synchronizer has filled, and the checks wait for it to read 1.
  // The macro spoils its whole array on an unknown address or write enable
  ram_pins_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ram_ce !== 1'bx && (!ram_ce || ^{ram_we, ram_addr} !== 1'bx));

  // One request reaches the macro per cycle, and it is the winner's
  primary_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pri_req || (ram_ce && !sec_ack && ram_we === pri_we && ram_addr === pri_addr
                 && (!pri_we || ram_wdata === pri_wdata)));

  secondary_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !sec_ack || (ram_ce && !pri_req && ram_we && ram_addr === sec_addr && ram_wdata === sec_wdata));

  idle_macro: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pri_req || sec_req || (!ram_ce && !sec_ack));

  // The owner has four cycles to answer sec_starved with a free cycle
  bubble_given: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !($past(sec_starved, 3) && $past(sec_starved, 2) && $past(sec_starved))
    || !sec_starved || sec_ack || !sec_req);

endmodule
