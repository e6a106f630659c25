// Completion router: tracker lookup, requester restore, delivery to a side and read retirement.
module ntb_cpl_router
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  progress_t progress,
  input  logic [1:0] side_down,

  // completion queues of fabric receive
  input  logic header_valid,
  input  logic [HDR_BITS-1:0] header,
  input  logic header_single,
  input  order_t header_order,
  output logic header_pop,
  input  logic data_valid,
  input  logic [BEAT_BITS-1:0] data,
  input  logic data_eop,
  input  logic data_nullify,
  output logic data_pop,

  // tracker
  input  logic [1:0] write_busy,
  output logic lookup_valid,
  output logic [8:0] lookup_tag,
  input  logic [63:0] lookup_data,
  input  logic lookup_live,
  input  logic lookup_side,
  input  logic lookup_drop,
  output logic release_valid,
  output logic [8:0] release_tag,
  output logic avoid_valid,
  output logic avoid_bank,

  // retirement of logged writes
  output logic cover_valid,
  output logic [3:0] cover_dest,
  output logic [SEQ_BITS-1:0] cover_seq,
  output logic [SEQ_BITS-1:0] cover_data,

  // towards the host output units
  input  logic [1:0][3:0] cpl_count,
  output logic [1:0] cpl_push,
  output logic cpl_sop,
  output logic cpl_eop,
  output logic cpl_nullify,
  output logic [BEAT_BITS-1:0] cpl_data,
  output order_t cpl_order,

  output logic drop
);

  localparam int RESOLVED_DEPTH = 4;
  localparam int CPL_DEPTH = 8;

  // ISSUE
  logic [9:0] head_tag;
  logic head_tracked;
  logic issue;
  logic [2:0] resolved_count;
  logic l1_valid;
  logic l2_valid;

  assign head_tag = header[H_TAG_LSB +: 10];
  assign head_tracked = head_tag < 10'(FABRIC_TAGS - FLUSH_TAGS);
  assign issue = header_valid && !(head_tracked && write_busy[head_tag[0]])
                 && (3'(resolved_count) + 3'(l1_valid) + 3'(l2_valid) < 3'(RESOLVED_DEPTH));
  assign header_pop = issue;
  assign lookup_valid = issue && head_tracked;
  assign lookup_tag = head_tag[8:0];
  assign avoid_valid = header_valid && head_tracked;
  assign avoid_bank = head_tag[0];

  // L1: TRACKER READ
  logic [HDR_BITS-1:0] l1_header;
  logic l1_single;
  logic l1_tracked;
  order_t l1_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    l1_header <= header;
    l1_single <= header_single;
    l1_tracked <= head_tracked;
    l1_order <= order_update(header_order, progress);
  end

  // L2: ENTRY REGISTERED
  logic [HDR_BITS-1:0] l2_header;
  logic l2_single;
  order_t l2_order;
  logic [63:0] l2_entry;
  logic l2_live;
  logic l2_side;
  logic l2_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_header <= l1_header;
    l2_single <= l1_single;
    l2_order <= order_update(l1_order, progress);
    l2_entry <= lookup_data;
    l2_live <= l1_tracked && lookup_live;
    l2_side <= lookup_side;
    l2_drop <= lookup_drop;
  end

  // RESOLVED QUEUE
  logic [2:0] l2_type;
  logic l2_final;
  logic [HDR_BITS-1:0] restored;

  typedef struct packed {
    logic single;
    logic live;
    logic deliver;
    logic side;
    logic final_completion;
    logic covers;
    logic [3:0] dest;
    logic [SEQ_BITS-1:0] seq;
    logic [SEQ_BITS-1:0] data_seq;
    logic [8:0] tag;
    logic [HDR_BITS-1:0] header;
  } resolved_t;

  resolved_t l2_resolved;
  resolved_t head;
  logic head_valid;
  order_t head_order;
  logic resolved_pop;

  assign l2_type = l2_header[H_TYPE_LSB +: 3];
  assign l2_final = l2_type == TYPE_CPL
                    || (l2_header[H_BYTE_COUNT_LSB +: 12] <= {3'b0, l2_header[H_LEN_LSB +: 7], 2'b00});

  always_comb begin
    restored = l2_header;
    restored[H_RID_LSB +: 16] = l2_entry[15:0];
    restored[H_TAG_LSB +: 10] = l2_entry[25:16];

    l2_resolved.single = l2_single;
    l2_resolved.live = l2_live;
    l2_resolved.deliver = l2_live && !l2_drop;
    l2_resolved.side = l2_side;
    l2_resolved.final_completion = l2_final;
    l2_resolved.covers = l2_live && !l2_drop && l2_entry[30] && l2_header[H_STATUS_LSB +: 3] == STATUS_SC;
    l2_resolved.dest = l2_entry[29:26];
    l2_resolved.seq = l2_entry[46:31];
    l2_resolved.data_seq = l2_entry[62:47];
    l2_resolved.tag = l2_header[H_TAG_LSB +: 9];
    l2_resolved.header = restored;
  end

  ntb_order_queue #(.WIDTH($bits(resolved_t)), .DEPTH(RESOLVED_DEPTH)) u_resolved (
    .clk(clk),
    .rst_n(rst_n),
    .progress(progress),
    .push(l2_valid),
    .push_data(l2_resolved),
    .push_order(l2_order),
    .pop(resolved_pop),
    .head_valid(head_valid),
    .head_data(head),
    .head_order(head_order),
    .count(resolved_count)
  );

  // STREAM TO A SIDE
  // The header beat goes first, then the payload beats from the data queue. A completion that cannot be
  // delivered is read out and discarded at the same rate.
  logic streaming;
  logic deliver;
  logic room;
  logic header_step;
  logic data_step;
  logic finish;
  logic finish_nullify;

  assign deliver = head.deliver && !side_down[head.side];
  assign room = cpl_count[head.side] < 4'(CPL_DEPTH);
  assign header_step = !streaming && head_valid && (!deliver || room);
  assign data_step = streaming && head_valid && data_valid && (!deliver || room);
  assign resolved_pop = (header_step && head.single) || (data_step && data_eop);
  assign data_pop = data_step;
  assign finish = resolved_pop;
  assign finish_nullify = data_step && data_nullify;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (header_step && !head.single) begin
      streaming <= 1'b1;
    end else if (data_step && data_eop) begin
      streaming <= 1'b0;
    end
  end

  always_comb begin
    cpl_push = '0;
    if ((header_step || data_step) && deliver) begin
      cpl_push[head.side] = 1'b1;
    end
  end

  assign cpl_sop = header_step;
  assign cpl_eop = header_step ? head.single : data_eop;
  assign cpl_nullify = data_step && data_nullify;
  assign cpl_data = header_step ? {128'b0, head.header} : data;
  assign cpl_order = head_order;

  // FINAL COMPLETION
  assign release_valid = finish && !finish_nullify && head.live && head.final_completion;
  assign release_tag = head.tag;
  assign cover_valid = finish && !finish_nullify && head.covers && head.final_completion;
  assign cover_dest = head.dest;
  assign cover_seq = head.seq;
  assign cover_data = head.data_seq;
  assign drop = finish && !finish_nullify && !deliver;

endmodule
