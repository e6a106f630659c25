// Shared sizes, TLP header fields and type codes of the failover engine.
package ntb_pkg;

  // SIZES
  localparam int BEAT_BITS = 256;
  localparam int HDR_BITS = 128;
  localparam int MAX_LEN_DW = 64;
  localparam int MAX_BEATS = 8;            // payload beats of a 256 B TLP
  localparam int WINDOWS = 8;
  localparam int SEGMENTS = 64;
  localparam int LUT_INDEX_BITS = 9;       // window and segment
  localparam int DESTINATIONS = 16;
  localparam int FABRIC_TAGS = 512;
  localparam int FLUSH_TAGS = 4;           // tags 508 to 511, left out of the tracker
  localparam int FLUSH_SLOTS = 32;         // engine flush reads outstanding, tags 508 to 539
  localparam int FLUSH_SLOT_BITS = $clog2(FLUSH_SLOTS);
  localparam int FLUSH_TAG_BASE = FABRIC_TAGS - FLUSH_TAGS;
  localparam int INGRESS_TAGS = 64;        // per side

  // TLP TYPES
  localparam logic [2:0] TYPE_MWR = 3'd0;
  localparam logic [2:0] TYPE_MRD = 3'd1;
  localparam logic [2:0] TYPE_CPL = 3'd2;
  localparam logic [2:0] TYPE_CPLD = 3'd3;
  localparam logic [2:0] TYPE_VDM = 3'd4;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_SC = 3'd0;
  localparam logic [2:0] STATUS_UR = 3'd1;
  localparam logic [2:0] STATUS_CA = 3'd4;

  // HEADER FIELDS, bit positions in the header beat
  localparam int H_TYPE_LSB = 0;           // [2:0]
  localparam int H_LEN_LSB = 8;            // [14:8], DW count 0 to 64
  localparam int H_RID_LSB = 16;           // [31:16]
  localparam int H_TAG_LSB = 32;           // [41:32]
  localparam int H_FIRST_BE_LSB = 42;      // [45:42]
  localparam int H_LAST_BE_LSB = 46;       // [49:46]
  localparam int H_STATUS_LSB = 50;        // [52:50]
  localparam int H_ADDR_LSB = 64;          // [127:64], requests
  localparam int H_BYTE_COUNT_LSB = 64;    // [75:64], completions
  localparam int H_LOWER_ADDR_LSB = 76;    // [82:76], completions
  localparam int H_CID_LSB = 83;           // [98:83], completions
  localparam int H_VDM_OP_LSB = 64;        // [71:64], messages
  localparam int H_VDM_ENGINE_LSB = 72;    // [79:72], messages
  localparam int H_CFG_ADDR_LSB = 80;      // [95:80], messages
  localparam int H_VDM_DEST_LSB = 96;      // [111:96], read responses

  // CONFIGURATION MESSAGE OPERATIONS
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h03;
  localparam logic [7:0] OP_SWAP = 8'h04;
  localparam logic [7:0] OP_FAILOVER = 8'h05;
  localparam logic [7:0] OP_RESTORE = 8'h06;
  localparam logic [7:0] OP_READ_DATA = 8'h82;

  // EVENT RING CODES
  localparam logic [7:0] EVT_HEARTBEAT = 8'h01;
  localparam logic [7:0] EVT_FAILOVER = 8'h02;
  localparam logic [7:0] EVT_RESTORE = 8'h03;
  localparam logic [7:0] EVT_READ_LOST = 8'h81;
  localparam logic [7:0] EVT_FAILOVER_DONE = 8'h82;
  localparam logic [7:0] EVT_HEARTBEAT_LOST = 8'h83;

  // CORE UNITS: ntb_merge, ntb_replay_log, ntb_np_tracker, ntb_ingress_*, ntb_cfg, ntb_failover_seq
  localparam int SOURCES = 8;              // merge sources
  localparam int SRC_A = 0;
  localparam int SRC_A_NP = 1;
  localparam int SRC_B = 2;
  localparam int SRC_B_NP = 3;
  localparam int SRC_REPLAY = 4;
  localparam int SRC_ENGINE_CPL = 5;
  localparam int SRC_READ_DATA = 6;
  localparam int SRC_FLUSH = 7;

  localparam logic [1:0] CLASS_P = 2'd0;
  localparam logic [1:0] CLASS_NP = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;
  localparam logic [1:0] CLASS_FL = 2'd3;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_FREEZE = 3'd1;
  localparam logic [2:0] STEP_HOLD = 3'd2;
  localparam logic [2:0] STEP_DRAIN = 3'd3;
  localparam logic [2:0] STEP_SWAP = 3'd4;
  localparam logic [2:0] STEP_CAPTURE = 3'd5;
  localparam logic [2:0] STEP_REPLAY = 3'd6;
  localparam logic [2:0] STEP_RESUME = 3'd7;

  localparam logic [1:0] TABLE_LUT = 2'd0;
  localparam logic [1:0] TABLE_RID = 2'd1;
  localparam logic [1:0] TABLE_DOORBELL = 2'd2;

  localparam logic [15:0] REG_CONTROL = 16'h000;
  localparam logic [15:0] REG_ENG_RID = 16'h001;
  localparam logic [15:0] REG_HOST_RID = 16'h002;
  localparam logic [15:0] REG_DB_BASE_A = 16'h003;
  localparam logic [15:0] REG_DB_BASE_B = 16'h004;
  localparam logic [15:0] REG_FLUSH_INTERVAL = 16'h005;
  localparam logic [15:0] REG_HEARTBEAT_LIMIT = 16'h006;
  localparam logic [15:0] REG_IMAGE_SELECT = 16'h007;
  localparam logic [15:0] REG_LOG_STATUS = 16'h008;
  localparam logic [15:0] REG_DROP_COUNT = 16'h009;
  localparam logic [15:0] REG_EGRESS_WINDOW = 16'h100;   // 0x100 to 0x10f
  localparam logic [15:0] REG_INGRESS_WINDOW = 16'h120;  // 0x120 to 0x12f

  localparam int SEQ_BITS = 16;            // replay log sequence numbers
  localparam int STAMP_BITS = 8;           // ingress posted arrival counts

  // fabric receive credits granted at link-up
  localparam int FABRIC_NP_HDR_CREDITS = 2;
  localparam int FABRIC_CPL_HDR_CREDITS = 4;
  localparam int FABRIC_P_HDR_CREDITS = 4;
  localparam int FABRIC_P_DATA_CREDITS = 14;
  localparam int FABRIC_DATA_CREDITS = 12;
  localparam int FABRIC_FLUSH_CREDITS = 4;

  localparam int EGRESS_READ_DEPTH = 10;   // read queue of each egress side

  // Ingress header words kept in the receive queues
  localparam int P_RAW_BITS = 79;
  localparam int NP_RAW_BITS = 41;
  localparam int FL_RAW_BITS = 26;
  localparam int CPL_RAW_BITS = 70;
  localparam int CPL_INDEX_BITS = $clog2(FABRIC_CPL_HDR_CREDITS);
  localparam int IN_RESULT_BITS = 64;      // translated address 63:2, forward, side
  localparam int CPL_RESULT_BITS = 66;

  typedef struct packed {
    logic single;
    logic message;
    logic [3:0] beats;
    logic [15:0] rid;
    logic [6:0] len;
    logic [9:0] tag;
    logic [7:0] be;
    logic [31:0] low;                      // header bits 95:64, for messages
    logic [IN_RESULT_BITS-1:0] result;
  } p_head_t;

  typedef struct packed {
    logic [15:0] rid;
    logic [6:0] len;
    logic [9:0] tag;
    logic [7:0] be;
    logic [IN_RESULT_BITS-1:0] result;
    logic ordered;
  } np_head_t;

  typedef struct packed {
    logic [15:0] rid;
    logic [9:0] tag;
    logic side;
    logic forward;
    logic ordered;
  } fl_head_t;

  // tracker entry fields of a completion
  typedef struct packed {
    logic live;
    logic drop;
    logic side;
    logic flush;
    logic [3:0] dest;
    logic [SEQ_BITS-1:0] seq;
    logic [SEQ_BITS-1:0] data_seq;
    logic [15:0] rid;
    logic [9:0] tag;
  } cpl_result_t;

  typedef struct packed {
    logic single;
    logic with_data;
    logic final_completion;
    logic [3:0] beats;
    logic [6:0] len;
    logic [9:0] tag;
    logic [7:0] be;
    logic [2:0] status;
    logic [34:0] high;                     // header bits 98:64: byte count, lower address, completer
    cpl_result_t result;
    logic ordered;
    logic [1:0] down_seen;                 // sides that went down since the completion arrived
  } cpl_head_t;

  function automatic logic [3:0] data_beats(input logic [6:0] len);
    logic [7:0] sum;
    sum = {1'b0, len} + 8'd7;
    return sum[6:3];
  endfunction

  function automatic logic stamp_reached(input logic [STAMP_BITS-1:0] now, input logic [STAMP_BITS-1:0] mark);
    logic [STAMP_BITS-1:0] diff;
    diff = now - mark;
    return !diff[STAMP_BITS-1];
  endfunction

  // Window sizes below 18 act as 18, because the base register holds bits 63:18 only.
  function automatic logic [5:0] window_clamp(input logic [5:0] size);
    return (size < 6'd18) ? 6'd18 : size;
  endfunction

  // Address bits 63:18 that take part in the match of a window of this size.
  function automatic logic [63:18] window_match_mask(input logic [5:0] size);
    logic [63:18] mask;
    for (int i = 18; i < 64; i++) begin
      mask[i] = 6'(i) >= window_clamp(size);
    end
    return mask;
  endfunction

  function automatic logic window_hit(input logic [63:0] address, input logic enable, input logic [63:18] mask,
                                      input logic [63:18] base);
    return enable && (((address[63:18] ^ base) & mask) == '0);
  endfunction

  function automatic logic [5:0] window_segment(input logic [63:0] address, input logic [5:0] size);
    logic [63:0] shifted;
    shifted = address >> (size - 6'd6);
    return shifted[5:0];
  endfunction

  // Address bits kept from the request: those below the segment size.
  function automatic logic [63:12] window_keep(input logic [5:0] size);
    logic [63:12] keep;
    for (int i = 12; i < 64; i++) begin
      keep[i] = 7'(i) < ({1'b0, size} - 7'd6);
    end
    return keep;
  endfunction

endpackage
