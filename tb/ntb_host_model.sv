module ntb_host_model #(
  parameter int SIDE = 0
) (
  input  logic         clk_core,
  input  logic         link_up,
  output logic [1:0]   rx_valid,
  output logic [1:0]   rx_sop,
  output logic [1:0]   rx_eop,
  output logic [1:0]   rx_nullify,
  output logic [511:0] rx_data,
  input  logic [1:0]   rx_cred_p_hdr,
  input  logic [1:0]   rx_cred_p_data,
  input  logic [1:0]   rx_cred_np_hdr,
  input  logic [1:0]   rx_cred_cpl_hdr,
  input  logic [1:0]   rx_cred_cpl_data,
  input  logic [1:0]   tx_valid,
  input  logic [1:0]   tx_sop,
  input  logic [1:0]   tx_eop,
  input  logic [1:0]   tx_nullify,
  input  logic [511:0] tx_data,
  output logic [1:0]   tx_cred_p_hdr,
  output logic [1:0]   tx_cred_p_data,
  output logic [1:0]   tx_cred_np_hdr,
  output logic [1:0]   tx_cred_cpl_hdr,
  output logic [1:0]   tx_cred_cpl_data
);
  import ntb_tb_pkg::*;
  import ntb_scoreboard_pkg::*;

  string name = (SIDE == 0) ? "host A" : "host B";

  Tlp out_tlp = null;                    // TLP being sent to the engine
  int out_beat = 0;
  Tlp in_tlp = null;                     // TLP being received from the engine
  int seen_hdr[3] = '{0, 0, 0};          // credits captured at the last clk_host edge
  int seen_data[3] = '{0, 0, 0};
  logic [1051:0] last_outputs = '0;
  bit last_link = 0;

  initial begin
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_nullify = '0;
    rx_data = '0;
    tx_cred_p_hdr = '0;
    tx_cred_p_data = '0;
    tx_cred_np_hdr = '0;
    tx_cred_cpl_hdr = '0;
    tx_cred_cpl_data = '0;
  end

  function automatic logic [1051:0] outputs();
    return {link_up, rx_cred_p_hdr, rx_cred_p_data, rx_cred_np_hdr, rx_cred_cpl_hdr, rx_cred_cpl_data, tx_valid,
            tx_sop, tx_eop, tx_nullify, tx_data};
  endfunction

  // LINK STATE
  function automatic void link_change(HostAgent h);
    if (trace)
      $display("cycle %0d: %s link-up %0d", cycle, name, link_up);
    if (!link_up) begin
      if (out_tlp != null) begin
        sb.host_cancelled(SIDE, out_tlp);
        out_tlp = null;
      end
      in_tlp = null;
      seen_hdr = '{0, 0, 0};
      seen_data = '{0, 0, 0};
      // Completions still queued answer reads of the old link, which the engine has already closed.
      for (int i = h.txq.size() - 1; i >= 0; i--)
        if (credit_class(h.txq[i].hdr, 0) == CL_CPL)
          h.txq.delete(i);
      h.link_reset();
      h.sending = 0;
      sb.side_down(SIDE);
      sb.link_fell(SIDE);
      h.link_up = 0;
    end else begin
      h.link_up = 1;
      h.discarded_since_link = 0;
      h.payload_sent = 0;
      for (int c = 0; c < 3; c++) begin
        h.owe_hdr[c] = h.grant_hdr[c];
        h.owe_data[c] = h.grant_data[c];
      end
    end
  endfunction

  // CREDITS FROM THE ENGINE
  // Credits count for sending one clk_host edge after their capture, as in a host with registers at its pins.
  // The port budgets leave no time for a path from the credit outputs to the data inputs within one host cycle.
  function automatic void take_credits(HostAgent h);
    int hdr[3] = '{int'(rx_cred_p_hdr), int'(rx_cred_np_hdr), int'(rx_cred_cpl_hdr)};
    int data[3] = '{int'(rx_cred_p_data), 0, int'(rx_cred_cpl_data)};
    for (int c = 0; c < 3; c++) begin
      if ((hdr[c] != 0 || data[c] != 0) && !link_up)
        fail($sformatf("%s: credits returned while link-up is low", name));
      if (hdr[c] > 2 || data[c] > 2)
        fail($sformatf("%s: more than two credits of class %0d in one cycle", name, c));
      if ((hdr[c] != 0 || data[c] != 0) && h.out_of_service && !sb.disturbed[SIDE])
        fail($sformatf("%s: credits returned while out of service", name));
      if (trace && (hdr[c] != 0 || data[c] != 0))
        $display("cycle %0d: %s gets credits class %0d: %0d header, %0d data", cycle, name, c, hdr[c], data[c]);
      h.cred_hdr[c] += seen_hdr[c];
      h.cred_data[c] += seen_data[c];
      seen_hdr[c] = hdr[c];
      seen_data[c] = data[c];
      if (h.cred_hdr[c] + hdr[c] > HOST_RX_HDR[c] || h.cred_data[c] + data[c] > HOST_RX_DATA[c])
        fail($sformatf("%s: engine granted more than its initial credits in class %0d (%0d/%0d)", name, c,
                       h.cred_hdr[c] + hdr[c], h.cred_data[c] + data[c]));
    end
  endfunction

  // RECEIVE FROM THE ENGINE
  function automatic void receive_beat(HostAgent h, int seg);
    beat_t beat = tx_data[256 * seg +: 256];
    if (tx_sop[seg]) begin
      int c;
      if (in_tlp != null)
        fail($sformatf("%s: start of TLP inside another TLP", name));
      in_tlp = new(beat[127:0]);
      in_tlp.first_cycle = cycle;
      if (beat[255:128] != '0)
        fail($sformatf("%s: header beat bits 255:128 not zero", name));
      c = credit_class(in_tlp.hdr, 0);
      h.avail_hdr[c]--;
      h.avail_data[c] -= payload_beats(in_tlp.hdr);
      if (h.avail_hdr[c] < 0 || h.avail_data[c] < 0) begin
        fail($sformatf("%s: engine sent without credit: %s", name, in_tlp.show()));
        h.avail_hdr[c] = 0;
        h.avail_data[c] = 0;
      end
    end else begin
      if (in_tlp == null) begin
        fail($sformatf("%s: beat outside a TLP", name));
        return;
      end
      in_tlp.pay.push_back(beat);
      if (in_tlp.pay.size() > payload_beats(in_tlp.hdr))
        fail($sformatf("%s: payload beat %0d past the length of %s", name, in_tlp.pay.size(), in_tlp.show()));
    end
    h.received_beats++;
    if (tx_nullify[seg] && !tx_eop[seg])
      fail($sformatf("%s: nullify without end", name));
    if (tx_eop[seg]) begin
      int c = credit_class(in_tlp.hdr, 0);
      in_tlp.last_cycle = cycle;
      h.owe_hdr[c]++;
      h.owe_data[c] += payload_beats(in_tlp.hdr);
      if (tx_nullify[seg]) begin
        if (c == CL_CPL)
          h.cut_completions++;
        if (sb.host_cancels[SIDE] > 0)
          sb.host_cancels[SIDE]--;
        else if (!sb.disturbed[SIDE] && !sb.core_disturbed)
          fail($sformatf("%s: TLP nullified outside a reset or failover: %s", name, in_tlp.show()));
      end else if (in_tlp.beats() != 1 + in_tlp.pay.size())
        fail($sformatf("%s: %0d beats for %s", name, 1 + in_tlp.pay.size(), in_tlp.show()));
      else
        sb.host_received(SIDE, in_tlp);
      in_tlp = null;
    end
  endfunction

  // SEND TO THE ENGINE
  function automatic bit can_start(HostAgent h, Tlp t);
    int c = credit_class(t.hdr, 0);
    return h.cred_hdr[c] >= 1 && h.cred_data[c] >= payload_beats(t.hdr) + t.overrun;
  endfunction

  // The queued TLP to send next: the head, or a completion behind reads that wait for non-posted credits. A
  // PCIe port lets completions pass such reads, because the reads may wait on the completion.
  function automatic int next_to_send(HostAgent h);
    int i = 0;
    while (i < h.txq.size() && credit_class(h.txq[i].hdr, 0) == CL_NP && !can_start(h, h.txq[i]))
      i++;
    if (i == h.txq.size() || !can_start(h, h.txq[i]))
      return -1;
    if (i > 0 && credit_class(h.txq[i].hdr, 0) != CL_CPL)
      return -1;
    return i;
  endfunction

  function automatic void drive_segment(HostAgent h, int seg);
    bit last;
    int pick;
    if (out_tlp == null) begin
      if (h.failed)
        return;
      pick = next_to_send(h);
      if (pick < 0)
        return;
      if (h.force_segment >= 0 && h.force_segment != seg)
        return;
      if (h.empty_pct > 0 && $urandom_range(99, 0) < h.empty_pct)
        return;
      out_tlp = h.txq[pick];
      h.txq.delete(pick);
      out_beat = 0;
      out_tlp.first_cycle = cycle + 2;
      begin
        int c = credit_class(out_tlp.hdr, 0);
        h.cred_hdr[c]--;
        h.cred_data[c] -= payload_beats(out_tlp.hdr) + out_tlp.overrun;
      end
      if (h.force_segment >= 0)
        h.force_segment = -1;
      if (h.nullify_next > 0) begin
        out_tlp.nullify = 1;
        h.nullify_next--;
      end else if (h.nullify_pct > 0 && $urandom_range(99, 0) < h.nullify_pct)
        out_tlp.nullify = 1;
      sb.host_sent(SIDE, out_tlp);
      h.sent_tlps++;
    end else if (h.empty_pct > 0 && $urandom_range(99, 0) < h.empty_pct)
      return;
    last = (out_beat == out_tlp.beats() + out_tlp.overrun - 1);
    rx_valid[seg] = 1;
    rx_sop[seg] = (out_beat == 0);
    rx_eop[seg] = last;
    rx_nullify[seg] = last && out_tlp.nullify;
    rx_data[256 * seg +: 256] = out_tlp.beat(out_beat);
    if (out_beat > 0)
      h.payload_sent++;
    out_beat++;
    if (last) begin
      out_tlp.last_cycle = cycle + 2;
      if (out_tlp.nullify)
        sb.host_cancelled(SIDE, out_tlp);
      else
        sb.host_ended(SIDE, out_tlp);
      out_tlp = null;
    end
  endfunction

  function automatic void return_credits(HostAgent h);
    int n[3][2];
    for (int c = 0; c < 3; c++) begin
      n[c][0] = 0;
      n[c][1] = 0;
      if (h.hold_return[c] || !link_up)
        continue;
      n[c][0] = (h.owe_hdr[c] > 2) ? 2 : h.owe_hdr[c];
      n[c][1] = (h.owe_data[c] > 2) ? 2 : h.owe_data[c];
      h.owe_hdr[c] -= n[c][0];
      h.owe_data[c] -= n[c][1];
      h.avail_hdr[c] += n[c][0];
      h.avail_data[c] += n[c][1];
      if (n[c][0] != 0 || n[c][1] != 0)
        h.last_return = cycle;
    end
    tx_cred_p_hdr = 2'(n[CL_P][0]);
    tx_cred_p_data = 2'(n[CL_P][1]);
    tx_cred_np_hdr = 2'(n[CL_NP][0]);
    tx_cred_cpl_hdr = 2'(n[CL_CPL][0]);
    tx_cred_cpl_data = 2'(n[CL_CPL][1]);
  endfunction

  // The engine is short when it cannot send a TLP of the largest size, or up to the whole grant, in some
  // class. A TLP waiting at the engine for this host's credits implies it.
  function automatic void track_short(HostAgent h);
    bit lacking = 0;
    for (int c = 0; c < 3; c++)
      if (h.avail_hdr[c] < 1 || c != CL_NP && h.avail_data[c] < ((h.grant_data[c] < 8) ? h.grant_data[c] : 8))
        lacking = 1;
    if (!lacking || !link_up)
      h.short_since = -1;
    else if (h.short_since < 0)
      h.short_since = cycle;
  endfunction

  // Sample just after every clk_host edge and drive the inputs for the next one.
  always @(negedge clk_core) begin
    HostAgent h;
    if (sb != null && checks_on && host_phase >= 0) begin
      h = sb.host[SIDE];
      if (cycle % 2 != host_phase) begin
        if (outputs() !== last_outputs)
          fail($sformatf("%s: output changed between clk_host edges", name));
      end else begin
        last_outputs = outputs();
        if (link_up !== last_link)
          link_change(h);
        last_link = link_up;
        take_credits(h);
        if (tx_valid != '0 && !link_up)
          fail($sformatf("%s: engine sends while link-up is low", name));
        for (int seg = 0; seg < 2; seg++)
          if (tx_valid[seg] && link_up)
            receive_beat(h, seg);

        while (h.answer_due.size() > 0 && h.answer_due[0] <= cycle) begin
          h.txq.push_back(h.answers.pop_front());
          void'(h.answer_due.pop_front());
        end
        for (int i = 0; i < 2 && h.gen_on && !h.failed && h.txq.size() < 4; i++) begin
          Tlp t;
          t = h.generate_one();
          if (t != null)
            sb.send(SIDE, t);
        end

        rx_valid = '0;
        rx_sop = '0;
        rx_eop = '0;
        rx_nullify = '0;
        rx_data = '0;
        if (link_up && !(h.failed && out_tlp == null))
          for (int seg = 0; seg < 2; seg++)
            drive_segment(h, seg);
        h.sending = (out_tlp != null);
        if (link_up && out_tlp == null && !h.failed && h.txq.size() > 0) begin
          Tlp head;
          int c;
          head = h.txq[0];
          c = credit_class(head.hdr, 0);
          if (h.cred_hdr[c] < 1)
            h.wait_hdr[c]++;
          else if (h.cred_data[c] < payload_beats(head.hdr))
            h.wait_data[c]++;
        end
        return_credits(h);
        track_short(h);
      end
    end else if (host_phase >= 0 && cycle % 2 == host_phase) begin
      // Sampling starts at alignment and not with the checks. The checks can start between two clk_host
      // edges, and the first comparison must then see the outputs of the edge before.
      last_outputs = outputs();
    end
  end

endmodule
