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
  localparam int FLUSH_TAGS = 4;           // tags 508 to 511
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

endpackage
