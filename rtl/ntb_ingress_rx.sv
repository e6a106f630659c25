// Fabric receive: queues per credit class sized to the credits, arrival stamps and credit return.
module ntb_ingress_rx
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic link_up,
  input  logic quiet,
  input  logic [1:0] side_down,

  // fabric receive
  input  logic fab_rx_valid,
  input  logic fab_rx_sop,
  input  logic fab_rx_eop,
  input  logic fab_rx_nullify,
  input  logic [BEAT_BITS-1:0] fab_rx_data,
  output logic fab_rx_cred_p_hdr,
  output logic fab_rx_cred_p_data,
  output logic fab_rx_cred_np_hdr,
  output logic fab_rx_cred_cpl_hdr,
  output logic fab_rx_cred_cpl_data,
  output logic fab_rx_cred_fl_hdr,

  // new request headers to translation
  output logic xlate_valid,
  output logic [1:0] xlate_class,
  output logic [1:0] xlate_index,
  output logic xlate_message,
  output logic [63:0] xlate_address,

  // translation results
  input  logic result_valid,
  input  logic [1:0] result_class,
  input  logic [1:0] result_index,
  input  logic [IN_RESULT_BITS-1:0] result,

  // completion headers to the tracker lookup
  output logic lookup_want,
  output logic [CPL_INDEX_BITS-1:0] lookup_index,
  output logic [9:0] lookup_tag,
  input  logic lookup_issue,
  input  logic cpl_result_valid,
  input  logic [CPL_INDEX_BITS-1:0] cpl_result_index,
  input  logic [CPL_RESULT_BITS-1:0] cpl_result,

  // posted head
  output logic p_valid,
  output p_head_t p_head,
  input  logic p_pop,
  output logic p_data_valid,
  output logic [BEAT_BITS-1:0] p_data,
  output logic p_data_eop,
  output logic p_data_nullify,
  input  logic p_data_pop,

  // non-posted head
  output logic np_valid,
  output np_head_t np_head,
  input  logic np_pop,

  // zero-length read head
  output logic fl_valid,
  output fl_head_t fl_head,
  input  logic fl_pop,

  // completion head
  output logic cpl_valid,
  output cpl_head_t cpl_head,
  input  logic cpl_pop,
  output logic cpl_data_valid,
  output logic [BEAT_BITS-1:0] cpl_data,
  output logic cpl_data_eop,
  output logic cpl_data_nullify,
  input  logic cpl_data_pop,

  // completions of engine flush reads
  input  logic [FLUSH_SLOTS-1:0] flush_tag_open,
  output logic flush_done_valid,
  output logic [FLUSH_SLOT_BITS-1:0] flush_done_index,
  output logic flush_done_ok,

  output logic drop
);

  // RECEIVE REGISTER
  logic r_valid;
  logic r_sop;
  logic r_eop;
  logic r_nullify;
  logic [BEAT_BITS-1:0] r_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= fab_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_sop <= fab_rx_sop;
    r_eop <= fab_rx_eop;
    r_nullify <= fab_rx_nullify;
    r_data <= fab_rx_data;
  end

  // CLASSIFY
  typedef enum logic [2:0] {
    KIND_P,
    KIND_NP,
    KIND_CPL,
    KIND_FL,
    KIND_FLUSH_CPL,
    KIND_DISCARD_P,
    KIND_DISCARD_CPL
  } kind_t;

  logic [2:0] r_type;
  logic [6:0] r_len;
  logic [9:0] r_tag;
  kind_t header_kind;
  kind_t open_kind;
  logic open_tlp;
  logic [3:0] open_beats;
  logic [3:0] open_expected;
  logic [HDR_BITS-1:0] open_header;

  assign r_type = r_data[H_TYPE_LSB +: 3];
  assign r_len = r_data[H_LEN_LSB +: 7];
  assign r_tag = r_data[H_TAG_LSB +: 10];

  always_comb begin
    case (r_type)
      TYPE_MWR, TYPE_VDM: header_kind = KIND_P;
      TYPE_MRD: header_kind = (r_len == 7'd0) ? KIND_FL : KIND_NP;
      TYPE_CPL, TYPE_CPLD: begin
        if (quiet) begin
          header_kind = KIND_DISCARD_CPL;
        end else if (r_tag >= 10'(FLUSH_TAG_BASE) && r_tag < 10'(FLUSH_TAG_BASE + FLUSH_SLOTS)) begin
          header_kind = flush_tag_open[r_tag[FLUSH_SLOT_BITS-1:0]] ? KIND_FLUSH_CPL : KIND_DISCARD_CPL;
        end else begin
          header_kind = KIND_CPL;
        end
      end
      default: header_kind = KIND_DISCARD_P;
    endcase
  end

  // Single-beat TLPs that are nullified never enter a queue. Payload beats beyond the length are discarded
  // so that a wrong length cannot overrun the data queues; the last one that fits ends the TLP.
  logic arrive_header;
  logic arrive_beat;
  logic beat_fits;
  logic beat_last;

  assign arrive_header = r_valid && r_sop && !(r_eop && r_nullify);
  assign beat_fits = open_beats < open_expected;
  assign beat_last = r_eop || (open_beats + 4'd1 == open_expected);
  assign arrive_beat = r_valid && !r_sop && open_tlp && beat_fits;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      open_tlp <= 1'b0;
      open_kind <= KIND_P;
      open_beats <= '0;
      open_expected <= '0;
    end else if (r_valid) begin
      if (r_sop) begin
        open_tlp <= !r_eop;
        open_kind <= header_kind;
        open_beats <= '0;
        open_expected <= data_beats(r_len);
      end else if (open_tlp) begin
        open_tlp <= !r_eop;
        if (beat_fits) begin
          open_beats <= open_beats + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && r_sop) begin
      open_header <= r_data[127:0];
    end
  end

  // PUSHES
  logic p_push;
  logic p_data_push;
  logic np_push;
  logic fl_push;
  logic cpl_push;
  logic cpl_data_push;

  assign p_push = arrive_header && header_kind == KIND_P;
  assign p_data_push = arrive_beat && open_kind == KIND_P;
  assign np_push = arrive_header && header_kind == KIND_NP && r_eop;
  assign fl_push = arrive_header && header_kind == KIND_FL && r_eop;
  assign cpl_push = arrive_header && header_kind == KIND_CPL;
  assign cpl_data_push = arrive_beat && open_kind == KIND_CPL;

  // ARRIVAL STAMPS
  // Every posted header counts on arrival and again when its last beat leaves. A request or completion
  // keeps the arrival count seen when it came in and may leave once as many posted TLPs have left. Its flag
  // is judged from the count of the previous cycle and then held, so it is never early and cannot fall again
  // when the counts wrap.
  logic [STAMP_BITS-1:0] p_arrived;
  logic [STAMP_BITS-1:0] p_departed;
  logic p_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      p_arrived <= '0;
      p_departed <= '0;
    end else begin
      if (p_push) begin
        p_arrived <= p_arrived + 1'b1;
      end
      if (p_leaves) begin
        p_departed <= p_departed + 1'b1;
      end
    end
  end

  // POSTED HEADERS
  localparam int P_HEADERS = FABRIC_P_HDR_CREDITS;
  localparam int P_INDEX_BITS = $clog2(P_HEADERS);

  function automatic logic [P_INDEX_BITS-1:0] p_next(input logic [P_INDEX_BITS-1:0] pointer);
    return (pointer == P_INDEX_BITS'(P_HEADERS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [P_INDEX_BITS-1:0] p_write_pointer;
  logic [P_INDEX_BITS-1:0] p_read_pointer;
  logic [P_HEADERS-1:0] p_present;
  logic [P_HEADERS-1:0] p_done;
  logic [P_RAW_BITS-1:0] p_raw;
  logic [IN_RESULT_BITS-1:0] p_result;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      p_write_pointer <= '0;
      p_read_pointer <= '0;
      p_present <= '0;
      p_done <= '0;
    end else begin
      if (p_push) begin
        p_write_pointer <= p_next(p_write_pointer);
        p_present[p_write_pointer] <= 1'b1;
        p_done[p_write_pointer] <= 1'b0;
      end
      if (result_valid && result_class == CLASS_P) begin
        p_done[result_index[P_INDEX_BITS-1:0]] <= 1'b1;
      end
      if (p_pop) begin
        p_read_pointer <= p_next(p_read_pointer);
        p_present[p_read_pointer] <= 1'b0;
      end
    end
  end

  ntb_store #(.WIDTH(P_RAW_BITS), .DEPTH(P_HEADERS)) u_p_raw (
    .clk(clk),
    .test_enable(test_enable),
    .write(p_push),
    .write_index(p_write_pointer),
    .write_data({r_eop, r_data[H_TYPE_LSB + 2], data_beats(r_len), r_data[H_RID_LSB +: 16], r_data[H_LEN_LSB +: 7],
                 r_data[H_TAG_LSB +: 10], r_data[H_FIRST_BE_LSB +: 8], r_data[H_ADDR_LSB +: 32]}),
    .read_index(p_read_pointer),
    .read_data(p_raw)
  );

  ntb_store #(.WIDTH(IN_RESULT_BITS), .DEPTH(P_HEADERS)) u_p_result (
    .clk(clk),
    .test_enable(test_enable),
    .write(result_valid && result_class == CLASS_P),
    .write_index(result_index[P_INDEX_BITS-1:0]),
    .write_data(result),
    .read_index(p_read_pointer),
    .read_data(p_result)
  );

  assign p_valid = p_present[p_read_pointer] && p_done[p_read_pointer];
  assign {p_head.single, p_head.message, p_head.beats, p_head.rid, p_head.len, p_head.tag, p_head.be, p_head.low} = p_raw;
  assign p_head.result = p_result;

  ntb_fifo #(.WIDTH(BEAT_BITS + 2), .DEPTH(FABRIC_P_DATA_CREDITS)) u_p_data (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .test_enable(test_enable),
    .push(p_data_push),
    .push_data({beat_last, r_eop && r_nullify, r_data}),
    .pop(p_data_pop),
    .head_valid(p_data_valid),
    .head_data({p_data_eop, p_data_nullify, p_data}),
    .count()
  );

  assign p_leaves = (p_pop && p_head.single) || (p_data_pop && p_data_eop);

  // NON-POSTED HEADERS
  logic np_write_pointer;
  logic np_read_pointer;
  logic [1:0] np_present;
  logic [1:0] np_done;
  logic [NP_RAW_BITS-1:0] np_raw;
  logic [IN_RESULT_BITS-1:0] np_result;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      np_write_pointer <= 1'b0;
      np_read_pointer <= 1'b0;
      np_present <= '0;
      np_done <= '0;
    end else begin
      if (np_push) begin
        np_write_pointer <= !np_write_pointer;
        np_present[np_write_pointer] <= 1'b1;
        np_done[np_write_pointer] <= 1'b0;
      end
      if (result_valid && result_class == CLASS_NP) begin
        np_done[result_index[0]] <= 1'b1;
      end
      if (np_pop) begin
        np_read_pointer <= !np_read_pointer;
        np_present[np_read_pointer] <= 1'b0;
      end
    end
  end

  ntb_store #(.WIDTH(NP_RAW_BITS), .DEPTH(2)) u_np_raw (
    .clk(clk),
    .test_enable(test_enable),
    .write(np_push),
    .write_index(np_write_pointer),
    .write_data({r_data[H_RID_LSB +: 16], r_data[H_LEN_LSB +: 7], r_data[H_TAG_LSB +: 10],
                 r_data[H_FIRST_BE_LSB +: 8]}),
    .read_index(np_read_pointer),
    .read_data(np_raw)
  );

  ntb_store #(.WIDTH(IN_RESULT_BITS), .DEPTH(2)) u_np_result (
    .clk(clk),
    .test_enable(test_enable),
    .write(result_valid && result_class == CLASS_NP),
    .write_index(result_index[0]),
    .write_data(result),
    .read_index(np_read_pointer),
    .read_data(np_result)
  );

  logic [1:0] np_ordered;
  logic [STAMP_BITS-1:0] np_stamp [2];

  for (genvar e = 0; e < 2; e++) begin : g_np_order
    always_ff @(posedge clk) begin
      if (np_push && np_write_pointer == 1'(e)) begin
        np_stamp[e] <= p_arrived;
        np_ordered[e] <= 1'b0;
      end else if (stamp_reached(p_departed, np_stamp[e])) begin
        np_ordered[e] <= 1'b1;
      end
    end
  end

  assign np_valid = np_present[np_read_pointer] && np_done[np_read_pointer];
  assign {np_head.rid, np_head.len, np_head.tag, np_head.be} = np_raw;
  assign np_head.result = np_result;
  assign np_head.ordered = np_ordered[np_read_pointer];

  // ZERO-LENGTH READS
  logic [1:0] fl_write_pointer;
  logic [1:0] fl_read_pointer;
  logic [3:0] fl_present;
  logic [3:0] fl_done;
  logic [FL_RAW_BITS-1:0] fl_raw;
  logic [1:0] fl_result;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      fl_write_pointer <= '0;
      fl_read_pointer <= '0;
      fl_present <= '0;
      fl_done <= '0;
    end else begin
      if (fl_push) begin
        fl_write_pointer <= fl_write_pointer + 2'd1;
        fl_present[fl_write_pointer] <= 1'b1;
        fl_done[fl_write_pointer] <= 1'b0;
      end
      if (result_valid && result_class == CLASS_FL) begin
        fl_done[result_index] <= 1'b1;
      end
      if (fl_pop) begin
        fl_read_pointer <= fl_read_pointer + 2'd1;
        fl_present[fl_read_pointer] <= 1'b0;
      end
    end
  end

  ntb_store #(.WIDTH(FL_RAW_BITS), .DEPTH(4)) u_fl_raw (
    .clk(clk),
    .test_enable(test_enable),
    .write(fl_push),
    .write_index(fl_write_pointer),
    .write_data({r_data[H_RID_LSB +: 16], r_data[H_TAG_LSB +: 10]}),
    .read_index(fl_read_pointer),
    .read_data(fl_raw)
  );

  // only the side and the verdict of a flush are kept
  ntb_store #(.WIDTH(2), .DEPTH(4)) u_fl_result (
    .clk(clk),
    .test_enable(test_enable),
    .write(result_valid && result_class == CLASS_FL),
    .write_index(result_index),
    .write_data(result[1:0]),
    .read_index(fl_read_pointer),
    .read_data(fl_result)
  );

  logic [3:0] fl_ordered;
  logic [STAMP_BITS-1:0] fl_stamp [4];

  for (genvar e = 0; e < 4; e++) begin : g_fl_order
    always_ff @(posedge clk) begin
      if (fl_push && fl_write_pointer == 2'(e)) begin
        fl_stamp[e] <= p_arrived;
        fl_ordered[e] <= 1'b0;
      end else if (stamp_reached(p_departed, fl_stamp[e])) begin
        fl_ordered[e] <= 1'b1;
      end
    end
  end

  assign fl_valid = fl_present[fl_read_pointer] && fl_done[fl_read_pointer];
  assign {fl_head.rid, fl_head.tag} = fl_raw;
  assign fl_head.side = fl_result[0];
  assign fl_head.forward = fl_result[1];
  assign fl_head.ordered = fl_ordered[fl_read_pointer];

  // TRANSLATION REQUESTS
  // The header goes to translation from the receive register, in the cycle it enters its queue.
  assign xlate_valid = p_push || np_push || fl_push;
  assign xlate_class = np_push ? CLASS_NP : (fl_push ? CLASS_FL : CLASS_P);
  assign xlate_index = np_push ? {1'b0, np_write_pointer} : (fl_push ? fl_write_pointer : 2'(p_write_pointer));
  assign xlate_message = r_type == TYPE_VDM;
  assign xlate_address = r_data[H_ADDR_LSB +: 64];

  // COMPLETION HEADERS
  localparam int CPL_HEADERS = FABRIC_CPL_HDR_CREDITS;

  logic [CPL_INDEX_BITS-1:0] cpl_write_pointer;
  logic [CPL_INDEX_BITS-1:0] cpl_read_pointer;
  logic [CPL_INDEX_BITS-1:0] cpl_lookup_pointer;
  logic [CPL_HEADERS-1:0] cpl_present;
  logic [CPL_HEADERS-1:0] cpl_looked;
  logic [CPL_HEADERS-1:0] cpl_done;
  logic [CPL_RAW_BITS-1:0] cpl_raw;
  logic [CPL_RAW_BITS-1:0] cpl_lookup_raw;
  logic [CPL_RESULT_BITS-1:0] cpl_stored;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      cpl_write_pointer <= '0;
      cpl_read_pointer <= '0;
      cpl_lookup_pointer <= '0;
      cpl_present <= '0;
      cpl_looked <= '0;
      cpl_done <= '0;
    end else begin
      if (cpl_push) begin
        cpl_write_pointer <= cpl_write_pointer + 1'b1;
        cpl_present[cpl_write_pointer] <= 1'b1;
        cpl_looked[cpl_write_pointer] <= 1'b0;
        cpl_done[cpl_write_pointer] <= 1'b0;
      end
      if (lookup_issue) begin
        cpl_lookup_pointer <= cpl_lookup_pointer + 1'b1;
        cpl_looked[cpl_lookup_pointer] <= 1'b1;
      end
      if (cpl_result_valid) begin
        cpl_done[cpl_result_index] <= 1'b1;
      end
      if (cpl_pop) begin
        cpl_read_pointer <= cpl_read_pointer + 1'b1;
        cpl_present[cpl_read_pointer] <= 1'b0;
      end
    end
  end

  // The header is read at two places: the lookup pointer and the head, so it sits in word registers.
  logic [CPL_RAW_BITS-1:0] cpl_word [CPL_HEADERS];
  logic [CPL_RAW_BITS-1:0] cpl_new;

  logic cpl_new_final;

  assign cpl_new_final = r_type == TYPE_CPL || (r_data[H_BYTE_COUNT_LSB +: 12] <= {3'b0, r_len, 2'b00});
  assign cpl_new = {r_eop, r_data[H_TYPE_LSB], cpl_new_final, data_beats(r_len), r_data[H_LEN_LSB +: 7],
                    r_data[H_TAG_LSB +: 10], r_data[H_FIRST_BE_LSB +: 8], r_data[H_STATUS_LSB +: 3],
                    r_data[H_BYTE_COUNT_LSB +: 35]};

  for (genvar e = 0; e < CPL_HEADERS; e++) begin : g_cpl_word
    logic word_clk;

    ntb_clock_gate u_gate (
      .clk(clk),
      .enable(cpl_push && cpl_write_pointer == CPL_INDEX_BITS'(e)),
      .test_enable(test_enable),
      .gclk(word_clk)
    );

    logic [CPL_RAW_BITS-1:0] value;

    always_ff @(posedge word_clk) begin
      value <= cpl_new;
    end

    assign cpl_word[e] = value;
  end

  assign cpl_raw = cpl_word[cpl_read_pointer];
  assign cpl_lookup_raw = cpl_word[cpl_lookup_pointer];

  ntb_store #(.WIDTH(CPL_RESULT_BITS), .DEPTH(CPL_HEADERS)) u_cpl_result (
    .clk(clk),
    .test_enable(test_enable),
    .write(cpl_result_valid),
    .write_index(cpl_result_index),
    .write_data(cpl_result),
    .read_index(cpl_read_pointer),
    .read_data(cpl_stored)
  );

  // A completion that finds no older one waiting is looked up from the receive register as it arrives.
  logic lookup_arrival;

  assign lookup_arrival = cpl_push && cpl_lookup_pointer == cpl_write_pointer;
  assign lookup_want = lookup_arrival || (cpl_present[cpl_lookup_pointer] && !cpl_looked[cpl_lookup_pointer]);
  assign lookup_index = cpl_lookup_pointer;
  assign lookup_tag = lookup_arrival ? r_tag : cpl_lookup_raw[46 +: 10];

  logic [CPL_HEADERS-1:0] cpl_ordered;
  logic [STAMP_BITS-1:0] cpl_stamp [CPL_HEADERS];

  for (genvar e = 0; e < CPL_HEADERS; e++) begin : g_cpl_order
    always_ff @(posedge clk) begin
      if (cpl_push && cpl_write_pointer == CPL_INDEX_BITS'(e)) begin
        cpl_stamp[e] <= p_arrived;
        cpl_ordered[e] <= 1'b0;
      end else if (stamp_reached(p_departed, cpl_stamp[e])) begin
        cpl_ordered[e] <= 1'b1;
      end
    end
  end

  // A side that goes down forgets its reads, so a completion queued for it then must never be delivered,
  // whatever its tracker entry said at the lookup.
  logic [1:0] cpl_down_seen [CPL_HEADERS];

  for (genvar e = 0; e < CPL_HEADERS; e++) begin : g_cpl_down
    always_ff @(posedge clk) begin
      if (cpl_push && cpl_write_pointer == CPL_INDEX_BITS'(e)) begin
        cpl_down_seen[e] <= '0;
      end else begin
        cpl_down_seen[e] <= cpl_down_seen[e] | side_down;
      end
    end
  end

  assign cpl_valid = cpl_present[cpl_read_pointer] && cpl_done[cpl_read_pointer];
  assign {cpl_head.single, cpl_head.with_data, cpl_head.final_completion, cpl_head.beats, cpl_head.len,
          cpl_head.tag, cpl_head.be, cpl_head.status, cpl_head.high} = cpl_raw;
  assign cpl_head.result = cpl_stored;
  assign cpl_head.ordered = cpl_ordered[cpl_read_pointer];
  assign cpl_head.down_seen = cpl_down_seen[cpl_read_pointer];

  ntb_fifo #(.WIDTH(BEAT_BITS + 2), .DEPTH(FABRIC_DATA_CREDITS)) u_cpl_data (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .test_enable(test_enable),
    .push(cpl_data_push),
    .push_data({beat_last, r_eop && r_nullify, r_data}),
    .pop(cpl_data_pop),
    .head_valid(cpl_data_valid),
    .head_data({cpl_data_eop, cpl_data_nullify, cpl_data}),
    .count()
  );

  // FLUSH COMPLETIONS
  logic flush_final;

  assign flush_final = open_header[H_TYPE_LSB +: 3] == TYPE_CPL
                       || (open_header[H_BYTE_COUNT_LSB +: 12] <= {3'b0, open_header[H_LEN_LSB +: 7], 2'b00});

  always_comb begin
    flush_done_valid = 1'b0;
    flush_done_index = FLUSH_SLOT_BITS'(r_tag - 10'(FLUSH_TAG_BASE));
    flush_done_ok = r_data[H_STATUS_LSB +: 3] == STATUS_SC;
    if (r_valid && r_sop && r_eop && !r_nullify && header_kind == KIND_FLUSH_CPL) begin
      flush_done_valid = r_type == TYPE_CPL || (r_data[H_BYTE_COUNT_LSB +: 12] <= {3'b0, r_len, 2'b00});
    end else if (r_valid && !r_sop && open_tlp && r_eop && !r_nullify && open_kind == KIND_FLUSH_CPL) begin
      flush_done_valid = flush_final;
      flush_done_index = FLUSH_SLOT_BITS'(open_header[H_TAG_LSB +: 10] - 10'(FLUSH_TAG_BASE));
      flush_done_ok = open_header[H_STATUS_LSB +: 3] == STATUS_SC;
    end
  end

  // ARRIVAL DROPS
  always_comb begin
    drop = 1'b0;
    if (r_valid && r_eop && !r_nullify) begin
      if (r_sop) begin
        drop = header_kind == KIND_DISCARD_P || header_kind == KIND_DISCARD_CPL
               || ((header_kind == KIND_NP || header_kind == KIND_FL) && !r_eop);
      end else if (open_tlp) begin
        drop = open_kind == KIND_DISCARD_P || open_kind == KIND_DISCARD_CPL;
      end
    end
  end

  // CREDIT RETURN
  // Each class owes credits: its initial grant after link-up, then one per header and per payload beat that
  // leaves a queue or is discarded on arrival. One of each is returned per cycle.
  logic [4:0] owed_hdr_p;
  logic [4:0] owed_data_p;
  logic [4:0] owed_hdr_np;
  logic [4:0] owed_hdr_cpl;
  logic [4:0] owed_data_cpl;
  logic [4:0] owed_hdr_fl;

  logic [1:0] free_hdr_p;
  logic [1:0] free_data_p;
  logic [1:0] free_hdr_np;
  logic [1:0] free_hdr_cpl;
  logic [1:0] free_data_cpl;
  logic [1:0] free_hdr_fl;
  logic discard_header;
  logic discard_beat;

  assign discard_header = r_valid && r_sop && !p_push && !np_push && !fl_push && !cpl_push;
  assign discard_beat = r_valid && !r_sop && open_tlp && !p_data_push && !cpl_data_push;

  always_comb begin
    free_hdr_p = 2'(p_pop);
    free_data_p = 2'(p_data_pop);
    free_hdr_np = 2'(np_pop);
    free_hdr_cpl = 2'(cpl_pop);
    free_data_cpl = 2'(cpl_data_pop);
    free_hdr_fl = 2'(fl_pop);
    if (discard_header) begin
      case (header_kind)
        KIND_NP: free_hdr_np = free_hdr_np + 2'd1;
        KIND_FL: free_hdr_fl = free_hdr_fl + 2'd1;
        KIND_CPL, KIND_FLUSH_CPL, KIND_DISCARD_CPL: free_hdr_cpl = free_hdr_cpl + 2'd1;
        default: free_hdr_p = free_hdr_p + 2'd1;
      endcase
    end
    if (discard_beat) begin
      case (open_kind)
        KIND_CPL, KIND_FLUSH_CPL, KIND_DISCARD_CPL: free_data_cpl = free_data_cpl + 2'd1;
        default: free_data_p = free_data_p + 2'd1;
      endcase
    end
  end

  // A credit freed in this cycle is returned at the next edge. The freed count arrives late, so it only
  // picks one of three values prepared from the register.
  function automatic logic [4:0] owed_next(input logic [4:0] owed, input logic [1:0] freed);
    logic [4:0] less;
    less = (owed != '0) ? owed - 5'd1 : 5'd0;
    case (freed)
      2'd0: return less;
      2'd1: return owed;
      default: return owed + 5'd1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      owed_hdr_p <= 5'(FABRIC_P_HDR_CREDITS);
      owed_data_p <= 5'(FABRIC_P_DATA_CREDITS);
      owed_hdr_np <= 5'(FABRIC_NP_HDR_CREDITS);
      owed_hdr_cpl <= 5'(FABRIC_CPL_HDR_CREDITS);
      owed_data_cpl <= 5'(FABRIC_DATA_CREDITS);
      owed_hdr_fl <= 5'(FABRIC_FLUSH_CREDITS);
      fab_rx_cred_p_hdr <= 1'b0;
      fab_rx_cred_p_data <= 1'b0;
      fab_rx_cred_np_hdr <= 1'b0;
      fab_rx_cred_cpl_hdr <= 1'b0;
      fab_rx_cred_cpl_data <= 1'b0;
      fab_rx_cred_fl_hdr <= 1'b0;
    end else begin
      owed_hdr_p <= owed_next(owed_hdr_p, free_hdr_p);
      owed_data_p <= owed_next(owed_data_p, free_data_p);
      owed_hdr_np <= owed_next(owed_hdr_np, free_hdr_np);
      owed_hdr_cpl <= owed_next(owed_hdr_cpl, free_hdr_cpl);
      owed_data_cpl <= owed_next(owed_data_cpl, free_data_cpl);
      owed_hdr_fl <= owed_next(owed_hdr_fl, free_hdr_fl);
      fab_rx_cred_p_hdr <= owed_hdr_p != '0 || free_hdr_p != '0;
      fab_rx_cred_p_data <= owed_data_p != '0 || free_data_p != '0;
      fab_rx_cred_np_hdr <= owed_hdr_np != '0 || free_hdr_np != '0;
      fab_rx_cred_cpl_hdr <= owed_hdr_cpl != '0 || free_hdr_cpl != '0;
      fab_rx_cred_cpl_data <= owed_data_cpl != '0 || free_data_cpl != '0;
      fab_rx_cred_fl_hdr <= owed_hdr_fl != '0 || free_hdr_fl != '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && link_up) begin
      assert (!(r_valid && !r_sop && !open_tlp))
        else $error("ntb_ingress_rx: payload beat outside a TLP");
      assert (!(r_valid && r_sop && open_tlp))
        else $error("ntb_ingress_rx: header inside an open TLP");
      assert (!(p_push && p_present[p_write_pointer]) && !(np_push && np_present[np_write_pointer])
              && !(fl_push && fl_present[fl_write_pointer]) && !(cpl_push && cpl_present[cpl_write_pointer]))
        else $error("ntb_ingress_rx: header beyond the credits granted");
    end
  end

endmodule
