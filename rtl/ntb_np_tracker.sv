// Tracker of egress reads on the fabric: 508 tags in two macros banked by tag parity.
module ntb_np_tracker
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // invalidation sweep
  input  logic [1:0] sweep_req,
  input  logic [7:0] sweep_addr,
  output logic [1:0] sweep_ack,

  // free tag per bank, and sides whose reads must wait for a tag
  output logic [1:0] free_valid,
  output logic [1:0][8:0] free_tag,
  output logic [1:0] hold,

  // allocation at the merge grant
  input  logic alloc_valid,
  input  logic [8:0] alloc_tag,
  input  logic alloc_side,

  // entry write from the fabric transmit register
  input  logic tx_read,
  input  logic [8:0] tx_tag,
  input  logic tx_side,
  input  logic [15:0] tx_host_rid,
  input  logic [9:0] tx_host_tag,
  input  logic [3:0] tx_dest,
  input  logic tx_flush_candidate,
  input  logic [SEQ_BITS-1:0] snapshot_seq,
  input  logic [SEQ_BITS-1:0] snapshot_data,
  output logic [1:0] write_busy,

  // completion lookup, data one cycle after the request
  input  logic lookup_valid,
  input  logic [8:0] lookup_tag,
  output logic [63:0] lookup_data,
  output logic lookup_live,
  output logic lookup_side,
  output logic lookup_drop,

  // final completion
  input  logic release_valid,
  input  logic [8:0] release_tag,
  input  logic release_side,
  input  logic release_lost,

  // sides whose reads lose their completions
  input  logic [1:0] side_down,

  // failover capture walk
  input  logic capture_pending,             // failed side frozen, walk not yet requested
  input  logic capture_start,
  input  logic capture_side,
  output logic lost_valid,
  output logic [15:0] lost_rid,
  output logic [9:0] lost_tag,
  input  logic lost_ready,
  output logic capture_done
);

  localparam int TAGS = FABRIC_TAGS - FLUSH_TAGS;
  localparam int BANK_ENTRIES = TAGS / 2;

  // TAG STATE IN FLOPS
  // The side of a read is kept in its macro entry (bit 63). When a side goes down, a walk reads the entry
  // of every live tag and marks the reads of that side to drop; the side allocates no tag until it is done.
  // A tag with drop set and live clear is parked: its read's final completion was discarded before the
  // capture walk reported it, and the walk frees the tag.
  logic [TAGS-1:0] live;
  logic [TAGS-1:0] drop;
  logic [TAGS-1:0] in_use;
  logic release_park;
  logic mark_value;
  logic pending_valid;
  logic [8:0] pending_tag;
  logic pending_side;
  logic mark_valid;
  logic [8:0] mark_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_tag <= alloc_tag;
    pending_side <= alloc_side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      drop <= '0;
    end else begin
      if (mark_valid) begin
        drop[mark_tag] <= mark_value;
      end
      if (release_valid && release_tag < 9'(TAGS)) begin
        live[release_tag] <= 1'b0;
        drop[release_tag] <= release_park;
      end
      if (pending_valid) begin
        live[pending_tag] <= 1'b1;
        drop[pending_tag] <= side_down[pending_side];
      end
    end
  end

  assign in_use = live | drop;

  // FREE CANDIDATES
  // Each bank hands out its tags in turn. The pointer moves on with the registered allocation, and the merge
  // leaves a bank alone for the one cycle until its candidate is withdrawn. The next entry is judged in that
  // same cycle, so a bank can allocate every other cycle. A live tag is stepped over, one per cycle.
  logic [1:0][7:0] pointer;
  logic [1:0][7:0] pointer_next;
  logic [1:0] live_at_pointer;
  logic [1:0] live_at_next;

  function automatic logic [7:0] bank_next(input logic [7:0] entry);
    return (entry == 8'(BANK_ENTRIES - 1)) ? 8'd0 : entry + 8'd1;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pointer_next[b] = bank_next(pointer[b]);
      live_at_pointer[b] = in_use[{pointer[b], 1'(b)}];
      live_at_next[b] = in_use[{pointer_next[b], 1'(b)}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      free_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pending_valid && pending_tag[0] == 1'(b)) begin
          pointer[b] <= pointer_next[b];
          free_valid[b] <= !live_at_next[b];
        end else if (!free_valid[b]) begin
          if (live_at_pointer[b]) begin
            pointer[b] <= pointer_next[b];
          end else begin
            free_valid[b] <= 1'b1;
          end
        end
      end
    end
  end

  assign free_tag[0] = {pointer[0], 1'b0};
  assign free_tag[1] = {pointer[1], 1'b1};

  // ENTRY WRITE
  logic write_valid;
  logic [8:0] write_tag;
  logic write_side;
  logic [15:0] write_rid;
  logic [9:0] write_host_tag;
  logic [3:0] write_dest;
  logic write_flush;
  logic [63:0] write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= tx_read;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= tx_tag;
    write_side <= tx_side;
    write_rid <= tx_host_rid;
    write_host_tag <= tx_host_tag;
    write_dest <= tx_dest;
    write_flush <= tx_flush_candidate;
  end

  // The snapshot is read here, one cycle after the transmit register, when every logged write sent ahead of
  // the read has committed.
  assign write_entry = {write_side, snapshot_data, snapshot_seq, write_flush, write_dest, write_host_tag, write_rid};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_busy[b] = write_valid && write_tag[0] == 1'(b);
    end
  end

  // WALKS
  // A walk for a side that went down marks its reads to drop. The capture walk of a failover also reports
  // each of them. Requests wait their turn; a walk reads only live tags, and only when the bank is free.
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_EVALUATE,
    WALK_READ,
    WALK_WAIT,
    WALK_CHECK,
    WALK_SEND
  } walk_state_t;

  walk_state_t walk_state;
  logic [8:0] walk_index;
  logic walk_side;
  logic walk_report;
  logic [1:0] down_last;
  logic [1:0] down_wanted;
  logic capture_wanted;
  logic walk_read;
  logic walk_in_use;
  logic walk_live;                         // the walked tag's live flag as its check step sees it
  logic capture_walk;
  logic lost_rid_side;
  logic [1:0] lookup_bank_busy;
  logic [63:0] read_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lookup_bank_busy[b] = write_busy[b] || (lookup_valid && lookup_tag[0] == 1'(b));
    end
  end

  assign walk_read = walk_state == WALK_READ && !lookup_bank_busy[walk_index[0]];
  assign walk_in_use = in_use[walk_index];
  assign capture_walk = walk_state != WALK_IDLE && walk_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_index <= '0;
      walk_side <= 1'b0;
      walk_report <= 1'b0;
      down_last <= '0;
      down_wanted <= '0;
      capture_wanted <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      down_last <= side_down;
      down_wanted <= down_wanted | (side_down & ~down_last);
      if (capture_start) begin
        capture_wanted <= 1'b1;
      end
      case (walk_state)
        WALK_IDLE: begin
          walk_index <= '0;
          if (capture_wanted) begin
            walk_state <= WALK_EVALUATE;
            walk_side <= capture_side;
            walk_report <= 1'b1;
            capture_wanted <= 1'b0;
          end else if (down_wanted != '0) begin
            walk_state <= WALK_EVALUATE;
            walk_side <= !down_wanted[0];
            walk_report <= 1'b0;
            down_wanted[!down_wanted[0]] <= 1'b0;
          end
        end
        WALK_EVALUATE: begin
          if (walk_index == 9'(TAGS)) begin
            walk_state <= WALK_IDLE;
            capture_done <= walk_report;
          end else if (walk_in_use) begin
            walk_state <= WALK_READ;
          end else begin
            walk_index <= walk_index + 9'd1;
          end
        end
        WALK_READ: begin
          if (walk_read) begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          walk_state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          if (walk_report && lost_rid_side == walk_side) begin
            walk_state <= WALK_SEND;
          end else begin
            walk_index <= walk_index + 9'd1;
            walk_state <= WALK_EVALUATE;
          end
        end
        default: begin
          if (lost_ready) begin
            walk_index <= walk_index + 9'd1;
            walk_state <= WALK_EVALUATE;
          end
        end
      endcase
    end
  end

  // PARKED TAGS
  // From the freeze until the capture walk has read a tag, a discarded final completion of a read of the
  // failed side parks the tag instead of freeing it. Once the walk has read the entry, in its check or send
  // step, the tag is freed as usual, because the report is on its way and a parked tag there would be missed.
  assign release_park = release_lost && release_side == capture_side
                        && (capture_pending || capture_wanted
                            || capture_walk && (release_tag > walk_index
                                                || release_tag == walk_index && walk_state < WALK_CHECK));

  // the side being walked and those waiting for a walk allocate no tag
  assign hold = down_wanted | ((walk_state != WALK_IDLE && !walk_report) ? {walk_side, !walk_side} : 2'b00);

  // ENTRY OF THE WALKED TAG
  always_ff @(posedge clk) begin
    if (walk_state == WALK_WAIT) begin
      lost_rid <= read_data[walk_index[0]][15:0];
      lost_tag <= read_data[walk_index[0]][25:16];
      lost_rid_side <= read_data[walk_index[0]][63];
      walk_live <= live[walk_index] && !(release_valid && release_tag == walk_index);
    end
  end

  // The capture walk frees a parked tag and marks a live one. A down walk passes over parked tags and marks
  // only a tag still live, so that a tag freed since it was evaluated is not left looking parked.
  assign mark_valid = walk_state == WALK_CHECK && lost_rid_side == walk_side && (walk_live || walk_report);
  assign mark_tag = walk_index;
  assign mark_value = walk_live;
  assign lost_valid = walk_state == WALK_SEND;

  // MACROS
  logic lookup_bank_last;
  logic [1:0] write_ack;

  always_ff @(posedge clk) begin
    lookup_bank_last <= lookup_tag[0];
  end

  generate
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic request;
      logic we;
      logic [7:0] address;

      always_comb begin
        request = 1'b0;
        we = 1'b0;
        address = write_tag[8:1];
        if (write_busy[b]) begin
          request = 1'b1;
          we = 1'b1;
        end else if (lookup_valid && lookup_tag[0] == 1'(b)) begin
          request = 1'b1;
          address = lookup_tag[8:1];
        end else if (walk_read && walk_index[0] == 1'(b)) begin
          request = 1'b1;
          address = walk_index[8:1];
        end
      end

      ntb_sram_256x64 u_macro (
        .clk(clk),
        .rst_n(rst_n),
        .pri_req(request),
        .pri_we(we),
        .pri_addr(address),
        .pri_wdata(write_entry),
        .sec_req(sweep_req[b]),
        .sec_addr(sweep_addr),
        .sec_wdata(64'd0),
        .sec_ack(write_ack[b]),
        .sec_starved(),
        .rd_data(read_data[b])
      );
    end
  endgenerate

  assign sweep_ack = write_ack;

  // LOOKUP RESULT
  // A read whose side still waits for its walk is dropped as if the walk had marked it.
  // The flags of the looked-up tag are taken at the request, beside the macro read.
  logic live_last;
  logic drop_last;

  always_ff @(posedge clk) begin
    live_last <= (lookup_tag < 9'(TAGS)) && live[lookup_tag];
    drop_last <= drop[lookup_tag];
  end

  assign lookup_data = read_data[lookup_bank_last];
  assign lookup_live = live_last;
  assign lookup_side = lookup_data[63];
  assign lookup_drop = drop_last || hold[lookup_data[63]];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pending_valid && (pending_tag >= 9'(TAGS) || in_use[pending_tag])))
        else $error("ntb_np_tracker: allocation of a tag in use");
      assert (!(lookup_valid && write_busy[lookup_tag[0]]))
        else $error("ntb_np_tracker: lookup in a bank being written");
      assert (!(alloc_valid && (!free_valid[alloc_tag[0]] || alloc_tag != free_tag[alloc_tag[0]])))
        else $error("ntb_np_tracker: allocation of a tag that was not offered");
      assert (!(alloc_valid && pending_valid && alloc_tag[0] == pending_tag[0]))
        else $error("ntb_np_tracker: allocation from a bank whose candidate is being withdrawn");
    end
  end

endmodule
