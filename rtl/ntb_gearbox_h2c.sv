// Host-to-core gearbox: two segments per host cycle in, one beat per core cycle out.
module ntb_gearbox_h2c
  import ntb_pkg::*;
#(
  parameter int HEADERS = 6,    // header credits of all three types
  parameter int PAYLOAD = 16,   // posted and completion data credits
  parameter int NP_HDR_CREDITS = 2
) (
  input  logic                 clk_host,
  input  logic                 clk_core,
  input  logic                 rst_host_cn,
  input  logic                 rst_core_cn,

  // HOST HALF, clk_host
  input  logic                 link_up,
  input  logic [1:0]           rx_valid,
  input  logic [1:0]           rx_sop,
  input  logic [1:0]           rx_eop,
  input  logic [1:0]           rx_nullify,
  input  logic [511:0]         rx_data,
  output logic [4:0][1:0]      freed,     // per type, p_hdr to cpl_data: credits freed at this host edge

  // CORE HALF, clk_core
  input  logic                 frozen,
  output logic                 link_up_core,
  output logic                 egr_valid,
  output logic                 egr_sop,
  output logic                 egr_eop,
  output logic                 egr_nullify,
  output logic [255:0]         egr_data,
  input  logic                 egr_ready,
  input  logic [3:0]           reads_queued,
  output logic                 frozen_release,        // final completion discarded by the freeze
  output logic [5:0]           frozen_release_index
);

  localparam int CREDIT_TYPES = 5;
  localparam int TYPE_P_HDR = 0;
  localparam int TYPE_P_DATA = 1;
  localparam int TYPE_NP_HDR = 2;
  localparam int TYPE_CPL_HDR = 3;
  localparam int TYPE_CPL_DATA = 4;

  // Header bits 7:3, 15 and 63:53 are zero when sent and ignored on
  // receive, so the header store leaves them out.
  typedef struct packed {
    logic        eop;
    logic        nullify;
    logic [63:0] address;    // 127:64
    logic [36:0] fields;     // 52:16
    logic [6:0]  len;        // 14:8
    logic [2:0]  tlp_type;   // 2:0
  } header_t;

  typedef struct packed {
    logic                 eop;
    logic                 nullify;
    logic [BEAT_BITS-1:0] data;
  } payload_t;

  // Pointers are one-hot with a lap bit, so that a full store differs from an empty one.
  function automatic logic [HEADERS:0] header_step(input logic [HEADERS:0] pointer);
    header_step = {pointer[HEADERS] ^ pointer[HEADERS-1], pointer[HEADERS-2:0], pointer[HEADERS-1]};
  endfunction

  function automatic logic [PAYLOAD:0] payload_step(input logic [PAYLOAD:0] pointer);
    payload_step = {pointer[PAYLOAD] ^ pointer[PAYLOAD-1], pointer[PAYLOAD-2:0], pointer[PAYLOAD-1]};
  endfunction

  // SEGMENT SORT
  // A header needs fewer bits than a payload beat, and non-posted TLPs bring
  // no payload, so headers and payload beats go to separate stores.
  logic [1:0] seg_valid;
  logic [1:0] seg_header;
  logic [1:0] seg_payload;
  header_t    header_in [2];
  payload_t   payload_in [2];

  assign seg_valid = rx_valid & {2{link_up}};
  assign seg_header = seg_valid & rx_sop;
  assign seg_payload = seg_valid & ~rx_sop;

  for (genvar s = 0; s < 2; s++) begin : g_segment
    assign header_in[s] = {rx_eop[s], rx_nullify[s], rx_data[256*s + H_ADDR_LSB +: 64],
                           rx_data[256*s + H_RID_LSB +: 37], rx_data[256*s + H_LEN_LSB +: 7],
                           rx_data[256*s + H_TYPE_LSB +: 3]};
    assign payload_in[s] = {rx_eop[s], rx_nullify[s], rx_data[256*s +: BEAT_BITS]};
  end

  // HEADER STORE WRITE, clk_host
  // The stores are the capture registers of the receive port. When both
  // segments carry a header, segment 1 takes the entry after segment 0.
  // Entries hold the complement of the beat, as does egr_data_n: the
  // library's flops have an inverted output only, and this way neither the
  // receive port nor egr_data needs an inverter per bit.
  header_t          header_store_n [HEADERS];
  logic [HEADERS:0] header_write;           // one-hot entry and lap
  logic [HEADERS:0] header_write_next;

  for (genvar e = 0; e < HEADERS; e++) begin : g_header_write
    logic take_first;
    logic take_second;

    assign take_first = header_write[e] & seg_header[0];
    assign take_second = (header_write[e] & !seg_header[0] & seg_header[1])
                       | (header_write[(e + HEADERS - 1) % HEADERS] & seg_header[0] & seg_header[1]);

    always_ff @(posedge clk_host) begin
      if (take_first) begin
        header_store_n[e] <= ~header_in[0];
      end else if (take_second) begin
        header_store_n[e] <= ~header_in[1];
      end
    end
  end

  always_comb begin
    header_write_next = header_write;
    if (seg_header[0]) begin
      header_write_next = header_step(header_write_next);
    end
    if (seg_header[1]) begin
      header_write_next = header_step(header_write_next);
    end
  end

  always_ff @(posedge clk_host) begin
    if (!link_up) begin
      header_write <= (HEADERS + 1)'(1);
    end else begin
      header_write <= header_write_next;
    end
  end

  // PAYLOAD STORE WRITE, clk_host
  payload_t         payload_store_n [PAYLOAD];
  logic [PAYLOAD:0] payload_write;
  logic [PAYLOAD:0] payload_write_next;

  for (genvar e = 0; e < PAYLOAD; e++) begin : g_payload_write
    logic take_first;
    logic take_second;

    assign take_first = payload_write[e] & seg_payload[0];
    assign take_second = (payload_write[e] & !seg_payload[0] & seg_payload[1])
                       | (payload_write[(e + PAYLOAD - 1) % PAYLOAD] & seg_payload[0] & seg_payload[1]);

    always_ff @(posedge clk_host) begin
      if (take_first) begin
        payload_store_n[e] <= ~payload_in[0];
      end else if (take_second) begin
        payload_store_n[e] <= ~payload_in[1];
      end
    end
  end

  always_comb begin
    payload_write_next = payload_write;
    if (seg_payload[0]) begin
      payload_write_next = payload_step(payload_write_next);
    end
    if (seg_payload[1]) begin
      payload_write_next = payload_step(payload_write_next);
    end
  end

  always_ff @(posedge clk_host) begin
    if (!link_up) begin
      payload_write <= (PAYLOAD + 1)'(1);
    end else begin
      payload_write <= payload_write_next;
    end
  end

  // STORE READ, clk_core
  // Entries written at a host edge are visible from the following core edge,
  // so the write pointers are compared as they stand, without a copy in
  // clk_core. Both halves empty on link_up alone: the host reset reaches
  // clk_core some cycles before clk_host, and clearing the core half on it
  // would let the host half free credits for stale entries.
  logic             active;
  logic [HEADERS:0] header_read;
  logic [PAYLOAD:0] payload_read;
  logic             in_payload;     // the next beat belongs to the open TLP
  logic             payload_cpl;    // the open TLP takes completion data credits
  logic             header_ready;
  logic             payload_ready;

  always_ff @(posedge clk_core) begin
    link_up_core <= link_up;
  end

  assign active = link_up_core & !frozen;

  assign header_ready = ((header_write[HEADERS-1:0] & header_read[HEADERS-1:0]) == '0)
                      | (header_write[HEADERS] != header_read[HEADERS]);
  assign payload_ready = ((payload_write[PAYLOAD-1:0] & payload_read[PAYLOAD-1:0]) == '0)
                       | (payload_write[PAYLOAD] != payload_read[PAYLOAD]);

  // Select lines are qualified before the multiplexer, so that the low half
  // of a header and of a payload beat share one OR tree.
  logic [HEADERS-1:0] header_select;
  logic [PAYLOAD-1:0] payload_select;
  header_t            header_head;
  payload_t           payload_head;

  assign header_select = header_read[HEADERS-1:0] & {HEADERS{!in_payload}};
  assign payload_select = payload_read[PAYLOAD-1:0] & {PAYLOAD{in_payload}};

  // The credit counts take the header type from a read of their own, so that
  // their path avoids the heavily loaded data selects.
  logic [2:0] header_type;

  always_comb begin
    header_head = '0;
    payload_head = '0;
    header_type = '0;
    for (int e = 0; e < HEADERS; e++) begin
      if (header_select[e]) begin
        header_head = header_head | ~header_store_n[e];
      end
      if (header_read[e]) begin
        header_type = header_type | ~header_store_n[e].tlp_type;
      end
    end
    for (int e = 0; e < PAYLOAD; e++) begin
      if (payload_select[e]) begin
        payload_head = payload_head | ~payload_store_n[e];
      end
    end
  end

  logic                 beat_sop;
  logic                 beat_eop;
  logic                 beat_nullify;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_ready;
  logic                 out_free;
  logic                 pop;
  logic                 dropping;
  logic                 drop_beat;

  assign beat_sop = !in_payload;
  assign beat_eop = header_head.eop | payload_head.eop;
  assign beat_nullify = header_head.nullify | payload_head.nullify;
  assign beat_data = payload_head.data | {128'd0, header_head.address, 11'd0, header_head.fields, 1'b0,
                                          header_head.len, 5'd0, header_head.tlp_type};
  assign beat_ready = in_payload ? payload_ready : header_ready;

  assign out_free = !egr_valid | egr_ready;
  assign pop = beat_ready & (out_free | !active);
  assign drop_beat = dropping & !beat_sop;

  always_ff @(posedge clk_core) begin
    if (!link_up_core) begin
      header_read <= (HEADERS + 1)'(1);
      payload_read <= (PAYLOAD + 1)'(1);
      in_payload <= 1'b0;
    end else if (pop) begin
      if (in_payload) begin
        payload_read <= payload_step(payload_read);
      end else begin
        header_read <= header_step(header_read);
      end
      in_payload <= !beat_eop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop && !in_payload) begin
      payload_cpl <= (header_type == TYPE_CPL) | (header_type == TYPE_CPLD);
    end
  end

  // A TLP is dropped from the beat where the side stops being active to its
  // end, and after the side comes back until the next header.
  always_ff @(posedge clk_core) begin
    if (!active) begin
      dropping <= 1'b1;
    end else if (pop) begin
      dropping <= drop_beat & !beat_eop;
    end
  end

  // OUTPUT REGISTER
  // While the side is inactive, a TLP that the core has opened is closed
  // with a nullified end beat, and any other beat held here is withdrawn.
  logic                 handshake;
  logic                 open_next;
  logic                 tlp_open;     // a header beat has been popped by the core
  logic [BEAT_BITS-1:0] egr_data_n;

  assign handshake = egr_valid & egr_ready;
  assign open_next = handshake ? !egr_eop : tlp_open;

  always_ff @(posedge clk_core) begin
    if (!rst_host_cn || !rst_core_cn) begin
      egr_valid <= 1'b0;
      tlp_open <= 1'b0;
    end else begin
      tlp_open <= open_next;
      if (!active) begin
        egr_valid <= open_next;
      end else if (out_free) begin
        egr_valid <= pop & !drop_beat;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!active) begin
      egr_sop <= 1'b0;
      egr_eop <= 1'b1;
      egr_nullify <= 1'b1;
    end else if (out_free) begin
      egr_sop <= beat_sop;
      egr_eop <= beat_eop;
      egr_nullify <= beat_nullify;
    end
    if (out_free) begin
      egr_data_n <= ~beat_data;
    end
  end

  assign egr_data = ~egr_data_n;

  // DISCARDED COMPLETIONS
  // A final completion that the freeze discards still ends the host's read, so its tag goes to the tag table
  // once its last beat has ended without nullify and matches its length. That covers a completion dropped
  // from the stores, one cut by a nullified end, and one whose end beat is withdrawn from the output register.
  // The beats are followed one cycle after they leave the stores, to keep these checks off the store read,
  // so the beat they look at is the one in the output register.
  logic        seen_valid;
  logic        seen_discard;
  logic        seen_sop;
  logic        seen_eop;
  logic        seen_nullify;
  logic [2:0]  seen_type;
  logic [6:0]  seen_len;
  logic [9:0]  seen_tag;
  logic [11:0] seen_count;
  logic        seen_final;    // a completion that ends its read, with a tag below 64
  logic [3:0]  seen_beats;
  logic        follow;        // the payload of a final completion is being counted
  logic        follow_lost;   // a beat of it was discarded
  logic [5:0]  follow_tag;
  logic [3:0]  follow_beats;
  logic [3:0]  follow_seen;
  logic        held;          // its intact end beat still waits in the output register
  logic [5:0]  held_tag;
  logic        end_ok;
  logic        end_lost;
  logic        end_held;
  logic [5:0]  end_tag;
  logic        release_now;
  logic [5:0]  release_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_core_cn || !link_up_core) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= pop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      seen_discard <= !active | drop_beat;
      seen_sop <= beat_sop;
      seen_eop <= beat_eop;
      seen_nullify <= beat_nullify;
    end
    if (pop && beat_sop) begin
      seen_type <= header_type;
      seen_len <= beat_data[H_LEN_LSB +: 7];
      seen_tag <= beat_data[H_TAG_LSB +: 10];
      seen_count <= beat_data[H_BYTE_COUNT_LSB +: 12];
    end
  end

  assign seen_final = (seen_type == TYPE_CPL || (seen_type == TYPE_CPLD && seen_count <= {3'b0, seen_len, 2'b00}))
                      && seen_tag[9:6] == 4'd0 && seen_len <= 7'd64;
  assign seen_beats = data_beats(seen_len);

  always_comb begin
    end_ok = 1'b0;
    end_lost = seen_discard;
    end_tag = seen_tag[5:0];
    if (seen_valid && seen_sop) begin
      end_ok = seen_eop && seen_final && seen_beats == 4'd0 && !seen_nullify;
    end else if (seen_valid && follow) begin
      end_ok = seen_eop && follow_seen + 4'd1 == follow_beats && !seen_nullify;
      end_lost = follow_lost || seen_discard;
      end_tag = follow_tag;
    end
    end_held = end_ok && !end_lost;
    release_now = (end_ok && end_lost) || ((end_held || held) && !active && !handshake);
    release_tag = (end_ok || !held) ? end_tag : held_tag;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_cn || !link_up_core) begin
      follow <= 1'b0;
      held <= 1'b0;
      frozen_release <= 1'b0;
    end else begin
      frozen_release <= release_now;
      held <= (end_held || held) && active && !handshake;
      if (seen_valid && seen_sop) begin
        follow <= seen_final && !seen_eop;
      end else if (seen_valid && seen_eop) begin
        follow <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (seen_valid && seen_sop) begin
      follow_lost <= seen_discard;
      follow_tag <= seen_tag[5:0];
      follow_beats <= seen_beats;
      follow_seen <= '0;
    end else if (seen_valid) begin
      follow_lost <= follow_lost || seen_discard;
      if (follow_seen != 4'hf) begin
        follow_seen <= follow_seen + 4'd1;
      end
    end
    if (end_held) begin
      held_tag <= end_tag;
    end
    frozen_release_index <= release_tag;
  end

  // CREDIT FREE
  // Every beat read from a store, forwarded or dropped, frees the credit it
  // took. The core half counts them per type, and the host half captures the
  // counts directly and differences them. At most two beats leave per host
  // cycle, so two-bit counts are enough.
  logic [CREDIT_TYPES-1:0]      leaving;
  logic [CREDIT_TYPES-1:0][1:0] left_count;   // clk_core
  logic [CREDIT_TYPES-1:0][1:0] left_seen;    // clk_host
  logic [CREDIT_TYPES-1:0][1:0] left_known;

  always_comb begin
    leaving = '0;
    if (in_payload) begin
      leaving[TYPE_P_DATA] = !payload_cpl;
      leaving[TYPE_CPL_DATA] = payload_cpl;
    end else if (header_type == TYPE_MRD) begin
      leaving[TYPE_NP_HDR] = 1'b1;
    end else if (header_type == TYPE_CPL || header_type == TYPE_CPLD) begin
      leaving[TYPE_CPL_HDR] = 1'b1;
    end else begin
      leaving[TYPE_P_HDR] = 1'b1;
    end
  end

  // NON-POSTED CREDIT HOLD
  // A read frees its credit as it leaves the store only while the reads past the store and the credits out at
  // the host still fit the read queue. Otherwise the credit is held until a read leaves the queue. A read
  // header then never waits at the output with the host's completions behind it.
  localparam int READ_LIMIT = EGRESS_READ_DEPTH - NP_HDR_CREDITS - 1;

  logic [CREDIT_TYPES-1:0] freeing;
  logic                    np_leaving;
  logic                    np_release;
  logic [2:0]              np_held;

  assign np_leaving = pop & leaving[TYPE_NP_HDR];
  assign np_release = (np_leaving | (np_held != '0)) & (reads_queued <= 4'(READ_LIMIT) + 4'(np_held));

  always_ff @(posedge clk_core) begin
    if (!link_up_core) begin
      np_held <= '0;
    end else begin
      np_held <= np_held + 3'(np_leaving) - 3'(np_release);
    end
  end

  always_comb begin
    freeing = {CREDIT_TYPES{pop}} & leaving;
    freeing[TYPE_NP_HDR] = np_release;
  end

  for (genvar t = 0; t < CREDIT_TYPES; t++) begin : g_type
    always_ff @(posedge clk_core) begin
      if (!link_up_core) begin
        left_count[t] <= '0;
      end else if (freeing[t]) begin
        left_count[t] <= left_count[t] + 2'd1;
      end
    end

    always_ff @(posedge clk_host) begin
      if (!link_up) begin
        left_seen[t] <= '0;
        left_known[t] <= '0;
      end else begin
        left_seen[t] <= left_count[t];
        left_known[t] <= left_seen[t];
      end
    end

    assign freed[t] = left_seen[t] - left_known[t];
  end

  // ASSERTIONS
  function automatic int header_used(input logic [HEADERS:0] write, input logic [HEADERS:0] read);
    int write_index;
    int read_index;
    write_index = 0;
    read_index = 0;
    for (int e = 0; e < HEADERS; e++) begin
      if (write[e]) begin
        write_index = e;
      end
      if (read[e]) begin
        read_index = e;
      end
    end
    write_index = write_index + ((write[HEADERS] != read[HEADERS]) ? HEADERS : 0);
    header_used = write_index - read_index;
  endfunction

  function automatic int payload_used(input logic [PAYLOAD:0] write, input logic [PAYLOAD:0] read);
    int write_index;
    int read_index;
    write_index = 0;
    read_index = 0;
    for (int e = 0; e < PAYLOAD; e++) begin
      if (write[e]) begin
        write_index = e;
      end
      if (read[e]) begin
        read_index = e;
      end
    end
    write_index = write_index + ((write[PAYLOAD] != read[PAYLOAD]) ? PAYLOAD : 0);
    payload_used = write_index - read_index;
  endfunction

  a_header_store_never_overflows: assert property (@(posedge clk_host)
    (link_up === 1'b1 && link_up_core === 1'b1)
    -> (header_used(header_write, header_read) + int'(seg_header[0]) + int'(seg_header[1]) <= HEADERS));

  a_payload_store_never_overflows: assert property (@(posedge clk_host)
    (link_up === 1'b1 && link_up_core === 1'b1)
    -> (payload_used(payload_write, payload_read) + int'(seg_payload[0]) + int'(seg_payload[1]) <= PAYLOAD));

  a_pointers_one_hot: assert property (@(posedge clk_core)
    (link_up_core === 1'b1)
    -> (header_read[HEADERS-1:0] != '0 && (header_read[HEADERS-1:0] & (header_read[HEADERS-1:0] - 1'b1)) == '0
        && header_write[HEADERS-1:0] != '0 && (header_write[HEADERS-1:0] & (header_write[HEADERS-1:0] - 1'b1)) == '0
        && payload_read[PAYLOAD-1:0] != '0 && (payload_read[PAYLOAD-1:0] & (payload_read[PAYLOAD-1:0] - 1'b1)) == '0
        && payload_write[PAYLOAD-1:0] != '0 && (payload_write[PAYLOAD-1:0] & (payload_write[PAYLOAD-1:0] - 1'b1)) == '0));

  // A held read credit can be freed in a host cycle whose two beats free other credits.
  a_freed_within_two: assert property (@(posedge clk_host)
    (link_up === 1'b1)
    -> (int'(freed[TYPE_P_HDR]) + int'(freed[TYPE_P_DATA]) + int'(freed[TYPE_CPL_HDR]) + int'(freed[TYPE_CPL_DATA])
        <= 2 && freed[TYPE_NP_HDR] <= 2'd2));

  a_np_held_within_credits: assert property (@(posedge clk_core)
    (link_up_core === 1'b1) -> (int'(np_held) <= NP_HDR_CREDITS));

  a_header_only_between_tlps: assert property (@(posedge clk_core) disable iff (rst_host_cn !== 1'b1 || rst_core_cn !== 1'b1)
    !egr_valid || (egr_sop == !tlp_open));

endmodule
