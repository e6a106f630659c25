module ntb_fabric_model (
  input  logic         clk_core,
  input  logic         link_up,
  output logic         rx_valid,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic         rx_nullify,
  output logic [255:0] rx_data,
  input  logic         rx_cred_p_hdr,
  input  logic         rx_cred_p_data,
  input  logic         rx_cred_np_hdr,
  input  logic         rx_cred_cpl_hdr,
  input  logic         rx_cred_cpl_data,
  input  logic         rx_cred_fl_hdr,
  input  logic         tx_valid,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic         tx_nullify,
  input  logic [255:0] tx_data,
  output logic         tx_cred_p_hdr,
  output logic         tx_cred_p_data,
  output logic         tx_cred_np_hdr,
  output logic         tx_cred_cpl_hdr,
  output logic         tx_cred_cpl_data,
  output logic         tx_cred_fl_hdr
);
  import ntb_tb_pkg::*;
  import ntb_scoreboard_pkg::*;

  localparam logic [15:0] CROSSBAR_CID = 16'hCB00;

  Tlp out_tlp = null;
  int out_beat = 0;
  Tlp in_tlp = null;
  bit last_link = 0;

  initial begin
    rx_valid = 0;
    rx_sop = 0;
    rx_eop = 0;
    rx_nullify = 0;
    rx_data = '0;
    tx_cred_p_hdr = 0;
    tx_cred_p_data = 0;
    tx_cred_np_hdr = 0;
    tx_cred_cpl_hdr = 0;
    tx_cred_cpl_data = 0;
    tx_cred_fl_hdr = 0;
  end

  // COMPLETER
  function automatic void answer(FabricAgent f, EngineRead r);
    logic [63:0] addr = h_addr(r.req.hdr);
    logic [15:0] rid = h_rid(r.req.hdr);
    logic [9:0] tag = h_tag(r.req.hdr);
    int len = h_len(r.req.hdr);
    int done_dw = 0;
    if (len == 0) begin
      logic [2:0] status = STATUS_SC;
      Tlp c;
      if (r.host_read == null && r.dest >= 0 && f.flush_ur[r.dest])
        status = STATUS_UR;
      c = make_tlp(mk_cpl(0, rid, tag, status, 0, addr[6:0], CROSSBAR_CID));
      if (r.host_read == null && f.flush_hold)
        f.held_flush.push_back(c);
      else if (r.host_read == null)
        f.push_later(c, cycle + f.flush_latency + ((f.flush_spread > 0) ? $urandom_range(f.flush_spread, 0) : 0));
      else
        f.push_later(c, cycle + f.read_latency);
      return;
    end
    if (f.read_ur_pct > 0 && $urandom_range(99, 0) < f.read_ur_pct) begin
      f.push_later(make_tlp((mk_cpl(0, rid, tag, STATUS_UR, 0, addr[6:0], CROSSBAR_CID))), cycle + f.read_latency);
      return;
    end
    while (done_dw < len) begin
      int chunk = (len - done_dw > f.split_dw) ? f.split_dw : len - done_dw;
      Tlp c = make_tlp(mk_cpl(chunk, rid, tag, STATUS_SC, 12'(4 * (len - done_dw)), 7'(addr + 4 * done_dw),
                         CROSSBAR_CID));
      for (int i = 0; i < chunk; i++)
        c.set_dw(i, pattern(addr + 64'(4 * (done_dw + i))));
      f.push_later(c, cycle + f.read_latency + done_dw / 8);
      done_dw += chunk;
    end
  endfunction

  // LINK STATE
  function automatic void link_change(FabricAgent f);
    if (trace)
      $display("cycle %0d: fab_link_up %0d", cycle, link_up);
    if (!link_up) begin
      out_tlp = null;
      in_tlp = null;
      f.link_reset();
      f.sending = 0;
      f.link_up = 0;
    end else begin
      f.link_up = 1;
      for (int c = 0; c < 4; c++) begin
        f.owe_hdr[c] = f.grant_hdr[c];
        f.owe_data[c] = f.grant_data[c];
      end
    end
  endfunction

  function automatic void take_credits(FabricAgent f);
    int hdr[4] = '{int'(rx_cred_p_hdr), int'(rx_cred_np_hdr), int'(rx_cred_cpl_hdr), int'(rx_cred_fl_hdr)};
    int data[4] = '{int'(rx_cred_p_data), 0, int'(rx_cred_cpl_data), 0};
    for (int c = 0; c < 4; c++) begin
      if ((hdr[c] != 0 || data[c] != 0) && !link_up)
        fail($sformatf("fabric: credits returned while fab_link_up is low"));
      if (trace && (hdr[c] != 0 || data[c] != 0))
        $display("cycle %0d: crossbar gets credits class %0d: %0d header, %0d data", cycle, c, hdr[c], data[c]);
      f.cred_hdr[c] += hdr[c];
      f.cred_data[c] += data[c];
      if (f.cred_hdr[c] > FAB_RX_HDR[c] || f.cred_data[c] > FAB_RX_DATA[c])
        fail($sformatf("fabric: engine granted more than its initial credits in class %0d (%0d/%0d)", c,
                       f.cred_hdr[c], f.cred_data[c]));
    end
  endfunction

  // RECEIVE FROM THE ENGINE
  function automatic void receive_beat(FabricAgent f);
    if (tx_sop) begin
      int c;
      if (in_tlp != null)
        fail("fabric: start of TLP inside another TLP");
      in_tlp = new(tx_data[127:0]);
      in_tlp.first_cycle = cycle;
      if (tx_data[255:128] != '0)
        fail("fabric: header beat bits 255:128 not zero");
      c = credit_class(in_tlp.hdr, 1);
      f.avail_hdr[c]--;
      f.avail_data[c] -= payload_beats(in_tlp.hdr);
      if (f.avail_hdr[c] < 0 || f.avail_data[c] < 0) begin
        fail($sformatf("fabric: engine sent without credit: %s", in_tlp.show()));
        f.avail_hdr[c] = 0;
        f.avail_data[c] = 0;
      end
    end else begin
      if (in_tlp == null) begin
        fail("fabric: beat outside a TLP");
        return;
      end
      in_tlp.pay.push_back(tx_data);
      if (in_tlp.pay.size() > payload_beats(in_tlp.hdr))
        fail($sformatf("fabric: payload beat %0d past the length of %s", in_tlp.pay.size(), in_tlp.show()));
    end
    f.tx_beats++;
    if (tx_nullify && !tx_eop)
      fail("fabric: nullify without end");
    if (tx_eop) begin
      int c = credit_class(in_tlp.hdr, 1);
      in_tlp.last_cycle = cycle;
      f.owe_hdr[c]++;
      f.owe_data[c] += payload_beats(in_tlp.hdr);
      if (tx_nullify) begin
        if (!sb.disturbed[0] && !sb.disturbed[1] && !sb.core_disturbed && !sb.fabric_nullified(in_tlp))
          fail($sformatf("fabric: TLP nullified outside a reset or failover: %s", in_tlp.show()));
      end else if (in_tlp.beats() != 1 + in_tlp.pay.size())
        fail($sformatf("fabric: %0d beats for %s", 1 + in_tlp.pay.size(), in_tlp.show()));
      else begin
        EngineRead r = sb.fabric_received(in_tlp);
        if (r != null)
          answer(f, r);
      end
      in_tlp = null;
    end
  endfunction

  // SEND TO THE ENGINE
  function automatic int pick(FabricAgent f);
    int best = -1;
    for (int c = 0; c < 4; c++) begin
      Tlp t;
      if (f.queue[c].size() == 0)
        continue;
      t = f.queue[c][0];
      if (f.cred_hdr[c] < 1 || f.cred_data[c] < payload_beats(t.hdr))
        continue;
      if (best < 0 || t.id < f.queue[best][0].id)
        best = c;
    end
    return best;
  endfunction

  // The oldest head TLP that lacks credits is charged to its class.
  function automatic void waited(FabricAgent f);
    int oldest = -1;
    for (int c = 0; c < 4; c++)
      if (f.queue[c].size() > 0 && (oldest < 0 || f.queue[c][0].id < f.queue[oldest][0].id))
        oldest = c;
    if (oldest < 0)
      return;
    if (f.cred_hdr[oldest] < 1)
      f.wait_hdr[oldest]++;
    else
      f.wait_data[oldest]++;
  endfunction

  function automatic void track_blocked(FabricAgent f);
    for (int c = 0; c < 4; c++)
      if (!link_up || f.queue[c].size() == 0
          || f.cred_hdr[c] >= 1 && f.cred_data[c] >= payload_beats(f.queue[c][0].hdr))
        f.blocked_since[c] = -1;
      else if (f.blocked_since[c] < 0)
        f.blocked_since[c] = cycle;
  endfunction

  function automatic void drive(FabricAgent f);
    bit last;
    if (out_tlp == null) begin
      int c = pick(f);
      if (c < 0) begin
        waited(f);
        return;
      end
      out_tlp = f.queue[c].pop_front();
      out_beat = 0;
      out_tlp.first_cycle = cycle + 1;
      f.cred_hdr[c]--;
      f.cred_data[c] -= payload_beats(out_tlp.hdr);
      if (h_type(out_tlp.hdr) == TYPE_MWR && f.nullify_pct > 0 && $urandom_range(99, 0) < f.nullify_pct) begin
        out_tlp.nullify = 1;
        sb.fabric_cancelled(out_tlp);
      end else
        sb.fabric_sent(out_tlp);
    end
    last = (out_beat == out_tlp.beats() - 1);
    rx_valid = 1;
    rx_sop = (out_beat == 0);
    rx_eop = last;
    rx_nullify = last && out_tlp.nullify;
    rx_data = out_tlp.beat(out_beat);
    f.rx_beats++;
    out_beat++;
    if (last)
      out_tlp = null;
  endfunction

  function automatic void return_credits(FabricAgent f);
    logic [5:0] bits = '0;
    for (int c = 0; c < 4; c++) begin
      if (f.hold_return[c] || !link_up)
        continue;
      if (f.owe_hdr[c] > 0) begin
        f.owe_hdr[c]--;
        f.avail_hdr[c]++;
        bits[c] = 1;
      end
      if (f.owe_data[c] > 0) begin
        f.owe_data[c]--;
        f.avail_data[c]++;
        bits[4 + (c == CL_CPL)] = 1;
      end
    end
    tx_cred_p_hdr = bits[CL_P];
    tx_cred_np_hdr = bits[CL_NP];
    tx_cred_cpl_hdr = bits[CL_CPL];
    tx_cred_fl_hdr = bits[CL_FL];
    tx_cred_p_data = bits[4];
    tx_cred_cpl_data = bits[5];
  endfunction

  always @(negedge clk_core) begin
    FabricAgent f;
    if (sb != null && checks_on) begin
      f = sb.fab;
      if (link_up !== last_link)
        link_change(f);
      last_link = link_up;
      take_credits(f);
      if (tx_valid && !link_up)
        fail("fabric: engine sends while fab_link_up is low");
      if (tx_valid && link_up)
        receive_beat(f);

      while (f.later.size() > 0 && f.later_due[0] <= cycle) begin
        f.push(f.later.pop_front());
        void'(f.later_due.pop_front());
      end
      if (f.gen_on && f.queue[CL_P].size() + f.queue[CL_NP].size() + f.queue[CL_FL].size() < f.gen_queue) begin
        Tlp t;
        t = f.generate_one();
        if (t != null)
          f.push(t);
      end

      rx_valid = 0;
      rx_sop = 0;
      rx_eop = 0;
      rx_nullify = 0;
      rx_data = '0;
      if (link_up)
        drive(f);
      f.sending = (out_tlp != null);
      track_blocked(f);
      return_credits(f);
    end
  end

endmodule
