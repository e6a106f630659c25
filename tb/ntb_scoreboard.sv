package ntb_scoreboard_pkg;
  import ntb_tb_pkg::*;

  longint cycle = 0;                     // core edges since time zero
  int errors = 0;
  int max_errors = 40;                   // errors printed in full
  bit quiet = 0;
  bit trace = 0;
  int host_phase = -1;                   // cycle modulo 2 of clk_host edges, -1 before alignment
  int mgmt_phase = -1;                   // cycle modulo 4 of clk_mgmt edges
  bit checks_on = 0;                     // outputs are judged once reset has acted

  function automatic void fail(string msg);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    if (!quiet)
      $display("cycle %0d: %s", cycle, msg);
  endfunction

  // EXPECTED TLP
  class Exp;
    int id;
    Tlp src;
    hdr_t hdr[$];                        // accepted headers, old image first
    int dests[$];                        // egress: destination host of each accepted header
    hdr_t mask;                          // ones are compared
    beat_t pay[$];
    int side;                            // egress: source side, ingress: destination host
    int change;                          // configuration change key, or -1
    bit may;                             // may be lost
    bit done;
    bit lost;
    longint sent;
    longint ordinal;                     // ingress posted ordinal
    longint posted_before;               // ingress: posted ordinal bound
    Exp prev_posted;                     // egress read: last posted write before it
    Exp twin;                            // the same TLP expected at the other host
    int order;                           // egress: host send order
    int dest;
    int fabric_key;
    int host_tag;

    function new();
      id = 0;
      change = -1;
      may = 0;
      done = 0;
      lost = 0;
      mask = '1;
      prev_posted = null;
      twin = null;
      dest = -1;
      fabric_key = -1;
      host_tag = -1;
      posted_before = 0;
      ordinal = 0;
    endfunction

    // 0 no match, 1 first header, 2 second header
    function int match_tlp(Tlp t);
      if (t.pay.size() != pay.size())
        return 0;
      foreach (pay[i])
        if (t.pay[i] !== pay[i])
          return 0;
      foreach (hdr[i])
        if (((t.hdr ^ hdr[i]) & mask) == '0)
          return i + 1;
      return 0;
    endfunction

    function string show();
      return $sformatf("expected %s (sent at %0d%s)", (hdr.size() > 0) ? make_tlp((hdr[0])).show() : "?", sent,
                       may ? ", may be lost" : "");
    endfunction
  endclass

  // READ RECORDS
  class HostRead;                         // a read that a host sent to the engine
    int side;
    int tag;
    Tlp req;
    Exp item;                            // egress expectation of the read
    int engine_tag;                      // fabric tag, -1 until seen
    bit lost;
    bit reported;
    bit completed;
    function new();
      engine_tag = -1;
      lost = 0;
      reported = 0;
      completed = 0;
    endfunction
  endclass

  class EngineRead;                      // a read that the engine sent on the fabric
    int tag;
    Tlp req;
    HostRead host_read;                  // null for an engine flush read
    int side;
    int dest;
    int wp_lo;
    int wp_hi;
    int epoch;
    bit flush_candidate;
    bit drop;                            // completions must not reach a host
    bit may;                             // completions may be lost
    int remaining;                       // bytes still to return
    longint issued;
    function new();
      host_read = null;
      drop = 0;
      may = 0;
      flush_candidate = 0;
      epoch = -1;
    endfunction
  endclass

  class FabricRequest;                   // a request that the crossbar sent to the engine
    int key;
    Tlp req;
    int side;
    bit flush;
    bit ur_ok;
    bit host_ok;
    bit may;
    bit host_got;
    bit host_done;                       // the host has sent its final completion
    bit closed;
    bit engine_ur;                       // closed by a UR of the engine
    bit ur_seen;                         // the engine sent a UR for it, allowed or not
    bit forgotten;                       // open across a core reset, which cleared the engine's copy
    bit down_at_host;                    // at its host when the side went down
    Exp host_copy;                       // the read as the host would receive it, if forwarded
    longint posted_before;
    longint sent;
    function new();
      flush = 0;
      ur_ok = 0;
      host_ok = 0;
      may = 0;
      host_got = 0;
      host_done = 0;
      closed = 0;
      engine_ur = 0;
      ur_seen = 0;
      forgotten = 0;
      down_at_host = 0;
      host_copy = null;
    endfunction
  endclass

  class IngressRead;                     // a read that a host received from the engine
    int tag;
    FabricRequest request;
    int remaining;
  endclass

  // HOST AGENT
  class HostAgent;
    int side;
    Tlp txq[$];
    int empty_pct;
    int nullify_pct;
    bit hold_return[3];
    int answer_latency;                  // host cycles
    int split_dw;                        // completions carry at most this many DW
    bit answer_reads;
    bit link_up;
    bit failed;                          // host stopped, sends nothing more
    bit out_of_service;                  // no credits may arrive
    int cred_hdr[3];                     // credits granted by the engine
    int cred_data[3];
    int grant_hdr[3];                    // credits this host grants the engine
    int grant_data[3];
    int avail_hdr[3];                    // engine's remaining credits
    int avail_data[3];
    int owe_hdr[3];                      // credits to return
    int owe_data[3];
    bit discarded_since_link;            // a TLP was discarded by a freeze
    HostRead reads[int];
    IngressRead ingress_reads[int];
    IngressRead answering;               // read whose final completion is being sent
    Tlp answers[$];
    longint answer_due[$];
    int next_tag;
    int max_reads;
    // generator
    bit gen_on;
    int gen_write_pct;
    int gen_read_pct;
    int gen_cpl_pct;
    int gen_bad_pct;
    int gen_max_len;
    int gen_min_len;
    int gen_read_len;
    int gen_windows;
    int sent_tlps;
    int received_tlps;
    int received_writes;
    longint received_beats;
    longint payload_sent;                // payload beats sent since link-up
    int rid_index;
    longint last_delivery;
    int cut_completions;                 // completions ended nullified toward this host
    bit sending;
    longint wait_hdr[3];                 // host cycles the head TLP waited for credits, by class
    longint wait_data[3];
    int force_segment;                   // next TLP starts in this segment, -1 either
    int nullify_next;                    // nullify the next TLP that starts
    longint short_since;                 // engine short of credits for a TLP of some class since, -1 if not
    longint last_return;                 // last cycle this host returned a credit

    function new(int s);
      side = s;
      empty_pct = 0;
      nullify_pct = 0;
      hold_return = '{0, 0, 0};
      answer_latency = 8;
      split_dw = 16;
      answer_reads = 1;
      link_up = 0;
      failed = 0;
      out_of_service = 0;
      grant_hdr = '{16, 16, 16};
      grant_data = '{64, 0, 64};
      next_tag = 0;
      max_reads = 64;
      gen_on = 0;
      gen_write_pct = 70;
      gen_read_pct = 20;
      gen_cpl_pct = 0;
      gen_bad_pct = 0;
      gen_max_len = 64;
      gen_min_len = 1;
      gen_read_len = 16;
      gen_windows = 4;
      sent_tlps = 0;
      received_tlps = 0;
      received_writes = 0;
      received_beats = 0;
      payload_sent = 0;
      rid_index = 0;
      last_delivery = 0;
      cut_completions = 0;
      discarded_since_link = 0;
      sending = 0;
      force_segment = -1;
      nullify_next = 0;
      short_since = -1;
      last_return = 0;
      link_reset();
    endfunction

    function void link_reset();
      for (int c = 0; c < 3; c++) begin
        cred_hdr[c] = 0;
        cred_data[c] = 0;
        avail_hdr[c] = 0;
        avail_data[c] = 0;
        owe_hdr[c] = 0;
        owe_data[c] = 0;
      end
    endfunction

    function int free_tag();
      for (int i = 0; i < 1024; i++) begin
        int t = (next_tag + i) % 1024;
        if (!reads.exists(t)) begin
          next_tag = (t + 1) % 1024;
          return t;
        end
      end
      return -1;
    endfunction

    function logic [15:0] own_rid();
      return {8'h0A + 8'(side), 8'(rid_index)};
    endfunction

    function logic [63:0] window_address(int window, int segment, int offset);
      logic [63:0] base;
      int shift;
      if (window == 0) begin
        base = (side == 0) ? 64'h0000_0010_0000_0000 : 64'h0000_0030_0000_0000;
        shift = 24;
      end else if (window == 1) begin
        base = (side == 0) ? 64'h0000_0020_0000_0000 : 64'h0000_0038_0000_0000;
        shift = 14;
      end else if (window == 2) begin
        base = (side == 0) ? 64'h0000_0014_0000_0000 : 64'h0000_0034_0000_0000;
        shift = 28;
      end else begin
        base = (side == 0) ? 64'h0000_0010_0000_0000 : 64'h0000_0030_0000_0000;
        shift = 28;
        segment += 16;
      end
      return base + (64'(segment) << shift) + 64'(offset);
    endfunction

    function Tlp make_write(logic [63:0] addr, int len);
      Tlp t = make_tlp(mk_req(TYPE_MWR, len, own_rid(), '0, 4'hf, (len > 1) ? 4'hf : 4'h0, addr));
      for (int i = 0; i < len; i++)
        t.set_dw(i, $urandom());
      return t;
    endfunction

    function Tlp make_read(logic [63:0] addr, int len, int tag = -1);
      Tlp t;
      if (tag < 0)
        tag = free_tag();
      t = make_tlp(mk_req(TYPE_MRD, len, own_rid(), 10'(tag), (len > 0) ? 4'hf : 4'h0, (len > 1) ? 4'hf : 4'h0,
                     addr));
      return t;
    endfunction

    function logic [63:0] random_address(bit bad);
      int window = $urandom_range(gen_windows - 1, 0);
      int segment = bad ? 10 : $urandom_range(3, 0);
      int offset = {$urandom_range(1023, 0), 2'b00} & ~32'h3;
      if (bad && $urandom_range(1, 0))
        return 64'h0000_0700_0000_0000 + 64'(offset);
      return window_address(window, segment, offset);
    endfunction

    function Tlp generate_one();
      int pick = $urandom_range(99, 0);
      bit bad = ($urandom_range(99, 0) < gen_bad_pct);
      rid_index = $urandom_range(15, 0);
      if (pick < gen_write_pct) begin
        int len = $urandom_range(gen_max_len, gen_min_len);
        return make_write(random_address(bad), len);
      end
      if (pick < gen_write_pct + gen_read_pct && reads.num() < max_reads) begin
        int len = $urandom_range(gen_read_len, 1);
        return make_read(random_address(bad), len);
      end
      return null;
    endfunction
  endclass

  // CROSSBAR AGENT
  class FabricAgent;
    Tlp queue[4][$];                     // by credit class
    int seq;
    Tlp later[$];
    longint later_due[$];
    int cred_hdr[4];                     // credits granted by the engine
    int cred_data[4];
    int grant_hdr[4];                    // credits the crossbar grants the engine
    int grant_data[4];
    int avail_hdr[4];
    int avail_data[4];
    int owe_hdr[4];
    int owe_data[4];
    bit hold_return[4];
    bit link_up;
    int read_latency;                    // core cycles
    int flush_latency;
    int flush_spread;                    // engine flush reads answered up to this much later than flush_latency
    int read_ur_pct;
    bit flush_ur[16];                    // engine flush reads to this destination fail
    bit flush_hold;                      // engine flush reads get no completion until released
    Tlp held_flush[$];
    int split_dw;                        // completions carry at most this many DW
    logic [63:0] read_data[int];
    bit read_data_seen[int];
    int next_tag;
    int next_cfg_tag;
    bit key_open[int];
    longint rx_beats;
    longint tx_beats;
    bit sending;
    longint wait_hdr[4];                 // cycles the oldest head TLP waited for credits, by class
    longint wait_data[4];
    longint blocked_since[4];            // head TLP of the class without credits since, -1 if not
    // generator
    bit gen_on;
    int gen_write_pct;
    int gen_read_pct;
    int gen_flush_pct;
    int gen_doorbell_pct;
    int gen_bad_pct;
    int gen_max_len;
    int gen_side_mask;
    int gen_queue;
    int nullify_pct;                     // posted writes ended nullified

    function new();
      grant_hdr = '{32, 32, 32, 8};
      grant_data = '{256, 0, 256, 0};
      hold_return = '{0, 0, 0, 0};
      read_latency = 40;
      flush_latency = 40;
      flush_spread = 0;
      read_ur_pct = 0;
      flush_ur = '{default: 0};
      flush_hold = 0;
      split_dw = 32;
      next_tag = 0;
      next_cfg_tag = 0;
      seq = 0;
      rx_beats = 0;
      tx_beats = 0;
      sending = 0;
      gen_on = 0;
      gen_write_pct = 60;
      gen_read_pct = 20;
      gen_flush_pct = 5;
      gen_doorbell_pct = 5;
      gen_bad_pct = 0;
      gen_max_len = 64;
      gen_side_mask = 3;
      gen_queue = 4;
      nullify_pct = 0;
      link_up = 0;
      blocked_since = '{-1, -1, -1, -1};
      link_reset();
    endfunction

    function void link_reset();
      for (int c = 0; c < 4; c++) begin
        cred_hdr[c] = 0;
        cred_data[c] = 0;
        avail_hdr[c] = 0;
        avail_data[c] = 0;
        owe_hdr[c] = 0;
        owe_data[c] = 0;
      end
    endfunction

    function int pending();
      return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() + later.size()
             + held_flush.size();
    endfunction

    function void push(Tlp t);
      t.id = seq++;
      queue[credit_class(t.hdr, 1)].push_back(t);
    endfunction

    function void push_later(Tlp t, longint due);
      int i = later.size();
      while (i > 0 && later_due[i - 1] > due)
        i--;
      later.insert(i, t);
      later_due.insert(i, due);
    endfunction

    // Requester IDs F000 to F003 with tags 0 to 1023; the key is {rid, tag}.
    function int new_key();
      for (int i = 0; i < 4096; i++) begin
        int key = {16'hF000 + 16'(next_tag / 1024), 10'(next_tag % 1024)};
        next_tag = (next_tag + 1) % 4096;
        if (!key_open.exists(key))
          return key;
      end
      return -1;
    endfunction

    function logic [63:0] ingress_address(int side, int kind, int segment, int offset);
      logic [63:0] base = (side == 0) ? 64'h0000_0040_0000_0000 : 64'h0000_0050_0000_0000;
      if (kind == 1)
        return base + 64'h1_0000_0000 + 64'(offset);
      return base + (64'(segment) << 18) + 64'(offset);
    endfunction

    function Tlp make_request(logic [2:0] kind, logic [63:0] addr, int len);
      int key = new_key();
      Tlp t = make_tlp(mk_req(kind, len, 16'(key >> 10), (kind == TYPE_MWR) ? 10'b0 : 10'(key),
                         (len > 0) ? 4'hf : 4'h0, (len > 1) ? 4'hf : 4'h0, addr));
      for (int i = 0; i < len && kind == TYPE_MWR; i++)
        t.set_dw(i, $urandom());
      if (kind == TYPE_MRD)
        key_open[key] = 1;
      return t;
    endfunction

    function Tlp generate_one();
      int pick = $urandom_range(99, 0);
      int side = (gen_side_mask == 3) ? $urandom_range(1, 0) : (gen_side_mask == 2);
      bit bad = ($urandom_range(99, 0) < gen_bad_pct);
      int segment = bad ? 9 : $urandom_range(3, 0);
      int offset = {$urandom_range(4095, 0), 2'b00} % (1 << 17);
      logic [63:0] addr = ingress_address(side, 0, segment, offset);
      if (bad && $urandom_range(1, 0))
        addr = 64'h0000_0060_0000_0000 + 64'(offset);
      if (pick < gen_write_pct)
        return make_request(TYPE_MWR, addr, $urandom_range(gen_max_len, 1));
      if (pick < gen_write_pct + gen_read_pct)
        return make_request(TYPE_MRD, addr, $urandom_range(16, 1));
      if (pick < gen_write_pct + gen_read_pct + gen_flush_pct)
        return make_request(TYPE_MRD, ingress_address(side, 0, 0, 64), 0);
      if (pick < gen_write_pct + gen_read_pct + gen_flush_pct + gen_doorbell_pct)
        return make_request(TYPE_MWR, ingress_address(side, 1, 0, 4 * $urandom_range(7, 0)), 1);
      return null;
    endfunction
  endclass

  // EVENT RING AGENT
  class EventAgent;
    logic [63:0] inq[$];
    int ready_pct;
    int heartbeat_period;                // management cycles, 0 off
    bit heartbeat_host[2];
    longint received;
    function new();
      ready_pct = 100;
      heartbeat_period = 0;
      heartbeat_host = '{0, 0};
      received = 0;
    endfunction
  endclass

  class ExpQueue;
    Exp q[$];
  endclass

  // CONFIGURATION CHANGE WINDOW
  class Change;
    bit open;
    bit switched;
    int switched_order;                  // egress: lowest host order seen with the new table
    Shadow saved;
    function new();
      open = 0;
      switched = 0;
      switched_order = 0;
      saved = null;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int dest;
    int wp_lo;
    int epoch;
  } coverage_t;

  typedef struct {
    longint cycle;
    int side;
    longint posted_before;
    int key;
  } order_check_t;

  // VECTOR STREAMS, as written by the reference model
  localparam int V_CONFIG = 0;
  localparam int V_HOST_A = 1;
  localparam int V_FABRIC = 3;
  localparam int V_FROM_A = 4;
  localparam int V_TO_A = 6;
  localparam int V_ENGINE = 8;
  localparam int V_PHASE = 9;
  localparam int V_EVENT = 10;
  localparam int V_REPLAY = 11;
  localparam int V_COMMAND = 12;
  localparam int V_END = 15;

  // SCOREBOARD
  class Scoreboard;
    Shadow cfg;
    HostAgent host[2];
    FabricAgent fab;
    EventAgent evt;

    ExpQueue egress_ordered[2];
    ExpQueue egress_reads[2];
    ExpQueue host_urs[2];
    ExpQueue nullified[2];               // cancelled by the host, may leave on the fabric nullified
    ExpQueue ingress_posted[2];
    ExpQueue ingress_other[2];
    longint posted_count[2];
    int order_count[2];
    int fabric_order;                    // crossbar send order of ingress requests
    Exp last_posted[2];
    FabricRequest requests[int];
    EngineRead engine_reads[int];
    Change changes[4];
    int next_id;
    bit disturbed[2];                    // host side in reset or changing service
    bit hung[2];                         // host short of credits for too long: its ingress may be discarded
    longint hung_since[2];
    longint hung_until[2];               // TLPs sent before this may still meet the hung state
    bit tags_held[2];                    // every ingress tag taken for the held-tag time with a read waiting
    longint tags_full_since[2];          // every ingress tag of the side taken since, -1 if not
    longint tags_judged_from[2];         // a read for the side waits for a tag from no earlier than this
    int tags_answers_held[2];            // cycles since then in which the engine held the host's answers
    longint tags_held_until[2];          // reads sent before this may still meet the held state
    int answered_open[2];                // reads the host has answered whose answer has not left on the fabric
    bit core_disturbed;
    longint quiet_until;                 // no fabric MRd before this cycle
    bit old_rid_live;                    // core reset asserted but not yet acted
    logic [15:0] old_engine_rid;
    longint fabric_seen;
    int expected_drops;
    int host_cancels[2];                 // writes the crossbar nullified that may reach the host nullified
    longint pass_through[$];
    bit pass_may[$];
    int expect_heartbeat_lost[2];
    order_check_t order_checks[$];
    logic [63:0] read_data[int];
    int read_tag_open[int];

    // replay log model
    Tlp log[$];
    int log_dest[$];
    int log_order[$];
    longint log_cycle[$];
    bit log_maybe[$];                    // the engine may not have logged it
    int newest[16];
    int newest_sure[16];                 // newest write that the engine must have logged
    int cover_hi[16];
    int cover_lo[16];
    int retire_hi;
    int retire_lo;
    int epoch;
    int active;
    coverage_t lagged[$];
    int lag_cycles;
    bit check_flush_interval;
    bit check_flush_early;               // no engine flush read before FLUSH_INTERVAL has passed
    int flush_slack;
    int flush_cover[16];                 // log position up to which a completed engine flush read covers
    longint flush_clock[16];             // last engine flush read, or the write that left the destination uncovered
    int engine_flushes[16];              // engine flush reads seen, by destination

    // failover
    bit fo_active;
    int fo_host;
    longint fo_cycle;
    int fo_retire_lo;
    HostRead fo_reads[$];
    Tlp replays[$];
    longint replay_seq[$];
    longint standby_seq[$];
    Tlp standby_writes[$];
    longint standby_write_seq[$];        // fabric_seen of each standby write
    int standby_order[$];
    int standby_dest[$];
    int failovers_done;
    int replayed_total;
    int last_replay_count;
    bit expect_done;
    int done_count[2];
    bit done_pending;                    // FAILOVER_DONE seen, replayed writes may still be arriving
    int lost_count;                      // READ_LOST messages that matched an open read
    int done_host;
    int done_writes;
    longint done_cycle;
    longint first_lost;                  // first READ_LOST of this failover
    logic [63:0] held_events[$];         // left in the node's queue by a core reset
    longint held_cycle;
    Tlp probe;                           // latency probe
    longint probe_latency;
    longint transit_max[2];              // fabric to host, completions of host reads
    longint last_read_out[2];            // last host read of each side on the fabric
    longint fo_cpl_held;                 // longest wait of the crossbar's completions for credits in a failover
    longint fo_cpl_since;
    bit np_tag_wait;                     // the crossbar's blocked reads met a side that held every ingress tag
    longint np_blocked_from;             // start of the read wait that np_answers_held covers
    int np_answers_held;                 // cycles of that wait in which the engine held a full side's answers
    bit capture;                         // keep every output TLP for the vector comparison
    Tlp captured[16][$];
    logic [63:0] captured_events[$];
    longint heartbeat_lost_cycle[2];

    function new();
      cfg = new();
      host[0] = new(0);
      host[1] = new(1);
      fab = new();
      evt = new();
      foreach (changes[i]) changes[i] = new();
      for (int s = 0; s < 2; s++) begin
        egress_ordered[s] = new();
        egress_reads[s] = new();
        host_urs[s] = new();
        nullified[s] = new();
        ingress_posted[s] = new();
        ingress_other[s] = new();
      end
      next_id = 1;
      lag_cycles = 150;
      check_flush_interval = 0;
      check_flush_early = 0;
      flush_slack = 200;
      engine_flushes = '{default: 0};
      replayed_total = 0;
      failovers_done = 0;
      expect_done = 0;
      done_count = '{0, 0};
      expect_heartbeat_lost = '{0, 0};
      host_cancels = '{0, 0};
      hung_until = '{0, 0};
      tags_held_until = '{0, 0};
      fo_cpl_since = -1;
      np_tag_wait = 0;
      np_blocked_from = -1;
      np_answers_held = 0;
      core_reset();
    endfunction

    // STATE RESETS

    function void new_log();
      log.delete();
      log_dest.delete();
      log_order.delete();
      log_cycle.delete();
      log_maybe.delete();
      foreach (newest[d]) begin
        newest[d] = -1;
        newest_sure[d] = -1;
        cover_hi[d] = 0;
        cover_lo[d] = 0;
        flush_cover[d] = 0;
        flush_clock[d] = 0;
      end
      retire_hi = 0;
      retire_lo = 0;
      lagged.delete();
      epoch++;
    endfunction

    function void core_reset();
      for (int s = 0; s < 2; s++) begin
        foreach (egress_ordered[s].q[i]) egress_ordered[s].q[i].may = 1;
        foreach (egress_reads[s].q[i]) egress_reads[s].q[i].may = 1;
        foreach (host_urs[s].q[i]) host_urs[s].q[i].may = 1;
        foreach (ingress_posted[s].q[i]) ingress_posted[s].q[i].may = 1;
        foreach (ingress_other[s].q[i]) ingress_other[s].q[i].may = 1;
        last_posted[s] = null;
      end
      foreach (requests[k]) begin
        requests[k].may = 1;
        requests[k].ur_ok = 1;
        requests[k].forgotten = 1;
      end
      foreach (engine_reads[t]) begin
        engine_reads[t].drop = 1;
        engine_reads[t].may = 1;
      end
      foreach (changes[i]) changes[i].open = 0;
      old_rid_live = fab.link_up;
      old_engine_rid = cfg.engine_rid();
      cfg.reset();
      fo_active = 0;
      done_pending = 0;
      active = 0;
      hung = '{0, 0};
      tags_held = '{0, 0};
      tags_full_since = '{-1, -1};
      tags_judged_from = '{0, 0};
      tags_answers_held = '{0, 0};
      answered_open = '{0, 0};
      new_log();
      read_tag_open.delete();
    endfunction

    // Everything pending for a host side may now be lost, and its reads never complete.
    function void side_down(int s);
      foreach (egress_ordered[s].q[i]) egress_ordered[s].q[i].may = 1;
      foreach (egress_reads[s].q[i]) egress_reads[s].q[i].may = 1;
      foreach (host_urs[s].q[i]) host_urs[s].q[i].may = 1;
      foreach (ingress_posted[s].q[i]) ingress_posted[s].q[i].may = 1;
      foreach (ingress_other[s].q[i]) ingress_other[s].q[i].may = 1;
      reads_at_host_down(s);
      // A read still queued at the host was never sent, and it goes out once the link is back.
      begin
        int gone[$];
        foreach (host[s].reads[t]) begin
          HostRead r = host[s].reads[t];
          if (r.item == null)
            continue;
          r.lost = 1;
          if (r.engine_tag >= 0 && engine_reads.exists(r.engine_tag))
            engine_reads[r.engine_tag].drop = 1;
          r.item.may = 1;
          gone.push_back(t);
        end
        foreach (gone[i])
          host[s].reads.delete(gone[i]);
      end
      host[s].ingress_reads.delete();
      host[s].answering = null;
      host[s].answers.delete();
      host[s].answer_due.delete();
      hung[s] = 0;
      tags_held[s] = 0;
      tags_full_since[s] = -1;
      // Queued completions answer requests of the link that just fell, whose tags the engine will reuse.
      begin
        Tlp kept[$];
        foreach (host[s].txq[i])
          if (h_type(host[s].txq[i].hdr) != TYPE_CPL && h_type(host[s].txq[i].hdr) != TYPE_CPLD)
            kept.push_back(host[s].txq[i]);
        host[s].txq = kept;
      end
      last_posted[s] = null;
    endfunction

    // A read that reached the host gets exactly one final completion, answered or not: the host's, if the
    // engine sent it, or a UR. Only a core reset clears its tag.
    function void reads_at_host_down(int s);
      foreach (requests[k])
        if (requests[k].side == s && !requests[k].closed) begin
          requests[k].ur_ok = 1;
          requests[k].may = requests[k].forgotten || !(requests[k].host_got && !core_disturbed && !requests[k].flush);
          requests[k].down_at_host |= requests[k].host_got;
        end
    endfunction

    function void begin_change(int s, int direction);
      Change c = changes[s * 2 + direction];
      if (!c.open) begin
        c.saved = cfg.copy();
        c.open = 1;
        c.switched = 0;
        c.switched_order = 32'h7fffffff;
      end
    endfunction

    function void end_change(int s, int direction);
      changes[s * 2 + direction].open = 0;
    endfunction

    // TLPs still queued in the engine may be translated after a change, so they also accept the new
    // translation.
    function void widen(Exp e, xlate_t x, int key);
      if (e.done || (x.code != XL_FWD && x.code != XL_DOORBELL) || ((key % 2 == 0) ? x.side : x.dest) != e.side)
        return;
      foreach (e.hdr[i])
        if (((e.hdr[i] ^ x.hdr) & e.mask) == '0)
          return;
      e.hdr.push_back(x.hdr);
      e.dests.push_back(x.dest);
      e.change = key;
    endfunction

    function void widen_pending(int s);
      foreach (egress_ordered[s].q[i])
        if (h_type(egress_ordered[s].q[i].src.hdr) == TYPE_MWR)
          widen(egress_ordered[s].q[i], cfg.egress(s, egress_ordered[s].q[i].src.hdr), s * 2);
      foreach (egress_reads[s].q[i])
        widen(egress_reads[s].q[i], cfg.egress(s, egress_reads[s].q[i].src.hdr), s * 2);
      for (int h = 0; h < 2; h++) begin
        foreach (ingress_posted[h].q[i]) begin
          xlate_t x = cfg.ingress(ingress_posted[h].q[i].src.hdr);
          if (x.side == s)
            widen(ingress_posted[h].q[i], x, s * 2 + 1);
        end
        foreach (ingress_other[h].q[i])
          if (h_type(ingress_other[h].q[i].src.hdr) == TYPE_MRD) begin
            xlate_t x = cfg.ingress(ingress_other[h].q[i].src.hdr);
            if (x.side == s)
              widen(ingress_other[h].q[i], x, s * 2 + 1);
          end
      end
    endfunction

    function Exp new_exp(Tlp src, int side);
      Exp e = new();
      e.id = next_id++;
      e.src = src;
      e.side = side;
      e.sent = cycle;
      return e;
    endfunction

    // EGRESS EXPECTATIONS

    // Queue a TLP at a host; a read gets its record now, so that its tag stays taken.
    function void send(int s, Tlp t);
      if (h_type(t.hdr) == TYPE_MRD) begin
        HostRead r = new();
        r.side = s;
        r.tag = h_tag(t.hdr);
        r.req = t;
        r.item = null;
        host[s].reads[r.tag] = r;
      end
      host[s].txq.push_back(t);
    endfunction

    function void host_sent(int s, Tlp t);
      Exp e = new_exp(t, s);
      logic [2:0] kind = h_type(t.hdr);
      if (trace)
        $display("cycle %0d: host %s out %s", cycle, s == 0 ? "A" : "B", t.show());
      e.order = order_count[s]++;
      e.may = disturbed[s] || core_disturbed || host[s].failed;
      if (kind == TYPE_CPL || kind == TYPE_CPLD) begin
        IngressRead ir;
        host[s].answering = null;
        if (!host[s].ingress_reads.exists(h_tag(t.hdr))) begin
          expected_drops++;
          return;
        end
        ir = host[s].ingress_reads[h_tag(t.hdr)];
        if (is_final(t.hdr))
          host[s].answering = ir;
        // The engine has already answered this read with UR, or owes it one since the side went down, so it
        // drops the host's completion. Sent while the side is still changing, the completion may yet leave.
        if (ir.request.closed || ir.request.down_at_host && !e.may) begin
          expected_drops++;
          return;
        end
        e.hdr.push_back(t.hdr);
        e.hdr[0][31:16] = h_rid(ir.request.req.hdr);
        e.hdr[0][41:32] = h_tag(ir.request.req.hdr);
        e.hdr[0][98:83] = cfg.engine_rid();
        e.pay = t.pay;
        e.fabric_key = ir.request.key;
        e.may = e.may || ir.request.may;
        egress_ordered[s].q.push_back(e);
        return;
      end
      if (kind == TYPE_VDM) begin
        expected_drops++;
        return;
      end
      begin
        Change c = changes[s * 2];
        xlate_t now = cfg.egress(s, t.hdr);
        xlate_t old = now;
        if (c.open)
          old = c.saved.egress(s, t.hdr);
        if (old.code != now.code) begin
          if (kind == TYPE_MRD) begin
            fail($sformatf("bench: read from side %0d into a changing entry", s));
            return;
          end
          e.may = 1;
          if (now.code != XL_FWD)
            now = old;
        end
        if (now.code == XL_DROP) begin
          expected_drops++;
          return;
        end
        if (now.code == XL_UR) begin
          e.hdr.push_back(mk_cpl(0, h_rid(t.hdr), h_tag(t.hdr), STATUS_UR, 0, 0, 0));
          e.mask = '0;
          e.mask[2:0] = '1;
          e.mask[14:8] = '1;
          e.mask[41:16] = '1;
          e.mask[52:50] = '1;
          host_urs[s].q.push_back(e);
          if (host[s].reads.exists(h_tag(t.hdr)))
            host[s].reads[h_tag(t.hdr)].item = e;
          return;
        end
        if (c.open && old.hdr != now.hdr) begin
          e.hdr.push_back(old.hdr);
          e.dests.push_back(old.dest);
          e.change = s * 2;
        end
        e.hdr.push_back(now.hdr);
        e.dests.push_back(now.dest);
        e.dest = now.dest;
        e.pay = t.pay;
        if (kind == TYPE_MWR && t.overrun > 0) begin
          // Longer than its len: discarded and counted, at most ended nullified at its length on the fabric.
          cancelled(s, e);
          expected_drops++;
        end else if (kind == TYPE_MWR) begin
          egress_ordered[s].q.push_back(e);
          last_posted[s] = e;
        end else begin
          e.mask[41:32] = '0;
          e.prev_posted = last_posted[s];
          e.host_tag = h_tag(t.hdr);
          egress_reads[s].q.push_back(e);
          if (host[s].reads.exists(h_tag(t.hdr)))
            host[s].reads[h_tag(t.hdr)].item = e;
        end
      end
    endfunction

    // Cancelled before its last beat: the engine must forget it, or pass it on nullified.
    function void host_cancelled(int s, Tlp t);
      for (int i = egress_ordered[s].q.size() - 1; i >= 0; i--)
        if (egress_ordered[s].q[i].src == t) begin
          cancelled(s, egress_ordered[s].q[i]);
          egress_ordered[s].q.delete(i);
          return;
        end
      for (int i = egress_reads[s].q.size() - 1; i >= 0; i--)
        if (egress_reads[s].q[i].src == t) begin
          cancelled(s, egress_reads[s].q[i]);
          egress_reads[s].q.delete(i);
          break;
        end
      for (int i = host_urs[s].q.size() - 1; i >= 0; i--)
        if (host_urs[s].q[i].src == t) begin
          host_urs[s].q.delete(i);
          break;
        end
      if (h_type(t.hdr) == TYPE_MRD)
        host[s].reads.delete(h_tag(t.hdr));
    endfunction

    // The host closes a read once the last beat of its final completion has gone out without nullify.
    function void host_ended(int s, Tlp t);
      IngressRead ir = host[s].answering;
      logic [2:0] kind = h_type(t.hdr);
      if ((kind != TYPE_CPL && kind != TYPE_CPLD) || !is_final(t.hdr) || ir == null)
        return;
      if (host[s].ingress_reads.exists(ir.tag) && host[s].ingress_reads[ir.tag] == ir)
        host[s].ingress_reads.delete(ir.tag);
      if (!ir.request.host_done && !ir.request.closed && !ir.request.forgotten)
        answered_open[s]++;
      ir.request.host_done = 1;
      host[s].answering = null;
    endfunction

    function void cancelled(int s, Exp e);
      nullified[s].q.push_back(e);
      if (nullified[s].q.size() > 16)
        void'(nullified[s].q.pop_front());
    endfunction

    // A nullified TLP on the fabric must be one that its host cancelled.
    function bit fabric_nullified(Tlp t);
      int s = side_of_rid(h_rid(t.hdr));
      if (s < 0)
        return 0;
      foreach (nullified[s].q[i])
        foreach (nullified[s].q[i].hdr[j])
          if (((t.hdr ^ nullified[s].q[i].hdr[j]) & nullified[s].q[i].mask) == '0) begin
            nullified[s].q.delete(i);
            return 1;
          end
      return 0;
    endfunction

    function void purge(ExpQueue list);
      while (list.q.size() > 0 && list.q[0].done)
        void'(list.q.pop_front());
    endfunction

    // Match t against the oldest pending entry of an ordered queue; older entries may only be skipped if
    // they may be lost.
    function Exp match_ordered(ExpQueue list, Tlp t, string where);
      Exp q[$] = list.q;
      int hit = -1;
      int alt = 0;
      for (int i = 0; i < q.size(); i++) begin
        if (q[i].done)
          continue;
        alt = q[i].match_tlp(t);
        if (alt != 0) begin
          hit = i;
          break;
        end
        if (!q[i].may)
          break;
      end
      if (hit < 0) begin
        Exp first = null;
        foreach (q[i])
          if (!q[i].done && first == null)
            first = q[i];
        fail($sformatf("%s: unexpected %s; %s", where, t.show(), first == null ? "nothing pending" : first.show()));
        if (first != null && first.hdr.size() > 0 && first.pay.size() == t.pay.size())
          foreach (t.pay[i])
            if (t.pay[i] !== first.pay[i])
              $display("  payload beat %0d got %h expected %h", i, t.pay[i], first.pay[i]);
        return null;
      end
      for (int i = 0; i < hit; i++)
        if (!q[i].done) begin
          q[i].done = 1;
          q[i].lost = 1;
        end
      accept(q[hit], alt, where);
      purge(list);
      return q[hit];
    endfunction

    function void accept(Exp e, int alt, string where);
      e.done = 1;
      if (alt > 0 && alt <= e.dests.size())
        e.dest = e.dests[alt - 1];
      if (e.twin != null && !e.twin.done) begin
        e.twin.done = 1;
        e.twin.lost = 1;
      end
      // TLPs are translated in the order the host or the crossbar sent them, but posted TLPs may pass a request
      // that was translated earlier and waits, so the old table stays valid for every TLP sent before the first
      // one seen with the new table.
      if (e.change >= 0) begin
        Change c = changes[e.change];
        if (alt == e.hdr.size()) begin
          c.switched = 1;
          if (e.order < c.switched_order)
            c.switched_order = e.order;
        end else if (c.switched && !(e.order < c.switched_order))
          fail($sformatf("%s: translation with the old table after the new one was seen: %s", where, e.show()));
      end
    endfunction

    function Exp match_any(ExpQueue list, Tlp t);
      Exp q[$] = list.q;
      foreach (q[i])
        if (!q[i].done) begin
          int alt = q[i].match_tlp(t);
          if (alt != 0) begin
            accept(q[i], alt, "");
            return q[i];
          end
        end
      return null;
    endfunction

    // FABRIC TRANSMIT

    function int side_of_rid(logic [15:0] rid);
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 2; i++)
          for (int e = 0; e < 256; e++)
            if (cfg.rid_table[s][i][e][16] && cfg.rid_table[s][i][e][15:0] == rid)
              return s;
      for (int s = 0; s < 2; s++)
        if (changes[s * 2].open)
          for (int i = 0; i < 2; i++)
            for (int e = 0; e < 256; e++)
              if (changes[s * 2].saved.rid_table[s][i][e][16] && changes[s * 2].saved.rid_table[s][i][e][15:0] == rid)
                return s;
      return -1;
    endfunction

    // Returns the engine read record when the crossbar must answer.
    function EngineRead fabric_received(Tlp t);
      logic [2:0] kind = h_type(t.hdr);
      logic [15:0] rid = h_rid(t.hdr);
      fabric_seen++;
      if (trace)
        $display("cycle %0d: fabric out %s", cycle, t.show());
      if (kind == TYPE_VDM) begin
        keep(V_ENGINE, t);
        read_data_received(t);
        return null;
      end
      if (kind == TYPE_CPL || kind == TYPE_CPLD) begin
        completion_received(t);
        return null;
      end
      if (kind == TYPE_MRD && cycle < quiet_until)
        fail($sformatf("fabric: MRd during the quiet time after core reset (until %0d): %s", quiet_until, t.show()));
      if (kind == TYPE_MWR && fo_active && rid == cfg.replay_rid()) begin
        keep(V_REPLAY, t);
        replays.push_back(t);
        replay_seq.push_back(fabric_seen);
        return null;
      end
      if (kind == TYPE_MRD && rid == cfg.engine_rid())
        return engine_flush_received(t);
      begin
        int s = side_of_rid(rid);
        if (s < 0 || (kind != TYPE_MWR && kind != TYPE_MRD)) begin
          if (!core_disturbed)
            fail($sformatf("fabric: TLP from no known source: %s", t.show()));
          return null;
        end
        if (fo_active && s == fo_host && replays.size() > 0)
          fail($sformatf("fabric: TLP of failed host %0d after the replay began: %s", s, t.show()));
        keep(V_FROM_A + s, t);
        if (kind == TYPE_MWR) begin
          Exp e = match_ordered(egress_ordered[s], t, $sformatf("fabric from side %0d", s));
          if (e != null && e.src == probe)
            probe_latency = t.first_cycle - probe.first_cycle;
          if (e != null)
            write_logged(s, t, e);
          return null;
        end
        return host_read_received(s, t);
      end
    endfunction

    function void write_logged(int s, Tlp t, Exp e);
      if (fo_active && s != fo_host) begin
        standby_seq.push_back(fabric_seen);
        standby_writes.push_back(t);
        standby_write_seq.push_back(fabric_seen);
        standby_order.push_back(e.order);
        standby_dest.push_back(e.dest);
        return;
      end
      if (fo_active && s == fo_host || !fo_active && s == active)
        log_append(t, e.dest, e.order);
      else if (fo_active)
        standby_seq.push_back(fabric_seen);
    endfunction

    // A write to a fully covered destination moves its covered value up to the write itself. A write that the
    // engine may not have logged is left out of the upper retire bound, which then assumes it covered.
    function void log_append(Tlp t, int dest, int order, bit maybe = 0);
      int seq = log.size();
      if (!maybe && newest_sure[dest] < cover_hi[dest]) begin
        cover_hi[dest] = seq;
        flush_clock[dest] = cycle;
      end
      if (newest[dest] < cover_lo[dest])
        cover_lo[dest] = seq;
      log.push_back(t);
      log_dest.push_back(dest);
      log_order.push_back(order);
      log_cycle.push_back(cycle);
      log_maybe.push_back(maybe);
      newest[dest] = seq;
      if (!maybe)
        newest_sure[dest] = seq;
    endfunction

    function EngineRead host_read_received(int s, Tlp t);
      Exp e = null;
      EngineRead r;
      int tag = h_tag(t.hdr);
      foreach (egress_reads[s].q[i])
        if (!egress_reads[s].q[i].done && egress_reads[s].q[i].match_tlp(t) != 0) begin
          e = egress_reads[s].q[i];
          accept(e, e.match_tlp(t), "");
          break;
        end
      if (e == null) begin
        fail($sformatf("fabric: unexpected read from side %0d: %s", s, t.show()));
        return null;
      end
      if (e.prev_posted != null && !e.prev_posted.done) begin
        if (e.prev_posted.may) begin
          e.prev_posted.done = 1;
          e.prev_posted.lost = 1;
        end else
          fail($sformatf("fabric: read from side %0d passed an earlier write: %s", s, t.show()));
      end
      if (fo_active && s != fo_host)
        standby_seq.push_back(fabric_seen);
      if (tag > 507)
        fail($sformatf("fabric: host read with tag %0d outside 0 to 507", tag));
      if (engine_reads.exists(tag) && !(engine_reads[tag].may && engine_reads[tag].drop && cycle >= quiet_until))
        fail($sformatf("fabric: tag %0d reused while its read is open", tag));
      r = new();
      r.tag = tag;
      r.req = t;
      r.side = s;
      r.dest = e.dest;
      r.issued = cycle;
      last_read_out[s] = cycle;
      r.remaining = 4 * h_len(t.hdr);
      r.may = e.may;
      if (host[s].reads.exists(e.host_tag) && host[s].reads[e.host_tag].item == e) begin
        r.host_read = host[s].reads[e.host_tag];
        r.host_read.engine_tag = tag;
      end else
        r.drop = 1;
      if (!fo_active && s == active || fo_active && s == fo_host) begin
        r.flush_candidate = 1;
        r.epoch = epoch;
        r.wp_hi = log.size();
        r.wp_lo = log.size();
        while (r.wp_lo > 0 && log_order[r.wp_lo - 1] > e.order)
          r.wp_lo--;
        // Only one host read per destination holds a covering value; another one may count as ordinary.
        foreach (engine_reads[t])
          if (engine_reads[t].host_read != null && engine_reads[t].flush_candidate && engine_reads[t].dest == r.dest
              && engine_reads[t].epoch == epoch)
            r.wp_lo = 0;
      end
      engine_reads[tag] = r;
      return r;
    endfunction

    function EngineRead engine_flush_received(Tlp t);
      int tag = h_tag(t.hdr);
      EngineRead r = new();
      int hit = -1;
      if (tag < 508)
        fail($sformatf("fabric: engine flush read with tag %0d outside 508 to 511", tag));
      if (h_len(t.hdr) != 0)
        fail($sformatf("fabric: engine read with length %0d", h_len(t.hdr)));
      if (engine_reads.exists(tag) && !(engine_reads[tag].may && engine_reads[tag].drop && cycle >= quiet_until))
        fail($sformatf("fabric: flush tag %0d reused while open", tag));
      for (int i = log.size() - 1; i >= 0; i--)
        if (h_addr(log[i].hdr) == h_addr(t.hdr)) begin
          hit = i;
          break;
        end
      r.tag = tag;
      r.req = t;
      r.side = -1;
      r.issued = cycle;
      r.remaining = 0;
      if (hit < 0) begin
        if (!fo_active && !core_disturbed)
          fail($sformatf("fabric: engine flush read to an address that no logged write used: %s", t.show()));
      end else begin
        r.flush_candidate = 1;
        r.epoch = epoch;
        r.dest = log_dest[hit];
        r.wp_lo = hit + 1;
        r.wp_hi = log.size();
        if (!fo_active)
          flush_issue_check(r.dest);
        flush_clock[r.dest] = cycle;
        engine_flushes[r.dest]++;
      end
      engine_reads[tag] = r;
      return r;
    endfunction

    // An engine flush read needs a write to its destination that no earlier engine flush read covers, unless that
    // read failed. A read still open counts as covering, whenever its completion may come.
    function void flush_issue_check(int d);
      int covered_to = flush_cover[d];
      foreach (engine_reads[t])
        if (engine_reads[t].host_read == null && engine_reads[t].flush_candidate && engine_reads[t].epoch == epoch
            && engine_reads[t].dest == d && engine_reads[t].wp_hi > covered_to)
          covered_to = engine_reads[t].wp_hi;
      if (newest[d] < covered_to)
        fail($sformatf("fabric: engine flush read to destination %0d with no write since one that covers to %0d", d,
                       covered_to));
      if (check_flush_early && cycle < flush_clock[d] + longint'(cfg.flush_interval[15:0]))
        fail($sformatf("fabric: engine flush read to destination %0d within FLUSH_INTERVAL (%0d cycles after %0d)", d,
                       cycle - flush_clock[d], flush_clock[d]));
    endfunction

    function void read_data_received(Tlp t);
      int tag = h_tag(t.hdr);
      if (h_op(t.hdr) != OP_READ_DATA || h_rid(t.hdr) != cfg.engine_rid() || t.pay.size() != 1) begin
        fail($sformatf("fabric: bad READ_DATA %s", t.show()));
        return;
      end
      if (!read_tag_open.exists(tag)) begin
        fail($sformatf("fabric: READ_DATA for no open register read: %s, value %h", t.show(), t.pay[0][63:0]));
        return;
      end
      if (h_cfg_addr(t.hdr) != 16'(read_tag_open[tag]) || h_dest(t.hdr) != 16'hFC00)
        fail($sformatf("fabric: READ_DATA fields wrong: %s", t.show()));
      read_data[tag] = t.pay[0][63:0];
      read_tag_open.delete(tag);
    endfunction

    function void completion_received(Tlp t);
      int key = {h_rid(t.hdr), h_tag(t.hdr)};
      FabricRequest q;
      if (!requests.exists(key)) begin
        fail($sformatf("fabric: completion for no open request: %s", t.show()));
        return;
      end
      q = requests[key];
      keep((q.flush || h_status(t.hdr) != STATUS_SC) ? V_ENGINE : V_FROM_A + q.side, t);
      if (q.closed) begin
        fail($sformatf("fabric: completion after the final one: %s", t.show()));
        return;
      end
      if (h_type(t.hdr) == TYPE_CPL && h_status(t.hdr) == STATUS_UR && t.pay.size() == 0)
        q.ur_seen = 1;
      if (h_type(t.hdr) == TYPE_CPL && h_status(t.hdr) == STATUS_UR && t.pay.size() == 0
          && (q.ur_ok || q.may && !q.flush)) begin
        // The engine answered the read itself, so a copy that the host might have received
        // will not come. Left expected, it would take the next read to the same address.
        if (q.host_copy != null && !q.host_copy.done)
          q.host_copy.done = 1;
        q.engine_ur = 1;
        close_request(q);
        return;
      end
      if (q.flush) begin
        hdr_t want = mk_cpl(0, h_rid(q.req.hdr), h_tag(q.req.hdr), STATUS_SC, 0, 0, cfg.engine_rid());
        hdr_t mask = '1;
        order_check_t oc;
        mask[82:76] = '0;
        mask[98:83] = '0;
        if ((((t.hdr ^ want) & mask) != '0 || !engine_cid(h_cid(t.hdr))) && !(q.may && h_status(t.hdr) == STATUS_UR))
          fail($sformatf("fabric: flush completion wrong: %s", t.show()));
        oc.cycle = cycle;
        oc.side = q.side;
        oc.posted_before = q.posted_before;
        oc.key = key;
        if (!q.may)
          order_checks.push_back(oc);
        close_request(q);
        return;
      end
      if (!q.host_ok && !q.may) begin
        fail($sformatf("fabric: completion for a request that should get UR: %s", t.show()));
        return;
      end
      if (h_len(t.hdr) > h_len(q.req.hdr))
        fail($sformatf("fabric: completion longer than its read of %0d DW: %s", h_len(q.req.hdr), t.show()));
      begin
        Exp e = match_ordered(egress_ordered[q.side], t, $sformatf("fabric completion from side %0d", q.side));
        if (e != null && is_final(t.hdr))
          close_request(q);
        if (fo_active && q.side != fo_host)
          standby_seq.push_back(fabric_seen);
      end
    endfunction

    // The registers keep their values until the synchronized core reset acts, and fab_link_up falls with it.
    function bit engine_cid(logic [15:0] cid);
      return cid == cfg.engine_rid() || old_rid_live && cid == old_engine_rid;
    endfunction

    function void close_request(FabricRequest q);
      if (q.host_done && !q.closed && !q.forgotten && q.side >= 0 && q.side < 2)
        answered_open[q.side]--;
      q.closed = 1;
      fab.key_open.delete(q.key);
    endfunction

    // FABRIC RECEIVE (crossbar to engine)

    // A write that the crossbar nullified must never reach a host, except as a nullified TLP.
    function void fabric_cancelled(Tlp t);
      xlate_t x = cfg.ingress(t.hdr);
      if (trace)
        $display("cycle %0d: fabric in, nullified %s", cycle, t.show());
      if (x.code == XL_FWD || x.code == XL_DOORBELL)
        host_cancels[x.dest]++;
    endfunction

    function void fabric_sent(Tlp t);
      logic [2:0] kind = h_type(t.hdr);
      if (trace)
        $display("cycle %0d: fabric in %s", cycle, t.show());
      if (kind == TYPE_CPL || kind == TYPE_CPLD) begin
        completion_sent(t);
        return;
      end
      if (kind == TYPE_VDM)
        return;
      begin
        FabricRequest q = new();
        xlate_t x = cfg.ingress(t.hdr);
        Exp e;
        int key = {h_rid(t.hdr), h_tag(t.hdr)};
        q.req = t;
        q.key = key;
        q.side = x.dest;
        q.sent = cycle;
        q.may = core_disturbed;
        if (kind == TYPE_MRD)
          requests[key] = q;
        if (x.side >= 0 && changes[x.side * 2 + 1].open) begin
          xlate_t old = changes[x.side * 2 + 1].saved.ingress(t.hdr);
          if (old.code != x.code || old.dest != x.dest) begin
            q.may = 1;
            q.ur_ok = 1;
            if (x.code == XL_DROP || x.code == XL_UR)
              return;
          end
        end
        if (x.code == XL_UR) begin
          q.ur_ok = 1;
          return;
        end
        if (x.code == XL_DROP)
          return;
        // A zero-length read is answered even for a host in reset or out of service.
        if (x.code == XL_FLUSH) begin
          q.flush = 1;
          q.posted_before = posted_count[x.dest];
          q.may = q.may || disturbed[x.dest];
          return;
        end
        if (disturbed[x.dest] || core_disturbed || !cfg.control[1 + x.dest]) begin
          q.ur_ok = 1;
          q.may = disturbed[x.dest] || core_disturbed;
          if (!q.may)
            return;
        end
        e = new_exp(t, x.dest);
        e.order = fabric_order++;
        e.may = q.may || hang_loose(x.dest);
        if (hang_loose(x.dest) || kind == TYPE_MRD && tags_loose(x.dest))
          q.ur_ok = 1;
        e.hdr.push_back(x.hdr);
        if (x.side >= 0 && changes[x.side * 2 + 1].open) begin
          xlate_t old = changes[x.side * 2 + 1].saved.ingress(t.hdr);
          if (old.hdr != x.hdr) begin
            e.hdr.push_front(old.hdr);
            e.change = x.side * 2 + 1;
          end
        end
        e.pay = t.pay;
        if (kind == TYPE_MWR && x.code == XL_DOORBELL && x.side >= 0 && changes[x.side * 2 + 1].open) begin
          xlate_t old = changes[x.side * 2 + 1].saved.ingress(t.hdr);
          if (old.code == XL_DOORBELL && old.dest != x.dest) begin
            Exp other = new_exp(t, old.dest);
            other.may = 1;
            other.hdr.push_back(old.hdr);
            other.pay = t.pay;
            other.twin = e;
            e.twin = other;
            e.may = 1;
            other.ordinal = posted_count[old.dest]++;
            ingress_posted[old.dest].q.push_back(other);
          end
        end
        if (kind == TYPE_MWR) begin
          e.ordinal = posted_count[x.dest]++;
          ingress_posted[x.dest].q.push_back(e);
        end else begin
          e.mask[41:32] = '0;
          e.posted_before = posted_count[x.dest];
          e.fabric_key = key;
          q.host_ok = 1;
          q.host_copy = e;
          ingress_other[x.dest].q.push_back(e);
        end
      end
    endfunction

    function void completion_sent(Tlp t);
      int tag = h_tag(t.hdr);
      EngineRead r;
      bit last = is_final(t.hdr);
      // A completion for no open tag is discarded and counted. Where one must not arrive is checked at the host.
      if (!engine_reads.exists(tag)) begin
        expected_drops++;
        return;
      end
      r = engine_reads[tag];
      if (last) begin
        engine_reads.delete(tag);
        if (r.flush_candidate && r.epoch == epoch && h_status(t.hdr) == STATUS_SC)
          covered(r);
        if (r.host_read == null && r.flush_candidate && r.epoch == epoch && h_status(t.hdr) == STATUS_SC
            && r.wp_hi > flush_cover[r.dest])
          flush_cover[r.dest] = r.wp_hi;
      end
      if (r.host_read == null || r.drop)
        return;
      begin
        HostRead h = r.host_read;
        Exp e = new_exp(t, r.side);
        e.hdr.push_back(t.hdr);
        e.hdr[0][31:16] = h_rid(h.req.hdr);
        e.hdr[0][41:32] = h_tag(h.req.hdr);
        e.pay = t.pay;
        e.may = r.may || disturbed[r.side] || core_disturbed || hang_loose(r.side);
        e.posted_before = posted_count[r.side];
        e.host_tag = h.tag;
        ingress_other[r.side].q.push_back(e);
      end
    endfunction

    function int retire_value(ref int covers[16], ref int newest_of[16]);
      int r = log.size();
      for (int d = 0; d < 16; d++)
        if (newest_of[d] >= 0 && newest_of[d] >= covers[d] && covers[d] < r)
          r = covers[d];
      return r;
    endfunction

    function void covered(EngineRead r);
      coverage_t c;
      int v;
      if (r.wp_hi > cover_hi[r.dest])
        cover_hi[r.dest] = r.wp_hi;
      v = retire_value(cover_hi, newest_sure);
      if (v > retire_hi)
        retire_hi = v;
      c.cycle = cycle;
      c.dest = r.dest;
      c.wp_lo = r.wp_lo;
      c.epoch = r.epoch;
      lagged.push_back(c);
    endfunction

    function void apply_lagged(longint limit);
      while (lagged.size() > 0 && lagged[0].cycle <= limit) begin
        coverage_t c = lagged.pop_front();
        int v;
        if (c.epoch != epoch)
          continue;
        if (c.wp_lo > cover_lo[c.dest])
          cover_lo[c.dest] = c.wp_lo;
        v = retire_value(cover_lo, newest);
        if (v > retire_lo)
          retire_lo = v;
      end
    endfunction

    // HOST RECEIVE (engine to host)

    function void host_received(int s, Tlp t);
      logic [2:0] kind = h_type(t.hdr);
      string where = $sformatf("host %s", s == 0 ? "A" : "B");
      if (trace)
        $display("cycle %0d: %s in %s", cycle, where, t.show());
      host[s].received_tlps++;
      host[s].last_delivery = cycle;
      keep(V_TO_A + s, t);
      if (host[s].out_of_service && !disturbed[s])
        fail($sformatf("%s: TLP while out of service: %s", where, t.show()));
      if (kind == TYPE_MWR) begin
        Exp e = match_ordered(ingress_posted[s], t, where);
        host[s].received_writes++;
        return;
      end
      if (kind == TYPE_MRD) begin
        Exp e = match_any(ingress_other[s], t);
        IngressRead ir;
        if (e == null) begin
          fail($sformatf("%s: unexpected read %s", where, t.show()));
          return;
        end
        ordered_after_posted(s, e.posted_before, where, t);
        if (h_len(t.hdr) == 0)
          fail($sformatf("%s: zero-length read forwarded", where));
        if (h_tag(t.hdr) > 63)
          fail($sformatf("%s: ingress tag %0d outside 0 to 63", where, h_tag(t.hdr)));
        if (host[s].ingress_reads.exists(h_tag(t.hdr)))
          fail($sformatf("%s: ingress tag %0d reused while open", where, h_tag(t.hdr)));
        ir = new();
        ir.tag = h_tag(t.hdr);
        ir.request = requests[e.fabric_key];
        ir.request.host_got = 1;
        host[s].ingress_reads[ir.tag] = ir;
        if (host[s].answer_reads)
          schedule_answer(s, t);
        return;
      end
      if (kind == TYPE_CPL || kind == TYPE_CPLD) begin
        int tag = h_tag(t.hdr);
        Exp e = match_any(host_urs[s], t);
        if (e == null)
          e = match_any(ingress_other[s], t);
        if (e == null) begin
          fail($sformatf("%s: unexpected or stale completion %s", where, t.show()));
          return;
        end
        if (e.posted_before > 0)
          ordered_after_posted(s, e.posted_before, where, t);
        if (e.host_tag >= 0 && cycle - e.sent > transit_max[s])
          transit_max[s] = cycle - e.sent;
        if (is_final(t.hdr) && host[s].reads.exists(tag)) begin
          host[s].reads[tag].completed = 1;
          host[s].reads.delete(tag);
        end
        return;
      end
      fail($sformatf("%s: unexpected %s", where, t.show()));
    endfunction

    function void ordered_after_posted(int s, longint bound, string where, Tlp t);
      foreach (ingress_posted[s].q[i]) begin
        Exp p = ingress_posted[s].q[i];
        if (p.ordinal >= bound)
          break;
        if (p.done)
          continue;
        if (p.may) begin
          p.done = 1;
          p.lost = 1;
        end else
          fail($sformatf("%s: %s passed an earlier posted write (%s)", where, t.show(), p.show()));
      end
      purge(ingress_posted[s]);
    endfunction

    function void schedule_answer(int s, Tlp request);
      int len = h_len(request.hdr);
      logic [63:0] addr = h_addr(request.hdr);
      int done_dw = 0;
      while (done_dw < len) begin
        int chunk = (len - done_dw > host[s].split_dw) ? host[s].split_dw : len - done_dw;
        Tlp c = make_tlp(mk_cpl(chunk, h_rid(request.hdr), h_tag(request.hdr), STATUS_SC, 12'(4 * (len - done_dw)),
                           7'(addr + 4 * done_dw), {8'hC0, 8'(s)}));
        for (int i = 0; i < chunk; i++)
          c.set_dw(i, pattern(addr + 64'(4 * (done_dw + i))));
        host[s].answers.push_back(c);
        host[s].answer_due.push_back(cycle + 2 * host[s].answer_latency);
        done_dw += chunk;
      end
    endfunction

    // DEFERRED CHECKS, once per core cycle after every model has sampled

    // The message can overtake the last replayed write, which the ring does not order against the fabric.
    function void tick();
      if (done_pending && (replays.size() >= done_writes || cycle > done_cycle + 300))
        failover_done(done_host, done_writes);
      for (int s = 0; s < 2; s++) begin
        hang_watch(s);
        tag_watch(s);
      end
      crossbar_held();
      while (order_checks.size() > 0 && order_checks[0].cycle < cycle) begin
        order_check_t oc = order_checks.pop_front();
        foreach (ingress_posted[oc.side].q[i]) begin
          Exp p = ingress_posted[oc.side].q[i];
          if (p.ordinal >= oc.posted_before)
            break;
          if (!p.done && !p.may)
            fail($sformatf("flush completion %h left before an earlier posted write reached host %0d (%s)", oc.key,
                           oc.side, p.show()));
        end
      end
      if (check_flush_interval && !fo_active)
        for (int d = 0; d < 16; d++)
          if (newest_sure[d] >= cover_hi[d] && newest_sure[d] >= 0) begin
            int first = cover_hi[d];
            while (log_dest[first] != d || log_maybe[first])
              first++;
            flush_overdue(d, log_cycle[first]);
          end
    endfunction

    // A destination waits only for an open read issued after its newest write. Otherwise FLUSH_INTERVAL runs
    // from its oldest uncovered write or its last engine flush read, whichever is later.
    function void flush_overdue(int d, longint oldest);
      bit pending = 0;
      foreach (engine_reads[t])
        if (engine_reads[t].flush_candidate && engine_reads[t].dest == d && engine_reads[t].epoch == epoch
            && engine_reads[t].wp_hi > newest_sure[d])
          pending = 1;
      if (flush_clock[d] > oldest)
        oldest = flush_clock[d];
      if (!pending && cycle - oldest > longint'(cfg.flush_interval[15:0]) + flush_slack) begin
        fail($sformatf("write to destination %0d not flushed within FLUSH_INTERVAL of cycle %0d", d, oldest));
        check_flush_interval = 0;
      end
    endfunction

    // HUNG HOSTS
    // A host whose credits have been short for the hang time, while TLPs for it wait, may be treated as hung
    // until it returns a credit: its posted TLPs and completions may be discarded and its reads answered
    // with UR. The engine's own condition, a head TLP without credits for the hang time, implies this one.

    function bit hang_loose(int s);
      return s >= 0 && s < 2 && (hung[s] || cycle < hung_until[s]);
    endfunction

    function bit ingress_waiting(int s);
      foreach (ingress_posted[s].q[i])
        if (!ingress_posted[s].q[i].done)
          return 1;
      foreach (ingress_other[s].q[i])
        if (!ingress_other[s].q[i].done)
          return 1;
      return 0;
    endfunction

    function void hang_watch(int s);
      HostAgent h = host[s];
      if (hung[s]) begin
        if (h.last_return > hung_since[s]) begin
          hung[s] = 0;
          hung_until[s] = cycle + HANG_SLACK;
          note($sformatf("host %s returns credits again", s == 0 ? "A" : "B"));
        end
        return;
      end
      if (h.short_since < 0 || cycle - h.short_since < HANG_CYCLES - HANG_SLACK || cycle % 8 != 0)
        return;
      if (!h.link_up || h.out_of_service || disturbed[s] || core_disturbed || !ingress_waiting(s))
        return;
      hung[s] = 1;
      hung_since[s] = cycle;
      note($sformatf("host %s short of credits since cycle %0d: its ingress TLPs may be discarded", s == 0 ? "A" : "B",
                     h.short_since));
      foreach (ingress_posted[s].q[i]) ingress_posted[s].q[i].may = 1;
      foreach (ingress_other[s].q[i]) ingress_other[s].q[i].may = 1;
      foreach (requests[k])
        if (requests[k].side == s && !requests[k].closed && !requests[k].host_got && !requests[k].flush)
          requests[k].ur_ok = 1;
    endfunction

    // HELD INGRESS TAGS
    // A side whose 64 ingress tags have all been taken for the held-tag time, while a read for it waited, may
    // have the reads that have not reached its host answered with UR until a tag comes free. Its writes and
    // completions are not affected. A tag stays taken from the host's receipt of the read until the host's
    // final completion has left on the fabric, or its UR has, and the engine frees it a few cycles later.

    function bit tags_loose(int s);
      return s >= 0 && s < 2 && (tags_held[s] || cycle < tags_held_until[s]);
    endfunction

    function void tag_watch(int s);
      bit waited = 0;
      if (host[s].ingress_reads.num() + answered_open[s] < 64) begin
        if (tags_held[s]) begin
          tags_held[s] = 0;
          tags_held_until[s] = cycle + HANG_SLACK;
          note($sformatf("host %s frees an ingress tag", s == 0 ? "A" : "B"));
        end
        tags_full_since[s] = -1;
        return;
      end
      if (tags_full_since[s] < 0)
        tags_full_since[s] = cycle;
      tag_overdue(s);
      if (tags_held[s] || cycle - tags_full_since[s] < HELD_CYCLES - HANG_SLACK)
        return;
      foreach (requests[k])
        if (requests[k].side == s && requests[k].host_ok && !requests[k].host_got && !requests[k].closed
            && cycle - requests[k].sent >= HELD_CYCLES - HANG_SLACK)
          waited = 1;
      if (!waited)
        return;
      tags_held[s] = 1;
      note($sformatf("host %s holds every ingress tag since cycle %0d: its waiting reads may get UR",
                     s == 0 ? "A" : "B", tags_full_since[s]));
      foreach (requests[k])
        if (requests[k].side == s && !requests[k].closed && !requests[k].host_got && !requests[k].flush)
          requests[k].ur_ok = 1;
    endfunction

    // The engine holds the answers of host s while a completion of the host is in the engine, or while the host
    // has a TLP ready that it cannot start for lack of the engine's credits. A completion may pass reads that
    // wait for non-posted credits, as in the host model, so those alone do not count.
    function bit answers_held(int s);
      HostAgent h = host[s];
      if (answered_open[s] > 0 || h.answering != null)
        return 1;
      if (h.sending || h.failed || !h.link_up)
        return 0;
      foreach (h.txq[i]) begin
        int c = credit_class(h.txq[i].hdr, 0);
        if (h.cred_hdr[c] >= 1 && h.cred_data[c] >= payload_beats(h.txq[i].hdr) + h.txq[i].overrun)
          return 0;
        if (c != CL_NP)
          return 1;
      end
      return 0;
    endfunction

    // A read for a side whose tags are all taken gets a tag or its UR within the held-tag time and the margin,
    // counted from its arrival or from the table filling up, whichever is later. A reset, a failover, a hung
    // host, a side out of service or a full table at the other side restarts the count, because each can
    // hold the head of the non-posted queue on its own. The engine does not count the cycles in which it
    // holds the host's answers, up to HELD_ANSWER_CYCLES of one wait, so these lengthen the bound.
    function void tag_overdue(int s);
      longint judged = tags_judged_from[s];
      longint bound;
      if (tags_judged_from[s] < tags_full_since[s])
        tags_judged_from[s] = tags_full_since[s];
      if (disturbed[0] || disturbed[1] || core_disturbed || fo_active || hung[0] || hung[1] || !host[s].link_up
          || host[s].out_of_service || !cfg.control[1 + s] || tags_full_since[1 - s] >= 0)
        tags_judged_from[s] = cycle;
      if (tags_judged_from[s] != judged)
        tags_answers_held[s] = 0;
      if (answers_held(s) && tags_answers_held[s] < HELD_ANSWER_CYCLES)
        tags_answers_held[s]++;
      bound = HELD_CYCLES + HANG_MARGIN + tags_answers_held[s];
      if (cycle - tags_judged_from[s] <= bound || cycle % 8 != 0)
        return;
      foreach (requests[k]) begin
        FabricRequest q = requests[k];
        longint from = (q.sent > tags_judged_from[s]) ? q.sent : tags_judged_from[s];
        if (q.side == s && q.host_ok && !q.host_got && !q.closed && !q.may && cycle - from > bound) begin
          fail($sformatf("fabric read %h for host %s waited %0d cycles for a tag, held-tag time %0d cycles, %0d %s", k,
                         s == 0 ? "A" : "B", cycle - from, HELD_CYCLES, tags_answers_held[s],
                         "cycles with its answers held"));
          tags_judged_from[s] = cycle;
          tags_answers_held[s] = 0;
          return;
        end
      end
    endfunction

    // A host that takes nothing holds the engine's fabric credits for the hang time at most, after which its
    // TLPs are discarded. A core reset, a failover and the crossbar's own held credits, which stop the
    // engine's register answers, may hold the crossbar longer, so the wait is counted from their end. A
    // failover does not excuse held completions, because those of the failed host are discarded from the
    // freeze on and the standby's must not wait for the capture. Reads may wait the held-tag time instead
    // where a side holds every ingress tag while they are blocked, and longer by the cycles in which the
    // engine holds that side's answers, as in tag_overdue.
    function void crossbar_held();
      bit excused = core_disturbed;
      bit answer_held = 0;
      for (int s = 0; s < 2; s++)
        answer_held |= tags_full_since[s] >= 0 && answers_held(s);
      foreach (fab.hold_return[c])
        excused |= fab.hold_return[c];
      if (!fo_active || fab.blocked_since[CL_CPL] < 0)
        fo_cpl_since = -1;
      else begin
        if (fo_cpl_since < 0)
          fo_cpl_since = fab.blocked_since[CL_CPL];
        if (cycle - fo_cpl_since > fo_cpl_held)
          fo_cpl_held = cycle - fo_cpl_since;
      end
      if (fab.blocked_since[CL_NP] < 0)
        np_tag_wait = 0;
      else if (tags_full_since[0] >= 0 || tags_full_since[1] >= 0)
        np_tag_wait = 1;
      if (fab.blocked_since[CL_NP] != np_blocked_from) begin
        np_blocked_from = fab.blocked_since[CL_NP];
        np_answers_held = 0;
      end
      if (np_tag_wait && answer_held && np_answers_held < HELD_ANSWER_CYCLES)
        np_answers_held++;
      foreach (fab.blocked_since[c])
        if (fab.blocked_since[c] >= 0) begin
          int limit = (c == CL_NP && np_tag_wait) ? HELD_CYCLES + np_answers_held : HANG_CYCLES;
          if (excused || fo_active && c != CL_CPL)
            fab.blocked_since[c] = cycle;
          else if (cycle - fab.blocked_since[c] > limit + HANG_MARGIN) begin
            fail($sformatf("crossbar: TLP of class %0d held for %0d cycles without credits", c,
                           cycle - fab.blocked_since[c]));
            fab.blocked_since[c] = cycle;
          end
        end
    endfunction

    // FAILOVER

    function void failover_begin(int f);
      int s = 1 - f;
      fo_active = 1;
      fo_host = f;
      fo_cycle = cycle;
      first_lost = 0;
      lost_count = 0;
      expect_done = 1;
      replays.delete();
      replay_seq.delete();
      standby_seq.delete();
      standby_writes.delete();
      standby_write_seq.delete();
      standby_order.delete();
      standby_dest.delete();
      fo_reads.delete();
      apply_lagged(cycle - lag_cycles);
      fo_retire_lo = retire_lo;
      foreach (host[f].reads[t])
        fo_reads.push_back(host[f].reads[t]);
      foreach (egress_ordered[f].q[i]) egress_ordered[f].q[i].may = 1;
      foreach (egress_reads[f].q[i]) egress_reads[f].q[i].may = 1;
      foreach (ingress_posted[f].q[i]) ingress_posted[f].q[i].may = 1;
      foreach (ingress_other[f].q[i]) ingress_other[f].q[i].may = 1;
      foreach (engine_reads[t]) if (engine_reads[t].side == f) engine_reads[t].may = 1;
      // The frozen host keeps the reads it holds, and their tags stay taken until it completes them.
      reads_at_host_down(f);
      begin_change(s, 0);
      begin_change(s, 1);
      begin_change(f, 1);
      cfg.egress_image[s] ^= 1;
      cfg.ingress_image[s] ^= 1;
      cfg.doorbell_target[f] = s;
      cfg.control[0] = s;
      cfg.control[1 + f] = 0;
      widen_pending(s);
      widen_pending(f);
      disturbed[f] = 1;
      host[f].out_of_service = 1;
    endfunction

    function void failover_done(int f, int count);
      int s = 1 - f;
      int start;
      longint last_replay;
      expect_done = 0;
      done_pending = 0;
      done_count[f]++;
      last_replay_count = count;
      replayed_total += count;
      note($sformatf("failover of host %0d done, %0d writes replayed, log %0d, retire bounds %0d to %0d", f, count,
                     log.size(), fo_retire_lo, retire_hi));
      if (trace)
        for (int d = 0; d < 16; d++)
          if (newest[d] >= 0)
            $display("  destination %0d: newest write %0d, covered below %0d (at least %0d)", d, newest[d], cover_hi[d],
                     cover_lo[d]);
      if (count != replays.size())
        fail($sformatf("failover: FAILOVER_DONE reports %0d writes but %0d were replayed", count, replays.size()));
      start = log.size() - replays.size();
      if (start < 0)
        fail($sformatf("failover: %0d writes replayed but only %0d were logged", replays.size(), log.size()));
      else begin
        if (start > retire_hi)
          fail($sformatf("failover: replay starts at write %0d, beyond the retire pointer %0d that the completed flushes give",
                         start, retire_hi));
        if (start < fo_retire_lo)
          fail($sformatf("failover: replay starts at write %0d, before retired write %0d", start, fo_retire_lo));
        foreach (replays[i]) begin
          Tlp want = log[start + i].copy();
          want.hdr[31:16] = cfg.replay_rid();
          if (want.hdr !== replays[i].hdr || want.pay.size() != replays[i].pay.size()) begin
            fail($sformatf("failover: replayed write %0d differs from logged write %0d: %s, logged %s", i, start + i,
                           replays[i].show(), log[start + i].show()));
            break;
          end
          foreach (want.pay[j])
            if (want.pay[j] !== replays[i].pay[j]) begin
              fail($sformatf("failover: replayed write %0d (%s) payload beat %0d is %h, logged %h", i,
                             replays[i].show(), j, replays[i].pay[j], want.pay[j]));
              break;
            end
        end
      end
      last_replay = replay_seq.size() > 0 ? replay_seq[replay_seq.size() - 1] : 0;
      foreach (standby_seq[i])
        if (replay_seq.size() > 0 && standby_seq[i] > replay_seq[0] && standby_seq[i] < last_replay)
          fail($sformatf("failover: traffic of host %0d between replayed writes", s));
      fo_active = 0;
      active = s;
      // The standby's writes released behind the replay are logged. Without a replay the bench cannot tell
      // those from the writes that left before the hold, which the engine does not log.
      new_log();
      foreach (standby_writes[i])
        if (replay_seq.size() == 0 || standby_write_seq[i] > last_replay)
          log_append(standby_writes[i], standby_dest[i], standby_order[i], replay_seq.size() == 0);
      failovers_done++;
    endfunction

    function void read_lost(int h, int tag, logic [15:0] rid);
      HostRead hit = null;
      if (first_lost == 0)
        first_lost = cycle;
      foreach (fo_reads[i])
        if (fo_reads[i].tag == tag && fo_reads[i].side == h && fo_reads[i].reported) begin
          fail($sformatf("event: READ_LOST for host %0d tag %0d repeated", h, tag));
          return;
        end
      foreach (fo_reads[i])
        if (fo_reads[i].tag == tag && fo_reads[i].side == h && !fo_reads[i].reported)
          hit = fo_reads[i];
      if (!fo_active && hit == null) begin
        fail($sformatf("event: READ_LOST host %0d tag %0d outside a failover", h, tag));
        return;
      end
      if (hit == null) begin
        fail($sformatf("event: READ_LOST for host %0d tag %0d, which had no open read", h, tag));
        return;
      end
      if (h_rid(hit.req.hdr) != rid)
        fail($sformatf("event: READ_LOST rid %h, read had rid %h", rid, h_rid(hit.req.hdr)));
      if (hit.completed)
        fail($sformatf("event: READ_LOST for tag %0d, whose completion was delivered", tag));
      hit.reported = 1;
      lost_count++;
      if (host[h].reads.exists(tag) && host[h].reads[tag] == hit)
        host[h].reads.delete(tag);
      if (hit.engine_tag >= 0 && engine_reads.exists(hit.engine_tag))
        engine_reads[hit.engine_tag].drop = 1;
      foreach (ingress_other[h].q[i])
        if (ingress_other[h].q[i].host_tag == tag && !ingress_other[h].q[i].done) begin
          ingress_other[h].q[i].done = 1;
          ingress_other[h].q[i].lost = 1;
        end
    endfunction

    // Every read of the failed host that reached the fabric and whose final completion never reached the host
    // must have been reported, wherever its completion was at the freeze.
    function void check_reads_reported();
      int sent = 0;
      int completed = 0;
      int reported = 0;
      foreach (fo_reads[i]) begin
        HostRead r = fo_reads[i];
        sent += r.engine_tag >= 0;
        completed += r.completed;
        reported += r.reported;
        if (!r.reported && !r.completed && r.engine_tag >= 0)
          fail($sformatf("failover: read tag %0d of host %0d never answered and not reported", r.tag, r.side));
        if (host[r.side].reads.exists(r.tag) && host[r.side].reads[r.tag] == r)
          host[r.side].reads.delete(r.tag);
        // A read without a fabric tag was discarded by the freeze and must not stand in for a later read.
        if (r.item != null) begin
          r.item.may = 1;
          if (r.engine_tag < 0) begin
            r.item.done = 1;
            r.item.lost = 1;
          end
        end
        if (r.engine_tag >= 0 && engine_reads.exists(r.engine_tag) && engine_reads[r.engine_tag].host_read == r)
          engine_reads[r.engine_tag].drop = 1;
      end
      if (fo_reads.size() > 0)
        note($sformatf("failover of host %0d: %0d reads open, %0d on the fabric, %0d answered, %0d reported",
                       fo_host, fo_reads.size(), sent, completed, reported));
      fo_reads.delete();
    endfunction

    // Once the link has fallen, no completion for a read of the old link may reach the host.
    function void link_fell(int s);
      foreach (ingress_other[s].q[i])
        if (ingress_other[s].q[i].host_tag >= 0 && !ingress_other[s].q[i].done) begin
          ingress_other[s].q[i].done = 1;
          ingress_other[s].q[i].lost = 1;
        end
    endfunction

    // EVENT RING

    function void event_received(logic [63:0] msg);
      logic [7:0] code = msg[63:56];
      if (trace)
        $display("cycle %0d: event out %h", cycle, msg);
      evt.received++;
      if (capture)
        captured_events.push_back(msg);
      // A message that a core reset left in the node's queue keeps the engine number of before the reset. It
      // leaves once, ahead of every newer message of this engine.
      if (held_events.size() > 0 && msg == held_events[0]) begin
        void'(held_events.pop_front());
        held_cycle = cycle;
        return;
      end
      if (msg[55:48] != cfg.engine_id()) begin
        for (int i = 0; i < pass_through.size(); i++) begin
          if (pass_through[i] == msg) begin
            for (int j = 0; j < i; j++)
              if (!pass_may[j])
                fail($sformatf("event: pass-through %h overtook %h", msg, pass_through[j]));
            for (int j = 0; j <= i; j++) begin
              void'(pass_through.pop_front());
              void'(pass_may.pop_front());
            end
            return;
          end
        end
        fail($sformatf("event: unexpected message %h", msg));
        return;
      end
      if (held_events.size() > 0)
        fail($sformatf("event: %h sent ahead of %h, which the core reset left queued", msg, held_events[0]));
      if (code == EVT_READ_LOST)
        read_lost(msg[0], msg[25:16], msg[47:32]);
      else if (code == EVT_FAILOVER_DONE) begin
        if (!expect_done || !fo_active || msg[0] != fo_host || done_pending)
          fail($sformatf("event: FAILOVER_DONE for host %0d not expected", msg[0]));
        else begin
          done_pending = 1;
          done_host = msg[0];
          done_writes = msg[31:8];
          done_cycle = cycle;
        end
      end
      else if (code == EVT_HEARTBEAT_LOST) begin
        heartbeat_lost_cycle[msg[0]] = cycle;
        if (expect_heartbeat_lost[msg[0]] == 0 && fo_active && fo_host == msg[0])
          note($sformatf("HEARTBEAT_LOST for host %0d repeated before its failover ended", msg[0]));
        else if (expect_heartbeat_lost[msg[0]] == 0)
          fail($sformatf("event: HEARTBEAT_LOST for host %0d not expected", msg[0]));
        else
          expect_heartbeat_lost[msg[0]]--;
      end else
        fail($sformatf("event: unknown message %h", msg));
    endfunction

    function void keep(int stream, Tlp t);
      if (capture)
        captured[stream].push_back(t);
    endfunction

    // END OF TEST

    function int pending_must();
      int n = 0;
      for (int s = 0; s < 2; s++) begin
        foreach (egress_ordered[s].q[i]) if (!egress_ordered[s].q[i].done && !egress_ordered[s].q[i].may) n++;
        foreach (egress_reads[s].q[i]) if (!egress_reads[s].q[i].done && !egress_reads[s].q[i].may) n++;
        foreach (host_urs[s].q[i]) if (!host_urs[s].q[i].done && !host_urs[s].q[i].may) n++;
        foreach (ingress_posted[s].q[i]) if (!ingress_posted[s].q[i].done && !ingress_posted[s].q[i].may) n++;
        foreach (ingress_other[s].q[i]) if (!ingress_other[s].q[i].done && !ingress_other[s].q[i].may) n++;
      end
      foreach (requests[k]) if (!requests[k].closed && !requests[k].may) n++;
      return n;
    endfunction

    function void report_pending();
      for (int s = 0; s < 2; s++) begin
        foreach (egress_ordered[s].q[i])
          if (!egress_ordered[s].q[i].done && !egress_ordered[s].q[i].may)
            fail($sformatf("lost on the way from side %0d to the fabric: %s", s, egress_ordered[s].q[i].show()));
        foreach (egress_reads[s].q[i])
          if (!egress_reads[s].q[i].done && !egress_reads[s].q[i].may)
            fail($sformatf("read of side %0d never reached the fabric: %s", s, egress_reads[s].q[i].show()));
        foreach (host_urs[s].q[i])
          if (!host_urs[s].q[i].done && !host_urs[s].q[i].may)
            fail($sformatf("UR completion never reached host %0d: %s", s, host_urs[s].q[i].show()));
        foreach (ingress_posted[s].q[i])
          if (!ingress_posted[s].q[i].done && !ingress_posted[s].q[i].may)
            fail($sformatf("write never reached host %0d: %s", s, ingress_posted[s].q[i].show()));
        foreach (ingress_other[s].q[i])
          if (!ingress_other[s].q[i].done && !ingress_other[s].q[i].may)
            fail($sformatf("read or completion never reached host %0d: %s", s, ingress_other[s].q[i].show()));
      end
      foreach (requests[k])
        if (!requests[k].closed && !requests[k].may)
          fail($sformatf("fabric request %h never answered: %s", k, requests[k].req.show()));
    endfunction

    // Drop settled entries so that long runs stay fast.
    function void compact();
      for (int s = 0; s < 2; s++) begin
        purge(egress_ordered[s]);
        purge(ingress_posted[s]);
        for (int i = egress_reads[s].q.size() - 1; i >= 0; i--) if (egress_reads[s].q[i].done) egress_reads[s].q.delete(i);
        for (int i = host_urs[s].q.size() - 1; i >= 0; i--) if (host_urs[s].q[i].done) host_urs[s].q.delete(i);
        for (int i = ingress_other[s].q.size() - 1; i >= 0; i--) if (ingress_other[s].q[i].done) ingress_other[s].q.delete(i);
      end
      foreach (requests[k]) if (requests[k].closed) requests.delete(k);
    endfunction

    // Forget everything still pending once a failed drain has reported it, so that each miss is reported once
    // and the drains after it are judged on their own.
    function void forget_pending();
      for (int s = 0; s < 2; s++) begin
        foreach (egress_ordered[s].q[i]) egress_ordered[s].q[i].done = 1;
        foreach (egress_reads[s].q[i]) egress_reads[s].q[i].done = 1;
        foreach (host_urs[s].q[i]) host_urs[s].q[i].done = 1;
        foreach (ingress_posted[s].q[i]) ingress_posted[s].q[i].done = 1;
        foreach (ingress_other[s].q[i]) ingress_other[s].q[i].done = 1;
      end
      foreach (requests[k]) requests[k].closed = 1;
      answered_open = '{0, 0};
      compact();
    endfunction
  endclass

  Scoreboard sb;

endpackage
