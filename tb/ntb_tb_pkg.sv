package ntb_tb_pkg;

  // TLP TYPES AND CODES
  localparam logic [2:0] TYPE_MWR = 3'd0;
  localparam logic [2:0] TYPE_MRD = 3'd1;
  localparam logic [2:0] TYPE_CPL = 3'd2;
  localparam logic [2:0] TYPE_CPLD = 3'd3;
  localparam logic [2:0] TYPE_VDM = 3'd4;
  localparam logic [2:0] STATUS_SC = 3'd0;
  localparam logic [2:0] STATUS_UR = 3'd1;
  localparam logic [2:0] STATUS_CA = 3'd4;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h03;
  localparam logic [7:0] OP_SWAP = 8'h04;
  localparam logic [7:0] OP_FAILOVER = 8'h05;
  localparam logic [7:0] OP_RESTORE = 8'h06;
  localparam logic [7:0] OP_READ_DATA = 8'h82;
  localparam logic [7:0] EVT_HEARTBEAT = 8'h01;
  localparam logic [7:0] EVT_FAILOVER = 8'h02;
  localparam logic [7:0] EVT_RESTORE = 8'h03;
  localparam logic [7:0] EVT_READ_LOST = 8'h81;
  localparam logic [7:0] EVT_FAILOVER_DONE = 8'h82;
  localparam logic [7:0] EVT_HEARTBEAT_LOST = 8'h83;

  // CREDIT CLASSES
  localparam int CL_P = 0;
  localparam int CL_NP = 1;
  localparam int CL_CPL = 2;
  localparam int CL_FL = 3;

  // TRANSLATION OUTCOMES
  localparam int XL_FWD = 0;
  localparam int XL_DROP = 1;
  localparam int XL_UR = 2;
  localparam int XL_DOORBELL = 3;
  localparam int XL_FLUSH = 4;

  // REGISTER ADDRESSES
  localparam logic [15:0] R_CONTROL = 16'h000;
  localparam logic [15:0] R_ENG_RID = 16'h001;
  localparam logic [15:0] R_HOST_RID = 16'h002;
  localparam logic [15:0] R_DB_BASE_A = 16'h003;
  localparam logic [15:0] R_DB_BASE_B = 16'h004;
  localparam logic [15:0] R_FLUSH_INTERVAL = 16'h005;
  localparam logic [15:0] R_HEARTBEAT_LIMIT = 16'h006;
  localparam logic [15:0] R_IMAGE_SELECT = 16'h007;
  localparam logic [15:0] R_LOG_STATUS = 16'h008;
  localparam logic [15:0] R_DROP_COUNT = 16'h009;
  localparam logic [15:0] R_EGRESS_WINDOW = 16'h100;
  localparam logic [15:0] R_INGRESS_WINDOW = 16'h120;

  // INITIAL CREDITS GRANTED BY THE ENGINE
  localparam int HOST_RX_HDR[3] = '{2, 5, 2};
  localparam int HOST_RX_DATA[3] = '{15, 0, 8};
  localparam int FAB_RX_HDR[4] = '{4, 2, 4, 4};
  localparam int FAB_RX_DATA[4] = '{14, 0, 12, 0};

  localparam int LOG_HEADERS = 1024;       // 256 per bank, four banks as built
  localparam int QUIET_CYCLES = 4096;
  localparam int SWEEP_CYCLES = 256;
  localparam int HANG_CYCLES = 1024;       // a head TLP waiting this long for host credits marks the host hung
  localparam int HANG_SLACK = 32;          // credit return and pick lag between the host port and the engine
  localparam int HANG_MARGIN = 600;        // discarding the hung host's TLPs and sending what waited behind
  localparam int HELD_CYCLES = 2048;       // a head read waiting this long for an ingress tag marks its side
  localparam int HELD_ANSWER_CYCLES = 4095; // cycles of one such wait that the engine may hold the host's answers

  typedef logic [127:0] hdr_t;
  typedef logic [255:0] beat_t;

  // HEADER FIELDS
  function automatic logic [2:0] h_type(hdr_t h); return h[2:0]; endfunction
  function automatic int h_len(hdr_t h); return int'(h[14:8]); endfunction
  function automatic logic [15:0] h_rid(hdr_t h); return h[31:16]; endfunction
  function automatic logic [9:0] h_tag(hdr_t h); return h[41:32]; endfunction
  function automatic logic [2:0] h_status(hdr_t h); return h[52:50]; endfunction
  function automatic logic [63:0] h_addr(hdr_t h); return h[127:64]; endfunction
  function automatic logic [11:0] h_byte_count(hdr_t h); return h[75:64]; endfunction
  function automatic logic [6:0] h_lower_addr(hdr_t h); return h[82:76]; endfunction
  function automatic logic [15:0] h_cid(hdr_t h); return h[98:83]; endfunction
  function automatic logic [7:0] h_op(hdr_t h); return h[71:64]; endfunction
  function automatic logic [7:0] h_engine(hdr_t h); return h[79:72]; endfunction
  function automatic logic [15:0] h_cfg_addr(hdr_t h); return h[95:80]; endfunction
  function automatic logic [15:0] h_dest(hdr_t h); return h[111:96]; endfunction

  function automatic hdr_t mk_req(logic [2:0] kind, int len, logic [15:0] rid, logic [9:0] tag,
                                  logic [3:0] first_be, logic [3:0] last_be, logic [63:0] addr);
    hdr_t h = '0;
    h[2:0] = kind;
    h[14:8] = 7'(len);
    h[31:16] = rid;
    h[41:32] = tag;
    h[45:42] = first_be;
    h[49:46] = last_be;
    h[127:64] = addr;
    return h;
  endfunction

  function automatic hdr_t mk_cpl(int len, logic [15:0] rid, logic [9:0] tag, logic [2:0] status,
                                  logic [11:0] byte_count, logic [6:0] lower_addr, logic [15:0] cid);
    hdr_t h = '0;
    h[2:0] = (len == 0) ? TYPE_CPL : TYPE_CPLD;
    h[14:8] = 7'(len);
    h[31:16] = rid;
    h[41:32] = tag;
    h[52:50] = status;
    h[75:64] = byte_count;
    h[82:76] = lower_addr;
    h[98:83] = cid;
    return h;
  endfunction

  function automatic hdr_t mk_vdm(logic [7:0] op, logic [7:0] engine, logic [15:0] cfg_addr, int len,
                                  logic [15:0] rid, logic [9:0] tag);
    hdr_t h = '0;
    h[2:0] = TYPE_VDM;
    h[14:8] = 7'(len);
    h[31:16] = rid;
    h[41:32] = tag;
    h[71:64] = op;
    h[79:72] = engine;
    h[95:80] = cfg_addr;
    return h;
  endfunction

  function automatic int payload_beats(hdr_t h);
    if (h[2:0] == TYPE_MWR || h[2:0] == TYPE_CPLD || h[2:0] == TYPE_VDM)
      return (h_len(h) + 7) / 8;
    return 0;
  endfunction

  function automatic int credit_class(hdr_t h, bit fabric);
    case (h[2:0])
      TYPE_MWR, TYPE_VDM: return CL_P;
      TYPE_MRD: return (fabric && h_len(h) == 0) ? CL_FL : CL_NP;
      default: return CL_CPL;
    endcase
  endfunction

  function automatic bit is_final(hdr_t h);
    if (h[2:0] == TYPE_CPL)
      return 1;
    return int'(h_byte_count(h)) <= 4 * h_len(h);
  endfunction

  function automatic string type_name(hdr_t h);
    case (h[2:0])
      TYPE_MWR: return "MWr";
      TYPE_MRD: return "MRd";
      TYPE_CPL: return "Cpl";
      TYPE_CPLD: return "CplD";
      TYPE_VDM: return "VDM";
      default: return "reserved";
    endcase
  endfunction

  // Read data returned by every completer in the bench. The reference model uses the same function.
  function automatic logic [31:0] pattern(logic [63:0] addr);
    logic [31:0] word = addr[33:2];
    return (word * 32'h9E37_79B1) ^ addr[63:32];
  endfunction

  // TLP
  class Tlp;
    hdr_t hdr;
    beat_t pay[$];
    bit nullify;
    int overrun;                         // payload beats sent beyond len
    int id;
    longint first_cycle;
    longint last_cycle;

    function new(hdr_t h = '0);
      hdr = h;
      nullify = 0;
      overrun = 0;
      id = 0;
      first_cycle = 0;
      last_cycle = 0;
    endfunction

    function int beats();
      return 1 + payload_beats(hdr);
    endfunction

    function beat_t beat(int i);
      if (i == 0)
        return {128'b0, hdr};
      if (i > pay.size())
        return {8{32'hBAD0_0000 | 32'(i)}};
      return pay[i - 1];
    endfunction

    function void set_dw(int i, logic [31:0] value);
      while (pay.size() <= i / 8)
        pay.push_back('0);
      pay[i / 8][32 * (i % 8) +: 32] = value;
    endfunction

    function logic [31:0] get_dw(int i);
      return pay[i / 8][32 * (i % 8) +: 32];
    endfunction

    function Tlp copy();
      Tlp t = new(hdr);
      t.pay = pay;
      t.nullify = nullify;
      t.overrun = overrun;
      t.id = id;
      t.first_cycle = first_cycle;
      t.last_cycle = last_cycle;
      return t;
    endfunction

    function string show();
      return $sformatf("%s len %0d rid %h tag %0d addr %h hdr %h", type_name(hdr), h_len(hdr), h_rid(hdr),
                       h_tag(hdr), h_addr(hdr), hdr);
    endfunction
  endclass

  // A constructor argument that is a function call arrives as zero in Verilator 5, so build through this.
  function automatic Tlp make_tlp(hdr_t h);
    Tlp t = new();
    t.hdr = h;
    return t;
  endfunction

  typedef struct {
    int code;
    hdr_t hdr;
    int side;
    int dest;
  } xlate_t;

  // CONFIGURATION SHADOW
  class Shadow;
    logic [63:0] egress_window[2][8];
    logic [63:0] ingress_window[2][8];
    logic [63:0] lut[2][2][2][512];        // side, direction, image, index
    logic [16:0] rid_table[2][2][256];     // side, image, index
    logic [27:0] doorbell[2][64];
    logic [63:0] eng_rid;
    logic [63:0] host_rid;
    logic [63:0] db_base[2];
    logic [63:0] flush_interval;
    logic [63:0] heartbeat_limit;
    logic [63:0] control;
    bit egress_image[2];
    bit ingress_image[2];
    bit doorbell_target[2];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (egress_window[s, w]) egress_window[s][w] = '0;
      foreach (ingress_window[s, w]) ingress_window[s][w] = '0;
      foreach (lut[s, d, i, e]) lut[s][d][i][e] = '0;
      foreach (rid_table[s, i, e]) rid_table[s][i][e] = '0;
      foreach (doorbell[s, e]) doorbell[s][e] = '0;
      eng_rid = '0;
      host_rid = '0;
      db_base[0] = '0;
      db_base[1] = '0;
      flush_interval = 64'd1024;
      heartbeat_limit = 64'd65536;
      control = 64'h6;
      egress_image = '{0, 0};
      ingress_image = '{0, 0};
      doorbell_target = '{0, 1};
    endfunction

    function Shadow copy();
      Shadow c = new();
      c.egress_window = egress_window;
      c.ingress_window = ingress_window;
      c.lut = lut;
      c.rid_table = rid_table;
      c.doorbell = doorbell;
      c.eng_rid = eng_rid;
      c.host_rid = host_rid;
      c.db_base = db_base;
      c.flush_interval = flush_interval;
      c.heartbeat_limit = heartbeat_limit;
      c.control = control;
      c.egress_image = egress_image;
      c.ingress_image = ingress_image;
      c.doorbell_target = doorbell_target;
      return c;
    endfunction

    function logic [15:0] engine_rid(); return eng_rid[15:0]; endfunction
    function logic [15:0] replay_rid(); return eng_rid[31:16]; endfunction
    function logic [7:0] engine_id(); return eng_rid[39:32]; endfunction
    function logic [15:0] side_rid(int s); return s == 0 ? host_rid[15:0] : host_rid[31:16]; endfunction

    function logic [63:0] image_select();
      return {58'b0, doorbell_target[1], doorbell_target[0], ingress_image[1], egress_image[1],
              ingress_image[0], egress_image[0]};
    endfunction

    function logic [63:0] read_register(logic [15:0] addr);
      if (addr == R_CONTROL) return control;
      if (addr == R_ENG_RID) return eng_rid;
      if (addr == R_HOST_RID) return host_rid;
      if (addr == R_DB_BASE_A) return db_base[0];
      if (addr == R_DB_BASE_B) return db_base[1];
      if (addr == R_FLUSH_INTERVAL) return flush_interval;
      if (addr == R_HEARTBEAT_LIMIT) return heartbeat_limit;
      if (addr == R_IMAGE_SELECT) return image_select();
      if (addr >= R_EGRESS_WINDOW && addr < R_EGRESS_WINDOW + 16)
        return egress_window[(addr - R_EGRESS_WINDOW) / 8][(addr - R_EGRESS_WINDOW) % 8];
      if (addr >= R_INGRESS_WINDOW && addr < R_INGRESS_WINDOW + 16)
        return ingress_window[(addr - R_INGRESS_WINDOW) / 8][(addr - R_INGRESS_WINDOW) % 8];
      return '0;
    endfunction

    // Writable fields only; the engine keeps the read-only ones.
    function void write_register(logic [15:0] addr, logic [63:0] value);
      if (addr == R_CONTROL) control[3] = value[3];
      else if (addr == R_ENG_RID) eng_rid = {24'b0, value[39:0]};
      else if (addr == R_HOST_RID) host_rid = {32'b0, value[31:0]};
      else if (addr == R_DB_BASE_A) db_base[0] = value;
      else if (addr == R_DB_BASE_B) db_base[1] = value;
      else if (addr == R_FLUSH_INTERVAL) flush_interval = {48'b0, value[15:0]};
      else if (addr == R_HEARTBEAT_LIMIT) heartbeat_limit = {40'b0, value[23:0]};
      else if (addr >= R_EGRESS_WINDOW && addr < R_EGRESS_WINDOW + 16)
        egress_window[(addr - R_EGRESS_WINDOW) / 8][(addr - R_EGRESS_WINDOW) % 8] = value;
      else if (addr >= R_INGRESS_WINDOW && addr < R_INGRESS_WINDOW + 16)
        ingress_window[(addr - R_INGRESS_WINDOW) / 8][(addr - R_INGRESS_WINDOW) % 8] = value;
    endfunction

    function void write_table(logic [15:0] cfg_addr, logic [63:0] value);
      int table_id = cfg_addr[15:14];
      int side = cfg_addr[13];
      int direction = cfg_addr[12];
      int image = cfg_addr[11];
      int index = cfg_addr[8:0];
      if (table_id == 0)
        lut[side][direction][image][index] = value;
      else if (table_id == 1)
        rid_table[side][image][index[7:0]] = value[16:0];
      else if (table_id == 2)
        doorbell[side][index[5:0]] = value[27:0];
    endfunction

    // Lowest enabled window that holds addr, or -1.
    function int match_window(logic [63:0] windows[8], logic [63:0] addr);
      for (int w = 0; w < 8; w++) begin
        logic [63:0] base = {windows[w][63:18], 18'b0};
        int size = windows[w][5:0];
        if (windows[w][6] && size >= 18 && size <= 47 && (addr >> size) == (base >> size))
          return w;
      end
      return -1;
    endfunction

    function xlate_t egress(int side, hdr_t h, int image = -1);
      xlate_t r;
      logic [63:0] addr = h_addr(h);
      int w;
      int size;
      int segment;
      logic [63:0] entry;
      logic [16:0] rid_entry;
      logic [63:0] mask;
      r.hdr = h;
      r.side = side;
      r.dest = -1;
      r.code = (h_type(h) == TYPE_MRD) ? XL_UR : XL_DROP;
      if (image < 0)
        image = egress_image[side];
      if (h_type(h) != TYPE_MWR && h_type(h) != TYPE_MRD)
        return r;
      w = match_window(egress_window[side], addr);
      if (w < 0)
        return r;
      size = egress_window[side][w][5:0];
      segment = int'((addr >> (size - 6)) & 63);
      entry = lut[side][0][image][w * 64 + segment];
      rid_entry = rid_table[side][image][h_rid(h) & 16'hff];
      if (!entry[0] || !rid_entry[16])
        return r;
      mask = (64'd1 << (size - 6)) - 1;
      r.hdr[127:64] = ({entry[63:12], 12'b0} & ~mask) | (addr & mask);
      r.hdr[31:16] = rid_entry[15:0];
      r.dest = entry[4:1];
      r.code = XL_FWD;
      return r;
    endfunction

    // Side whose ingress window takes addr, or -1.
    function int ingress_side(logic [63:0] addr);
      if (match_window(ingress_window[0], addr) >= 0) return 0;
      if (match_window(ingress_window[1], addr) >= 0) return 1;
      return -1;
    endfunction

    function xlate_t ingress(hdr_t h, int image = -1);
      xlate_t r;
      logic [63:0] addr = h_addr(h);
      int side = ingress_side(addr);
      int w;
      int size;
      int segment;
      logic [63:0] entry;
      logic [63:0] mask;
      r.hdr = h;
      r.side = side;
      r.dest = side;
      r.code = (h_type(h) == TYPE_MRD) ? XL_UR : XL_DROP;
      if (side < 0)
        return r;
      w = match_window(ingress_window[side], addr);
      if (image < 0)
        image = ingress_image[side];
      if (ingress_window[side][w][7]) begin
        logic [63:0] offset = addr - {ingress_window[side][w][63:18], 18'b0};
        int target = doorbell_target[side];
        logic [27:0] bell = doorbell[target][int'((offset >> 2) & 63)];
        r.dest = target;
        if (h_type(h) == TYPE_MRD || !bell[27])
          return r;
        r.hdr[127:64] = db_base[target] + 4 * {37'b0, bell[26:0]};
        r.hdr[31:16] = side_rid(target);
        r.code = XL_DOORBELL;
        return r;
      end
      if (h_type(h) == TYPE_MRD && h_len(h) == 0) begin
        r.code = XL_FLUSH;
        return r;
      end
      size = ingress_window[side][w][5:0];
      segment = int'((addr >> (size - 6)) & 63);
      entry = lut[side][1][image][w * 64 + segment];
      if (!entry[0])
        return r;
      mask = (64'd1 << (size - 6)) - 1;
      r.hdr[127:64] = ({entry[63:12], 12'b0} & ~mask) | (addr & mask);
      r.hdr[31:16] = side_rid(side);
      r.code = XL_FWD;
      return r;
    endfunction
  endclass

endpackage
