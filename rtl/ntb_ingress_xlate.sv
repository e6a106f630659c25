// Ingress translation of request headers as they arrive: aperture match, ingress LUT and doorbell retarget.
module ntb_ingress_xlate
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_table_n,

  // request headers from fabric receive
  input  logic xlate_valid,
  input  logic [1:0] xlate_class,
  input  logic [1:0] xlate_index,
  input  logic xlate_message,
  input  logic [63:0] xlate_address,

  // results written back into the receive queues
  output logic result_valid,
  output logic [1:0] result_class,
  output logic [1:0] result_index,
  output logic [IN_RESULT_BITS-1:0] result,

  // configuration, index 0 side A, 1 side B
  input  logic [1:0][WINDOWS-1:0] window_enable,
  input  logic [1:0][WINDOWS-1:0] window_doorbell,
  input  logic [1:0][WINDOWS-1:0][5:0] window_size,
  input  logic [1:0][WINDOWS-1:0][63:18] window_base,
  input  logic [1:0] image,
  input  logic [1:0] doorbell_target,
  input  logic [1:0][63:0] doorbell_base,
  input  logic [1:0] side_down,

  // table writes: LUT macro index per side is image * 2 + index bit 8
  input  logic [1:0][3:0] lut_write_req,
  input  logic [1:0] doorbell_write_req,
  input  logic [7:0] write_addr,
  input  logic [63:0] write_data,
  output logic [1:0][3:0] lut_write_ack,
  output logic [1:0] doorbell_write_ack
);

  // Stages: I1 compare and priority, I2 table read, I3 table data and result.
  logic [2:0] stage_valid;
  logic [1:0] stage_class [3];
  logic [1:0] stage_index [3];
  logic [2:0] stage_message;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], xlate_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_class[0] <= xlate_class;
    stage_index[0] <= xlate_index;
    stage_message <= {stage_message[1:0], xlate_message};
    for (int s = 1; s < 3; s++) begin
      stage_class[s] <= stage_class[s - 1];
      stage_index[s] <= stage_index[s - 1];
    end
  end

  // I1: COMPARE, SIDE A WINDOWS FIRST, THEN SIDE B
  // Bits above 40 are replaced by the table, so only the low address goes past this stage. The winning
  // window's size and doorbell bit are looked up from the registered choice.
  logic [47:0] i1_address;
  logic i1_hit;
  logic i1_side;
  logic [2:0] i1_window;
  logic [5:0] i1_shift;                      // segment position: window size less 6
  logic i1_doorbell;
  logic i1_target;
  logic [1:0][WINDOWS-1:0] compare_hit;
  logic winner_side;
  logic [2:0] winner;
  logic [1:0][WINDOWS-1:0] winner_first;
  logic [1:0][WINDOWS-1:0] i1_first;
  logic [1:0][WINDOWS-1:0][5:0] i1_shifts;   // segment positions as the compare saw them

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        compare_hit[x][w] = window_hit(xlate_address, window_enable[x][w], window_match_mask(window_size[x][w]),
                                       window_base[x][w]);
      end
    end
    winner_side = compare_hit[0] == '0;
    winner = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (compare_hit[winner_side][w]) begin
        winner = 3'(w);
      end
    end

    // The same choice one-hot, with side B window 0 when nothing matches, as the encoded choice gives.
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        logic earlier;
        earlier = (x == 1) && (compare_hit[0] != '0);
        for (int v = 0; v < w; v++) begin
          earlier = earlier || compare_hit[x][v];
        end
        winner_first[x][w] = compare_hit[x][w] && !earlier;
      end
    end
    if (compare_hit == '0) begin
      winner_first[1][0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    i1_address <= xlate_address[47:0];
    i1_hit <= compare_hit != '0;
    i1_side <= winner_side;
    i1_window <= winner;
    i1_first <= winner_first;
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        i1_shifts[x][w] <= window_clamp(window_size[x][w]) - 6'd6;
      end
    end
  end

  // Segment position and doorbell bit are picked one-hot. The positions come from registers beside the stage
  // rather than from the configuration block, and are stored less 6, which keeps the LUT address path short.
  always_comb begin
    i1_shift = '0;
    i1_doorbell = 1'b0;
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        i1_shift = i1_shift | ({6{i1_first[x][w]}} & i1_shifts[x][w]);
        i1_doorbell = i1_doorbell | (i1_first[x][w] & window_doorbell[x][w]);
      end
    end
  end

  assign i1_target = i1_doorbell ? doorbell_target[i1_side] : i1_side;

  // I2: TABLE READ
  // The macros take their request from the I1 registers, and their data is registered into I3.
  logic [40:0] i2_address;
  logic i2_hit;
  logic i2_doorbell;
  logic i2_target;
  logic [40:12] i2_keep;
  logic [1:0] i2_lut_macro;
  logic lut_req;
  logic [1:0] lut_macro;
  logic [7:0] lut_addr;
  logic doorbell_req;
  logic i1_request;
  logic [63:12] keep_next;

  assign i1_request = stage_valid[0] && i1_hit && !stage_message[0]
                      && (stage_class[0] == CLASS_P || stage_class[0] == CLASS_NP);
  assign lut_req = i1_request && !i1_doorbell;
  assign doorbell_req = i1_request && i1_doorbell && stage_class[0] == CLASS_P;
  assign lut_macro = {image[i1_target], i1_window[2]};
  logic [47:0] segment_bits;

  assign segment_bits = i1_address >> i1_shift;
  assign lut_addr = {i1_window[1:0], segment_bits[5:0]};

  always_comb begin
    for (int i = 12; i < 64; i++) begin
      keep_next[i] = 6'(i) < i1_shift;
    end
  end

  always_ff @(posedge clk) begin
    i2_address <= i1_address[40:0];
    i2_hit <= i1_hit;
    i2_doorbell <= i1_doorbell;
    i2_target <= i1_target;
    i2_keep <= keep_next[40:12];
    i2_lut_macro <= lut_macro;
  end

  // I3: TABLE DATA
  logic [40:0] i3_address;
  logic i3_hit;
  logic i3_doorbell;
  logic i3_target;
  logic [40:12] i3_keep;
  logic [63:0] i3_lut;
  logic [27:0] i3_entry;
  logic [63:0] lut_read [2][4];
  logic [27:0] doorbell_read [2];

  always_ff @(posedge clk) begin
    i3_address <= i2_address;
    i3_hit <= i2_hit;
    i3_doorbell <= i2_doorbell;
    i3_target <= i2_target;
    i3_keep <= i2_keep;
    i3_lut <= lut_read[i2_target][i2_lut_macro];
    i3_entry <= doorbell_read[i2_target];
  end

  // RESULT
  logic [63:0] lut_address;
  logic [63:0] doorbell_address;
  logic forward;

  assign lut_address = {i3_lut[63:41], (i3_address[40:12] & i3_keep) | (i3_lut[40:12] & ~i3_keep),
                        i3_address[11:0]};
  // The doorbell offset reaches bit 28; above it the base only takes the carry.
  logic [63:0] db_base;
  logic [29:0] db_low;

  assign db_base = doorbell_base[i3_target];
  assign db_low = {1'b0, db_base[28:0]} + {1'b0, i3_entry[26:0], 2'b00};
  assign doorbell_address = {db_base[63:29] + 35'(db_low[29]), db_low[28:0]};

  // A request for a side that is down when it is translated is discarded or answered with UR, as it is when
  // the side goes down while the request waits.
  always_comb begin
    forward = 1'b0;
    case (stage_class[2])
      CLASS_P: forward = stage_message[2]
                         || (i3_hit && !side_down[i3_target] && (i3_doorbell ? i3_entry[27] : i3_lut[0]));
      CLASS_NP: forward = i3_hit && !side_down[i3_target] && !i3_doorbell && i3_lut[0];
      default: forward = i3_hit;
    endcase
  end

  assign result_valid = stage_valid[2];
  assign result_class = stage_class[2];
  assign result_index = stage_index[2];
  assign result = {(i3_doorbell ? doorbell_address[63:2] : lut_address[63:2]), forward, i3_target};

  // TABLE MACROS
  generate
    for (genvar x = 0; x < 2; x++) begin : g_side
      for (genvar m = 0; m < 4; m++) begin : g_lut
        ntb_sram_256x64 u_lut (
          .clk(clk),
          .rst_n(rst_table_n),
          .pri_req(lut_req && i1_target == 1'(x) && lut_macro == 2'(m)),
          .pri_we(1'b0),
          .pri_addr(lut_addr),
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
        .pri_req(doorbell_req && i1_target == 1'(x)),
        .pri_we(1'b0),
        .pri_addr(i1_address[7:2]),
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
