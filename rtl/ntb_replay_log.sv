// Replay log of the active host's posted writes, with flush tracking per destination and replay.
module ntb_replay_log
  import ntb_pkg::*;
#(
  parameter int LOG_BANKS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // beat in the fabric transmit register
  input  logic tx_valid,
  input  logic tx_sop,
  input  logic tx_eop,
  input  logic tx_nullify,
  input  logic [BEAT_BITS-1:0] tx_data,
  input  logic tx_logged,
  input  logic [3:0] tx_dest,
  input  logic [2:0] tx_source,
  input  logic grant_write,
  input  logic [3:0] grant_write_beats,
  output logic log_room,
  output logic [SEQ_BITS-1:0] snapshot_seq,
  output logic [SEQ_BITS-1:0] snapshot_data,
  output logic busy,

  // flush results
  input  logic cover_valid,
  input  logic [3:0] cover_dest,
  input  logic [SEQ_BITS-1:0] cover_seq,
  input  logic [SEQ_BITS-1:0] cover_data,
  input  logic flush_done_valid,
  input  logic [FLUSH_SLOT_BITS-1:0] flush_done_index,
  input  logic flush_done_ok,
  output logic [FLUSH_SLOTS-1:0] flush_tag_open,   // by the low bits of the tag

  // engine flush reads
  output logic flush_valid,
  output logic [HDR_BITS-1:0] flush_header,
  input  logic flush_pop,
  input  logic [15:0] eng_rid,
  input  logic [15:0] flush_interval,

  // replay after a failover
  input  logic replay_start,
  input  logic [15:0] replay_rid,
  output logic replay_header_valid,
  output logic [HDR_BITS-1:0] replay_header,
  output logic [3:0] replay_beats,
  input  logic replay_header_pop,
  output logic replay_valid,
  output logic replay_eop,
  output logic [BEAT_BITS-1:0] replay_data,
  output logic replay_active,
  output logic [23:0] replay_count,
  input  logic log_clear,

  output logic [10:0] status_write,
  output logic [10:0] status_retire
);

  localparam int CAPACITY = 256 * LOG_BANKS;
  localparam int LIN_BITS = $clog2(CAPACITY);
  localparam int BANK_BITS = (LOG_BANKS > 1) ? $clog2(LOG_BANKS) : 1;
  localparam int ROUND = CAPACITY / 8;

  typedef logic [LIN_BITS-1:0] lin_t;
  typedef logic [SEQ_BITS-1:0] seq_t;

  function automatic lin_t lin_next(input lin_t value);
    if (value == lin_t'(CAPACITY - 1)) begin
      return '0;
    end
    return value + 1'b1;
  endfunction

  function automatic lin_t lin_back(input lin_t value, input seq_t distance);
    logic [LIN_BITS:0] difference;
    difference = {1'b0, value} - (LIN_BITS + 1)'(distance);
    if (difference[LIN_BITS]) begin
      difference = difference + (LIN_BITS + 1)'(CAPACITY);
    end
    return difference[LIN_BITS-1:0];
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_of(input lin_t value);
    return BANK_BITS'(value >> 8);
  endfunction

  // Sequence numbers in use lie within half the number range of each other, so the sign of a difference
  // orders two of them.
  function automatic logic precedes(input seq_t left, input seq_t right);
    seq_t difference;
    difference = left - right;
    return difference[SEQ_BITS-1];
  endfunction

  // TRANSMIT COPY
  logic l0_sop;
  logic l0_eop;
  logic l0_nullify;
  logic l0_logged;
  logic l0_flush;
  logic [BEAT_BITS-1:0] l0_data;
  logic [3:0] l0_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_logged <= 1'b0;
      l0_flush <= 1'b0;
    end else begin
      l0_logged <= tx_valid && tx_logged;
      l0_flush <= tx_valid && tx_sop && tx_source == 3'(SRC_FLUSH);
    end
  end

  always_ff @(posedge clk) begin
    l0_sop <= tx_sop;
    l0_eop <= tx_eop;
    l0_nullify <= tx_nullify;
    l0_data <= tx_data;
    l0_dest <= tx_dest;
  end

  // POINTERS
  seq_t write_seq;
  seq_t write_data_seq;
  lin_t write_lin;
  lin_t write_data_lin;
  seq_t retire_seq;
  seq_t retire_data_seq;
  seq_t used_headers;
  seq_t used_beats;

  logic inflight;
  logic [3:0] inflight_beats;
  logic [3:0] inflight_written;
  logic [3:0] inflight_dest;
  logic inflight_room;                     // the write in flight still expects payload beats
  lin_t beat_lin;

  logic header_write;
  logic data_write;
  logic commit;

  assign header_write = l0_logged && l0_sop;
  assign data_write = l0_logged && !l0_sop && !l0_nullify && inflight_room;
  assign commit = l0_logged && l0_eop && !l0_nullify;

  logic [3:0] commit_beats;
  logic [3:0] commit_dest;

  assign commit_beats = l0_sop ? 4'd0 : (inflight_written + 4'(data_write));
  assign commit_dest = l0_sop ? l0_dest : inflight_dest;

  // RETIRE SCAN
  logic [3:0] scan_index;
  logic [3:0] fetch_index;
  logic fetch_ready;
  seq_t best_seq;
  seq_t best_data;
  logic retire;
  seq_t retire_headers;
  seq_t retire_beats;
  seq_t freed_headers;
  seq_t freed_beats;

  logic round_valid;

  assign retire = fetch_ready && fetch_index == 4'd0 && round_valid;
  assign retire_headers = best_seq - retire_seq;

  // the log start after a clear
  seq_t clear_seq;
  seq_t clear_data;

  assign clear_seq = write_seq + seq_t'(commit);
  assign clear_data = write_data_seq + (commit ? seq_t'(commit_beats) : '0);
  assign retire_beats = best_data - retire_data_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seq <= '0;
      write_data_seq <= '0;
      write_lin <= '0;
      write_data_lin <= '0;
      retire_seq <= '0;
      retire_data_seq <= '0;
      used_headers <= '0;
      used_beats <= '0;
      inflight <= 1'b0;
      inflight_beats <= '0;
      inflight_written <= '0;
      inflight_room <= 1'b0;
      inflight_dest <= '0;
      beat_lin <= '0;
      freed_headers <= '0;
      freed_beats <= '0;
    end else begin
      if (header_write) begin
        inflight <= !l0_eop;
        inflight_beats <= data_beats(l0_data[H_LEN_LSB +: 7]);
        inflight_written <= '0;
        inflight_room <= data_beats(l0_data[H_LEN_LSB +: 7]) != 4'd0;
        inflight_dest <= l0_dest;
        beat_lin <= write_data_lin;
      end else if (l0_logged && l0_eop) begin
        inflight <= 1'b0;
      end
      if (data_write) begin
        inflight_written <= inflight_written + 4'd1;
        inflight_room <= inflight_written + 4'd1 < inflight_beats;
        beat_lin <= lin_next(beat_lin);
      end
      if (commit) begin
        write_seq <= write_seq + 1'b1;
        write_data_seq <= write_data_seq + seq_t'(commit_beats);
        write_lin <= lin_next(write_lin);
        write_data_lin <= data_write ? lin_next(beat_lin) : (l0_sop ? write_data_lin : beat_lin);
      end

      // The space a retirement frees is counted a cycle later, which only makes the room flag cautious.
      if (log_clear) begin
        retire_seq <= clear_seq;
        retire_data_seq <= clear_data;
        used_headers <= '0;
        used_beats <= '0;
        freed_headers <= '0;
        freed_beats <= '0;
      end else begin
        if (retire) begin
          retire_seq <= best_seq;
          retire_data_seq <= best_data;
        end
        freed_headers <= retire ? retire_headers : '0;
        freed_beats <= retire ? retire_beats : '0;
        used_headers <= used_headers + seq_t'(commit) - freed_headers;
        used_beats <= used_beats + (commit ? seq_t'(commit_beats) : '0) - freed_beats;
      end
    end
  end

  assign snapshot_seq = write_seq;
  assign snapshot_data = write_data_seq;
  assign status_write = write_seq[10:0];
  assign status_retire = retire_seq[10:0];
  assign busy = inflight || l0_logged || (tx_valid && tx_logged);

  // ROOM
  // Counts the writes granted, in the transmit register and in the copy stage that are not yet reserved, so
  // the flag is exact for the next grant of a write.
  logic [2:0] pending_headers;
  logic [5:0] pending_beats;
  logic tx_write_header;
  logic l0_write_header;

  assign tx_write_header = tx_valid && tx_sop && tx_logged;
  assign l0_write_header = l0_logged && l0_sop && !l0_eop;

  always_comb begin
    pending_headers = 3'(inflight) + 3'(l0_write_header) + 3'(tx_write_header) + 3'(grant_write);
    pending_beats = '0;
    if (inflight) begin
      pending_beats = pending_beats + 6'(inflight_beats);
    end
    if (l0_write_header) begin
      pending_beats = pending_beats + 6'(data_beats(l0_data[H_LEN_LSB +: 7]));
    end
    if (tx_write_header) begin
      pending_beats = pending_beats + 6'(data_beats(tx_data[H_LEN_LSB +: 7]));
    end
    if (grant_write) begin
      pending_beats = pending_beats + 6'(grant_write_beats);
    end
  end

  // The free space is registered a cycle late, so a write that committed in that cycle is still counted.
  // The limits carry a sign bit: the beats in use can pass the reserve for one more write.
  logic [SEQ_BITS:0] header_limit;
  logic [SEQ_BITS:0] beat_limit;
  logic last_commit;
  logic [3:0] last_commit_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_room <= 1'b0;
      header_limit <= '0;
      beat_limit <= '0;
      last_commit <= 1'b0;
      last_commit_beats <= '0;
    end else begin
      header_limit <= (SEQ_BITS + 1)'(CAPACITY - 1) - {1'b0, used_headers};
      beat_limit <= (SEQ_BITS + 1)'(CAPACITY - 8) - {1'b0, used_beats};
      last_commit <= commit;
      last_commit_beats <= commit ? commit_beats : 4'd0;
      log_room <= !header_limit[SEQ_BITS] && !beat_limit[SEQ_BITS]
                  && (seq_t'(pending_headers) + seq_t'(last_commit) <= header_limit[SEQ_BITS-1:0])
                  && (seq_t'(pending_beats) + seq_t'(last_commit_beats) <= beat_limit[SEQ_BITS-1:0]);
    end
  end

  // DESTINATIONS
  seq_t newest_seq [DESTINATIONS];
  lin_t newest_lin [DESTINATIONS];
  seq_t covered_seq [DESTINATIONS];
  seq_t covered_data [DESTINATIONS];
  seq_t since [DESTINATIONS];
  logic [DESTINATIONS-1:0] uncovered;
  logic [DESTINATIONS-1:0] pending;
  logic [DESTINATIONS-1:0] blocked;        // an open engine flush left after the newest write
  seq_t now;

  // flush slots, tags 508 to 539
  typedef logic [FLUSH_SLOT_BITS-1:0] slot_t;

  logic [FLUSH_SLOTS-1:0] slot_busy;
  logic [FLUSH_SLOTS-1:0] slot_stale;
  logic [FLUSH_SLOTS-1:0] slot_written;    // a write to the slot's destination since its read left
  logic [3:0] slot_dest [FLUSH_SLOTS];
  seq_t slot_seq [FLUSH_SLOTS];
  seq_t slot_data [FLUSH_SLOTS];

  always_comb begin
    blocked = '0;
    for (int k = 0; k < FLUSH_SLOTS; k++) begin
      if (slot_busy[k] && !slot_written[k]) begin
        blocked[slot_dest[k]] = 1'b1;
      end
    end
  end

  // COVERAGE PIPELINE
  // A result waits in its own slot (a newer one replaces it, which only covers less), is fetched with the
  // state of its destination in one cycle and applied in the next. Distances in the log stay below 2^15, so
  // sequence numbers are compared by the sign of their difference.
  function automatic logic after(input seq_t left, input seq_t right);
    seq_t difference;
    difference = left - right;
    return !difference[SEQ_BITS-1] && difference != '0;
  endfunction

  logic host_wait;
  logic [3:0] host_dest;
  seq_t host_seq;
  seq_t host_data;
  logic flush_wait;
  logic [3:0] flush_dest;
  seq_t flush_seq;
  seq_t flush_data;
  logic take_flush;
  logic take_host;
  logic fetch;
  logic [3:0] fetch_dest;
  seq_t fetch_seq;
  seq_t fetch_data;

  logic apply_valid;
  logic [3:0] apply_dest;
  seq_t apply_seq;
  seq_t apply_data;
  seq_t apply_covered;
  seq_t apply_newest;
  logic apply_uncovered;
  logic apply_takes;
  logic apply_clears;
  logic apply_in_range;

  assign take_flush = flush_wait;
  assign take_host = host_wait && !flush_wait;
  assign fetch = take_flush || take_host;
  assign fetch_dest = take_flush ? flush_dest : host_dest;
  assign fetch_seq = take_flush ? flush_seq : host_seq;
  assign fetch_data = take_flush ? flush_data : host_data;

  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      host_wait <= 1'b0;
      flush_wait <= 1'b0;
    end else begin
      if (cover_valid) begin
        host_wait <= 1'b1;
      end else if (take_host) begin
        host_wait <= 1'b0;
      end
      if (flush_done_valid && flush_done_ok && slot_busy[flush_done_index] && !slot_stale[flush_done_index]) begin
        flush_wait <= 1'b1;
      end else if (take_flush) begin
        flush_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cover_valid) begin
      host_dest <= cover_dest;
      host_seq <= cover_seq;
      host_data <= cover_data;
    end
    if (flush_done_valid) begin
      flush_dest <= slot_dest[flush_done_index];
      flush_seq <= slot_seq[flush_done_index];
      flush_data <= slot_data[flush_done_index];
    end
  end

  // The taken result is registered first. Then the state of its destination is fetched, with the apply stage
  // and a write committing now forwarded when they name the same destination.
  logic taken_valid;
  logic taken_flush;
  logic apply_flush;
  logic flush_covering;
  logic [3:0] taken_dest;
  seq_t taken_seq;
  seq_t taken_data;

  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      taken_valid <= 1'b0;
      apply_valid <= 1'b0;
      taken_flush <= 1'b0;
      apply_flush <= 1'b0;
    end else begin
      taken_valid <= fetch;
      apply_valid <= taken_valid;
      taken_flush <= take_flush;
      apply_flush <= taken_flush;
    end
  end

  // A flush completion frees its slot three cycles before it reaches its destination's state. No issue starts in
  // those cycles, so a destination that the completion covers never looks due.
  assign flush_covering = flush_wait || taken_flush || apply_flush;

  always_ff @(posedge clk) begin
    taken_dest <= fetch_dest;
    taken_seq <= fetch_seq;
    taken_data <= fetch_data;
  end

  always_ff @(posedge clk) begin
    apply_dest <= taken_dest;
    apply_seq <= taken_seq;
    apply_data <= taken_data;
    apply_newest <= (commit && commit_dest == taken_dest) ? write_seq : newest_seq[taken_dest];
    if (apply_takes && apply_dest == taken_dest) begin
      apply_covered <= apply_seq;
      apply_uncovered <= !apply_clears;
    end else begin
      apply_covered <= covered_seq[taken_dest];
      apply_uncovered <= uncovered[taken_dest];
    end
  end

  assign apply_in_range = !after(apply_seq, write_seq) && !after(retire_seq, apply_seq);
  assign apply_takes = apply_valid && apply_uncovered && apply_in_range
                       && after(apply_seq, apply_covered);
  assign apply_clears = after(apply_seq, apply_newest);

  logic round_due;
  seq_t headers_since_round;
  seq_t beats_since_round;
  logic expired;
  logic [3:0] issue_dest;
  logic issue_done;

  assign round_due = (headers_since_round >= seq_t'(ROUND)) || (beats_since_round >= seq_t'(ROUND));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncovered <= '0;
      pending <= '0;
      now <= '0;
      headers_since_round <= '0;
      beats_since_round <= '0;
    end else begin
      now <= now + 1'b1;
      if (apply_takes && apply_clears) begin
        uncovered[apply_dest] <= 1'b0;
      end

      for (int d = 0; d < DESTINATIONS; d++) begin
        // a committed write leaves its destination uncovered
        if (commit && commit_dest == 4'(d)) begin
          uncovered[d] <= 1'b1;
        end

        if (round_due && uncovered[d]) begin
          pending[d] <= 1'b1;
        end
      end

      if (expired) begin
        pending[fetch_index] <= 1'b1;
      end
      // a covered destination owes no flush, whichever trigger asked for one
      if (apply_takes && apply_clears) begin
        pending[apply_dest] <= 1'b0;
      end
      if (issue_done) begin
        pending[issue_dest] <= 1'b0;
      end

      if (round_due) begin
        headers_since_round <= seq_t'(commit);
        beats_since_round <= commit ? seq_t'(commit_beats) : '0;
      end else if (commit) begin
        headers_since_round <= headers_since_round + 1'b1;
        beats_since_round <= beats_since_round + seq_t'(commit_beats);
      end

      if (log_clear) begin
        uncovered <= '0;
        pending <= '0;
        headers_since_round <= '0;
        beats_since_round <= '0;
      end
    end
  end

  // DESTINATION REGISTERS
  // Each destination's words sit behind their own clock gates. A write to a destination that was covered
  // moves its covered value up to the write itself.
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_dest
    logic newest_write;
    logic commit_cover;
    logic covered_write;
    logic since_write;
    logic newest_clk;
    logic covered_clk;
    logic since_clk;
    logic [SEQ_BITS+LIN_BITS-1:0] newest_word;
    logic [2*SEQ_BITS-1:0] covered_word;
    seq_t since_word;

    assign newest_write = commit && commit_dest == 4'(d);
    assign commit_cover = newest_write && !uncovered[d];
    assign covered_write = commit_cover || (apply_takes && apply_dest == 4'(d));
    assign since_write = commit_cover || (issue_done && issue_dest == 4'(d));

    ntb_clock_gate u_newest_gate (
      .clk(clk),
      .enable(newest_write),
      .test_enable(scan_en),
      .gclk(newest_clk)
    );

    ntb_clock_gate u_covered_gate (
      .clk(clk),
      .enable(covered_write),
      .test_enable(scan_en),
      .gclk(covered_clk)
    );

    ntb_clock_gate u_since_gate (
      .clk(clk),
      .enable(since_write),
      .test_enable(scan_en),
      .gclk(since_clk)
    );

    always_ff @(posedge newest_clk) begin
      newest_word <= {write_seq, write_lin};
    end

    always_ff @(posedge covered_clk) begin
      covered_word <= commit_cover ? {write_seq, write_data_seq} : {apply_seq, apply_data};
    end

    always_ff @(posedge since_clk) begin
      since_word <= now;
    end

    assign {newest_seq[d], newest_lin[d]} = newest_word;
    assign {covered_seq[d], covered_data[d]} = covered_word;
    assign since[d] = since_word;
  end

  // One destination per cycle: retire minimum and the wait timer. The state of a destination is fetched in
  // one cycle, together with the write pointer, and judged in the next.
  logic fetch_uncovered;
  logic fetch_pending;
  seq_t fetch_covered;
  seq_t fetch_covered_data;
  seq_t fetch_waited;
  seq_t fetch_write;
  seq_t fetch_write_data;

  always_ff @(posedge clk) begin
    fetch_index <= scan_index;
    fetch_uncovered <= uncovered[scan_index];
    fetch_pending <= pending[scan_index];
    fetch_covered <= covered_seq[scan_index];
    fetch_covered_data <= covered_data[scan_index];
    fetch_waited <= now - since[scan_index];
    fetch_write <= write_seq;
    fetch_write_data <= write_data_seq;
  end


  assign expired = fetch_ready && fetch_uncovered && !fetch_pending && uncovered[fetch_index]
                   && (fetch_waited >= flush_interval);

  // The round that ends at fetch index 15 retires at the next fetch index 0, where the next round starts.
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      scan_index <= '0;
      fetch_ready <= 1'b0;
      round_valid <= 1'b0;
      best_seq <= '0;
      best_data <= '0;
    end else begin
      scan_index <= scan_index + 4'd1;
      fetch_ready <= 1'b1;
      if (fetch_ready && fetch_index == 4'd15) begin
        round_valid <= 1'b1;
      end
      if (fetch_ready && fetch_index == 4'd0) begin
        if (fetch_uncovered && precedes(fetch_covered, fetch_write)) begin
          best_seq <= fetch_covered;
          best_data <= fetch_covered_data;
        end else begin
          best_seq <= fetch_write;
          best_data <= fetch_write_data;
        end
      end else if (fetch_ready && fetch_uncovered && precedes(fetch_covered, best_seq)) begin
        best_seq <= fetch_covered;
        best_data <= fetch_covered_data;
      end
    end
  end

  // ENGINE FLUSH ISSUE
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_WAIT,
    ISSUE_SEND
  } issue_state_t;

  issue_state_t issue_state;
  logic [DESTINATIONS-1:0] issue_candidates;
  logic [3:0] candidate_dest;
  slot_t free_slot;
  logic slot_available;
  logic issue_read;
  logic [63:0] issue_address;
  logic issue_read_pending;
  logic [BANK_BITS-1:0] issue_bank;
  logic header_read;                       // replay reads of the header macros
  lin_t replay_header_lin;
  lin_t issue_lin;                         // the newest write to the destination, read for its address
  logic [127:0] header_read_data [LOG_BANKS];
  logic replay_running;

  // A destination gets another flush while one is outstanding only if it was written since that one left.
  assign issue_candidates = pending & uncovered & ~blocked;
  assign slot_available = ~slot_busy != '0;

  always_comb begin
    candidate_dest = '0;
    for (int d = DESTINATIONS - 1; d >= 0; d--) begin
      if (issue_candidates[d]) begin
        candidate_dest = 4'(d);
      end
    end
    free_slot = '0;
    for (int k = FLUSH_SLOTS - 1; k >= 0; k--) begin
      if (!slot_busy[k]) begin
        free_slot = slot_t'(k);
      end
    end
  end

  assign issue_bank = bank_of(issue_lin);
  assign issue_read = issue_state == ISSUE_READ && !(header_write && bank_of(write_lin) == issue_bank)
                      && !(header_read && bank_of(replay_header_lin) == issue_bank);
  assign issue_done = issue_state == ISSUE_SEND && flush_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      issue_state <= ISSUE_IDLE;
      issue_dest <= '0;
      issue_lin <= '0;
      issue_read_pending <= 1'b0;
    end else begin
      issue_read_pending <= issue_read;
      case (issue_state)
        ISSUE_IDLE: begin
          if (issue_candidates != '0 && slot_available && !replay_running && !flush_covering) begin
            issue_state <= ISSUE_READ;
            issue_dest <= candidate_dest;
            issue_lin <= newest_lin[candidate_dest];
          end
        end
        ISSUE_READ: begin
          if (issue_read) begin
            issue_state <= ISSUE_WAIT;
          end
        end
        ISSUE_WAIT: begin
          issue_state <= ISSUE_SEND;
        end
        default: begin
          if (flush_pop) begin
            issue_state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  slot_t issue_slot;

  always_ff @(posedge clk) begin
    if (issue_read_pending) begin
      issue_address <= header_read_data[issue_bank][127:64];
    end
    if (issue_state == ISSUE_WAIT) begin
      issue_slot <= free_slot;
    end
  end

  always_comb begin
    flush_header = '0;
    flush_header[H_TYPE_LSB +: 3] = TYPE_MRD;
    flush_header[H_RID_LSB +: 16] = eng_rid;
    flush_header[H_TAG_LSB +: 10] = 10'(FLUSH_TAG_BASE) + 10'(issue_slot);
    flush_header[H_ADDR_LSB +: 64] = issue_address;
  end

  assign flush_valid = issue_state == ISSUE_SEND;

  // Slots take their snapshot when the read is in the copy stage, behind every l0_logged write sent before it.
  slot_t l0_flush_slot;

  assign l0_flush_slot = slot_t'(l0_data[H_TAG_LSB +: 10] - 10'(FLUSH_TAG_BASE));

  logic issue_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_stale <= '0;
      issue_sent <= 1'b0;
    end else begin
      issue_sent <= issue_done;
      if (flush_done_valid) begin
        slot_busy[flush_done_index] <= 1'b0;
      end
      if (issue_done) begin
        slot_busy[issue_slot] <= 1'b1;
        slot_stale[issue_slot] <= 1'b0;
      end
      if (log_clear) begin
        slot_stale <= '1;
      end
    end
  end

  // Writes that commit in the issue cycle and the next one went out ahead of the read, so they do not count.
  always_ff @(posedge clk) begin
    for (int k = 0; k < FLUSH_SLOTS; k++) begin
      if (issue_done && issue_slot == slot_t'(k)) begin
        slot_written[k] <= 1'b0;
      end else if (commit && commit_dest == slot_dest[k] && !(issue_sent && issue_slot == slot_t'(k))) begin
        slot_written[k] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < FLUSH_SLOTS; k++) begin
      flush_tag_open[(k + FLUSH_TAG_BASE) % FLUSH_SLOTS] = slot_busy[k];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      slot_dest[issue_slot] <= issue_dest;
    end
    if (l0_flush) begin
      slot_seq[l0_flush_slot] <= write_seq;
      slot_data[l0_flush_slot] <= write_data_seq;
    end
  end

  // REPLAY
  // The next header waits in a register for its grant. Its data beats are read one per cycle from the grant
  // on, and the merge takes each in the cycle its read data is valid.
  seq_t replay_headers_left;
  lin_t replay_data_lin;
  logic header_read_pending;
  logic data_read;
  logic data_read_pending;
  logic [3:0] beats_open;
  logic [BANK_BITS-1:0] header_read_bank;
  logic [BANK_BITS-1:0] data_read_bank;
  logic [127:0] data_low_read [LOG_BANKS];
  logic [127:0] data_high_read [LOG_BANKS];
  logic [127:0] read_header;
  logic [3:0] read_beats;

  assign header_read = replay_headers_left != '0 && (!replay_header_valid || replay_header_pop) && !header_read_pending;
  assign data_read = (replay_header_pop && replay_beats != 4'd0) || beats_open != 4'd0;
  assign read_header = header_read_data[header_read_bank];
  assign read_beats = data_beats(read_header[H_LEN_LSB +: 7]);

  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      replay_headers_left <= '0;
      replay_running <= 1'b0;
      header_read_pending <= 1'b0;
      data_read_pending <= 1'b0;
      replay_header_valid <= 1'b0;
      beats_open <= '0;
    end else begin
      header_read_pending <= header_read;
      data_read_pending <= data_read;
      if (replay_start) begin
        replay_headers_left <= write_seq - retire_seq;
        replay_running <= 1'b1;
      end else if (header_read) begin
        replay_headers_left <= replay_headers_left - 1'b1;
      end
      if (header_read_pending) begin
        replay_header_valid <= 1'b1;
      end else if (replay_header_pop) begin
        replay_header_valid <= 1'b0;
      end
      if (replay_header_pop && replay_beats != 4'd0) begin
        beats_open <= replay_beats - 4'd1;
      end else if (beats_open != 4'd0) begin
        beats_open <= beats_open - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      replay_header_lin <= lin_back(write_lin, write_seq - retire_seq);
      replay_data_lin <= lin_back(write_data_lin, write_data_seq - retire_data_seq);
      replay_count <= 24'(write_seq - retire_seq);
    end else begin
      if (header_read) begin
        replay_header_lin <= lin_next(replay_header_lin);
      end
      if (data_read) begin
        replay_data_lin <= lin_next(replay_data_lin);
      end
    end
    if (header_read) begin
      header_read_bank <= bank_of(replay_header_lin);
    end
    if (data_read) begin
      data_read_bank <= bank_of(replay_data_lin);
    end
  end

  always_ff @(posedge clk) begin
    if (header_read_pending) begin
      replay_header <= read_header;
      replay_header[H_RID_LSB +: 16] <= replay_rid;
      replay_beats <= read_beats;
    end
  end

  // the data beat of the cycle, with its end
  logic [3:0] beats_after;

  always_ff @(posedge clk) begin
    if (data_read) begin
      beats_after <= (replay_header_pop && replay_beats != 4'd0) ? replay_beats - 4'd1 : beats_open - 4'd1;
    end
  end

  assign replay_valid = data_read_pending;
  assign replay_eop = beats_after == 4'd0;
  assign replay_data = {data_high_read[data_read_bank], data_low_read[data_read_bank]};
  assign replay_active = replay_running && (replay_headers_left != '0 || header_read_pending || replay_header_valid
                         || beats_open != 4'd0 || data_read_pending);

  // LOG MACROS
  generate
    for (genvar b = 0; b < LOG_BANKS; b++) begin : g_bank
      logic header_request;
      logic header_we;
      logic [7:0] header_address;
      logic data_request;
      logic data_we;
      logic [7:0] data_address;
      logic access;
      logic access_last;
      logic enable;
      logic bank_clk;

      always_comb begin
        header_request = 1'b0;
        header_we = 1'b0;
        header_address = write_lin[7:0];
        if (header_write && bank_of(write_lin) == BANK_BITS'(b)) begin
          header_request = 1'b1;
          header_we = 1'b1;
        end else if (header_read && bank_of(replay_header_lin) == BANK_BITS'(b)) begin
          header_request = 1'b1;
          header_address = replay_header_lin[7:0];
        end else if (issue_read && issue_bank == BANK_BITS'(b)) begin
          header_request = 1'b1;
          header_address = issue_lin[7:0];
        end

        data_request = 1'b0;
        data_we = 1'b0;
        data_address = beat_lin[7:0];
        if (data_write && bank_of(beat_lin) == BANK_BITS'(b)) begin
          data_request = 1'b1;
          data_we = 1'b1;
        end else if (data_read && bank_of(replay_data_lin) == BANK_BITS'(b)) begin
          data_request = 1'b1;
          data_address = replay_data_lin[7:0];
        end
      end

      // The bank clock also runs in the cycle after an access, so the wrapper sees the read data cycle.
      assign access = header_request || data_request;
      assign enable = access || access_last || !rst_n;

      always_ff @(posedge clk) begin
        access_last <= access;
      end

      ntb_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gclk(bank_clk)
      );

      ntb_sram_256x128 u_header (
        .clk(bank_clk),
        .rst_n(rst_n),
        .pri_req(header_request),
        .pri_we(header_we),
        .pri_addr(header_address),
        .pri_wdata(l0_data[127:0]),
        .sec_req(1'b0),
        .sec_addr(8'd0),
        .sec_wdata(128'd0),
        .sec_ack(),
        .sec_starved(),
        .rd_data(header_read_data[b])
      );

      ntb_sram_256x128 u_data_low (
        .clk(bank_clk),
        .rst_n(rst_n),
        .pri_req(data_request),
        .pri_we(data_we),
        .pri_addr(data_address),
        .pri_wdata(l0_data[127:0]),
        .sec_req(1'b0),
        .sec_addr(8'd0),
        .sec_wdata(128'd0),
        .sec_ack(),
        .sec_starved(),
        .rd_data(data_low_read[b])
      );

      ntb_sram_256x128 u_data_high (
        .clk(bank_clk),
        .rst_n(rst_n),
        .pri_req(data_request),
        .pri_we(data_we),
        .pri_addr(data_address),
        .pri_wdata(l0_data[255:128]),
        .sec_req(1'b0),
        .sec_addr(8'd0),
        .sec_wdata(128'd0),
        .sec_ack(),
        .sec_starved(),
        .rd_data(data_high_read[b])
      );
    end
  endgenerate

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(header_write && header_read))
        else $error("ntb_replay_log: replay read while a write is l0_logged");
      assert (!(l0_logged && !l0_sop && !inflight))
        else $error("ntb_replay_log: l0_logged payload beat without a header");
      assert (used_headers <= seq_t'(CAPACITY) && used_beats <= seq_t'(CAPACITY))
        else $error("ntb_replay_log: log overrun");
    end
  end

endmodule
