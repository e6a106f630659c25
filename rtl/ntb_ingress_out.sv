// Core to host output of one side: ordering, host credits, tag allocation and shutdown while the side is down.
module ntb_ingress_out
  import ntb_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic frozen,
  input  progress_t progress,
  output logic [STAMP_BITS-1:0] sent,

  // credits the host has returned, running totals
  input  logic [7:0] host_cred_p_hdr,
  input  logic [7:0] host_cred_p_data,
  input  logic [7:0] host_cred_np_hdr,
  input  logic [7:0] host_cred_cpl_hdr,
  input  logic [7:0] host_cred_cpl_data,

  // translated posted writes
  input  logic p_push,
  input  logic p_sop,
  input  logic p_eop,
  input  logic p_nullify,
  input  logic [BEAT_BITS-1:0] p_data,
  output logic [3:0] p_count,

  // translated reads
  input  logic np_push,
  input  logic [HDR_BITS-1:0] np_header,
  input  logic [15:0] np_fabric_rid,
  input  logic [9:0] np_fabric_tag,
  input  order_t np_order,
  output logic [2:0] np_count,

  // zero-length reads waiting for the posted TLPs ahead of them
  input  logic fl_push,
  input  logic [15:0] fl_rid,
  input  logic [9:0] fl_tag,
  input  order_t fl_order,
  output logic [2:0] fl_count,

  // completions from the router
  input  logic cpl_push,
  input  logic cpl_sop,
  input  logic cpl_eop,
  input  logic cpl_nullify,
  input  logic [BEAT_BITS-1:0] cpl_data,
  input  order_t cpl_order,
  output logic [3:0] cpl_count,

  // unsupported request completions from egress translation
  input  logic ur_valid,
  input  logic [HDR_BITS-1:0] ur_header,
  output logic ur_pop,

  // ingress tag table
  input  logic tag_free_valid,
  input  logic [5:0] tag_free_index,
  output logic tag_alloc,
  output logic [5:0] tag_alloc_index,
  output logic [15:0] tag_alloc_rid,
  output logic [9:0] tag_alloc_tag,

  // completions answered by the engine
  output logic engine_valid,
  output logic [15:0] engine_rid,
  output logic [9:0] engine_tag,
  output logic [2:0] engine_status,
  input  logic engine_ready,

  // host side
  output logic ing_valid,
  output logic ing_sop,
  output logic ing_eop,
  output logic ing_nullify,
  output logic [BEAT_BITS-1:0] ing_data,
  input  logic ing_ready,

  output logic [3:0] drop
);

  localparam int P_DEPTH = 9;
  localparam int NP_DEPTH = 4;
  localparam int FL_DEPTH = 4;
  localparam int CPL_DEPTH = 8;

  logic down;

  assign down = !link_up || frozen;

  // BUFFERS
  logic p_valid;
  logic [BEAT_BITS+2:0] p_head;
  logic p_pop;
  logic np_valid;
  logic [HDR_BITS+25:0] np_head;
  order_t np_head_order;
  logic np_pop;
  logic np_take;
  logic np_drain;
  logic fl_valid;
  logic [25:0] fl_head;
  order_t fl_head_order;
  logic fl_pop;
  logic cpl_valid;
  logic [BEAT_BITS+2:0] cpl_head;
  order_t cpl_head_order;
  logic cpl_pop;

  ntb_fifo #(.WIDTH(BEAT_BITS + 3), .DEPTH(P_DEPTH)) u_posted (
    .clk(clk),
    .rst_n(rst_n),
    .push(p_push),
    .push_data({p_sop, p_eop, p_nullify, p_data}),
    .pop(p_pop),
    .head_valid(p_valid),
    .head_data(p_head),
    .count(p_count)
  );

  ntb_order_queue #(.WIDTH(HDR_BITS + 26), .DEPTH(NP_DEPTH)) u_read (
    .clk(clk),
    .rst_n(rst_n),
    .progress(progress),
    .push(np_push),
    .push_data({np_fabric_rid, np_fabric_tag, np_header}),
    .push_order(np_order),
    .pop(np_pop),
    .head_valid(np_valid),
    .head_data(np_head),
    .head_order(np_head_order),
    .count(np_count)
  );

  ntb_order_queue #(.WIDTH(26), .DEPTH(FL_DEPTH)) u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .progress(progress),
    .push(fl_push),
    .push_data({fl_rid, fl_tag}),
    .push_order(fl_order),
    .pop(fl_pop),
    .head_valid(fl_valid),
    .head_data(fl_head),
    .head_order(fl_head_order),
    .count(fl_count)
  );

  // Completion beats wait in a plain queue, and the ordering state of each TLP waits beside them.

  ntb_fifo #(.WIDTH(BEAT_BITS + 3), .DEPTH(CPL_DEPTH)) u_completion (
    .clk(clk),
    .rst_n(rst_n),
    .push(cpl_push),
    .push_data({cpl_sop, cpl_eop, cpl_nullify, cpl_data}),
    .pop(cpl_pop),
    .head_valid(cpl_valid),
    .head_data(cpl_head),
    .count(cpl_count)
  );

  ntb_order_queue #(.WIDTH(1), .DEPTH(CPL_DEPTH)) u_completion_order (
    .clk(clk),
    .rst_n(rst_n),
    .progress(progress),
    .push(cpl_push && cpl_sop),
    .push_data(1'b0),
    .push_order(cpl_order),
    .pop(cpl_pop && cpl_head[258]),
    .head_valid(),
    .head_data(),
    .head_order(cpl_head_order),
    .count()
  );

  logic p_head_sop;
  logic p_head_eop;
  logic cpl_head_sop;
  logic cpl_head_eop;
  logic np_ready;
  logic fl_ready;
  logic cpl_ready;

  assign p_head_sop = p_head[258];
  assign p_head_eop = p_head[257];
  assign cpl_head_sop = cpl_head[258];
  assign cpl_head_eop = cpl_head[257];
  assign np_ready = SIDE ? np_head_order.ready_b : np_head_order.ready_a;
  assign fl_ready = SIDE ? fl_head_order.ready_b : fl_head_order.ready_a;
  assign cpl_ready = SIDE ? cpl_head_order.ready_b : cpl_head_order.ready_a;

  // HOST CREDITS
  // The flags are registered from the previous cycle's counts. A pick in the previous cycle can only have
  // been a header-only TLP, so its header is allowed for by asking for two header credits of its class.
  logic [7:0] total_p_hdr;
  logic [7:0] total_p_data;
  logic [7:0] total_np_hdr;
  logic [7:0] total_cpl_hdr;
  logic [7:0] total_cpl_data;
  logic [7:0] used_p_hdr;
  logic [7:0] used_p_data;
  logic [7:0] used_np_hdr;
  logic [7:0] used_cpl_hdr;
  logic [7:0] used_cpl_data;
  logic [7:0] free_p_hdr;
  logic [7:0] free_p_data;
  logic [7:0] free_np_hdr;
  logic [7:0] free_cpl_hdr;
  logic [7:0] free_cpl_data;
  logic [1:0] p_hdr_ge;
  logic [1:0] np_hdr_ge;
  logic [1:0] cpl_hdr_ge;
  logic [8:0] p_data_ge;
  logic [8:0] cpl_data_ge;

  assign free_p_hdr = total_p_hdr - used_p_hdr;
  assign free_p_data = total_p_data - used_p_data;
  assign free_np_hdr = total_np_hdr - used_np_hdr;
  assign free_cpl_hdr = total_cpl_hdr - used_cpl_hdr;
  assign free_cpl_data = total_cpl_data - used_cpl_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      total_p_hdr <= '0;
      total_p_data <= '0;
      total_np_hdr <= '0;
      total_cpl_hdr <= '0;
      total_cpl_data <= '0;
      p_hdr_ge <= '0;
      np_hdr_ge <= '0;
      cpl_hdr_ge <= '0;
      p_data_ge <= 9'b1;
      cpl_data_ge <= 9'b1;
    end else begin
      total_p_hdr <= host_cred_p_hdr;
      total_p_data <= host_cred_p_data;
      total_np_hdr <= host_cred_np_hdr;
      total_cpl_hdr <= host_cred_cpl_hdr;
      total_cpl_data <= host_cred_cpl_data;
      p_hdr_ge <= {free_p_hdr >= 8'd2, free_p_hdr != 8'd0};
      np_hdr_ge <= {free_np_hdr >= 8'd2, free_np_hdr != 8'd0};
      cpl_hdr_ge <= {free_cpl_hdr >= 8'd2, free_cpl_hdr != 8'd0};
      for (int n = 0; n < 9; n++) begin
        p_data_ge[n] <= free_p_data >= 8'(n);
        cpl_data_ge[n] <= free_cpl_data >= 8'(n);
      end
    end
  end

  logic [3:0] p_beats;
  logic [3:0] cpl_beats;

  assign p_beats = data_beats(p_head[H_LEN_LSB +: 7]);
  assign cpl_beats = data_beats(cpl_head[H_LEN_LSB +: 7]);

  // OUTPUT ARBITER
  typedef enum logic [1:0] {
    OUT_P,
    OUT_NP,
    OUT_CPL,
    OUT_UR
  } out_source_t;

  logic out_free;
  logic open_out;
  out_source_t current;
  logic [1:0] pointer;
  logic [3:0] eligible;
  logic [1:0] pick;
  logic pick_valid;
  logic [1:0] picked_last;                  // class of the last cycle's pick: 1 P, 2 NP, 3 Cpl

  assign out_free = !ing_valid || ing_ready;

  always_comb begin
    eligible = '0;
    if (!down && !open_out && out_free) begin
      eligible[OUT_P] = p_valid && p_head_sop && p_hdr_ge[picked_last == 2'd1] && p_data_ge[p_beats];
      eligible[OUT_NP] = np_valid && np_ready && np_hdr_ge[picked_last == 2'd2] && tag_free_valid;
      eligible[OUT_CPL] = cpl_valid && cpl_head_sop && cpl_ready && cpl_hdr_ge[picked_last == 2'd3]
                          && cpl_data_ge[cpl_beats];
      eligible[OUT_UR] = ur_valid && cpl_hdr_ge[picked_last == 2'd3];
    end
    pick_valid = eligible != '0;
    pick = pointer;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(pointer + 2'(k))]) begin
        pick = 2'(pointer + 2'(k));
      end
    end
  end

  // SHUTDOWN
  // A side that goes down ends an open TLP with a nullified beat if its link is still up, then empties its
  // buffers: posted TLPs and completions are dropped, reads are answered with UR.
  logic closing;
  logic flush_p;
  logic flush_cpl;

  assign closing = down && open_out && link_up && out_free;
  assign flush_p = down && p_valid;
  assign flush_cpl = down && cpl_valid;

  logic load;
  logic load_sop;
  logic load_eop;
  logic load_nullify;
  logic [BEAT_BITS-1:0] load_data;
  logic [HDR_BITS-1:0] read_header;

  always_comb begin
    read_header = np_head[HDR_BITS-1:0];
    read_header[H_TAG_LSB +: 10] = {4'b0, tag_free_index};
  end

  always_comb begin
    load = 1'b0;
    load_sop = 1'b0;
    load_eop = 1'b0;
    load_nullify = 1'b0;
    load_data = '0;
    p_pop = 1'b0;
    np_take = 1'b0;
    cpl_pop = 1'b0;
    ur_pop = 1'b0;
    tag_alloc = 1'b0;

    if (down) begin
      if (closing) begin
        load = 1'b1;
        load_eop = 1'b1;
        load_nullify = 1'b1;
      end
      p_pop = flush_p;
      cpl_pop = flush_cpl;
      ur_pop = ur_valid;
    end else if (open_out) begin
      if (out_free) begin
        if (current == OUT_P && p_valid) begin
          load = 1'b1;
          load_eop = p_head_eop;
          load_nullify = p_head[256];
          load_data = p_head[255:0];
          p_pop = 1'b1;
        end else if (current == OUT_CPL && cpl_valid) begin
          load = 1'b1;
          load_eop = cpl_head_eop;
          load_nullify = cpl_head[256];
          load_data = cpl_head[255:0];
          cpl_pop = 1'b1;
        end
      end
    end else if (pick_valid) begin
      load = 1'b1;
      load_sop = 1'b1;
      case (pick)
        OUT_P: begin
          load_eop = p_head_eop;
          load_nullify = p_head[256];
          load_data = p_head[255:0];
          p_pop = 1'b1;
        end
        OUT_NP: begin
          load_eop = 1'b1;
          load_data = {128'b0, read_header};
          np_take = 1'b1;
          tag_alloc = 1'b1;
        end
        OUT_CPL: begin
          load_eop = cpl_head_eop;
          load_nullify = cpl_head[256];
          load_data = cpl_head[255:0];
          cpl_pop = 1'b1;
        end
        default: begin
          load_eop = 1'b1;
          load_data = {128'b0, ur_header};
          ur_pop = 1'b1;
        end
      endcase
    end
  end

  assign np_pop = np_take || np_drain;
  assign tag_alloc_index = tag_free_index;
  assign tag_alloc_rid = np_head[HDR_BITS+25:HDR_BITS+10];
  assign tag_alloc_tag = np_head[HDR_BITS+9:HDR_BITS];

  // ENGINE COMPLETIONS
  // Zero-length reads are answered once ordered; while down, reads and flushes get UR.
  always_comb begin
    engine_valid = 1'b0;
    engine_rid = fl_head[25:10];
    engine_tag = fl_head[9:0];
    engine_status = down ? STATUS_UR : STATUS_SC;
    fl_pop = 1'b0;
    np_drain = 1'b0;
    if (down && np_valid) begin
      engine_valid = 1'b1;
      engine_rid = np_head[HDR_BITS+25:HDR_BITS+10];
      engine_tag = np_head[HDR_BITS+9:HDR_BITS];
      np_drain = engine_ready;
    end else if (fl_valid && (down || fl_ready)) begin
      engine_valid = 1'b1;
      fl_pop = engine_ready;
    end
  end

  // OUTPUT REGISTER AND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
      ing_sop <= 1'b0;
      ing_eop <= 1'b0;
      ing_nullify <= 1'b0;
      open_out <= 1'b0;
      current <= OUT_P;
      pointer <= '0;
      picked_last <= '0;
    end else begin
      if (!link_up) begin
        ing_valid <= 1'b0;
      end else if (load) begin
        ing_valid <= 1'b1;
        ing_sop <= load_sop;
        ing_eop <= load_eop;
        ing_nullify <= load_nullify;
      end else if (ing_ready) begin
        ing_valid <= 1'b0;
      end

      if (down && (!link_up || closing)) begin
        open_out <= 1'b0;
      end else if (load) begin
        open_out <= !load_eop;
      end

      if (!down && !open_out && pick_valid) begin
        current <= out_source_t'(pick);
        pointer <= pick + 2'd1;
      end
      picked_last <= '0;
      if (!down && !open_out && pick_valid) begin
        case (pick)
          OUT_P: picked_last <= 2'd1;
          OUT_NP: picked_last <= 2'd2;
          default: picked_last <= 2'd3;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ing_data <= load_data;
    end
  end

  // credits used since the host link came up
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      used_p_hdr <= '0;
      used_p_data <= '0;
      used_np_hdr <= '0;
      used_cpl_hdr <= '0;
      used_cpl_data <= '0;
    end else if (!down && !open_out && pick_valid) begin
      case (pick)
        OUT_P: begin
          used_p_hdr <= used_p_hdr + 8'd1;
          used_p_data <= used_p_data + 8'(p_beats);
        end
        OUT_NP: begin
          used_np_hdr <= used_np_hdr + 8'd1;
        end
        OUT_CPL: begin
          used_cpl_hdr <= used_cpl_hdr + 8'd1;
          used_cpl_data <= used_cpl_data + 8'(cpl_beats);
        end
        default: begin
          used_cpl_hdr <= used_cpl_hdr + 8'd1;
        end
      endcase
    end
  end

  // POSTED TLPS FINISHED OR DROPPED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (p_pop && p_head_eop) begin
      sent <= sent + 1'b1;
    end
  end

  // every TLP dropped here is counted once, at its header or where an open one is ended
  assign drop = {flush_p && p_head_sop, flush_cpl && cpl_head_sop, down && open_out && (closing || !link_up),
                 down && ur_valid};

endmodule
