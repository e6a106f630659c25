// Release of fabric TLPs from the receive queues to the hosts, the configuration unit and the engine.
module ntb_ingress_out
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [7:0] eng_id,
  input  logic [1:0][15:0] host_rid,
  input  logic [1:0] link_up,
  input  logic [1:0] frozen,

  // credits each host has returned, running totals
  input  logic [1:0][7:0] host_cred_p_hdr,
  input  logic [1:0][7:0] host_cred_p_data,
  input  logic [1:0][7:0] host_cred_np_hdr,
  input  logic [1:0][7:0] host_cred_cpl_hdr,
  input  logic [1:0][7:0] host_cred_cpl_data,
  input  logic [1:0] answers_held,         // the engine holds the host's answers or the TLPs ahead of them

  // receive queue heads
  input  logic p_valid,
  input  p_head_t p_head,
  output logic p_pop,
  input  logic p_data_valid,
  input  logic [BEAT_BITS-1:0] p_data,
  input  logic p_data_eop,
  input  logic p_data_nullify,
  output logic p_data_pop,
  input  logic np_valid,
  input  np_head_t np_head,
  output logic np_pop,
  input  logic fl_valid,
  input  fl_head_t fl_head,
  output logic fl_pop,
  input  logic cpl_valid,
  input  cpl_head_t cpl_head,
  output logic cpl_pop,
  input  logic cpl_data_valid,
  input  logic [BEAT_BITS-1:0] cpl_data,
  input  logic cpl_data_eop,
  input  logic cpl_data_nullify,
  output logic cpl_data_pop,

  // configuration messages
  output logic vdm_valid,
  output logic vdm_sop,
  output logic vdm_eop,
  output logic vdm_nullify,
  output logic [BEAT_BITS-1:0] vdm_data,
  input  logic vdm_ready,

  // end of a completion from the fabric
  output logic release_valid,
  output logic [8:0] release_tag,
  output logic release_side,
  output logic release_lost,               // the completion was discarded or cut, so no host got its data
  output logic cover_valid,
  output logic [3:0] cover_dest,
  output logic [SEQ_BITS-1:0] cover_seq,
  output logic [SEQ_BITS-1:0] cover_data,

  // unsupported request completions from egress translation
  input  logic [1:0] ur_valid,
  input  logic [1:0][HDR_BITS-1:0] ur_header,
  output logic [1:0] ur_pop,

  // ingress tag tables
  input  logic [1:0] tag_free_valid,
  input  logic [1:0][5:0] tag_free_index,
  output logic [1:0] tag_alloc,
  output logic [1:0][5:0] tag_alloc_index,
  output logic [1:0][15:0] tag_alloc_rid,
  output logic [1:0][9:0] tag_alloc_tag,

  // completions answered by the engine: reads for a side that is down and zero-length reads
  output logic [1:0] engine_valid,
  output logic [1:0][15:0] engine_rid,
  output logic [1:0][9:0] engine_tag,
  output logic [1:0][2:0] engine_status,
  input  logic [1:0] engine_ready,

  // host sides
  output logic [1:0] ing_valid,
  output logic [1:0] ing_sop,
  output logic [1:0] ing_eop,
  output logic [1:0] ing_nullify,
  output logic [1:0][BEAT_BITS-1:0] ing_data,
  input  logic [1:0] ing_ready,

  output logic [6:0] drop
);

  logic [1:0] down;
  logic [1:0] hung;
  logic [1:0] tags_held;                   // reads for the side are answered with UR

  assign down = ~link_up | frozen | hung;

  // HEADERS AS SENT TO A HOST
  logic [HDR_BITS-1:0] p_header;
  logic [HDR_BITS-1:0] np_header;
  logic [HDR_BITS-1:0] cpl_header;
  logic p_side;
  logic np_side;
  logic cpl_side;
  logic cpl_final;
  logic cpl_deliver;
  logic [3:0] p_beats;
  logic [3:0] cpl_beats;

  assign p_side = p_head.result[0];
  assign np_side = np_head.result[0];
  assign cpl_side = cpl_head.result.side;
  assign cpl_deliver = cpl_head.result.live && !cpl_head.result.drop && !cpl_head.down_seen[cpl_side];
  assign cpl_final = cpl_head.final_completion;
  assign p_beats = p_head.beats;
  assign cpl_beats = cpl_head.beats;

  always_comb begin
    p_header = '0;
    p_header[H_TYPE_LSB +: 3] = p_head.message ? TYPE_VDM : TYPE_MWR;
    p_header[H_LEN_LSB +: 7] = p_head.len;
    p_header[H_RID_LSB +: 16] = p_head.message ? p_head.rid : host_rid[p_side];
    p_header[H_TAG_LSB +: 10] = p_head.tag;
    p_header[H_FIRST_BE_LSB +: 8] = p_head.be;
    p_header[H_ADDR_LSB +: 64] = p_head.message ? {32'b0, p_head.low} : {p_head.result[63:2], 2'b00};

    np_header = '0;
    np_header[H_TYPE_LSB +: 3] = TYPE_MRD;
    np_header[H_LEN_LSB +: 7] = np_head.len;
    np_header[H_RID_LSB +: 16] = host_rid[np_side];
    np_header[H_TAG_LSB +: 10] = {4'b0, tag_free_index[np_side]};
    np_header[H_FIRST_BE_LSB +: 8] = np_head.be;
    np_header[H_ADDR_LSB +: 64] = {np_head.result[63:2], 2'b00};

    cpl_header = '0;
    cpl_header[H_TYPE_LSB +: 3] = cpl_head.with_data ? TYPE_CPLD : TYPE_CPL;
    cpl_header[H_LEN_LSB +: 7] = cpl_head.len;
    cpl_header[H_RID_LSB +: 16] = cpl_head.result.rid;
    cpl_header[H_TAG_LSB +: 10] = cpl_head.result.tag;
    cpl_header[H_FIRST_BE_LSB +: 8] = cpl_head.be;
    cpl_header[H_STATUS_LSB +: 3] = cpl_head.status;
    cpl_header[H_BYTE_COUNT_LSB +: 35] = cpl_head.high;
  end

  // QUEUE OWNERS
  // A multi-beat TLP owns its data queue from its header to its last beat. A side that goes down while it
  // owns one hands it to the drain, which reads the rest out at one beat per cycle.
  typedef enum logic [2:0] {
    OWN_NONE,
    OWN_A,
    OWN_B,
    OWN_CONFIG,
    OWN_DRAIN
  } owner_t;

  owner_t p_owner;
  owner_t cpl_owner;
  logic p_drain_counts;
  logic cpl_drain_counts;
  logic [1:0] p_owned;
  logic [1:0] cpl_owned;

  assign p_owned = {p_owner == OWN_B, p_owner == OWN_A};
  assign cpl_owned = {cpl_owner == OWN_B, cpl_owner == OWN_A};

  // HOST CREDITS
  // The flags are registered from the previous cycle's counts. A pick in the previous cycle can only have
  // been a header-only TLP, so its header is allowed for by asking for two header credits of its class.
  logic [1:0][7:0] used_p_hdr;
  logic [1:0][7:0] used_p_data;
  logic [1:0][7:0] used_np_hdr;
  logic [1:0][7:0] used_cpl_hdr;
  logic [1:0][7:0] used_cpl_data;
  logic [1:0][1:0] p_hdr_ge;
  logic [1:0][1:0] np_hdr_ge;
  logic [1:0][1:0] cpl_hdr_ge;
  logic [1:0][8:0] p_data_ge;
  logic [1:0][8:0] cpl_data_ge;
  logic [1:0][1:0] picked_last;             // class of the last cycle's pick: 1 P, 2 NP, 3 Cpl

  // SIDE PICKS
  typedef enum logic [1:0] {
    OUT_P,
    OUT_NP,
    OUT_CPL,
    OUT_UR
  } out_source_t;

  logic [1:0] out_free;
  logic [1:0] open_out;
  logic [1:0] closing;
  logic [1:0][1:0] pointer;
  logic [1:0][3:0] eligible;
  logic [1:0][1:0] pick;
  logic [1:0] pick_valid;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      out_free[x] = !ing_valid[x] || ing_ready[x];
      closing[x] = down[x] && open_out[x] && link_up[x] && out_free[x];
      eligible[x] = '0;
      if (!down[x] && !open_out[x] && out_free[x]) begin
        eligible[x][OUT_P] = p_valid && !p_head.message && p_head.result[1] && p_side == 1'(x)
                             && p_owner == OWN_NONE && p_hdr_ge[x][picked_last[x] == 2'd1]
                             && p_data_ge[x][p_beats];
        eligible[x][OUT_NP] = np_valid && np_head.result[1] && np_side == 1'(x) && np_head.ordered
                              && tag_free_valid[x] && !tags_held[x] && np_hdr_ge[x][picked_last[x] == 2'd2];
        eligible[x][OUT_CPL] = cpl_valid && cpl_deliver && cpl_side == 1'(x) && cpl_head.ordered
                               && cpl_owner == OWN_NONE && cpl_hdr_ge[x][picked_last[x] == 2'd3]
                               && cpl_data_ge[x][cpl_beats];
        eligible[x][OUT_UR] = ur_valid[x] && cpl_hdr_ge[x][picked_last[x] == 2'd3];
      end
      pick_valid[x] = eligible[x] != '0;
      pick[x] = pointer[x];
      for (int k = 3; k >= 0; k--) begin
        if (eligible[x][2'(pointer[x] + 2'(k))]) begin
          pick[x] = 2'(pointer[x] + 2'(k));
        end
      end
    end
  end

  // HUNG HOSTS
  // A host whose TLPs wait 1,024 cycles at the queue heads without its credits is taken down until it returns
  // a credit, so that it cannot hold the other host or configuration. A return always changes the two low
  // bits of a credit total, which grows by at most two per host cycle.
  localparam int HANG_BITS = 10;

  logic [1:0] starved;
  logic [1:0][9:0] credit_low;
  logic [1:0][9:0] credit_seen;
  logic [1:0][HANG_BITS-1:0] waited;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      starved[x] = (p_valid && !p_head.message && p_head.result[1] && p_side == 1'(x)
                    && !(p_hdr_ge[x][0] && p_data_ge[x][p_beats]))
                   || (np_valid && np_head.result[1] && np_side == 1'(x) && !np_hdr_ge[x][0])
                   || (cpl_valid && cpl_deliver && cpl_side == 1'(x)
                       && !(cpl_hdr_ge[x][0] && cpl_data_ge[x][cpl_beats]));
      credit_low[x] = {host_cred_p_hdr[x][1:0], host_cred_p_data[x][1:0], host_cred_np_hdr[x][1:0],
                       host_cred_cpl_hdr[x][1:0], host_cred_cpl_data[x][1:0]};
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_hang
    always_ff @(posedge clk) begin
      credit_seen[x] <= credit_low[x];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up[x]) begin
        hung[x] <= 1'b0;
        waited[x] <= '0;
      end else begin
        if (credit_seen[x] != credit_low[x]) begin
          hung[x] <= 1'b0;
        end else if (starved[x] && waited[x] == '1) begin
          hung[x] <= 1'b1;
        end
        if (starved[x] && !down[x]) begin
          waited[x] <= waited[x] + 1'b1;
        end else begin
          waited[x] <= '0;
        end
      end
    end
  end

  // HELD TAGS
  // A host that holds all 64 of its ingress tags would hold a read for it at the head of the non-posted
  // queue, which both sides share, for as long as it answers none. When a read for a side that is up has
  // waited 2,048 cycles there for a tag, the side's reads are answered with UR until it frees a tag. Up to
  // 4,095 cycles in which the engine holds the host's answers are not counted, because the host cannot free
  // a tag sooner than the engine passes its answer on. A host that answers each read within the 1,792
  // cycles that the interface allows frees its oldest tag before the count ends, so only a host that breaks
  // that bound is marked, and the cap still marks a host that answers nothing while its writes wait.
  localparam int HELD_BITS = 11;
  localparam int PAUSE_BITS = 12;

  logic [1:0] tag_starved;
  logic [1:0] paused;
  logic [1:0][HELD_BITS-1:0] tag_waited;
  logic [1:0][PAUSE_BITS-1:0] pause_waited;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      tag_starved[x] = np_valid && np_head.result[1] && np_side == 1'(x) && !tag_free_valid[x];
      paused[x] = answers_held[x] && pause_waited[x] != '1;
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up[x]) begin
        tags_held[x] <= 1'b0;
        tag_waited[x] <= '0;
        pause_waited[x] <= '0;
      end else begin
        if (tag_free_valid[x]) begin
          tags_held[x] <= 1'b0;
        end else if (tag_starved[x] && !paused[x] && tag_waited[x] == '1) begin
          tags_held[x] <= 1'b1;
        end
        if (!tag_starved[x] || down[x] || tags_held[x]) begin
          tag_waited[x] <= '0;
          pause_waited[x] <= '0;
        end else if (paused[x]) begin
          pause_waited[x] <= pause_waited[x] + 1'b1;
        end else begin
          tag_waited[x] <= tag_waited[x] + 1'b1;
        end
      end
    end
  end

  // HEADS THAT NO HOST TAKES
  // A posted TLP that failed translation, or whose side is down, is read out and discarded, and so is a
  // completion that is not delivered. Messages go to the configuration unit, those for other engines are
  // discarded. A message is judged only while the configuration unit is idle, because the message before
  // it may change the engine number.
  logic p_to_config;
  logic p_discard;
  logic p_discard_now;
  logic cpl_discard;

  assign p_to_config = p_valid && p_head.message && p_head.low[15:8] == eng_id;
  assign p_discard = p_valid && (p_head.message ? (vdm_ready && p_head.low[15:8] != eng_id)
                                                : (!p_head.result[1] || down[p_side]));
  assign p_discard_now = !p_head.message && p_head.result[1];
  assign cpl_discard = cpl_valid && (!cpl_deliver || down[cpl_side]);

  // DATA QUEUE READS
  logic [1:0] load;
  logic [1:0] load_sop;
  logic [1:0] load_eop;
  logic [1:0] load_nullify;
  logic [1:0][BEAT_BITS-1:0] load_data;
  logic p_start;
  logic cpl_start;
  logic [2:0] p_start_owner;
  logic [2:0] cpl_start_owner;
  logic np_pop_host;

  always_comb begin
    load = '0;
    load_sop = '0;
    load_eop = '0;
    load_nullify = '0;
    load_data = '0;
    p_pop = 1'b0;
    p_data_pop = 1'b0;
    np_pop_host = 1'b0;
    cpl_pop = 1'b0;
    cpl_data_pop = 1'b0;
    ur_pop = '0;
    tag_alloc = '0;
    p_start = 1'b0;
    cpl_start = 1'b0;
    p_start_owner = OWN_NONE;
    cpl_start_owner = OWN_NONE;
    vdm_valid = 1'b0;
    vdm_sop = 1'b0;
    vdm_eop = 1'b0;
    vdm_nullify = 1'b0;
    vdm_data = {128'b0, p_header};

    // beats of open TLPs
    for (int x = 0; x < 2; x++) begin
      if (down[x]) begin
        if (closing[x]) begin
          load[x] = 1'b1;
          load_eop[x] = 1'b1;
          load_nullify[x] = 1'b1;
        end
      end else if (out_free[x]) begin
        if (p_owned[x] && p_data_valid) begin
          load[x] = 1'b1;
          load_eop[x] = p_data_eop;
          load_nullify[x] = p_data_nullify;
          load_data[x] = p_data;
          p_data_pop = 1'b1;
        end else if (cpl_owned[x] && cpl_data_valid) begin
          load[x] = 1'b1;
          load_eop[x] = cpl_data_eop;
          load_nullify[x] = cpl_data_nullify;
          load_data[x] = cpl_data;
          cpl_data_pop = 1'b1;
        end
      end
    end
    if (p_owner == OWN_DRAIN && p_data_valid) begin
      p_data_pop = 1'b1;
    end
    if (cpl_owner == OWN_DRAIN && cpl_data_valid) begin
      cpl_data_pop = 1'b1;
    end
    if (p_owner == OWN_CONFIG && p_data_valid) begin
      vdm_valid = 1'b1;
      vdm_eop = p_data_eop;
      vdm_nullify = p_data_nullify;
      vdm_data = p_data;
      p_data_pop = vdm_ready;
    end

    // new TLPs towards the hosts
    for (int x = 0; x < 2; x++) begin
      if (pick_valid[x]) begin
        load[x] = 1'b1;
        load_sop[x] = 1'b1;
        case (pick[x])
          OUT_P: begin
            load_eop[x] = p_head.single;
            load_data[x] = {128'b0, p_header};
            p_pop = 1'b1;
            p_start = !p_head.single;
            p_start_owner = (x == 0) ? OWN_A : OWN_B;
          end
          OUT_NP: begin
            load_eop[x] = 1'b1;
            load_data[x] = {128'b0, np_header};
            np_pop_host = 1'b1;
            tag_alloc[x] = 1'b1;
          end
          OUT_CPL: begin
            load_eop[x] = cpl_head.single;
            load_data[x] = {128'b0, cpl_header};
            cpl_pop = 1'b1;
            cpl_start = !cpl_head.single;
            cpl_start_owner = (x == 0) ? OWN_A : OWN_B;
          end
          default: begin
            load_eop[x] = 1'b1;
            load_data[x] = {128'b0, ur_header[x]};
            ur_pop[x] = 1'b1;
          end
        endcase
      end
      if (down[x] && ur_valid[x]) begin
        ur_pop[x] = 1'b1;
      end
    end

    // heads that no host takes
    if (p_owner == OWN_NONE && !p_pop) begin
      if (p_to_config && vdm_ready) begin
        vdm_valid = 1'b1;
        vdm_sop = 1'b1;
        vdm_eop = p_head.single;
        p_pop = 1'b1;
        p_start = !p_head.single;
        p_start_owner = OWN_CONFIG;
      end else if (p_discard) begin
        p_pop = 1'b1;
        p_start = !p_head.single;
        p_start_owner = OWN_DRAIN;
      end
    end
    if (cpl_owner == OWN_NONE && !cpl_pop && cpl_discard) begin
      cpl_pop = 1'b1;
      cpl_start = !cpl_head.single;
      cpl_start_owner = OWN_DRAIN;
    end
  end

  // ENGINE ANSWERS
  // Reads for a side that is down or holds its tags, or that failed translation, get UR at once. A zero-length read is
  // answered once the posted TLPs ahead of it have left, also for a side that is down, whose posted TLPs
  // are discarded; one that matched no window gets UR at once.
  logic np_unsupported;
  logic fl_answer;

  assign np_unsupported = np_valid && (!np_head.result[1] || down[np_side] || tags_held[np_side]);
  assign fl_answer = fl_valid && (!fl_head.forward || fl_head.ordered);

  assign engine_valid = {fl_answer, np_unsupported};
  assign engine_rid = {fl_head.rid, np_head.rid};
  assign engine_tag = {fl_head.tag, np_head.tag};
  assign engine_status = {fl_head.forward ? STATUS_SC : STATUS_UR, STATUS_UR};
  assign fl_pop = fl_answer && engine_ready[1];

  logic np_answered;

  assign np_answered = np_unsupported && engine_ready[0];

  assign np_pop = np_pop_host || np_answered;

  // STATE
  logic p_end;
  logic cpl_end;

  assign p_end = p_data_pop && p_data_eop;
  assign cpl_end = cpl_data_pop && cpl_data_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_owner <= OWN_NONE;
      cpl_owner <= OWN_NONE;
      p_drain_counts <= 1'b0;
      cpl_drain_counts <= 1'b0;
    end else begin
      if (p_start) begin
        p_owner <= owner_t'(p_start_owner);
        p_drain_counts <= p_start_owner == OWN_DRAIN && !p_discard_now;
      end else if (p_end) begin
        p_owner <= OWN_NONE;
      end else if (p_owned[0] && down[0] || p_owned[1] && down[1]) begin
        p_owner <= OWN_DRAIN;
        p_drain_counts <= 1'b0;
      end
      if (cpl_start) begin
        cpl_owner <= owner_t'(cpl_start_owner);
        cpl_drain_counts <= cpl_start_owner == OWN_DRAIN;
      end else if (cpl_end) begin
        cpl_owner <= OWN_NONE;
      end else if (cpl_owned[0] && down[0] || cpl_owned[1] && down[1]) begin
        cpl_owner <= OWN_DRAIN;
        cpl_drain_counts <= 1'b0;
      end
    end
  end

  // The completion being streamed keeps what its end needs for the tracker and the log.
  logic cpl_open_release;
  logic cpl_open_cover;
  logic cpl_open_side;
  logic [8:0] cpl_open_tag;
  logic [3:0] cpl_open_dest;
  logic [SEQ_BITS-1:0] cpl_open_seq;
  logic [SEQ_BITS-1:0] cpl_open_data;
  logic cpl_head_release;
  logic cpl_head_cover;

  assign cpl_head_release = cpl_head.result.live && cpl_final;
  assign cpl_head_cover = cpl_head.result.live && !cpl_head.result.drop && cpl_head.result.flush
                          && cpl_head.status == STATUS_SC && cpl_final;

  always_ff @(posedge clk) begin
    if (cpl_start) begin
      cpl_open_release <= cpl_head_release;
      cpl_open_cover <= cpl_head_cover;
      cpl_open_side <= cpl_side;
      cpl_open_tag <= cpl_head.tag[8:0];
      cpl_open_dest <= cpl_head.result.dest;
      cpl_open_seq <= cpl_head.result.seq;
      cpl_open_data <= cpl_head.result.data_seq;
    end
  end

  // The end of a completion reaches the tracker and the log a cycle later, from registers.
  logic release_next;
  logic cover_next;
  logic [8:0] release_tag_next;
  logic release_side_next;
  logic release_lost_next;
  logic [3:0] cover_dest_next;
  logic [SEQ_BITS-1:0] cover_seq_next;
  logic [SEQ_BITS-1:0] cover_data_next;

  always_comb begin
    release_next = 1'b0;
    cover_next = 1'b0;
    release_tag_next = cpl_open_tag;
    release_side_next = cpl_open_side;
    release_lost_next = cpl_owner == OWN_DRAIN;
    cover_dest_next = cpl_open_dest;
    cover_seq_next = cpl_open_seq;
    cover_data_next = cpl_open_data;
    if (cpl_pop && cpl_head.single) begin
      release_next = cpl_head_release;
      cover_next = cpl_head_cover;
      release_tag_next = cpl_head.tag[8:0];
      release_side_next = cpl_side;
      release_lost_next = cpl_discard;
      cover_dest_next = cpl_head.result.dest;
      cover_seq_next = cpl_head.result.seq;
      cover_data_next = cpl_head.result.data_seq;
    end else if (cpl_end && !cpl_data_nullify) begin
      release_next = cpl_open_release;
      cover_next = cpl_open_cover;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      cover_valid <= 1'b0;
    end else begin
      release_valid <= release_next;
      cover_valid <= cover_next;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= release_tag_next;
    release_side <= release_side_next;
    release_lost <= release_lost_next;
    cover_dest <= cover_dest_next;
    cover_seq <= cover_seq_next;
    cover_data <= cover_data_next;
  end

  // OUTPUT REGISTERS AND CREDITS
  logic [1:0] beat_clk;

  for (genvar x = 0; x < 2; x++) begin : g_side
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ing_valid[x] <= 1'b0;
        ing_sop[x] <= 1'b0;
        ing_eop[x] <= 1'b0;
        ing_nullify[x] <= 1'b0;
        open_out[x] <= 1'b0;
        pointer[x] <= '0;
        picked_last[x] <= '0;
      end else begin
        if (!link_up[x]) begin
          ing_valid[x] <= 1'b0;
        end else if (load[x]) begin
          ing_valid[x] <= 1'b1;
          ing_sop[x] <= load_sop[x];
          ing_eop[x] <= load_eop[x];
          ing_nullify[x] <= load_nullify[x];
        end else if (ing_ready[x]) begin
          ing_valid[x] <= 1'b0;
        end

        if (down[x] && (!link_up[x] || closing[x])) begin
          open_out[x] <= 1'b0;
        end else if (load[x]) begin
          open_out[x] <= !load_eop[x];
        end

        picked_last[x] <= '0;
        if (pick_valid[x]) begin
          pointer[x] <= pick[x] + 2'd1;
          case (pick[x])
            OUT_P: picked_last[x] <= 2'd1;
            OUT_NP: picked_last[x] <= 2'd2;
            default: picked_last[x] <= 2'd3;
          endcase
        end
      end
    end

    ntb_clock_gate u_beat_gate (
      .clk(clk),
      .enable(load[x]),
      .test_enable(test_enable),
      .gclk(beat_clk[x])
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge beat_clk[x]) begin
      beat <= load_data[x];
    end

    assign ing_data[x] = beat;

    // credits used since the host link came up
    logic [7:0] free_p_hdr;
    logic [7:0] free_p_data;
    logic [7:0] free_np_hdr;
    logic [7:0] free_cpl_hdr;
    logic [7:0] free_cpl_data;

    assign free_p_hdr = host_cred_p_hdr[x] - used_p_hdr[x];
    assign free_p_data = host_cred_p_data[x] - used_p_data[x];
    assign free_np_hdr = host_cred_np_hdr[x] - used_np_hdr[x];
    assign free_cpl_hdr = host_cred_cpl_hdr[x] - used_cpl_hdr[x];
    assign free_cpl_data = host_cred_cpl_data[x] - used_cpl_data[x];

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up[x]) begin
        used_p_hdr[x] <= '0;
        used_p_data[x] <= '0;
        used_np_hdr[x] <= '0;
        used_cpl_hdr[x] <= '0;
        used_cpl_data[x] <= '0;
        p_hdr_ge[x] <= '0;
        np_hdr_ge[x] <= '0;
        cpl_hdr_ge[x] <= '0;
        p_data_ge[x] <= 9'b1;
        cpl_data_ge[x] <= 9'b1;
      end else begin
        if (pick_valid[x]) begin
          case (pick[x])
            OUT_P: begin
              used_p_hdr[x] <= used_p_hdr[x] + 8'd1;
              used_p_data[x] <= used_p_data[x] + 8'(p_beats);
            end
            OUT_NP: begin
              used_np_hdr[x] <= used_np_hdr[x] + 8'd1;
            end
            OUT_CPL: begin
              used_cpl_hdr[x] <= used_cpl_hdr[x] + 8'd1;
              used_cpl_data[x] <= used_cpl_data[x] + 8'(cpl_beats);
            end
            default: begin
              used_cpl_hdr[x] <= used_cpl_hdr[x] + 8'd1;
            end
          endcase
        end
        p_hdr_ge[x] <= {free_p_hdr >= 8'd2, free_p_hdr != 8'd0};
        np_hdr_ge[x] <= {free_np_hdr >= 8'd2, free_np_hdr != 8'd0};
        cpl_hdr_ge[x] <= {free_cpl_hdr >= 8'd2, free_cpl_hdr != 8'd0};
        for (int n = 0; n < 9; n++) begin
          p_data_ge[x][n] <= free_p_data >= 8'(n);
          cpl_data_ge[x][n] <= free_cpl_data >= 8'(n);
        end
      end
    end

    assign tag_alloc_index[x] = tag_free_index[x];
    assign tag_alloc_rid[x] = np_head.rid;
    assign tag_alloc_tag[x] = np_head.tag;
  end

  // DROPS
  // Every TLP dropped here is counted once: at its header, at its last beat, or where an open one is ended.
  logic p_drop_header;
  logic p_drop_end;
  logic cpl_drop;

  assign p_drop_header = p_pop && p_start_owner == OWN_DRAIN && (p_head.single || p_discard_now);
  assign p_drop_end = p_end && p_owner == OWN_DRAIN && p_drain_counts && !p_data_nullify;
  assign cpl_drop = (cpl_pop && cpl_start_owner == OWN_DRAIN && cpl_head.single)
                    || (cpl_end && cpl_owner == OWN_DRAIN && cpl_drain_counts && !cpl_data_nullify);

  assign drop = {p_drop_header, p_drop_end, cpl_drop, down & open_out & (closing | ~link_up), down & ur_valid};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(np_pop_host && np_unsupported))
        else $error("ntb_ingress_out: read both released and answered");
    end
  end

endmodule
