// Fabric receive: queues per credit class, arrival order state, credit return and dispatch.
module ntb_ingress_rx
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic quiet,
  input  logic [7:0] eng_id,
  input  progress_t progress,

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

  // requests to ingress translation
  output logic req_valid,
  output logic req_sop,
  output logic req_eop,
  output logic req_nullify,
  output logic [BEAT_BITS-1:0] req_data,
  output logic [1:0] req_class,
  output order_t req_order,
  input  logic room_p,
  input  logic room_np,
  input  logic room_fl,

  // configuration messages
  output logic vdm_valid,
  output logic vdm_sop,
  output logic vdm_eop,
  output logic vdm_nullify,
  output logic [BEAT_BITS-1:0] vdm_data,
  input  logic vdm_ready,

  // completions to the router
  output logic cpl_header_valid,
  output logic [HDR_BITS-1:0] cpl_header,
  output logic cpl_header_single,
  output order_t cpl_order,
  input  logic cpl_header_pop,
  output logic cpl_data_valid,
  output logic [BEAT_BITS-1:0] cpl_data,
  output logic cpl_data_eop,
  output logic cpl_data_nullify,
  input  logic cpl_data_pop,

  // completions of engine flush reads
  output logic flush_done_valid,
  output logic [1:0] flush_done_index,
  output logic flush_done_ok,

  output logic [1:0] drop
);

  localparam int HEADERS = 4;
  localparam int DATA_BEATS = 16;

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
        end else if (r_tag >= 10'd508 && r_tag <= 10'd511) begin
          header_kind = KIND_FLUSH_CPL;
        end else begin
          header_kind = KIND_CPL;
        end
      end
      default: header_kind = KIND_DISCARD_P;
    endcase
  end

  // Single-beat TLPs that are nullified never enter a queue. Payload beats beyond the length are discarded
  // so that a wrong length cannot overrun the data queues.
  logic arrive_header;
  logic arrive_beat;
  logic beat_fits;

  assign arrive_header = r_valid && r_sop && !(r_eop && r_nullify);
  assign beat_fits = open_beats < open_expected;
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

  // ARRIVAL COUNT OF POSTED WRITES
  logic [STAMP_BITS-1:0] arrived;
  logic arrive_write;

  assign arrive_write = arrive_header && header_kind == KIND_P && r_type == TYPE_MWR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else if (arrive_write) begin
      arrived <= arrived + 1'b1;
    end
  end

  // QUEUES
  logic p_header_push;
  logic p_data_push;
  logic np_push;
  logic fl_push;
  logic cpl_header_push;
  logic cpl_data_push;

  assign p_header_push = arrive_header && header_kind == KIND_P;
  assign p_data_push = arrive_beat && open_kind == KIND_P;
  assign np_push = arrive_header && header_kind == KIND_NP && r_eop;
  assign fl_push = arrive_header && header_kind == KIND_FL && r_eop;
  assign cpl_header_push = arrive_header && header_kind == KIND_CPL;
  assign cpl_data_push = arrive_beat && open_kind == KIND_CPL;

  logic p_header_valid;
  logic [HDR_BITS:0] p_header_head;
  logic p_header_pop;
  logic p_data_valid;
  logic [BEAT_BITS+1:0] p_data_head;
  logic p_data_pop;
  logic np_valid;
  logic [HDR_BITS-1:0] np_head;
  order_t np_order;
  logic np_pop;
  logic fl_valid;
  logic [HDR_BITS-1:0] fl_head;
  order_t fl_order;
  logic fl_pop;
  logic [BEAT_BITS+1:0] cpl_data_head;
  logic [HDR_BITS:0] cpl_header_head;

  ntb_fifo #(.WIDTH(HDR_BITS + 1), .DEPTH(HEADERS)) u_p_header (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .push(p_header_push),
    .push_data({r_eop, r_data[127:0]}),
    .pop(p_header_pop),
    .head_valid(p_header_valid),
    .head_data(p_header_head),
    .count()
  );

  ntb_fifo #(.WIDTH(BEAT_BITS + 2), .DEPTH(DATA_BEATS)) u_p_data (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .push(p_data_push),
    .push_data({r_eop, r_nullify, r_data}),
    .pop(p_data_pop),
    .head_valid(p_data_valid),
    .head_data(p_data_head),
    .count()
  );

  ntb_order_queue #(.WIDTH(HDR_BITS), .DEPTH(HEADERS)) u_np (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .progress(progress),
    .push(np_push),
    .push_data(r_data[127:0]),
    .push_order(order_new(arrived)),
    .pop(np_pop),
    .head_valid(np_valid),
    .head_data(np_head),
    .head_order(np_order),
    .count()
  );

  ntb_order_queue #(.WIDTH(HDR_BITS), .DEPTH(HEADERS)) u_fl (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .progress(progress),
    .push(fl_push),
    .push_data(r_data[127:0]),
    .push_order(order_new(arrived)),
    .pop(fl_pop),
    .head_valid(fl_valid),
    .head_data(fl_head),
    .head_order(fl_order),
    .count()
  );

  ntb_order_queue #(.WIDTH(HDR_BITS + 1), .DEPTH(HEADERS)) u_cpl_header (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .progress(progress),
    .push(cpl_header_push),
    .push_data({r_eop, r_data[127:0]}),
    .push_order(order_new(arrived)),
    .pop(cpl_header_pop),
    .head_valid(cpl_header_valid),
    .head_data(cpl_header_head),
    .head_order(cpl_order),
    .count()
  );

  ntb_fifo #(.WIDTH(BEAT_BITS + 2), .DEPTH(DATA_BEATS)) u_cpl_data (
    .clk(clk),
    .rst_n(rst_n && link_up),
    .push(cpl_data_push),
    .push_data({r_eop, r_nullify, r_data}),
    .pop(cpl_data_pop),
    .head_valid(cpl_data_valid),
    .head_data(cpl_data_head),
    .count()
  );

  assign cpl_header = cpl_header_head[127:0];
  assign cpl_header_single = cpl_header_head[128];
  assign cpl_data = cpl_data_head[255:0];
  assign cpl_data_nullify = cpl_data_head[256];
  assign cpl_data_eop = cpl_data_head[257];

  // FLUSH COMPLETIONS
  logic flush_final;

  assign flush_final = open_header[H_TYPE_LSB +: 3] == TYPE_CPL
                       || (open_header[H_BYTE_COUNT_LSB +: 12] <= {3'b0, open_header[H_LEN_LSB +: 7], 2'b00});

  always_comb begin
    flush_done_valid = 1'b0;
    flush_done_index = r_tag[1:0];
    flush_done_ok = r_data[H_STATUS_LSB +: 3] == STATUS_SC;
    if (r_valid && r_sop && r_eop && !r_nullify && header_kind == KIND_FLUSH_CPL) begin
      flush_done_valid = r_type == TYPE_CPL || (r_data[H_BYTE_COUNT_LSB +: 12] <= {3'b0, r_len, 2'b00});
    end else if (r_valid && !r_sop && open_tlp && r_eop && !r_nullify && open_kind == KIND_FLUSH_CPL) begin
      flush_done_valid = flush_final;
      flush_done_index = open_header[H_TAG_LSB +: 2];
      flush_done_ok = open_header[H_STATUS_LSB +: 3] == STATUS_SC;
    end
  end

  // ARRIVAL DROPS
  logic arrive_drop;

  always_comb begin
    arrive_drop = 1'b0;
    if (r_valid && r_eop && !r_nullify) begin
      if (r_sop) begin
        arrive_drop = header_kind == KIND_DISCARD_P || header_kind == KIND_DISCARD_CPL
                      || ((header_kind == KIND_NP || header_kind == KIND_FL) && !r_eop);
      end else if (open_tlp) begin
        arrive_drop = open_kind == KIND_DISCARD_P || open_kind == KIND_DISCARD_CPL;
      end
    end
  end

  // DISPATCH
  // One TLP at a time towards translation, round robin over posted, non-posted and flush heads. A posted
  // TLP streams its payload as it arrives. Configuration messages leave on their own port.
  typedef enum logic [1:0] {
    DISPATCH_IDLE,
    DISPATCH_WRITE,
    DISPATCH_MESSAGE
  } dispatch_state_t;

  dispatch_state_t dispatch_state;
  logic [1:0] turn;
  logic p_head_message;
  logic p_head_ours;
  logic p_head_single;
  logic pick_p;
  logic pick_np;
  logic pick_fl;
  logic p_ready;
  logic message_drop;
  logic message_ours;

  assign p_head_message = p_header_head[H_TYPE_LSB +: 3] == TYPE_VDM;
  assign p_head_ours = p_header_head[H_VDM_ENGINE_LSB +: 8] == eng_id;
  assign p_head_single = p_header_head[128];
  assign p_ready = p_header_valid && (p_head_message ? (vdm_ready || !p_head_ours) : room_p);

  always_comb begin
    pick_p = 1'b0;
    pick_np = 1'b0;
    pick_fl = 1'b0;
    if (dispatch_state == DISPATCH_IDLE) begin
      case (turn)
        2'd0: begin
          if (p_ready) pick_p = 1'b1;
          else if (np_valid && room_np) pick_np = 1'b1;
          else if (fl_valid && room_fl) pick_fl = 1'b1;
        end
        2'd1: begin
          if (np_valid && room_np) pick_np = 1'b1;
          else if (fl_valid && room_fl) pick_fl = 1'b1;
          else if (p_ready) pick_p = 1'b1;
        end
        default: begin
          if (fl_valid && room_fl) pick_fl = 1'b1;
          else if (p_ready) pick_p = 1'b1;
          else if (np_valid && room_np) pick_np = 1'b1;
        end
      endcase
    end
  end

  logic load;
  logic load_sop;
  logic load_eop;
  logic load_nullify;
  logic [BEAT_BITS-1:0] load_data;
  logic [1:0] load_class;
  order_t load_order;
  logic message_load;

  always_comb begin
    load = 1'b0;
    load_sop = 1'b0;
    load_eop = 1'b0;
    load_nullify = 1'b0;
    load_data = '0;
    load_class = CLASS_P;
    load_order = order_free();
    message_load = 1'b0;
    p_header_pop = 1'b0;
    p_data_pop = 1'b0;
    np_pop = 1'b0;
    fl_pop = 1'b0;
    message_drop = 1'b0;

    case (dispatch_state)
      DISPATCH_IDLE: begin
        if (pick_p) begin
          p_header_pop = 1'b1;
          load_sop = 1'b1;
          load_eop = p_head_single;
          load_data = {128'b0, p_header_head[127:0]};
          if (p_head_message) begin
            message_load = p_head_ours;
            message_drop = !p_head_ours && p_head_single;
          end else begin
            load = 1'b1;
          end
        end else if (pick_np) begin
          np_pop = 1'b1;
          load = 1'b1;
          load_sop = 1'b1;
          load_eop = 1'b1;
          load_data = {128'b0, np_head};
          load_class = CLASS_NP;
          load_order = np_order;
        end else if (pick_fl) begin
          fl_pop = 1'b1;
          load = 1'b1;
          load_sop = 1'b1;
          load_eop = 1'b1;
          load_data = {128'b0, fl_head};
          load_class = CLASS_FL;
          load_order = fl_order;
        end
      end
      DISPATCH_WRITE: begin
        if (p_data_valid && room_p) begin
          p_data_pop = 1'b1;
          load = 1'b1;
          load_eop = p_data_head[257];
          load_nullify = p_data_head[256];
          load_data = p_data_head[255:0];
        end
      end
      default: begin
        if (p_data_valid && (vdm_ready || !message_ours)) begin
          p_data_pop = 1'b1;
          load_eop = p_data_head[257];
          load_nullify = p_data_head[256];
          load_data = p_data_head[255:0];
          message_load = message_ours;
          message_drop = !message_ours && p_data_head[257] && !p_data_head[256];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      dispatch_state <= DISPATCH_IDLE;
      turn <= '0;
      message_ours <= 1'b0;
    end else begin
      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (pick_p || pick_np || pick_fl) begin
            turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
          end
          if (pick_p && !p_head_single) begin
            dispatch_state <= p_head_message ? DISPATCH_MESSAGE : DISPATCH_WRITE;
            message_ours <= p_head_ours;
          end
        end
        DISPATCH_WRITE: begin
          if (p_data_pop && p_data_head[257]) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end
        default: begin
          if (p_data_pop && p_data_head[257]) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    req_sop <= load_sop;
    req_eop <= load_eop;
    req_nullify <= load_nullify;
    req_data <= load_data;
    req_class <= load_class;
    req_order <= order_update(load_order, progress);
  end

  assign vdm_valid = message_load;
  assign vdm_sop = load_sop;
  assign vdm_eop = load_eop;
  assign vdm_nullify = load_nullify;
  assign vdm_data = load_data;

  // CREDIT RETURN
  // Each class owes credits: its initial grant after link-up, then one per header and per payload beat that
  // leaves a queue or is discarded on arrival. One of each is returned per cycle.
  logic [5:0] owed_hdr_p;
  logic [5:0] owed_data_p;
  logic [5:0] owed_hdr_np;
  logic [5:0] owed_hdr_cpl;
  logic [5:0] owed_data_cpl;
  logic [5:0] owed_hdr_fl;

  logic [1:0] free_data_p;
  logic [1:0] free_hdr_np;
  logic [1:0] free_hdr_cpl;
  logic [1:0] free_data_cpl;
  logic [1:0] free_hdr_fl;
  logic discard_header;
  logic discard_beat;

  assign discard_header = r_valid && r_sop;
  assign discard_beat = r_valid && !r_sop && open_tlp;

  always_comb begin
    free_data_p = 2'(p_data_pop);
    free_hdr_np = 2'(np_pop);
    free_hdr_cpl = 2'(cpl_header_pop);
    free_data_cpl = 2'(cpl_data_pop);
    free_hdr_fl = 2'(fl_pop);
    if (discard_header && !p_header_push && !np_push && !fl_push && !cpl_header_push) begin
      case (header_kind)
        KIND_NP: free_hdr_np = free_hdr_np + 2'd1;
        KIND_FL: free_hdr_fl = free_hdr_fl + 2'd1;
        KIND_CPL, KIND_FLUSH_CPL, KIND_DISCARD_CPL: free_hdr_cpl = free_hdr_cpl + 2'd1;
        default: ;
      endcase
    end
    if (discard_beat && !p_data_push && !cpl_data_push) begin
      case (open_kind)
        KIND_CPL, KIND_FLUSH_CPL, KIND_DISCARD_CPL: free_data_cpl = free_data_cpl + 2'd1;
        default: free_data_p = free_data_p + 2'd1;
      endcase
    end
  end

  logic p_header_discard;

  // a posted header can be popped and discarded in one cycle, so it gets its own count
  assign p_header_discard = discard_header && !p_header_push && !np_push && !fl_push && !cpl_header_push
                            && (header_kind == KIND_DISCARD_P || header_kind == KIND_P);

  function automatic logic [5:0] owed_next(input logic [5:0] owed, input logic [1:0] freed);
    return owed + 6'(freed) - 6'(owed != '0);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      owed_hdr_p <= 6'd4;
      owed_data_p <= 6'd16;
      owed_hdr_np <= 6'd4;
      owed_hdr_cpl <= 6'd4;
      owed_data_cpl <= 6'd16;
      owed_hdr_fl <= 6'd4;
      fab_rx_cred_p_hdr <= 1'b0;
      fab_rx_cred_p_data <= 1'b0;
      fab_rx_cred_np_hdr <= 1'b0;
      fab_rx_cred_cpl_hdr <= 1'b0;
      fab_rx_cred_cpl_data <= 1'b0;
      fab_rx_cred_fl_hdr <= 1'b0;
    end else begin
      owed_hdr_p <= owed_next(owed_hdr_p, 2'(p_header_pop) + 2'(p_header_discard));
      owed_data_p <= owed_next(owed_data_p, free_data_p);
      owed_hdr_np <= owed_next(owed_hdr_np, free_hdr_np);
      owed_hdr_cpl <= owed_next(owed_hdr_cpl, free_hdr_cpl);
      owed_data_cpl <= owed_next(owed_data_cpl, free_data_cpl);
      owed_hdr_fl <= owed_next(owed_hdr_fl, free_hdr_fl);
      fab_rx_cred_p_hdr <= owed_hdr_p != '0;
      fab_rx_cred_p_data <= owed_data_p != '0;
      fab_rx_cred_np_hdr <= owed_hdr_np != '0;
      fab_rx_cred_cpl_hdr <= owed_hdr_cpl != '0;
      fab_rx_cred_cpl_data <= owed_data_cpl != '0;
      fab_rx_cred_fl_hdr <= owed_hdr_fl != '0;
    end
  end

  assign drop = {arrive_drop, message_drop};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && link_up) begin
      assert (!(r_valid && !r_sop && !open_tlp))
        else $error("ntb_ingress_rx: payload beat outside a TLP");
      assert (!(r_valid && r_sop && open_tlp))
        else $error("ntb_ingress_rx: header inside an open TLP");
    end
  end

endmodule
