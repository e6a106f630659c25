// Egress translation of one host side: window match, table lookup, header rewrite and read queue.
module ntb_egress_xlate
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_table_n,
  input  logic test_enable,

  // host to core beats
  input  logic egr_valid,
  input  logic egr_sop,
  input  logic egr_eop,
  input  logic egr_nullify,
  input  logic [BEAT_BITS-1:0] egr_data,
  output logic egr_ready,
  output logic [3:0] reads_queued,

  // configuration
  input  logic [WINDOWS-1:0] window_enable,
  input  logic [WINDOWS-1:0][5:0] window_size,
  input  logic [WINDOWS-1:0][63:18] window_base,
  input  logic image,
  input  logic [15:0] eng_rid,

  // table writes: LUT macro index is image * 2 + index bit 8, RID macro index is the image
  input  logic [3:0] lut_write_req,
  input  logic [1:0] rid_write_req,
  input  logic [7:0] write_addr,
  input  logic [63:0] write_data,
  output logic [3:0] lut_write_ack,
  output logic [1:0] rid_write_ack,

  // ingress tag table of this side
  output logic tag_lookup_soon,
  output logic tag_lookup,
  output logic [5:0] tag_index,
  input  logic tag_open,
  input  logic tag_stale,
  input  logic [15:0] tag_rid,
  input  logic [9:0] tag_tag,
  output logic tag_release,                // final completion sent on the fabric
  output logic [5:0] tag_release_index,
  output logic tag_stale_release,          // final completion of a read already answered with UR
  output logic [5:0] tag_stale_release_index,
  output logic tag_pending,                // a completion taken here may not have left yet
  output logic cpl_inside,                 // a completion of the host is in the pipeline or the stream queue

  // posted writes and completions to the merge
  output logic stream_valid,
  output logic stream_sop,
  output logic stream_eop,
  output logic stream_nullify,
  output logic [BEAT_BITS-1:0] stream_data,
  output logic stream_posted,
  output logic [3:0] stream_beats,
  output logic [3:0] stream_dest,
  output logic stream_next_valid,          // the TLP start behind an end beat at the head
  output logic stream_next_eop,
  output logic stream_next_posted,
  output logic [3:0] stream_next_beats,
  output logic [3:0] stream_next_dest,
  input  logic stream_pop,
  input  logic stream_granted,

  // reads to the merge
  output logic np_valid,
  output logic [HDR_BITS-1:0] np_header,
  output logic np_flush,
  output logic np_ordered,
  output logic [15:0] np_host_rid,
  output logic [9:0] np_host_tag,
  output logic [3:0] np_dest,
  output logic np_next_valid,
  output logic np_next_flush,
  output logic np_next_ordered,
  output logic [3:0] np_next_dest,
  input  logic np_pop,
  input  logic frozen,                     // side out of service: reads still queued never leave

  // unsupported request completions back to the host
  output logic ur_valid,
  output logic [HDR_BITS-1:0] ur_header,
  input  logic ur_pop,

  output logic drop,
  output logic busy
);

  localparam int STREAM_DEPTH = 6;
  localparam int READ_DEPTH = EGRESS_READ_DEPTH;

  // ACCEPT
  logic [1:0] stage_valid;
  logic [1:0] stage_read;
  logic s3_valid;
  logic s3_read;
  logic [2:0] inflight;
  logic [2:0] inflight_reads;
  logic [2:1] stage_completion;            // completion headers in S2 and S3
  logic [3:0] stream_count;
  logic [3:0] read_count;
  logic [3:0] starved;
  logic [1:0] rid_starved;
  logic [2:0] bubble_wait;
  logic bubble;
  logic accept;

  always_comb begin
    inflight = '0;
    inflight_reads = '0;
    for (int s = 0; s < 2; s++) begin
      inflight = inflight + 3'(stage_valid[s]);
      inflight_reads = inflight_reads + 3'(stage_read[s]);
    end
    inflight = inflight + 3'(s3_valid);
    inflight_reads = inflight_reads + 3'(s3_read);
  end

  // A table write that has waited 16 cycles gets a free lookup slot: no header enters for one cycle.
  assign bubble = ((starved != '0) || (rid_starved != '0)) && bubble_wait == '0;

  // A full read queue stops only a read header, so posted TLPs keep passing reads that wait.
  logic read_header;

  assign read_header = egr_sop && egr_data[H_TYPE_LSB +: 3] == TYPE_MRD;
  assign egr_ready = (4'(stream_count) + 4'(inflight) < 4'(STREAM_DEPTH))
                     && (!read_header || read_count + 4'(inflight_reads) < 4'(READ_DEPTH))
                     && !bubble;
  assign accept = egr_valid && egr_ready;

  // reads that have left the host store and not yet the read queue
  assign reads_queued = read_count + 4'(inflight_reads) + 4'(egr_valid && read_header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_wait <= '0;
    end else if (bubble) begin
      bubble_wait <= 3'd4;
    end else if (bubble_wait != '0) begin
      bubble_wait <= bubble_wait - 3'd1;
    end
  end

  // S1: WINDOW COMPARE AND LOWEST MATCHING WINDOW
  logic s1_sop;
  logic s1_eop;
  logic s1_nullify;
  logic [BEAT_BITS-1:0] s1_data;
  logic s1_hit;
  logic [2:0] s1_window;
  logic [5:0] s1_size;
  logic [WINDOWS-1:0] compare_hit;
  logic [WINDOWS-1:0][5:0] clamped_size;
  logic [2:0] first_window;

  // The sizes are clamped beside the compare, so the choice of window only selects one.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      compare_hit[w] = window_hit(egr_data[H_ADDR_LSB +: 64], window_enable[w], window_match_mask(window_size[w]),
                                  window_base[w]);
      clamped_size[w] = window_clamp(window_size[w]);
    end
    first_window = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (compare_hit[w]) begin
        first_window = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_read[0] <= 1'b0;
    end else begin
      stage_valid[0] <= accept;
      stage_read[0] <= accept && read_header;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop <= egr_sop;
    s1_eop <= egr_eop;
    s1_nullify <= egr_nullify;
    s1_data <= egr_data;
    s1_hit <= compare_hit != '0;
    s1_window <= first_window;
    s1_size <= clamped_size[first_window];
  end

  // S2: TABLE READ
  // The macros take their request from the S1 registers, and their data is registered into S3.
  logic s2_sop;
  logic s2_eop;
  logic s2_nullify;
  logic [BEAT_BITS-1:0] s2_data;
  logic s2_hit;
  logic [40:12] s2_keep;
  logic lut_req;
  logic [1:0] lut_macro;
  logic [7:0] lut_addr;
  logic rid_req;
  logic [1:0] lut_macro_last;
  logic rid_image_last;
  logic s1_request;
  logic [2:0] s1_type;
  logic s1_completion;
  logic [63:12] keep_next;

  assign s1_type = s1_data[H_TYPE_LSB +: 3];
  assign s1_request = stage_valid[0] && s1_sop && (s1_type == TYPE_MWR || s1_type == TYPE_MRD);
  assign lut_req = s1_request && s1_hit;
  assign lut_macro = {image, s1_window[2]};
  assign lut_addr = {s1_window[1:0], window_segment(s1_data[H_ADDR_LSB +: 64], s1_size)};
  assign rid_req = s1_request;
  assign s1_completion = stage_valid[0] && s1_sop && (s1_type == TYPE_CPL || s1_type == TYPE_CPLD);
  assign keep_next = window_keep(s1_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_read[1] <= 1'b0;
      stage_completion <= '0;
    end else begin
      stage_valid[1] <= stage_valid[0];
      stage_read[1] <= stage_read[0];
      stage_completion <= {stage_completion[1], s1_completion};
    end
  end

  always_ff @(posedge clk) begin
    s2_sop <= s1_sop;
    s2_eop <= s1_eop;
    s2_nullify <= s1_nullify;
    s2_data <= s1_data;
    s2_hit <= s1_hit;
    s2_keep <= keep_next[40:12];
    lut_macro_last <= lut_macro;
    rid_image_last <= image;
  end

  assign tag_lookup_soon = stage_valid[0];
  assign tag_lookup = stage_valid[1] && s2_sop
                      && (s2_data[H_TYPE_LSB +: 3] == TYPE_CPL || s2_data[H_TYPE_LSB +: 3] == TYPE_CPLD);
  assign tag_index = s2_data[H_TAG_LSB +: 6];

  // S3: TABLE DATA
  logic s3_sop;
  logic s3_eop;
  logic s3_nullify;
  logic [BEAT_BITS-1:0] s3_data;
  logic s3_hit;
  logic [40:12] s3_keep;
  logic [63:0] s3_lut;
  logic [31:0] s3_rid;
  logic s3_tag_open;
  logic s3_tag_stale;
  logic [15:0] s3_tag_rid;
  logic [9:0] s3_tag_tag;
  logic [63:0] lut_read [4];
  logic [31:0] rid_read [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s3_valid <= stage_valid[1];
      s3_read <= stage_read[1];
    end
  end

  always_ff @(posedge clk) begin
    s3_sop <= s2_sop;
    s3_eop <= s2_eop;
    s3_nullify <= s2_nullify;
    s3_data <= s2_data;
    s3_hit <= s2_hit;
    s3_keep <= s2_keep;
    s3_lut <= lut_read[lut_macro_last];
    s3_rid <= rid_read[rid_image_last];
    s3_tag_open <= tag_open && s2_data[H_TAG_LSB + 6 +: 4] == 4'd0;
    s3_tag_stale <= tag_stale && s2_data[H_TAG_LSB + 6 +: 4] == 4'd0;
    s3_tag_rid <= tag_rid;
    s3_tag_tag <= tag_tag;
  end

  // REWRITE AND ROUTE
  logic [2:0] s3_type;
  logic [6:0] s3_len;
  logic translated;
  logic [63:0] translated_address;
  logic [HDR_BITS-1:0] rewritten;
  logic [HDR_BITS-1:0] restored;
  logic final_completion;
  assign s3_type = s3_data[H_TYPE_LSB +: 3];
  assign s3_len = s3_data[H_LEN_LSB +: 7];
  assign translated = s3_hit && s3_lut[0] && s3_rid[16];
  assign translated_address = {s3_lut[63:41], (s3_data[104:76] & s3_keep) | (s3_lut[40:12] & ~s3_keep),
                               s3_data[75:64]};

  always_comb begin
    rewritten = s3_data[127:0];
    rewritten[H_RID_LSB +: 16] = s3_rid[15:0];
    rewritten[H_ADDR_LSB +: 64] = translated_address;

    restored = s3_data[127:0];
    restored[H_RID_LSB +: 16] = s3_tag_rid;
    restored[H_TAG_LSB +: 10] = s3_tag_tag;
    restored[H_CID_LSB +: 16] = eng_rid;
  end

  // A completion is final when it has no data or returns the last bytes.
  assign final_completion = s3_type == TYPE_CPL || (s3_data[H_BYTE_COUNT_LSB +: 12] <= {3'b0, s3_len, 2'b00});

  // TLP STATE ACROSS PAYLOAD BEATS
  // A TLP whose payload does not match its length is ended nullified and counted, and the rest of it is
  // discarded. A discarded TLP is counted at its end unless the host nullified it.
  logic open_tlp;
  logic forwarding;
  logic drop_pending;
  logic [3:0] expected_beats;
  logic [3:0] seen_beats;
  logic completion_open;
  logic [5:0] completion_tag;
  logic completion_final;
  logic completion_stale;

  logic push_stream;
  logic push_read;
  logic push_failed;
  logic [267:0] stream_entry;
  logic out_sop;
  logic out_eop;
  logic out_nullify;
  logic [BEAT_BITS-1:0] out_data;
  logic out_posted;
  logic [3:0] out_beats;
  logic [3:0] out_dest;
  logic drop_now;
  logic release_now;
  logic stale_now;
  logic stale_header;
  logic header_ok;
  logic last_expected;
  logic next_forwarding;
  logic next_drop_pending;

  assign last_expected = seen_beats + 4'd1 == expected_beats;

  always_comb begin
    push_stream = 1'b0;
    push_read = 1'b0;
    push_failed = 1'b0;
    out_sop = 1'b0;
    out_eop = s3_eop;
    out_nullify = s3_nullify;
    out_data = s3_data;
    out_posted = s3_type == TYPE_MWR;
    out_beats = data_beats(s3_len);
    out_dest = s3_lut[4:1];
    drop_now = 1'b0;
    release_now = 1'b0;
    stale_now = 1'b0;
    header_ok = 1'b0;
    next_forwarding = forwarding;
    next_drop_pending = drop_pending;

    if (s3_valid && s3_sop) begin
      out_sop = 1'b1;
      next_forwarding = 1'b0;
      next_drop_pending = 1'b0;
      case (s3_type)
        TYPE_MWR: begin
          header_ok = translated && s3_len != 7'd0 && s3_len <= 7'd64;
          out_data = {128'b0, rewritten};
        end
        TYPE_CPL, TYPE_CPLD: begin
          header_ok = s3_tag_open && s3_len <= 7'd64;
          out_data = {128'b0, restored};
        end
        default: begin
          header_ok = 1'b0;
        end
      endcase

      if (s3_type == TYPE_MRD && s3_eop) begin
        // a nullified read is dropped silently
        push_read = !s3_nullify && translated;
        push_failed = !s3_nullify && !translated;
      end else if (header_ok) begin
        push_stream = 1'b1;
        if (out_beats == 4'd0) begin
          if (!s3_eop) begin
            out_eop = 1'b1;
            out_nullify = 1'b1;
            drop_now = 1'b1;
          end
          release_now = !out_posted && s3_eop && !s3_nullify && final_completion;
        end else if (s3_eop) begin
          out_nullify = 1'b1;
          drop_now = !s3_nullify;
        end else begin
          next_forwarding = 1'b1;
        end
      end else if (s3_eop) begin
        drop_now = !s3_nullify;
      end else begin
        next_drop_pending = 1'b1;
      end

      // the final completion of a read that the engine already answered is dropped, and frees the tag once it
      // has ended without nullify
      stale_now = stale_header && s3_eop && !s3_nullify && out_beats == 4'd0;
    end else if (s3_valid && open_tlp) begin
      if (forwarding) begin
        push_stream = 1'b1;
        if (s3_eop && !last_expected) begin
          out_nullify = 1'b1;
          drop_now = !s3_nullify;
        end else if (!s3_eop && last_expected) begin
          out_eop = 1'b1;
          out_nullify = 1'b1;
          drop_now = 1'b1;
        end
        if (out_eop) begin
          next_forwarding = 1'b0;
        end
        release_now = completion_open && completion_final && s3_eop && last_expected && !s3_nullify;
      end else if (s3_eop) begin
        drop_now = drop_pending && !s3_nullify;
        next_drop_pending = 1'b0;
        stale_now = completion_stale && last_expected && !s3_nullify;
      end
    end
  end

  assign stale_header = (s3_type == TYPE_CPL || s3_type == TYPE_CPLD) && s3_tag_stale && final_completion;

  assign stream_entry = {out_sop, out_eop, out_nullify, out_posted, out_beats, out_dest, out_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tlp <= 1'b0;
      forwarding <= 1'b0;
      drop_pending <= 1'b0;
      expected_beats <= '0;
      seen_beats <= '0;
      completion_open <= 1'b0;
      completion_final <= 1'b0;
      completion_stale <= 1'b0;
      completion_tag <= '0;
    end else if (s3_valid) begin
      forwarding <= next_forwarding;
      drop_pending <= next_drop_pending;
      if (s3_sop) begin
        open_tlp <= !s3_eop;
        expected_beats <= out_beats;
        seen_beats <= '0;
        completion_open <= !out_posted && header_ok;
        completion_final <= final_completion;
        completion_stale <= stale_header;
        completion_tag <= s3_data[H_TAG_LSB +: 6];
      end else if (open_tlp) begin
        open_tlp <= !s3_eop;
        if (seen_beats != 4'hf) begin
          seen_beats <= seen_beats + 4'd1;
        end
      end
    end
  end

  assign drop = drop_now;

  // TAG RELEASE
  // A final host completion frees its ingress tag in the cycle after its last beat leaves the stream queue, so
  // one that a host reset clears from the queue leaves its tag to be answered with UR. The release is reset
  // with the core only, because the merge can still load a TLP in the first cycle of a host reset.
  logic [5:0] release_index;
  logic head_release;
  logic [5:0] head_release_index;

  assign release_index = s3_sop ? s3_data[H_TAG_LSB +: 6] : completion_tag;

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      tag_release <= 1'b0;
      tag_stale_release <= 1'b0;
    end else begin
      tag_release <= stream_pop && head_release;
      tag_stale_release <= stale_now;
    end
  end

  always_ff @(posedge clk) begin
    tag_release_index <= head_release_index;
    tag_stale_release_index <= release_index;
  end

  assign tag_pending = stream_valid || (forwarding && completion_open);

  // COMPLETIONS INSIDE
  // Completion headers and final completion ends in the stream queue are counted as they are pushed and
  // popped, and a completion whose beats still come in is open, so the host's answer is seen from its header
  // to the cycle its tag is released.
  logic [2:0] stream_completions;
  logic [2:0] stream_releases;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_completions <= '0;
      stream_releases <= '0;
    end else begin
      stream_completions <= stream_completions + 3'(push_stream && out_sop && !out_posted)
                            - 3'(stream_pop && stream_sop && !stream_posted);
      stream_releases <= stream_releases + 3'(push_stream && release_now) - 3'(stream_pop && head_release);
    end
  end

  assign cpl_inside = s1_completion || stage_completion != '0 || stream_completions != '0 || stream_releases != '0
                      || (open_tlp && completion_open) || tag_release;

  // STREAM QUEUE
  // The fields that the merge grant looks at come from registers, for the head and for the entry behind it,
  // the beat from the store.
  logic [11:0] stream_control;
  logic [11:0] stream_next_control;
  logic [BEAT_BITS+6:0] stream_head;
  logic stream_next_entry;
  logic [2:0] stream_fill;

  ntb_fifo #(.WIDTH(12), .DEPTH(STREAM_DEPTH), .REGISTERED_HEAD(1'b1), .REGISTERED_NEXT(1'b1)) u_stream_control (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(push_stream),
    .push_data(stream_entry[267:256]),
    .pop(stream_pop),
    .head_valid(stream_valid),
    .head_data(stream_control),
    .next_valid(stream_next_entry),
    .next_data(stream_next_control),
    .count(stream_fill)
  );

  ntb_fifo #(.WIDTH(BEAT_BITS + 7), .DEPTH(STREAM_DEPTH)) u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(push_stream),
    .push_data({release_now, release_index, stream_entry[255:0]}),
    .pop(stream_pop),
    .head_valid(),
    .head_data(stream_head),
    .count()
  );

  assign {head_release, head_release_index, stream_data} = stream_head;

  assign stream_count = 4'(stream_fill);
  assign {stream_sop, stream_eop, stream_nullify, stream_posted, stream_beats, stream_dest} = stream_control;
  assign stream_next_valid = stream_next_entry && stream_next_control[11];
  assign {stream_next_eop, stream_next_posted, stream_next_beats, stream_next_dest} =
      {stream_next_control[10], stream_next_control[8:0]};

  // READ QUEUE
  // Each read keeps the count of stream TLPs pushed before it, and leaves once as many have been granted.
  typedef struct packed {
    logic [15:0] host_rid;
    logic [9:0] host_tag;
    logic [15:0] rid;
    logic [6:0] len;
    logic [7:0] be;
    logic [63:2] address;
  } read_entry_t;

  typedef struct packed {
    logic failed;
    logic flush;
    logic [3:0] dest;
  } read_control_t;

  read_entry_t new_read;
  read_entry_t read_head;
  read_control_t new_control;
  read_control_t read_control;
  logic read_valid;
  logic read_pop;
  logic failed_move;
  logic [3:0] stream_ahead;
  logic ur_room;
  logic [1:0] ur_count;
  logic [25:0] ur_entry;

  always_comb begin
    new_control.failed = push_failed;
    new_control.flush = s3_len == 7'd0;
    new_control.dest = s3_lut[4:1];
    new_read.host_rid = s3_data[H_RID_LSB +: 16];
    new_read.host_tag = s3_data[H_TAG_LSB +: 10];
    new_read.rid = s3_rid[15:0];
    new_read.len = s3_len;
    new_read.be = s3_data[H_FIRST_BE_LSB +: 8];
    new_read.address = translated_address[63:2];
  end

  // stream TLPs queued and not yet granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_ahead <= '0;
    end else begin
      stream_ahead <= stream_ahead + 4'(push_stream && out_sop) - 4'(stream_granted);
    end
  end

  // A read that has no fabric tag when its side is frozen is discarded here, as if it had never been translated.
  // The merge grants no read of a frozen side, so only a read granted before the freeze leaves with np_pop.
  logic frozen_discard;

  assign failed_move = read_valid && read_control.failed && ur_room;
  assign frozen_discard = frozen && np_valid && !np_pop;
  assign read_pop = np_pop || failed_move || frozen_discard;

  // READ CONTROL
  // The fields of the merge grant shift toward slot 0, the head, so the head and the read behind it both
  // come from registers.
  read_control_t [READ_DEPTH-1:0] control;
  logic [READ_DEPTH-1:0] control_valid;
  logic [3:0] ahead_slot;
  logic read_push;

  assign read_push = push_read || push_failed;
  assign ahead_slot = read_count - 4'(read_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      control_valid <= '0;
    end else begin
      read_count <= read_count + 4'(read_push) - 4'(read_pop);
      for (int e = 0; e < READ_DEPTH; e++) begin
        logic next;
        next = control_valid[e];
        if (read_pop) begin
          next = (e < READ_DEPTH - 1) ? control_valid[e + 1] : 1'b0;
        end
        if (read_push && ahead_slot == 4'(e)) begin
          next = 1'b1;
        end
        control_valid[e] <= next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < READ_DEPTH; e++) begin
      if (read_push && ahead_slot == 4'(e)) begin
        control[e] <= new_control;
      end else if (read_pop && e < READ_DEPTH - 1) begin
        control[e] <= control[e + 1];
      end
    end
  end

  assign read_valid = control_valid[0];
  assign read_control = control[0];

  ntb_fifo #(.WIDTH($bits(read_entry_t)), .DEPTH(READ_DEPTH)) u_read (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(read_push),
    .push_data(new_read),
    .pop(read_pop),
    .head_valid(),
    .head_data(read_head),
    .count()
  );

  // Each read counts the stream TLPs still ahead of it; the head may leave when its count is zero. The
  // counts shift with the queue, entry 0 being the head.
  logic [READ_DEPTH-1:0][3:0] ahead;

  always_ff @(posedge clk) begin
    for (int e = 0; e < READ_DEPTH; e++) begin
      logic [3:0] next;
      next = (read_pop && e < READ_DEPTH - 1) ? ahead[e + 1] : ahead[e];
      if (stream_granted && next != 4'd0) begin
        next = next - 4'd1;
      end
      if (read_push && ahead_slot == 4'(e)) begin
        next = stream_ahead - 4'(stream_granted);
      end
      ahead[e] <= next;
    end
  end

  always_comb begin
    np_header = '0;
    np_header[H_TYPE_LSB +: 3] = TYPE_MRD;
    np_header[H_LEN_LSB +: 7] = read_head.len;
    np_header[H_RID_LSB +: 16] = read_head.rid;
    np_header[H_TAG_LSB +: 10] = read_head.host_tag;
    np_header[H_FIRST_BE_LSB +: 8] = read_head.be;
    np_header[H_ADDR_LSB +: 64] = {read_head.address, 2'b00};
  end

  assign np_valid = read_valid && !read_control.failed;
  assign np_flush = read_control.flush;
  assign np_ordered = ahead[0] == 4'd0;
  assign np_host_rid = read_head.host_rid;
  assign np_host_tag = read_head.host_tag;
  assign np_dest = read_control.dest;
  assign np_next_valid = control_valid[1] && !control[1].failed;
  assign np_next_flush = control[1].flush;
  assign np_next_ordered = ahead[1] == 4'd0;
  assign np_next_dest = control[1].dest;

  // UNSUPPORTED REQUEST QUEUE
  assign ur_room = ur_count < 2'd2;

  ntb_fifo #(.WIDTH(26), .DEPTH(2)) u_unsupported (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(failed_move),
    .push_data({read_head.host_tag, read_head.host_rid}),
    .pop(ur_pop),
    .head_valid(ur_valid),
    .head_data(ur_entry),
    .count(ur_count)
  );

  always_comb begin
    ur_header = '0;
    ur_header[H_TYPE_LSB +: 3] = TYPE_CPL;
    ur_header[H_RID_LSB +: 16] = ur_entry[15:0];
    ur_header[H_TAG_LSB +: 10] = ur_entry[25:16];
    ur_header[H_STATUS_LSB +: 3] = STATUS_UR;
    ur_header[H_CID_LSB +: 16] = eng_rid;
  end

  assign busy = (stage_valid != '0) || s3_valid || open_tlp || stream_valid || read_valid || ur_valid;

  // TABLE MACROS
  generate
    for (genvar m = 0; m < 4; m++) begin : g_lut
      ntb_sram_256x64 u_lut (
        .clk(clk),
        .rst_n(rst_table_n),
        .pri_req(lut_req && lut_macro == 2'(m)),
        .pri_we(1'b0),
        .pri_addr(lut_addr),
        .pri_wdata(64'd0),
        .sec_req(lut_write_req[m]),
        .sec_addr(write_addr),
        .sec_wdata(write_data),
        .sec_ack(lut_write_ack[m]),
        .sec_starved(starved[m]),
        .rd_data(lut_read[m])
      );
    end

    for (genvar m = 0; m < 2; m++) begin : g_rid
      ntb_sram_256x32 u_rid (
        .clk(clk),
        .rst_n(rst_table_n),
        .pri_req(rid_req && image == 1'(m)),
        .pri_we(1'b0),
        .pri_addr(s1_data[H_RID_LSB +: 8]),
        .pri_wdata(32'd0),
        .sec_req(rid_write_req[m]),
        .sec_addr(write_addr),
        .sec_wdata(write_data[31:0]),
        .sec_ack(rid_write_ack[m]),
        .sec_starved(rid_starved[m]),
        .rd_data(rid_read[m])
      );
    end
  endgenerate

endmodule
