// Configuration unit: registers, table writes, register reads, drop count and the table sweep after reset.
module ntb_cfg
  import ntb_pkg::*;
#(
  parameter int DROP_EVENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration messages
  input  logic vdm_valid,
  input  logic vdm_sop,
  input  logic vdm_eop,
  input  logic vdm_nullify,
  input  logic [BEAT_BITS-1:0] vdm_data,
  output logic vdm_ready,

  // register read responses
  output logic read_data_valid,
  output logic [HDR_BITS-1:0] read_data_header,
  output logic [63:0] read_data_value,
  input  logic read_data_pop,

  // failover sequencer
  output logic cfg_failover,
  output logic cfg_restore,
  output logic cfg_swap,
  output logic [3:0] cfg_select,
  input  logic swapped,
  input  logic active,
  input  logic [1:0] in_service,
  input  logic [3:0] image_select,
  input  logic [1:0] doorbell_target,
  input  logic [2:0] step,
  input  logic [10:0] status_write,
  input  logic [10:0] status_retire,

  input  logic [DROP_EVENTS-1:0] drop_events,

  // register values
  output logic [15:0] eng_rid,
  output logic [15:0] replay_rid,
  output logic [7:0] eng_id,
  output logic [1:0][15:0] host_rid,
  output logic [1:0][63:0] doorbell_base,
  output logic [15:0] flush_interval,
  output logic [23:0] heartbeat_limit,
  output logic heartbeat_enable,
  output logic [1:0][WINDOWS-1:0] egress_enable,
  output logic [1:0][WINDOWS-1:0][5:0] egress_size,
  output logic [1:0][WINDOWS-1:0][63:18] egress_base,
  output logic [1:0][WINDOWS-1:0] ingress_enable,
  output logic [1:0][WINDOWS-1:0] ingress_doorbell,
  output logic [1:0][WINDOWS-1:0][5:0] ingress_size,
  output logic [1:0][WINDOWS-1:0][63:18] ingress_base,

  output logic core_up,
  output logic link_up,                    // core_up again, in a flop that drives only the port
  output logic quiet,

  // table writes through the secondary ports
  output logic [7:0] table_addr,
  output logic [63:0] table_data,
  output logic [1:0][3:0] egress_lut_req,
  input  logic [1:0][3:0] egress_lut_ack,
  output logic [1:0][1:0] rid_req,
  input  logic [1:0][1:0] rid_ack,
  output logic [1:0][3:0] ingress_lut_req,
  input  logic [1:0][3:0] ingress_lut_ack,
  output logic [1:0] doorbell_req,
  input  logic [1:0] doorbell_ack,
  output logic [1:0] tracker_req,
  input  logic [1:0] tracker_ack
);

  localparam int MACROS = 24;
  localparam int QUIET_CYCLES = 4096;

  // macro order in the request and acknowledge vectors
  logic [MACROS-1:0] macro_ack;
  logic [MACROS-1:0] macro_req;

  assign macro_ack = {tracker_ack, doorbell_ack, ingress_lut_ack, rid_ack, egress_lut_ack};
  assign {tracker_req, doorbell_req, ingress_lut_req, rid_req, egress_lut_req} = macro_req;

  // SWEEP AFTER CORE RESET
  logic sweeping;
  logic [7:0] sweep_addr;
  logic [MACROS-1:0] sweep_done;
  logic [MACROS-1:0] sweep_needed;
  logic sweep_step;

  // the doorbell tables have 64 entries
  always_comb begin
    sweep_needed = '1;
    if (sweep_addr >= 8'd64) begin
      sweep_needed[21:20] = 2'b00;
    end
  end

  assign sweep_step = sweeping && ((sweep_done | macro_ack | ~sweep_needed) == '1);

  logic [12:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      sweep_done <= '0;
      core_up <= 1'b0;
      link_up <= 1'b0;
      quiet_count <= '0;
    end else begin
      if (sweep_step) begin
        sweep_done <= '0;
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweeping <= 1'b0;
          core_up <= 1'b1;
          link_up <= 1'b1;
        end
      end else if (sweeping) begin
        sweep_done <= sweep_done | macro_ack;
      end
      if (core_up && quiet_count != 13'(QUIET_CYCLES)) begin
        quiet_count <= quiet_count + 13'd1;
      end
    end
  end

  assign quiet = quiet_count != 13'(QUIET_CYCLES);

  // MESSAGE INTAKE
  typedef enum logic [2:0] {
    CFG_COLLECT,
    CFG_EXECUTE,
    CFG_TABLE,
    CFG_READ,
    CFG_RESPOND
  } cfg_state_t;

  cfg_state_t state;
  logic [HDR_BITS-1:0] request;
  logic [63:0] value;
  logic have_header;
  logic have_value;
  logic [7:0] op;
  logic [15:0] address;

  assign vdm_ready = state == CFG_COLLECT;
  assign op = request[H_VDM_OP_LSB +: 8];
  assign address = request[H_CFG_ADDR_LSB +: 16];

  always_ff @(posedge clk) begin
    if (vdm_valid && vdm_ready) begin
      if (vdm_sop) begin
        request <= vdm_data[127:0];
        value <= '0;
      end else if (!have_value) begin
        value <= vdm_data[63:0];
      end
    end
  end

  // TABLE WRITE DECODE
  logic [1:0] table_kind;
  logic table_side;
  logic table_ingress;
  logic table_image;
  logic [8:0] table_index;
  logic [MACROS-1:0] table_target;
  logic table_valid;

  assign table_kind = address[15:14];
  assign table_side = address[13];
  assign table_ingress = address[12];
  assign table_image = address[11];
  assign table_index = address[8:0];

  always_comb begin
    table_target = '0;
    table_valid = 1'b1;
    case (table_kind)
      TABLE_LUT: begin
        if (table_ingress) begin
          table_target[5'd12 + 5'({table_side, table_image, table_index[8]})] = 1'b1;
        end else begin
          table_target[{2'b00, table_side, table_image, table_index[8]}] = 1'b1;
        end
      end
      TABLE_RID: begin
        table_target[5'd8 + {3'b000, table_side, table_image}] = 1'b1;
        table_valid = table_index[8] == 1'b0;
      end
      TABLE_DOORBELL: begin
        table_target[5'd20 + {4'b0000, table_side}] = 1'b1;
        table_valid = table_index[8:6] == 3'b0;
      end
      default: begin
        table_valid = 1'b0;
      end
    endcase
  end

  // A write waits a few cycles after any image swap, so every lookup that took the old image has read it.
  logic [3:0] swap_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_hold <= '0;
    end else if (swapped) begin
      swap_hold <= 4'd8;
    end else if (swap_hold != '0) begin
      swap_hold <= swap_hold - 4'd1;
    end
  end

  assign macro_req = sweeping ? (sweep_needed & ~sweep_done)
                              : ((state == CFG_TABLE && swap_hold == '0) ? table_target : '0);
  assign table_addr = sweeping ? sweep_addr : table_index[7:0];
  assign table_data = sweeping ? '0 : value;

  logic table_done;

  assign table_done = (macro_ack & table_target) != '0;

  // REGISTERS
  // The written registers sit behind a clock gate that opens only for a register write or reset.
  logic register_write;
  logic config_clk;

  assign register_write = state == CFG_EXECUTE && op == OP_REG_WRITE;

  ntb_clock_gate u_gate (
    .clk(clk),
    .enable(register_write || !rst_n),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  logic [63:0] eng_rid_register;
  logic [31:0] host_rid_register;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      heartbeat_enable <= 1'b0;
      eng_rid_register <= '0;
      host_rid_register <= '0;
      doorbell_base <= '0;
      flush_interval <= 16'd1024;
      heartbeat_limit <= 24'd65536;
    end else if (register_write) begin
      case (address)
        REG_CONTROL: heartbeat_enable <= value[3];
        REG_ENG_RID: eng_rid_register <= {24'b0, value[39:0]};
        REG_HOST_RID: host_rid_register <= value[31:0];
        REG_DB_BASE_A: doorbell_base[0] <= {value[63:2], 2'b00};
        REG_DB_BASE_B: doorbell_base[1] <= {value[63:2], 2'b00};
        REG_FLUSH_INTERVAL: flush_interval <= value[15:0];
        REG_HEARTBEAT_LIMIT: heartbeat_limit <= value[23:0];
        default: ;
      endcase
    end
  end

  // WINDOWS
  // Each window register has its own clock gate, opened by a write to it or by reset.
  for (genvar x = 0; x < 2; x++) begin : g_side
    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      logic egress_clk;
      logic ingress_clk;
      logic egress_write;
      logic ingress_write;
      logic [52:0] egress_word;                // base, enable, size
      logic [53:0] ingress_word;               // base, doorbell, enable, size

      assign egress_write = register_write && address == REG_EGRESS_WINDOW + 16'(8 * x + w);
      assign ingress_write = register_write && address == REG_INGRESS_WINDOW + 16'(8 * x + w);

      ntb_clock_gate u_egress_gate (
        .clk(clk),
        .enable(egress_write || !rst_n),
        .test_enable(scan_en),
        .gclk(egress_clk)
      );

      ntb_clock_gate u_ingress_gate (
        .clk(clk),
        .enable(ingress_write || !rst_n),
        .test_enable(scan_en),
        .gclk(ingress_clk)
      );

      always_ff @(posedge egress_clk) begin
        if (!rst_n) begin
          egress_word <= '0;
        end else begin
          egress_word <= {value[63:18], value[6:0]};
        end
      end

      always_ff @(posedge ingress_clk) begin
        if (!rst_n) begin
          ingress_word <= '0;
        end else begin
          ingress_word <= {value[63:18], value[7:0]};
        end
      end

      assign {egress_base[x][w], egress_enable[x][w], egress_size[x][w]} = egress_word;
      assign {ingress_base[x][w], ingress_doorbell[x][w], ingress_enable[x][w], ingress_size[x][w]} = ingress_word;
    end
  end

  assign eng_rid = eng_rid_register[15:0];
  assign replay_rid = eng_rid_register[31:16];
  assign eng_id = eng_rid_register[39:32];
  assign host_rid[0] = host_rid_register[15:0];
  assign host_rid[1] = host_rid_register[31:16];

  // DROP COUNT
  logic [DROP_EVENTS:0] drop_seen;
  logic [4:0] drop_sum;
  logic [31:0] drop_count;
  logic unknown_op;

  always_comb begin
    drop_sum = '0;
    for (int e = 0; e <= DROP_EVENTS; e++) begin
      drop_sum = drop_sum + 5'(drop_seen[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= '0;
      drop_count <= '0;
    end else begin
      drop_seen <= {unknown_op, drop_events};
      if (register_write && address == REG_DROP_COUNT) begin
        drop_count <= '0;
      end else begin
        drop_count <= drop_count + 32'(drop_sum);
      end
    end
  end

  // REGISTER READ
  logic [63:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      REG_CONTROL: read_value = {60'b0, heartbeat_enable, in_service[1], in_service[0], active};
      REG_ENG_RID: read_value = eng_rid_register;
      REG_HOST_RID: read_value = {32'b0, host_rid_register};
      REG_DB_BASE_A: read_value = doorbell_base[0];
      REG_DB_BASE_B: read_value = doorbell_base[1];
      REG_FLUSH_INTERVAL: read_value = {48'b0, flush_interval};
      REG_HEARTBEAT_LIMIT: read_value = {40'b0, heartbeat_limit};
      REG_IMAGE_SELECT: read_value = {58'b0, doorbell_target, image_select};
      REG_LOG_STATUS: read_value = {29'b0, step, 5'b0, status_retire, 5'b0, status_write};
      REG_DROP_COUNT: read_value = {32'b0, drop_count};
      default: begin
        if (address[15:4] == REG_EGRESS_WINDOW[15:4]) begin
          read_value = {egress_base[address[3]][address[2:0]], 11'b0, egress_enable[address[3]][address[2:0]],
                        egress_size[address[3]][address[2:0]]};
        end
        if (address[15:4] == REG_INGRESS_WINDOW[15:4]) begin
          read_value = {ingress_base[address[3]][address[2:0]], 10'b0, ingress_doorbell[address[3]][address[2:0]],
                        ingress_enable[address[3]][address[2:0]], ingress_size[address[3]][address[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == CFG_READ) begin
      read_data_value <= read_value;
    end
  end

  always_comb begin
    read_data_header = '0;
    read_data_header[H_TYPE_LSB +: 3] = TYPE_VDM;
    read_data_header[H_LEN_LSB +: 7] = 7'd2;
    read_data_header[H_RID_LSB +: 16] = eng_rid;
    read_data_header[H_TAG_LSB +: 10] = request[H_TAG_LSB +: 10];
    read_data_header[H_VDM_OP_LSB +: 8] = OP_READ_DATA;
    read_data_header[H_VDM_ENGINE_LSB +: 8] = eng_id;
    read_data_header[H_CFG_ADDR_LSB +: 16] = address;
    read_data_header[H_VDM_DEST_LSB +: 16] = request[H_RID_LSB +: 16];
  end

  assign read_data_valid = state == CFG_RESPOND;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CFG_COLLECT;
      have_header <= 1'b0;
      have_value <= 1'b0;
    end else begin
      case (state)
        CFG_COLLECT: begin
          if (vdm_valid) begin
            if (vdm_sop) begin
              have_header <= 1'b1;
              have_value <= 1'b0;
            end else begin
              have_value <= 1'b1;
            end
            if (vdm_eop) begin
              have_header <= 1'b0;
              if (!vdm_nullify && (vdm_sop || have_header)) begin
                state <= CFG_EXECUTE;
              end
            end
          end
        end
        CFG_EXECUTE: begin
          case (op)
            OP_REG_READ: state <= CFG_READ;
            OP_TABLE_WRITE: state <= table_valid ? CFG_TABLE : CFG_COLLECT;
            default: state <= CFG_COLLECT;
          endcase
        end
        CFG_TABLE: begin
          if (table_done) begin
            state <= CFG_COLLECT;
          end
        end
        CFG_READ: begin
          state <= CFG_RESPOND;
        end
        default: begin
          if (read_data_pop) begin
            state <= CFG_COLLECT;
          end
        end
      endcase
    end
  end

  assign cfg_failover = state == CFG_EXECUTE && op == OP_FAILOVER;
  assign cfg_restore = state == CFG_EXECUTE && op == OP_RESTORE;
  assign cfg_swap = state == CFG_EXECUTE && op == OP_SWAP;
  assign cfg_select = address[3:0];
  assign unknown_op = state == CFG_EXECUTE
                      && (!(op inside {OP_REG_WRITE, OP_REG_READ, OP_TABLE_WRITE, OP_SWAP, OP_FAILOVER, OP_RESTORE})
                          || (op == OP_TABLE_WRITE && !table_valid));

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sweeping && state != CFG_COLLECT))
        else $error("ntb_cfg: configuration message during the table sweep");
    end
  end

endmodule
