// Ingress translation for both sides: aperture match, ingress LUT, doorbell retarget and routing to a host.
module ntb_ingress_xlate
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_table_n,

  // requests from fabric receive
  input  logic req_valid,
  input  logic req_sop,
  input  logic req_eop,
  input  logic req_nullify,
  input  logic [BEAT_BITS-1:0] req_data,
  input  logic [1:0] req_class,
  input  order_t req_order,
  output logic room_p,
  output logic room_np,
  output logic room_fl,
  output logic [3:0] engine_reserved,

  // ordering progress
  input  progress_t progress,
  output logic [STAMP_BITS-1:0] resolved,
  output logic [1:0][STAMP_BITS-1:0] assigned,

  // configuration, index 0 side A, 1 side B
  input  logic [1:0][WINDOWS-1:0] window_enable,
  input  logic [1:0][WINDOWS-1:0] window_doorbell,
  input  logic [1:0][WINDOWS-1:0][5:0] window_size,
  input  logic [1:0][WINDOWS-1:0][63:18] window_base,
  input  logic [1:0][WINDOWS-1:0][63:18] window_mask,
  input  logic [1:0] image,
  input  logic [1:0] doorbell_target,
  input  logic [1:0][15:0] host_rid,
  input  logic [1:0][63:0] doorbell_base,
  input  logic [1:0] side_down,

  // room in the host output buffers and the engine completion queue
  input  logic [1:0][3:0] p_count,
  input  logic [1:0][2:0] np_count,
  input  logic [1:0][2:0] fl_count,
  input  logic [3:0] engine_free,

  // towards the host output units
  output logic [1:0] p_push,
  output logic p_sop,
  output logic p_eop,
  output logic p_nullify,
  output logic [BEAT_BITS-1:0] p_data,
  output logic [1:0] np_push,
  output logic [HDR_BITS-1:0] np_header,
  output logic [15:0] np_fabric_rid,
  output logic [9:0] np_fabric_tag,
  output order_t np_order,
  output logic [1:0] fl_push,
  output logic [15:0] fl_rid,
  output logic [9:0] fl_tag,
  output order_t fl_order,

  // unsupported requests answered by the engine
  output logic ur_push,
  output logic [15:0] ur_rid,
  output logic [9:0] ur_tag,

  // table writes: LUT macro index per side is image * 2 + index bit 8
  input  logic [1:0][3:0] lut_write_req,
  input  logic [1:0] doorbell_write_req,
  input  logic [7:0] write_addr,
  input  logic [63:0] write_data,
  output logic [1:0][3:0] lut_write_ack,
  output logic [1:0] doorbell_write_ack,

  output logic drop
);

  localparam int P_DEPTH = 9;
  localparam int NP_DEPTH = 4;
  localparam int FL_DEPTH = 4;

  // STAGE STATE
  // Stages: I1 compare, I2 priority, I3 table address, I4 table read, I5 table data.
  logic [4:0] stage_valid;
  logic [4:0] stage_p;
  logic [4:0] stage_np;
  logic [4:0] stage_fl;

  // ROOM FOR EVERYTHING IN FLIGHT
  logic [2:0] inflight_p;
  logic [2:0] inflight_np;
  logic [2:0] inflight_fl;

  always_comb begin
    inflight_p = 3'(req_valid && req_class == CLASS_P);
    inflight_np = 3'(req_valid && req_class == CLASS_NP);
    inflight_fl = 3'(req_valid && req_class == CLASS_FL);
    for (int s = 0; s < 5; s++) begin
      inflight_p = inflight_p + 3'(stage_p[s]);
      inflight_np = inflight_np + 3'(stage_np[s]);
      inflight_fl = inflight_fl + 3'(stage_fl[s]);
    end
  end

  assign engine_reserved = 4'(inflight_np) + 4'(inflight_fl);

  // A table write that has waited 8 cycles gets a free lookup slot: nothing is dispatched for one cycle.
  // The gap reaches the macros four cycles later, before the wrapper would report starvation.
  logic [3:0] write_wait;
  logic bubble;

  assign bubble = write_wait == 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n || (lut_write_req == '0 && doorbell_write_req == '0)) begin
      write_wait <= '0;
    end else if (write_wait != 4'd15) begin
      write_wait <= write_wait + 4'd1;
    end
  end

  // The room flags are registered, so they also leave room for a beat dispatched in the cycle they are read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_p <= 1'b0;
      room_np <= 1'b0;
      room_fl <= 1'b0;
    end else begin
      room_p <= !bubble;
      room_np <= !bubble && (4'(inflight_np) + 4'(inflight_fl) + 4'd1 < engine_free);
      room_fl <= !bubble && (4'(inflight_np) + 4'(inflight_fl) + 4'd1 < engine_free);
      for (int x = 0; x < 2; x++) begin
        if (4'(p_count[x]) + 4'(inflight_p) + 4'd1 >= 4'(P_DEPTH)) begin
          room_p <= 1'b0;
        end
        if (4'(np_count[x]) + 4'(inflight_np) + 4'd1 >= 4'(NP_DEPTH)) begin
          room_np <= 1'b0;
        end
        if (4'(fl_count[x]) + 4'(inflight_fl) + 4'd1 >= 4'(FL_DEPTH)) begin
          room_fl <= 1'b0;
        end
      end
    end
  end

  // I1: COMPARE
  logic i1_sop;
  logic i1_eop;
  logic i1_nullify;
  logic [BEAT_BITS-1:0] i1_data;
  order_t i1_order;
  logic [1:0][WINDOWS-1:0] i1_hit;
  logic [1:0][WINDOWS-1:0] compare_hit;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        compare_hit[x][w] = window_hit(req_data[H_ADDR_LSB +: 64], window_enable[x][w], window_mask[x][w],
                                       window_base[x][w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_p[0] <= 1'b0;
      stage_np[0] <= 1'b0;
      stage_fl[0] <= 1'b0;
    end else begin
      stage_valid[0] <= req_valid;
      stage_p[0] <= req_valid && req_class == CLASS_P;
      stage_np[0] <= req_valid && req_class == CLASS_NP;
      stage_fl[0] <= req_valid && req_class == CLASS_FL;
    end
  end

  always_ff @(posedge clk) begin
    i1_sop <= req_sop;
    i1_eop <= req_eop;
    i1_nullify <= req_nullify;
    i1_data <= req_data;
    i1_order <= order_update(req_order, progress);
    i1_hit <= compare_hit;
  end

  // I2: SIDE A WINDOWS FIRST, THEN SIDE B
  logic i2_sop;
  logic i2_eop;
  logic i2_nullify;
  logic [BEAT_BITS-1:0] i2_data;
  order_t i2_order;
  logic i2_hit;
  logic [2:0] i2_window;
  logic [5:0] i2_size;
  logic i2_doorbell;
  logic i2_target;
  logic winner_side;
  logic [2:0] winner;

  always_comb begin
    winner_side = i1_hit[0] == '0;
    winner = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (i1_hit[winner_side][w]) begin
        winner = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_p[1] <= 1'b0;
      stage_np[1] <= 1'b0;
      stage_fl[1] <= 1'b0;
    end else begin
      stage_valid[1] <= stage_valid[0];
      stage_p[1] <= stage_p[0];
      stage_np[1] <= stage_np[0];
      stage_fl[1] <= stage_fl[0];
    end
  end

  always_ff @(posedge clk) begin
    i2_sop <= i1_sop;
    i2_eop <= i1_eop;
    i2_nullify <= i1_nullify;
    i2_data <= i1_data;
    i2_order <= order_update(i1_order, progress);
    i2_hit <= i1_hit != '0;
    i2_window <= winner;
    i2_size <= window_clamp(window_size[winner_side][winner]);
    i2_doorbell <= window_doorbell[winner_side][winner];
    i2_target <= window_doorbell[winner_side][winner] ? doorbell_target[winner_side] : winner_side;
  end

  // I3: TABLE ADDRESS
  logic i3_sop;
  logic i3_eop;
  logic i3_nullify;
  logic [BEAT_BITS-1:0] i3_data;
  order_t i3_order;
  logic i3_hit;
  logic i3_doorbell;
  logic i3_target;
  logic [63:12] i3_keep;
  logic i3_lut_req;
  logic [1:0] i3_lut_macro;
  logic [7:0] i3_lut_addr;
  logic i3_doorbell_req;
  logic [5:0] i3_doorbell_addr;
  logic i2_header;

  assign i2_header = stage_valid[1] && i2_sop && i2_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[2] <= 1'b0;
      stage_p[2] <= 1'b0;
      stage_np[2] <= 1'b0;
      stage_fl[2] <= 1'b0;
      i3_lut_req <= 1'b0;
      i3_doorbell_req <= 1'b0;
    end else begin
      stage_valid[2] <= stage_valid[1];
      stage_p[2] <= stage_p[1];
      stage_np[2] <= stage_np[1];
      stage_fl[2] <= stage_fl[1];
      i3_lut_req <= i2_header && !i2_doorbell && (stage_p[1] || stage_np[1]);
      i3_doorbell_req <= i2_header && i2_doorbell && stage_p[1];
    end
  end

  always_ff @(posedge clk) begin
    i3_sop <= i2_sop;
    i3_eop <= i2_eop;
    i3_nullify <= i2_nullify;
    i3_data <= i2_data;
    i3_order <= order_update(i2_order, progress);
    i3_hit <= i2_hit;
    i3_doorbell <= i2_doorbell;
    i3_target <= i2_target;
    i3_keep <= window_keep(i2_size);
    i3_lut_macro <= {image[i2_target], i2_window[2]};
    i3_lut_addr <= {i2_window[1:0], window_segment(i2_data[H_ADDR_LSB +: 64], i2_size)};
    i3_doorbell_addr <= i2_data[H_ADDR_LSB + 2 +: 6];
  end

  // I4: TABLE READ
  logic i4_sop;
  logic i4_eop;
  logic i4_nullify;
  logic [BEAT_BITS-1:0] i4_data;
  order_t i4_order;
  logic i4_hit;
  logic i4_doorbell;
  logic i4_target;
  logic [63:12] i4_keep;
  logic [1:0] i4_lut_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[3] <= 1'b0;
      stage_p[3] <= 1'b0;
      stage_np[3] <= 1'b0;
      stage_fl[3] <= 1'b0;
    end else begin
      stage_valid[3] <= stage_valid[2];
      stage_p[3] <= stage_p[2];
      stage_np[3] <= stage_np[2];
      stage_fl[3] <= stage_fl[2];
    end
  end

  always_ff @(posedge clk) begin
    i4_sop <= i3_sop;
    i4_eop <= i3_eop;
    i4_nullify <= i3_nullify;
    i4_data <= i3_data;
    i4_order <= order_update(i3_order, progress);
    i4_hit <= i3_hit;
    i4_doorbell <= i3_doorbell;
    i4_target <= i3_target;
    i4_keep <= i3_keep;
    i4_lut_macro <= i3_lut_macro;
  end

  // I5: TABLE DATA
  logic i5_sop;
  logic i5_eop;
  logic i5_nullify;
  logic [BEAT_BITS-1:0] i5_data;
  order_t i5_order;
  logic i5_hit;
  logic i5_doorbell;
  logic i5_target;
  logic [63:12] i5_keep;
  logic [63:0] i5_lut;
  logic [27:0] i5_entry;
  logic [63:0] lut_read [2][4];
  logic [27:0] doorbell_read [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[4] <= 1'b0;
      stage_p[4] <= 1'b0;
      stage_np[4] <= 1'b0;
      stage_fl[4] <= 1'b0;
    end else begin
      stage_valid[4] <= stage_valid[3];
      stage_p[4] <= stage_p[3];
      stage_np[4] <= stage_np[3];
      stage_fl[4] <= stage_fl[3];
    end
  end

  always_ff @(posedge clk) begin
    i5_sop <= i4_sop;
    i5_eop <= i4_eop;
    i5_nullify <= i4_nullify;
    i5_data <= i4_data;
    i5_order <= order_update(i4_order, progress);
    i5_hit <= i4_hit;
    i5_doorbell <= i4_doorbell;
    i5_target <= i4_target;
    i5_keep <= i4_keep;
    i5_lut <= lut_read[i4_target][i4_lut_macro];
    i5_entry <= doorbell_read[i4_target];
  end

  // DECIDE AND ROUTE
  logic header;
  logic payload;
  logic down;
  logic lut_ok;
  logic doorbell_ok;
  logic [63:0] lut_address;
  logic [63:0] doorbell_address;
  logic [HDR_BITS-1:0] rewritten;
  logic write_forward;
  logic write_header;

  assign header = stage_valid[4] && i5_sop;
  assign payload = stage_valid[4] && !i5_sop;
  assign down = side_down[i5_target];
  assign lut_ok = i5_lut[0];
  assign doorbell_ok = i5_entry[27];
  assign lut_address = {(i5_data[127:76] & i5_keep) | (i5_lut[63:12] & ~i5_keep), i5_data[75:64]};
  assign doorbell_address = doorbell_base[i5_target] + {35'b0, i5_entry[26:0], 2'b00};

  always_comb begin
    rewritten = i5_data[127:0];
    rewritten[H_RID_LSB +: 16] = host_rid[i5_target];
    rewritten[H_ADDR_LSB +: 64] = i5_doorbell ? doorbell_address : lut_address;
  end

  assign write_header = header && stage_p[4];
  assign write_forward = i5_hit && !down && (i5_doorbell ? doorbell_ok : lut_ok);

  // posted TLP state across its payload
  logic write_open;
  logic write_target;
  logic write_forwarding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      write_target <= 1'b0;
      write_forwarding <= 1'b0;
    end else if (stage_valid[4] && stage_p[4]) begin
      if (i5_sop) begin
        write_open <= !i5_eop;
        write_target <= i5_target;
        write_forwarding <= write_forward;
      end else if (i5_eop) begin
        write_open <= 1'b0;
      end
    end
  end

  always_comb begin
    p_push = '0;
    np_push = '0;
    fl_push = '0;
    ur_push = 1'b0;
    drop = 1'b0;
    p_sop = i5_sop;
    p_eop = i5_eop;
    p_nullify = i5_nullify;
    p_data = i5_sop ? {128'b0, rewritten} : i5_data;

    if (write_header) begin
      if (write_forward) begin
        p_push[i5_target] = 1'b1;
      end else begin
        drop = i5_eop && !i5_nullify;
      end
    end else if (payload && stage_p[4] && write_open) begin
      if (write_forwarding) begin
        p_push[write_target] = 1'b1;
      end else begin
        drop = i5_eop && !i5_nullify;
      end
    end

    if (header && stage_np[4]) begin
      if (i5_hit && !i5_doorbell && !down && lut_ok) begin
        np_push[i5_target] = 1'b1;
      end else begin
        ur_push = 1'b1;
      end
    end

    if (header && stage_fl[4]) begin
      if (i5_hit && !down) begin
        fl_push[i5_target] = 1'b1;
      end else begin
        ur_push = 1'b1;
      end
    end
  end

  assign np_header = rewritten;
  assign np_fabric_rid = i5_data[H_RID_LSB +: 16];
  assign np_fabric_tag = i5_data[H_TAG_LSB +: 10];
  assign np_order = order_update(i5_order, progress);
  assign fl_rid = i5_data[H_RID_LSB +: 16];
  assign fl_tag = i5_data[H_TAG_LSB +: 10];
  assign fl_order = np_order;
  assign ur_rid = i5_data[H_RID_LSB +: 16];
  assign ur_tag = i5_data[H_TAG_LSB +: 10];

  // POSTED PROGRESS
  // Every posted write header passes here once, in arrival order, whatever becomes of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved <= '0;
      assigned <= '0;
    end else if (write_header) begin
      resolved <= resolved + 1'b1;
      if (write_forward) begin
        assigned[i5_target] <= assigned[i5_target] + 1'b1;
      end
    end
  end

  // TABLE MACROS
  generate
    for (genvar x = 0; x < 2; x++) begin : g_side
      for (genvar m = 0; m < 4; m++) begin : g_lut
        ntb_sram_256x64 u_lut (
          .clk(clk),
          .rst_n(rst_table_n),
          .pri_req(i3_lut_req && i3_target == 1'(x) && i3_lut_macro == 2'(m)),
          .pri_we(1'b0),
          .pri_addr(i3_lut_addr),
          .pri_wdata(64'd0),
          .sec_req(lut_write_req[x][m]),
          .sec_addr(write_addr),
          .sec_wdata(write_data),
          .sec_ack(lut_write_ack[x][m]),
          .sec_starved(),
          .rd_data(lut_read[x][m])
        );
      end

      ntb_sram_64x28 u_doorbell (
        .clk(clk),
        .rst_n(rst_table_n),
        .pri_req(i3_doorbell_req && i3_target == 1'(x)),
        .pri_we(1'b0),
        .pri_addr(i3_doorbell_addr),
        .pri_wdata(28'd0),
        .sec_req(doorbell_write_req[x]),
        .sec_addr(write_addr[5:0]),
        .sec_wdata(write_data[27:0]),
        .sec_ack(doorbell_write_ack[x]),
        .sec_starved(),
        .rd_data(doorbell_read[x])
      );
    end
  endgenerate

endmodule
