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

  // free tag per bank
  output logic [1:0] free_valid,
  output logic [1:0][8:0] free_tag,

  // allocation at the merge grant
  input  logic alloc_valid,
  input  logic [8:0] alloc_tag,
  input  logic alloc_side,

  // entry write from the fabric transmit register
  input  logic tx_read,
  input  logic [8:0] tx_tag,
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

  // sides whose reads lose their completions
  input  logic [1:0] side_down,

  // failover capture walk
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
  // The allocation is registered here and applied a cycle later, so a tag shows as taken in the candidates
  // two cycles after its grant. The merge leaves a bank alone for those two cycles.
  logic [TAGS-1:0] live;
  logic [TAGS-1:0] side;
  logic [TAGS-1:0] drop;
  logic pending_valid;
  logic [8:0] pending_tag;
  logic pending_side;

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
      for (int t = 0; t < TAGS; t++) begin
        if (live[t] && side_down[side[t]]) begin
          drop[t] <= 1'b1;
        end
      end
      if (release_valid && release_tag < 9'(TAGS)) begin
        live[release_tag] <= 1'b0;
        drop[release_tag] <= 1'b0;
      end
      if (pending_valid) begin
        live[pending_tag] <= 1'b1;
        drop[pending_tag] <= side_down[pending_side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      side[pending_tag] <= pending_side;
    end
  end

  // FREE CANDIDATES
  logic [1:0][BANK_ENTRIES-1:0] free_bits;
  logic [1:0] bank_found;
  logic [1:0][7:0] bank_index;

  generate
    for (genvar b = 0; b < 2; b++) begin : g_free
      for (genvar e = 0; e < BANK_ENTRIES; e++) begin : g_entry
        assign free_bits[b][e] = !live[2 * e + b];
      end

      ntb_first_one #(.WIDTH(BANK_ENTRIES)) u_first (
        .bits(free_bits[b]),
        .found(bank_found[b]),
        .index(bank_index[b])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      free_tag <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        free_valid[b] <= bank_found[b];
        free_tag[b] <= {bank_index[b], 1'(b)};
      end
    end
  end

  // ENTRY WRITE
  logic write_valid;
  logic [8:0] write_tag;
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
    write_rid <= tx_host_rid;
    write_host_tag <= tx_host_tag;
    write_dest <= tx_dest;
    write_flush <= tx_flush_candidate;
  end

  // The snapshot is read here, one cycle after the transmit register, when every logged write sent ahead of
  // the read has committed.
  assign write_entry = {1'b0, snapshot_data, snapshot_seq, write_flush, write_dest, write_host_tag, write_rid};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_busy[b] = write_valid && write_tag[0] == 1'(b);
    end
  end

  // CAPTURE WALK
  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_EVALUATE,
    CAPTURE_CHECK,
    CAPTURE_READ,
    CAPTURE_WAIT,
    CAPTURE_SEND
  } capture_state_t;

  capture_state_t capture_state;
  logic [8:0] capture_index;
  logic capture_match;
  logic walk_side;
  logic capture_read;
  logic [1:0] lookup_bank_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lookup_bank_busy[b] = write_busy[b] || (lookup_valid && lookup_tag[0] == 1'(b));
    end
  end

  assign capture_read = capture_state == CAPTURE_READ && !lookup_bank_busy[capture_index[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      capture_index <= '0;
      capture_match <= 1'b0;
      walk_side <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      case (capture_state)
        CAPTURE_IDLE: begin
          if (capture_start) begin
            capture_state <= CAPTURE_EVALUATE;
            capture_index <= '0;
            walk_side <= capture_side;
          end
        end
        CAPTURE_EVALUATE: begin
          if (capture_index == 9'(TAGS)) begin
            capture_state <= CAPTURE_IDLE;
            capture_done <= 1'b1;
          end else begin
            capture_match <= live[capture_index] && side[capture_index] == walk_side;
            capture_state <= CAPTURE_CHECK;
          end
        end
        CAPTURE_CHECK: begin
          if (capture_match) begin
            capture_state <= CAPTURE_READ;
          end else begin
            capture_index <= capture_index + 9'd1;
            capture_state <= CAPTURE_EVALUATE;
          end
        end
        CAPTURE_READ: begin
          if (capture_read) begin
            capture_state <= CAPTURE_WAIT;
          end
        end
        CAPTURE_WAIT: begin
          capture_state <= CAPTURE_SEND;
        end
        default: begin
          if (lost_ready) begin
            capture_index <= capture_index + 9'd1;
            capture_state <= CAPTURE_EVALUATE;
          end
        end
      endcase
    end
  end

  // MACROS
  logic [63:0] read_data [2];
  logic [8:0] lookup_tag_last;
  logic [1:0] write_ack;

  always_ff @(posedge clk) begin
    lookup_tag_last <= lookup_tag;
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
        end else if (capture_read && capture_index[0] == 1'(b)) begin
          request = 1'b1;
          address = capture_index[8:1];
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
  assign lookup_data = read_data[lookup_tag_last[0]];
  assign lookup_live = (lookup_tag_last < 9'(TAGS)) && live[lookup_tag_last];
  assign lookup_side = side[lookup_tag_last];
  assign lookup_drop = drop[lookup_tag_last];

  // CAPTURED ENTRY
  always_ff @(posedge clk) begin
    if (capture_state == CAPTURE_WAIT) begin
      lost_rid <= read_data[capture_index[0]][15:0];
      lost_tag <= read_data[capture_index[0]][25:16];
    end
  end

  assign lost_valid = capture_state == CAPTURE_SEND;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pending_valid && (pending_tag >= 9'(TAGS) || live[pending_tag])))
        else $error("ntb_np_tracker: allocation of a tag in use");
      assert (!(lookup_valid && write_busy[lookup_tag[0]]))
        else $error("ntb_np_tracker: lookup in a bank being written");
    end
  end

endmodule
