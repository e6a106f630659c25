module ntb_event_model (
  input  logic        clk_core,
  input  logic        rst_mgmt_n,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data
);
  import ntb_tb_pkg::*;
  import ntb_scoreboard_pkg::*;

  logic [65:0] seen = '0;
  longint beats = 0;

  initial begin
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
  end

  // Inputs change just after a clk_mgmt edge. Outputs are read one core cycle later, once any path from
  // the inputs has settled, and the transfer is taken at the next clk_mgmt edge.
  always @(negedge clk_core) begin
    EventAgent e;
    if (sb != null && checks_on && mgmt_phase >= 0) begin
      int step;
      step = int'((cycle - mgmt_phase) % 4);
      e = sb.evt;
      if (step == 0) begin
        beats++;
        if (e.heartbeat_period > 0 && beats % e.heartbeat_period == 0 && e.inq.size() < 4)
          for (int h = 0; h < 2; h++)
            if (e.heartbeat_host[h])
              e.inq.push_back({EVT_HEARTBEAT, sb.cfg.engine_id(), 47'b0, 1'(h)});
        in_valid = (e.inq.size() > 0);
        in_data = (e.inq.size() > 0) ? e.inq[0] : '0;
        out_ready = ($urandom_range(99, 0) < e.ready_pct);
      end else if (step == 1) begin
        seen = {in_ready, out_valid, out_data};
        if (in_valid && in_ready)
          void'(e.inq.pop_front());
        if (out_valid && out_ready)
          sb.event_received(out_data);
      end else if ({in_ready, out_valid, out_data} !== seen && rst_mgmt_n)
        fail("event ring: output changed between clk_mgmt edges");
    end
  end

endmodule
