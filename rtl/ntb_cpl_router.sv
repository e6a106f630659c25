// Completion lookup: reads the tracker entry of each completion header in arrival order.
module ntb_cpl_router
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // completion headers waiting in fabric receive
  input  logic lookup_want,
  input  logic [CPL_INDEX_BITS-1:0] lookup_index,
  input  logic [9:0] lookup_tag,
  output logic lookup_issue,

  // tracker
  input  logic [1:0] write_busy,
  output logic tracker_valid,
  output logic [8:0] tracker_tag,
  input  logic [63:0] tracker_data,
  input  logic tracker_live,
  input  logic tracker_side,
  input  logic tracker_drop,
  output logic avoid_valid,
  output logic avoid_bank,

  // entry written back beside the header
  output logic result_valid,
  output logic [CPL_INDEX_BITS-1:0] result_index,
  output cpl_result_t result
);

  logic tracked;

  assign tracked = lookup_tag < 10'(FABRIC_TAGS - FLUSH_TAGS);
  // Tags the tracker does not hold are read all the same, and their result is not live.
  assign lookup_issue = lookup_want && !write_busy[lookup_tag[0]];
  assign tracker_valid = lookup_issue;
  assign tracker_tag = lookup_tag[8:0];
  assign avoid_valid = lookup_want && tracked;
  assign avoid_bank = lookup_tag[0];

  // TRACKER READ
  // The macro data is written straight into the completion's result word, which is a register.
  logic read_tracked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= lookup_index;
    read_tracked <= tracked;
  end

  assign result.live = read_tracked && tracker_live;
  assign result.drop = tracker_drop;
  assign result.side = tracker_side;
  assign result.flush = tracker_data[30];
  assign result.dest = tracker_data[29:26];
  assign result.seq = tracker_data[46:31];
  assign result.data_seq = tracker_data[62:47];
  assign result.rid = tracker_data[15:0];
  assign result.tag = tracker_data[25:16];

endmodule
