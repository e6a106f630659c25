// Fabric transmit merge: one-cycle grant over the egress sources, fabric credits and tag allocation.
module ntb_merge
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,

  // host streams, index 0 side A, 1 side B
  input  logic [1:0] stream_valid,
  input  logic [1:0] stream_sop,
  input  logic [1:0] stream_eop,
  input  logic [1:0] stream_nullify,
  input  logic [1:0][BEAT_BITS-1:0] stream_data,
  input  logic [1:0] stream_posted,
  input  logic [1:0][3:0] stream_beats,
  input  logic [1:0][3:0] stream_dest,
  input  logic [1:0] stream_next_valid,
  input  logic [1:0] stream_next_eop,
  input  logic [1:0] stream_next_posted,
  input  logic [1:0][3:0] stream_next_beats,
  input  logic [1:0][3:0] stream_next_dest,
  input  logic [1:0] stream_reset,
  output logic [1:0] stream_pop,
  output logic [1:0] stream_granted,

  // host reads
  input  logic [1:0] np_valid,
  input  logic [1:0][HDR_BITS-1:0] np_header,
  input  logic [1:0] np_flush,
  input  logic [1:0] np_ordered,
  input  logic [1:0][15:0] np_host_rid,
  input  logic [1:0][9:0] np_host_tag,
  input  logic [1:0][3:0] np_dest,
  input  logic [1:0] np_next_valid,      // the read behind the head
  input  logic [1:0] np_next_flush,
  input  logic [1:0] np_next_ordered,
  input  logic [1:0][3:0] np_next_dest,
  output logic [1:0] np_pop,

  // replayed writes
  input  logic replay_header_valid,
  input  logic [HDR_BITS-1:0] replay_header,
  input  logic [3:0] replay_beats,
  output logic replay_header_pop,
  input  logic replay_valid,
  input  logic replay_eop,
  input  logic [BEAT_BITS-1:0] replay_data,

  // engine completions, header only
  input  logic cpl_valid,
  input  logic [HDR_BITS-1:0] cpl_header,
  output logic cpl_pop,

  // register read responses, header and one payload beat
  input  logic read_data_valid,
  input  logic [HDR_BITS-1:0] read_data_header,
  input  logic [63:0] read_data_value,
  output logic read_data_pop,

  // engine flush reads
  input  logic flush_valid,
  input  logic [HDR_BITS-1:0] flush_header,
  output logic flush_pop,

  // failover and log state
  input  logic active,
  input  logic [1:0] hold,
  input  logic quiet,
  input  logic log_room,

  // tag candidates from the tracker
  input  logic [1:0] tag_free_valid,
  input  logic [1:0][8:0] tag_free,
  input  logic [1:0] tag_hold,
  input  logic tag_avoid_valid,
  input  logic tag_avoid_bank,
  output logic alloc_valid,
  output logic [8:0] alloc_tag,
  output logic alloc_side,

  // fabric transmit
  input  logic fab_tx_cred_p_hdr,
  input  logic fab_tx_cred_p_data,
  input  logic fab_tx_cred_np_hdr,
  input  logic fab_tx_cred_cpl_hdr,
  input  logic fab_tx_cred_cpl_data,
  input  logic fab_tx_cred_fl_hdr,
  output logic fab_tx_valid,
  output logic fab_tx_sop,
  output logic fab_tx_eop,
  output logic fab_tx_nullify,
  output logic [BEAT_BITS-1:0] fab_tx_data,

  // sideband of the beat in the transmit register
  output logic [2:0] tx_source,
  output logic tx_logged,
  output logic [3:0] tx_dest,
  output logic tx_read,
  output logic tx_side,
  output logic [15:0] tx_host_rid,
  output logic [9:0] tx_host_tag,
  output logic tx_flush_candidate,
  output logic [8:0] tx_tag,

  output logic [1:0] stream_busy,
  output logic replay_busy,

  // logged write granted and not yet loaded, for the log's room
  output logic grant_write,
  output logic [3:0] grant_write_beats
);

  // CREDIT INPUT REGISTERS
  logic [5:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit_return <= '0;
    end else begin
      credit_return <= {fab_tx_cred_fl_hdr, fab_tx_cred_cpl_data, fab_tx_cred_cpl_hdr,
                        fab_tx_cred_np_hdr, fab_tx_cred_p_data, fab_tx_cred_p_hdr};
    end
  end

  // CREDIT COUNTERS
  // Credits are consumed when a header is loaded, one cycle after its grant. Only a header-only TLP can be
  // loaded in the cycle after a grant, so the header check asks for two credits of its class then.
  logic [11:0] hdr_credits [4];
  logic [11:0] p_data_credits;
  logic [11:0] cpl_data_credits;
  logic [3:0] hdr_ge1;
  logic [3:0] hdr_ge2;
  logic [8:0] p_data_ge;
  logic [8:0] cpl_data_ge;

  logic grant_valid;
  logic [2:0] grant_source;
  logic [1:0] grant_class;
  logic [3:0] grant_beats;
  logic grant_multi;
  logic grant_logged;
  logic [3:0] grant_dest;
  logic [8:0] grant_tag;

  logic [11:0] hdr_next [4];
  logic [11:0] p_data_next;
  logic [11:0] cpl_data_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hdr_next[c] = hdr_credits[c];
      if (grant_valid && grant_class == 2'(c)) begin
        hdr_next[c] = hdr_next[c] - 12'd1;
      end
    end
    hdr_next[CLASS_P] = hdr_next[CLASS_P] + 12'(credit_return[0]);
    hdr_next[CLASS_NP] = hdr_next[CLASS_NP] + 12'(credit_return[2]);
    hdr_next[CLASS_CPL] = hdr_next[CLASS_CPL] + 12'(credit_return[3]);
    hdr_next[CLASS_FL] = hdr_next[CLASS_FL] + 12'(credit_return[5]);

    p_data_next = p_data_credits + 12'(credit_return[1]);
    cpl_data_next = cpl_data_credits + 12'(credit_return[4]);
    if (grant_valid && grant_class == CLASS_P) begin
      p_data_next = p_data_next - 12'(grant_beats);
    end
    if (grant_valid && grant_class == CLASS_CPL) begin
      cpl_data_next = cpl_data_next - 12'(grant_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      for (int c = 0; c < 4; c++) begin
        hdr_credits[c] <= '0;
      end
      p_data_credits <= '0;
      cpl_data_credits <= '0;
      hdr_ge1 <= '0;
      hdr_ge2 <= '0;
      p_data_ge <= 9'b1;
      cpl_data_ge <= 9'b1;
    end else begin
      for (int c = 0; c < 4; c++) begin
        hdr_credits[c] <= hdr_next[c];
        hdr_ge1[c] <= hdr_next[c] >= 12'd1;
        hdr_ge2[c] <= hdr_next[c] >= 12'd2;
      end
      p_data_credits <= p_data_next;
      cpl_data_credits <= cpl_data_next;
      for (int n = 0; n < 9; n++) begin
        p_data_ge[n] <= p_data_next >= 12'(n);
        cpl_data_ge[n] <= cpl_data_next >= 12'(n);
      end
    end
  end

  logic [3:0] hdr_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hdr_ok[c] = (grant_valid && grant_class == 2'(c)) ? hdr_ge2[c] : hdr_ge1[c];
    end
  end

  // TAG BANK CHOICE
  // A bank's candidate shows an allocation one cycle late, so a bank is not used in two cycles running.
  logic last_alloc_valid;
  logic last_alloc_bank;
  logic [1:0] bank_allowed;
  logic tag_ok;
  logic tag_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_allowed[b] = tag_free_valid[b] && !(last_alloc_valid && last_alloc_bank == 1'(b));
    end
    tag_ok = |bank_allowed;
    if (tag_avoid_valid) begin
      tag_bank = bank_allowed[!tag_avoid_bank] ? !tag_avoid_bank : tag_avoid_bank;
    end else begin
      tag_bank = bank_allowed[0] ? 1'b0 : 1'b1;
    end
  end

  // open TLP in the load stage
  logic busy;
  logic [2:0] current;

  // STREAM STARTS
  // While a stream's end beat is loaded, the TLP behind it can be granted, so one host alone keeps the fabric
  // busy. The grant then looks at the queue's next entry.
  logic [1:0] stream_start;
  logic [1:0] start_eop;
  logic [1:0] start_posted;
  logic [1:0][3:0] start_beats;
  logic [1:0][3:0] start_dest;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stream_start[s] = (stream_valid[s] && stream_sop[s])
                        || (busy && current == 3'(2 * s) && stream_valid[s] && stream_eop[s] && stream_next_valid[s]);
      start_eop[s] = stream_sop[s] ? stream_eop[s] : stream_next_eop[s];
      start_posted[s] = stream_sop[s] ? stream_posted[s] : stream_next_posted[s];
      start_beats[s] = stream_sop[s] ? stream_beats[s] : stream_next_beats[s];
      start_dest[s] = stream_sop[s] ? stream_dest[s] : stream_next_dest[s];
    end
  end

  // ELIGIBLE SOURCES
  // A source granted in the previous cycle still shows the granted TLP at its head. A read queue then offers
  // the read behind it, and any other source waits a cycle.
  logic [SOURCES-1:0] eligible;
  logic [1:0] stream_logged;
  logic [SOURCES-1:0] just_granted;
  logic [1:0] np_again;
  logic [1:0] np_ready;
  logic [1:0] np_pick_flush;
  logic [1:0][3:0] np_pick_dest;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stream_logged[s] = start_posted[s] && (active == 1'(s));
    end
    just_granted = '0;
    if (grant_valid) begin
      just_granted[grant_source] = 1'b1;
    end
    np_again = {just_granted[SRC_B_NP], just_granted[SRC_A_NP]};
    just_granted[SRC_A_NP] = 1'b0;
    just_granted[SRC_B_NP] = 1'b0;
    for (int s = 0; s < 2; s++) begin
      np_ready[s] = np_again[s] ? (np_next_valid[s] && np_next_ordered[s]) : (np_valid[s] && np_ordered[s]);
      np_pick_flush[s] = np_again[s] ? np_next_flush[s] : np_flush[s];
      np_pick_dest[s] = np_again[s] ? np_next_dest[s] : np_dest[s];
    end

    eligible[SRC_A] = stream_start[0] && !hold[0] && !stream_reset[0]
                      && (start_posted[0] ? (hdr_ok[CLASS_P] && p_data_ge[start_beats[0]])
                                          : (hdr_ok[CLASS_CPL] && cpl_data_ge[start_beats[0]]))
                      && (!stream_logged[0] || log_room);
    eligible[SRC_B] = stream_start[1] && !hold[1] && !stream_reset[1]
                      && (start_posted[1] ? (hdr_ok[CLASS_P] && p_data_ge[start_beats[1]])
                                          : (hdr_ok[CLASS_CPL] && cpl_data_ge[start_beats[1]]))
                      && (!stream_logged[1] || log_room);
    eligible[SRC_A_NP] = np_ready[0] && !hold[0] && !stream_reset[0] && !quiet && tag_ok && !tag_hold[0]
                         && (np_pick_flush[0] ? hdr_ok[CLASS_FL] : hdr_ok[CLASS_NP]);
    eligible[SRC_B_NP] = np_ready[1] && !hold[1] && !stream_reset[1] && !quiet && tag_ok && !tag_hold[1]
                         && (np_pick_flush[1] ? hdr_ok[CLASS_FL] : hdr_ok[CLASS_NP]);
    eligible[SRC_REPLAY] = replay_header_valid && hdr_ok[CLASS_P] && p_data_ge[replay_beats];
    eligible[SRC_ENGINE_CPL] = cpl_valid && hdr_ok[CLASS_CPL];
    // a register read response leaves its source only with its payload beat, two cycles after the grant
    eligible[SRC_READ_DATA] = read_data_valid && hdr_ok[CLASS_P] && p_data_ge[1]
                              && !(busy && current == 3'(SRC_READ_DATA));
    eligible[SRC_FLUSH] = flush_valid && !quiet && hdr_ok[CLASS_FL];
    eligible = eligible & ~just_granted;
  end

  // CONTINUATION OF THE OPEN TLP
  logic current_logged;
  logic continue_load;
  logic continue_eop;
  logic continue_nullify;
  logic [BEAT_BITS-1:0] continue_data;
  logic continue_reset;

  always_comb begin
    continue_load = 1'b0;
    continue_eop = 1'b0;
    continue_nullify = 1'b0;
    continue_data = '0;
    continue_reset = 1'b0;
    if (busy) begin
      case (current)
        3'(SRC_A), 3'(SRC_B): begin
          if (stream_reset[current[1]]) begin
            continue_load = 1'b1;
            continue_eop = 1'b1;
            continue_nullify = 1'b1;
            continue_reset = 1'b1;
          end else if (stream_valid[current[1]]) begin
            continue_load = 1'b1;
            continue_eop = stream_eop[current[1]];
            continue_nullify = stream_nullify[current[1]];
            continue_data = stream_data[current[1]];
          end
        end
        3'(SRC_REPLAY): begin
          continue_load = replay_valid;
          continue_eop = replay_eop;
          continue_data = replay_data;
        end
        default: begin
          continue_load = 1'b1;
          continue_eop = 1'b1;
          continue_data = {192'b0, read_data_value};
        end
      endcase
    end
  end

  // ROUND-ROBIN GRANT
  // A new TLP is granted when the load stage will be free in the next cycle. The pointer moves past the
  // granted source, except that a read queue keeps it. A host's queued reads then leave back to back, which
  // gives one-beat reads about the fabric beats of the writes they waited behind.
  logic can_grant;
  logic [2:0] pointer;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] first_masked;
  logic [SOURCES-1:0] first_any;
  logic [2:0] grant_index;

  assign can_grant = grant_valid ? !grant_multi : (!busy || (continue_load && continue_eop));

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      masked[s] = eligible[s] && (3'(s) >= pointer);
    end
    first_masked = masked & ~(masked - 1'b1);
    first_any = eligible & ~(eligible - 1'b1);
    if (!can_grant) begin
      grant = '0;
    end else if (masked != '0) begin
      grant = first_masked;
    end else begin
      grant = first_any;
    end
    grant_index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        grant_index = 3'(s);
      end
    end
  end

  // granted TLP: class, payload beats and whether it has more than one beat
  logic [1:0] pick_class;
  logic [3:0] pick_beats;
  logic pick_multi;
  logic pick_logged;
  logic [3:0] pick_dest;

  always_comb begin
    pick_class = CLASS_P;
    pick_beats = '0;
    pick_multi = 1'b0;
    pick_logged = 1'b0;
    pick_dest = '0;
    case (grant_index)
      3'(SRC_A), 3'(SRC_B): begin
        pick_class = start_posted[grant_index[1]] ? CLASS_P : CLASS_CPL;
        pick_beats = start_beats[grant_index[1]];
        pick_multi = !start_eop[grant_index[1]];
        pick_logged = stream_logged[grant_index[1]];
        pick_dest = start_dest[grant_index[1]];
      end
      3'(SRC_A_NP), 3'(SRC_B_NP): begin
        pick_class = np_pick_flush[grant_index[1]] ? CLASS_FL : CLASS_NP;
        pick_dest = np_pick_dest[grant_index[1]];
      end
      3'(SRC_REPLAY): begin
        pick_beats = replay_beats;
        pick_multi = replay_beats != 4'd0;
      end
      3'(SRC_ENGINE_CPL): begin
        pick_class = CLASS_CPL;
      end
      3'(SRC_READ_DATA): begin
        pick_beats = 4'd1;
        pick_multi = 1'b1;
      end
      default: begin
        pick_class = CLASS_FL;
      end
    endcase
  end

  logic pick_read;

  assign pick_read = grant != '0 && (grant_index == 3'(SRC_A_NP) || grant_index == 3'(SRC_B_NP));
  assign alloc_valid = pick_read;
  assign alloc_tag = tag_free[tag_bank];
  assign alloc_side = grant_index[1];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      grant_valid <= 1'b0;
      pointer <= '0;
      last_alloc_valid <= '0;
      last_alloc_bank <= '0;
    end else begin
      grant_valid <= grant != '0;
      if (grant != '0) begin
        pointer <= (grant[SRC_A_NP] || grant[SRC_B_NP]) ? grant_index : grant_index + 3'd1;
      end
      last_alloc_valid <= pick_read;
      last_alloc_bank <= tag_bank;
    end
  end

  always_ff @(posedge clk) begin
    grant_source <= grant_index;
    grant_class <= pick_class;
    grant_beats <= pick_beats;
    grant_multi <= pick_multi;
    grant_logged <= pick_logged;
    grant_dest <= pick_dest;
    grant_tag <= tag_free[tag_bank];
  end

  assign grant_write = grant_valid && grant_logged;
  assign grant_write_beats = grant_beats;

  // LOAD STAGE
  logic load;
  logic load_sop;
  logic load_eop;
  logic load_nullify;
  logic [BEAT_BITS-1:0] load_data;
  logic load_logged;
  logic load_read;
  logic end_tlp;
  logic [HDR_BITS-1:0] np_tagged [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      np_tagged[s] = np_header[s];
      np_tagged[s][H_TAG_LSB +: 10] = {1'b0, grant_tag};
    end
  end

  always_comb begin
    load = 1'b0;
    load_sop = 1'b0;
    load_eop = 1'b0;
    load_nullify = 1'b0;
    load_data = '0;
    load_logged = 1'b0;
    load_read = 1'b0;
    end_tlp = 1'b0;
    stream_pop = '0;
    np_pop = '0;
    replay_header_pop = 1'b0;
    cpl_pop = 1'b0;
    read_data_pop = 1'b0;
    flush_pop = 1'b0;

    if (grant_valid) begin
      load = 1'b1;
      load_sop = 1'b1;
      load_logged = grant_logged;
      case (grant_source)
        3'(SRC_A), 3'(SRC_B): begin
          load_eop = stream_eop[grant_source[1]];
          load_nullify = stream_nullify[grant_source[1]];
          load_data = stream_data[grant_source[1]];
          stream_pop[grant_source[1]] = 1'b1;
          end_tlp = stream_eop[grant_source[1]];
        end
        3'(SRC_A_NP), 3'(SRC_B_NP): begin
          load_eop = 1'b1;
          load_data = {128'b0, np_tagged[grant_source[1]]};
          load_read = 1'b1;
          np_pop[grant_source[1]] = 1'b1;
          end_tlp = 1'b1;
        end
        3'(SRC_REPLAY): begin
          load_eop = replay_beats == 4'd0;
          load_data = {128'b0, replay_header};
          replay_header_pop = 1'b1;
          end_tlp = replay_beats == 4'd0;
        end
        3'(SRC_ENGINE_CPL): begin
          load_eop = 1'b1;
          load_data = {128'b0, cpl_header};
          cpl_pop = 1'b1;
          end_tlp = 1'b1;
        end
        3'(SRC_READ_DATA): begin
          load_data = {128'b0, read_data_header};
        end
        default: begin
          load_eop = 1'b1;
          load_data = {128'b0, flush_header};
          flush_pop = 1'b1;
          end_tlp = 1'b1;
        end
      endcase
    end else if (continue_load) begin
      load = 1'b1;
      load_eop = continue_eop;
      load_nullify = continue_nullify;
      load_data = continue_data;
      load_logged = current_logged;
      end_tlp = continue_eop;
      case (current)
        3'(SRC_A), 3'(SRC_B): stream_pop[current[1]] = !continue_reset;
        3'(SRC_REPLAY): ;
        default: read_data_pop = 1'b1;
      endcase
    end
  end

  // stream TLPs that have left, for the read ordering of each side
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      stream_granted <= '0;
    end else begin
      stream_granted[0] <= grant != '0 && grant_index == 3'(SRC_A);
      stream_granted[1] <= grant != '0 && grant_index == 3'(SRC_B);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      busy <= 1'b0;
      current <= '0;
      current_logged <= 1'b0;
    end else begin
      if (grant_valid) begin
        current <= grant_source;
        current_logged <= grant_logged;
      end
      if (load) begin
        busy <= !end_tlp;
      end
    end
  end

  // TRANSMIT REGISTER
  logic [15:0] read_rid;
  logic [9:0] read_tag;

  assign read_rid = np_host_rid[grant_source[1]];
  assign read_tag = np_host_tag[grant_source[1]];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      fab_tx_valid <= 1'b0;
      fab_tx_sop <= 1'b0;
      fab_tx_eop <= 1'b0;
      fab_tx_nullify <= 1'b0;
      tx_logged <= 1'b0;
      tx_read <= 1'b0;
    end else begin
      fab_tx_valid <= load;
      fab_tx_sop <= load && load_sop;
      fab_tx_eop <= load && load_eop;
      fab_tx_nullify <= load && load_nullify;
      tx_logged <= load && load_logged;
      tx_read <= load && load_read;
    end
  end

  always_ff @(posedge clk) begin
    fab_tx_data <= load_data;
    tx_source <= grant_valid ? grant_source : current;
    tx_dest <= grant_dest;
    tx_host_rid <= read_rid;
    tx_host_tag <= read_tag;
    tx_flush_candidate <= grant_source[1] == active;
    tx_side <= grant_source[1];
    tx_tag <= grant_tag;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stream_busy[s] = (busy && current == (s == 0 ? 3'(SRC_A) : 3'(SRC_B)))
                       || (grant_valid && grant_source == (s == 0 ? 3'(SRC_A) : 3'(SRC_B)));
    end
    replay_busy = (busy && current == 3'(SRC_REPLAY)) || (grant_valid && grant_source == 3'(SRC_REPLAY));
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && link_up) begin
      assert (!(busy && current == 3'(SRC_REPLAY) && !replay_valid))
        else $error("ntb_merge: replayed payload beat not ready when due");
      assert (!(grant_valid && busy))
        else $error("ntb_merge: grant while a TLP is open");
      assert (hdr_credits[CLASS_P][11] == 1'b0 && hdr_credits[CLASS_CPL][11] == 1'b0)
        else $error("ntb_merge: fabric header credits went negative");
      assert (p_data_credits[11] == 1'b0 && cpl_data_credits[11] == 1'b0)
        else $error("ntb_merge: fabric data credits went negative");
    end
  end

endmodule
