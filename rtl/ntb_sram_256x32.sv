// 256x32 SRAM macro behind a primary and a secondary port.
module ntb_sram_256x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic pri_req,
  input  logic pri_we,
  input  logic [7:0] pri_addr,
  input  logic [31:0] pri_wdata,
  input  logic sec_req,
  input  logic [7:0] sec_addr,
  input  logic [31:0] sec_wdata,
  output logic sec_ack,
  output logic sec_starved,
  output logic [31:0] rd_data
);

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;

  ntb_sram_arbiter #(
    .ADDR_BITS(8),
    .DATA_BITS(32)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .pri_req(pri_req),
    .pri_we(pri_we),
    .pri_addr(pri_addr),
    .pri_wdata(pri_wdata),
    .sec_req(sec_req),
    .sec_addr(sec_addr),
    .sec_wdata(sec_wdata),
    .sec_ack(sec_ack),
    .sec_starved(sec_starved),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata)
  );

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(rd_data)
  );

endmodule
