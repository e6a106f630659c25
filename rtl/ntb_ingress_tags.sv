// Ingress tag table of one side: 64 fabric reads open at the host, kept in flops.
module ntb_ingress_tags (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // allocation by the host output unit
  output logic free_valid,
  output logic [5:0] free_index,
  input  logic alloc_valid,
  input  logic [5:0] alloc_index,
  input  logic [15:0] alloc_rid,
  input  logic [9:0] alloc_tag,

  // completions from the host, and a header one stage before the lookup
  input  logic lookup_soon,
  input  logic lookup_valid,
  input  logic [5:0] lookup_index,
  output logic lookup_open,
  output logic lookup_stale,
  output logic [15:0] lookup_rid,
  output logic [9:0] lookup_tag,
  input  logic release_valid,
  input  logic [5:0] release_index,
  input  logic stale_release_valid,
  input  logic [5:0] stale_release_index,
  input  logic release_pending,
  input  logic frozen_release_valid,       // final completion discarded by the freeze
  input  logic [5:0] frozen_release_index,

  // reads still open when the side goes down are answered with UR
  input  logic down,
  input  logic link_down,
  output logic ur_valid,
  output logic [15:0] ur_rid,
  output logic [9:0] ur_tag,
  input  logic ur_ready
);

  logic [63:0] open;
  logic [63:0] owed;
  logic [63:0] stale;
  logic [25:0] entry;

  logic candidate_valid;
  logic [5:0] candidate;
  logic owed_valid;
  logic [5:0] owed_index;
  logic alloc_last;
  logic send_last;
  logic send;
  logic walk_claim;
  logic walk_read;
  logic [5:0] walk_index;
  logic [5:0] read_index;
  logic [5:0] ur_index;

  // The walk reads through the lookup port. It claims the port a cycle ahead, when no header is one stage
  // before the lookup, so the read never meets a host completion. It also waits while a completion that the
  // egress translation has taken is still on its way out, and drops a claim whose tag that completion has freed
  // since, so a read never gets both its host's completion and a UR.
  assign walk_claim = owed_valid && !walk_read && !ur_valid && !send && !send_last && !lookup_soon
                      && !release_pending;
  assign read_index = walk_read ? walk_index : lookup_index;
  assign send = ur_valid && ur_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read <= 1'b0;
    end else begin
      walk_read <= walk_claim;
    end
  end

  always_ff @(posedge clk) begin
    walk_index <= owed_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      owed <= '0;
      stale <= '0;
      alloc_last <= 1'b0;
      send_last <= 1'b0;
      ur_valid <= 1'b0;
    end else begin
      logic [63:0] next_open;
      logic [63:0] next_owed;
      logic [63:0] next_stale;

      alloc_last <= alloc_valid;
      send_last <= send;
      if (walk_read) begin
        ur_valid <= owed[walk_index];
      end else if (send) begin
        ur_valid <= 1'b0;
      end

      next_open = open;
      next_owed = owed;
      next_stale = stale;
      if (down) begin
        next_owed = next_owed | (open & ~stale);
      end
      if (release_valid) begin
        next_open[release_index] = 1'b0;
        next_owed[release_index] = 1'b0;
        next_stale[release_index] = 1'b0;
      end
      // A read answered while the host is only frozen stays open at the host, so its tag stays taken until
      // the host completes it or is reset. An owed tag that is also stale was completed by its frozen host
      // already, and its UR frees it.
      if (send) begin
        next_owed[ur_index] = 1'b0;
        if (link_down || stale[ur_index]) begin
          next_open[ur_index] = 1'b0;
          next_stale[ur_index] = 1'b0;
        end else begin
          next_stale[ur_index] = 1'b1;
        end
      end

      // The host's final completion for a read that is owed or answered with UR was dropped, by the egress
      // translation or by the freeze. It frees a stale tag, and marks an owed one stale so that its UR frees it.
      // Both take the flags as they stand, which keeps the freeze off these paths: such a tag is owed or stale
      // from the freeze on.
      if (stale_release_valid) begin
        if (owed[stale_release_index] && !(send && ur_index == stale_release_index)) begin
          next_stale[stale_release_index] = 1'b1;
        end else if (owed[stale_release_index] || stale[stale_release_index]) begin
          next_open[stale_release_index] = 1'b0;
          next_stale[stale_release_index] = 1'b0;
        end
      end
      if (frozen_release_valid) begin
        if (owed[frozen_release_index] && !(send && ur_index == frozen_release_index)) begin
          next_stale[frozen_release_index] = 1'b1;
        end else if (owed[frozen_release_index] || stale[frozen_release_index]) begin
          next_open[frozen_release_index] = 1'b0;
          next_stale[frozen_release_index] = 1'b0;
        end
      end
      if (link_down) begin
        next_open = next_open & ~(next_stale & ~owed);
        next_stale = '0;
      end
      if (alloc_valid) begin
        next_open[alloc_index] = 1'b1;
        next_stale[alloc_index] = 1'b0;
      end
      open <= next_open;
      owed <= next_owed;
      stale <= next_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      ur_index <= walk_index;
      ur_rid <= entry[15:0];
      ur_tag <= entry[25:16];
    end
  end

  ntb_store #(.WIDTH(26), .DEPTH(64)) u_entries (
    .clk(clk),
    .test_enable(test_enable),
    .write(alloc_valid),
    .write_index(alloc_index),
    .write_data({alloc_tag, alloc_rid}),
    .read_index(read_index),
    .read_data(entry)
  );

  // LOWEST FREE AND LOWEST OWED ENTRY
  // Both are one cycle old, so each is withheld in the cycle after it was used.
  logic free_found;
  logic [5:0] free_first;
  logic owed_found;
  logic [5:0] owed_first;

  ntb_first_one #(.WIDTH(64)) u_free (
    .bits(~open),
    .found(free_found),
    .index(free_first)
  );

  ntb_first_one #(.WIDTH(64)) u_owed (
    .bits(owed),
    .found(owed_found),
    .index(owed_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      owed_valid <= 1'b0;
      owed_index <= '0;
    end else begin
      candidate_valid <= free_found;
      candidate <= free_first;
      owed_valid <= owed_found;
      owed_index <= owed_first;
    end
  end

  assign free_valid = candidate_valid && !alloc_last;
  assign free_index = candidate;

  assign lookup_open = open[lookup_index] && !owed[lookup_index] && !stale[lookup_index];
  assign lookup_stale = stale[lookup_index] || owed[lookup_index];
  assign lookup_rid = entry[15:0];
  assign lookup_tag = entry[25:16];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(walk_read && lookup_valid))
        else $error("ntb_ingress_tags: walk read in a cycle with a host completion");
    end
  end

endmodule
