`timescale 1ns / 1ps

module ntb_tb;
  import ntb_tb_pkg::*;
  import ntb_scoreboard_pkg::*;

  // BENCH CONFIGURATION
  localparam logic [15:0] ENGINE_RID = 16'hE000;
  localparam logic [15:0] REPLAY_RID = 16'hE0FF;
  localparam logic [7:0] ENGINE_ID = 8'h03;
  localparam logic [15:0] HOST_RID_A = 16'h0100;
  localparam logic [15:0] HOST_RID_B = 16'h0200;
  localparam logic [63:0] DB_BASE_A = 64'h0000_00F0_0000_0000;
  localparam logic [63:0] DB_BASE_B = 64'h0000_00F8_0000_0000;
  localparam logic [15:0] CONFIG_RID = 16'hFC00;
  localparam longint WATCHDOG_CYCLES = 400000;

  real period_ns = 0.714;
  string test_name = "workload";
  int seed = 1;

  // CLOCKS, RESETS AND TEST PINS
  logic clk_core = 0;
  logic clk_align = 0;
  logic rst_core_n = 0;
  logic rst_mgmt_n = 0;
  logic ha_rst_n = 0;
  logic hb_rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // HOST PORTS
  logic ha_link_up, hb_link_up;
  logic [1:0] ha_rx_valid, ha_rx_sop, ha_rx_eop, ha_rx_nullify;
  logic [511:0] ha_rx_data;
  logic [1:0] ha_rx_cred_p_hdr, ha_rx_cred_p_data, ha_rx_cred_np_hdr, ha_rx_cred_cpl_hdr, ha_rx_cred_cpl_data;
  logic [1:0] ha_tx_valid, ha_tx_sop, ha_tx_eop, ha_tx_nullify;
  logic [511:0] ha_tx_data;
  logic [1:0] ha_tx_cred_p_hdr, ha_tx_cred_p_data, ha_tx_cred_np_hdr, ha_tx_cred_cpl_hdr, ha_tx_cred_cpl_data;
  logic [1:0] hb_rx_valid, hb_rx_sop, hb_rx_eop, hb_rx_nullify;
  logic [511:0] hb_rx_data;
  logic [1:0] hb_rx_cred_p_hdr, hb_rx_cred_p_data, hb_rx_cred_np_hdr, hb_rx_cred_cpl_hdr, hb_rx_cred_cpl_data;
  logic [1:0] hb_tx_valid, hb_tx_sop, hb_tx_eop, hb_tx_nullify;
  logic [511:0] hb_tx_data;
  logic [1:0] hb_tx_cred_p_hdr, hb_tx_cred_p_data, hb_tx_cred_np_hdr, hb_tx_cred_cpl_hdr, hb_tx_cred_cpl_data;

  // FABRIC PORT
  logic fab_link_up;
  logic fab_rx_valid, fab_rx_sop, fab_rx_eop, fab_rx_nullify;
  logic [255:0] fab_rx_data;
  logic fab_rx_cred_p_hdr, fab_rx_cred_p_data, fab_rx_cred_np_hdr, fab_rx_cred_cpl_hdr, fab_rx_cred_cpl_data;
  logic fab_rx_cred_fl_hdr;
  logic fab_tx_valid, fab_tx_sop, fab_tx_eop, fab_tx_nullify;
  logic [255:0] fab_tx_data;
  logic fab_tx_cred_p_hdr, fab_tx_cred_p_data, fab_tx_cred_np_hdr, fab_tx_cred_cpl_hdr, fab_tx_cred_cpl_data;
  logic fab_tx_cred_fl_hdr;

  // EVENT RING
  logic evt_in_valid, evt_in_ready, evt_out_valid, evt_out_ready;
  logic [63:0] evt_in_data, evt_out_data;

  ntb_engine dut (
    .clk_core(clk_core), .clk_align(clk_align), .rst_core_n(rst_core_n), .rst_mgmt_n(rst_mgmt_n),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ha_rst_n(ha_rst_n), .ha_link_up(ha_link_up),
    .ha_rx_valid(ha_rx_valid), .ha_rx_sop(ha_rx_sop), .ha_rx_eop(ha_rx_eop), .ha_rx_nullify(ha_rx_nullify),
    .ha_rx_data(ha_rx_data),
    .ha_rx_cred_p_hdr(ha_rx_cred_p_hdr), .ha_rx_cred_p_data(ha_rx_cred_p_data),
    .ha_rx_cred_np_hdr(ha_rx_cred_np_hdr), .ha_rx_cred_cpl_hdr(ha_rx_cred_cpl_hdr),
    .ha_rx_cred_cpl_data(ha_rx_cred_cpl_data),
    .ha_tx_valid(ha_tx_valid), .ha_tx_sop(ha_tx_sop), .ha_tx_eop(ha_tx_eop), .ha_tx_nullify(ha_tx_nullify),
    .ha_tx_data(ha_tx_data),
    .ha_tx_cred_p_hdr(ha_tx_cred_p_hdr), .ha_tx_cred_p_data(ha_tx_cred_p_data),
    .ha_tx_cred_np_hdr(ha_tx_cred_np_hdr), .ha_tx_cred_cpl_hdr(ha_tx_cred_cpl_hdr),
    .ha_tx_cred_cpl_data(ha_tx_cred_cpl_data),
    .hb_rst_n(hb_rst_n), .hb_link_up(hb_link_up),
    .hb_rx_valid(hb_rx_valid), .hb_rx_sop(hb_rx_sop), .hb_rx_eop(hb_rx_eop), .hb_rx_nullify(hb_rx_nullify),
    .hb_rx_data(hb_rx_data),
    .hb_rx_cred_p_hdr(hb_rx_cred_p_hdr), .hb_rx_cred_p_data(hb_rx_cred_p_data),
    .hb_rx_cred_np_hdr(hb_rx_cred_np_hdr), .hb_rx_cred_cpl_hdr(hb_rx_cred_cpl_hdr),
    .hb_rx_cred_cpl_data(hb_rx_cred_cpl_data),
    .hb_tx_valid(hb_tx_valid), .hb_tx_sop(hb_tx_sop), .hb_tx_eop(hb_tx_eop), .hb_tx_nullify(hb_tx_nullify),
    .hb_tx_data(hb_tx_data),
    .hb_tx_cred_p_hdr(hb_tx_cred_p_hdr), .hb_tx_cred_p_data(hb_tx_cred_p_data),
    .hb_tx_cred_np_hdr(hb_tx_cred_np_hdr), .hb_tx_cred_cpl_hdr(hb_tx_cred_cpl_hdr),
    .hb_tx_cred_cpl_data(hb_tx_cred_cpl_data),
    .fab_link_up(fab_link_up),
    .fab_rx_valid(fab_rx_valid), .fab_rx_sop(fab_rx_sop), .fab_rx_eop(fab_rx_eop), .fab_rx_nullify(fab_rx_nullify),
    .fab_rx_data(fab_rx_data),
    .fab_rx_cred_p_hdr(fab_rx_cred_p_hdr), .fab_rx_cred_p_data(fab_rx_cred_p_data),
    .fab_rx_cred_np_hdr(fab_rx_cred_np_hdr), .fab_rx_cred_cpl_hdr(fab_rx_cred_cpl_hdr),
    .fab_rx_cred_cpl_data(fab_rx_cred_cpl_data), .fab_rx_cred_fl_hdr(fab_rx_cred_fl_hdr),
    .fab_tx_valid(fab_tx_valid), .fab_tx_sop(fab_tx_sop), .fab_tx_eop(fab_tx_eop), .fab_tx_nullify(fab_tx_nullify),
    .fab_tx_data(fab_tx_data),
    .fab_tx_cred_p_hdr(fab_tx_cred_p_hdr), .fab_tx_cred_p_data(fab_tx_cred_p_data),
    .fab_tx_cred_np_hdr(fab_tx_cred_np_hdr), .fab_tx_cred_cpl_hdr(fab_tx_cred_cpl_hdr),
    .fab_tx_cred_cpl_data(fab_tx_cred_cpl_data), .fab_tx_cred_fl_hdr(fab_tx_cred_fl_hdr),
    .evt_in_valid(evt_in_valid), .evt_in_ready(evt_in_ready), .evt_in_data(evt_in_data),
    .evt_out_valid(evt_out_valid), .evt_out_ready(evt_out_ready), .evt_out_data(evt_out_data)
  );

  ntb_host_model #(.SIDE(0)) host_a (
    .clk_core(clk_core), .link_up(ha_link_up),
    .rx_valid(ha_rx_valid), .rx_sop(ha_rx_sop), .rx_eop(ha_rx_eop), .rx_nullify(ha_rx_nullify), .rx_data(ha_rx_data),
    .rx_cred_p_hdr(ha_rx_cred_p_hdr), .rx_cred_p_data(ha_rx_cred_p_data), .rx_cred_np_hdr(ha_rx_cred_np_hdr),
    .rx_cred_cpl_hdr(ha_rx_cred_cpl_hdr), .rx_cred_cpl_data(ha_rx_cred_cpl_data),
    .tx_valid(ha_tx_valid), .tx_sop(ha_tx_sop), .tx_eop(ha_tx_eop), .tx_nullify(ha_tx_nullify), .tx_data(ha_tx_data),
    .tx_cred_p_hdr(ha_tx_cred_p_hdr), .tx_cred_p_data(ha_tx_cred_p_data), .tx_cred_np_hdr(ha_tx_cred_np_hdr),
    .tx_cred_cpl_hdr(ha_tx_cred_cpl_hdr), .tx_cred_cpl_data(ha_tx_cred_cpl_data)
  );

  ntb_host_model #(.SIDE(1)) host_b (
    .clk_core(clk_core), .link_up(hb_link_up),
    .rx_valid(hb_rx_valid), .rx_sop(hb_rx_sop), .rx_eop(hb_rx_eop), .rx_nullify(hb_rx_nullify), .rx_data(hb_rx_data),
    .rx_cred_p_hdr(hb_rx_cred_p_hdr), .rx_cred_p_data(hb_rx_cred_p_data), .rx_cred_np_hdr(hb_rx_cred_np_hdr),
    .rx_cred_cpl_hdr(hb_rx_cred_cpl_hdr), .rx_cred_cpl_data(hb_rx_cred_cpl_data),
    .tx_valid(hb_tx_valid), .tx_sop(hb_tx_sop), .tx_eop(hb_tx_eop), .tx_nullify(hb_tx_nullify), .tx_data(hb_tx_data),
    .tx_cred_p_hdr(hb_tx_cred_p_hdr), .tx_cred_p_data(hb_tx_cred_p_data), .tx_cred_np_hdr(hb_tx_cred_np_hdr),
    .tx_cred_cpl_hdr(hb_tx_cred_cpl_hdr), .tx_cred_cpl_data(hb_tx_cred_cpl_data)
  );

  ntb_fabric_model crossbar (
    .clk_core(clk_core), .link_up(fab_link_up),
    .rx_valid(fab_rx_valid), .rx_sop(fab_rx_sop), .rx_eop(fab_rx_eop), .rx_nullify(fab_rx_nullify),
    .rx_data(fab_rx_data),
    .rx_cred_p_hdr(fab_rx_cred_p_hdr), .rx_cred_p_data(fab_rx_cred_p_data), .rx_cred_np_hdr(fab_rx_cred_np_hdr),
    .rx_cred_cpl_hdr(fab_rx_cred_cpl_hdr), .rx_cred_cpl_data(fab_rx_cred_cpl_data),
    .rx_cred_fl_hdr(fab_rx_cred_fl_hdr),
    .tx_valid(fab_tx_valid), .tx_sop(fab_tx_sop), .tx_eop(fab_tx_eop), .tx_nullify(fab_tx_nullify),
    .tx_data(fab_tx_data),
    .tx_cred_p_hdr(fab_tx_cred_p_hdr), .tx_cred_p_data(fab_tx_cred_p_data), .tx_cred_np_hdr(fab_tx_cred_np_hdr),
    .tx_cred_cpl_hdr(fab_tx_cred_cpl_hdr), .tx_cred_cpl_data(fab_tx_cred_cpl_data),
    .tx_cred_fl_hdr(fab_tx_cred_fl_hdr)
  );

  ntb_event_model ring (
    .clk_core(clk_core), .rst_mgmt_n(rst_mgmt_n),
    .in_valid(evt_in_valid), .in_ready(evt_in_ready), .in_data(evt_in_data),
    .out_valid(evt_out_valid), .out_ready(evt_out_ready), .out_data(evt_out_data)
  );

  // CLOCK GENERATION
  bit core_clock_stopped = 0;            // clk_core parks low while set
  bit scan_clock_stopped = 0;            // scan_clk parks low while set

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !core_clock_stopped)
        clk_core = ~clk_core;
    end
  end

  initial
    forever begin
      #5.0;
      if (scan_clk || !scan_clock_stopped)
        scan_clk = ~scan_clk;
    end

  always @(posedge clk_core) begin
    cycle++;
    if (sb != null)
      sb.tick();
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RESET AND LINK-UP CHECKS
  longint core_assert = 0;
  longint core_release = 0;
  longint host_assert[2] = '{0, 0};
  longint mgmt_assert = 0;
  bit last_fab_link = 0;
  bit last_host_link[2] = '{0, 0};
  longint fab_link_rise = 0;

  always @(negedge clk_core)
    if (checks_on) begin
      logic [1:0] links;
      logic [1:0] host_reset;
      links = {hb_link_up, ha_link_up};
      host_reset = {~hb_rst_n, ~ha_rst_n};
      if (!rst_core_n && cycle >= core_assert + 6 && fab_link_up)
        fail("fab_link_up high during core reset");
      if (!fab_link_up && last_fab_link)
        sb.old_rid_live = 0;
      if (fab_link_up && !last_fab_link) begin
        fab_link_rise = cycle;
        sb.quiet_until = cycle + QUIET_CYCLES - 2;
        if (cycle < core_release + SWEEP_CYCLES)
          fail($sformatf("fab_link_up rose %0d cycles after core reset release", cycle - core_release));
      end
      for (int s = 0; s < 2; s++) begin
        if (links[s] && ((host_reset[s] && cycle >= host_assert[s] + 12) || (!rst_core_n && cycle >= core_assert + 12)))
          fail($sformatf("link-up of host %s high during reset", s == 0 ? "A" : "B"));
        if (links[s] && !last_host_link[s] && cycle < core_release + SWEEP_CYCLES)
          fail($sformatf("link-up of host %s rose before the table sweep ended", s == 0 ? "A" : "B"));
        last_host_link[s] = links[s];
      end
      if (!rst_mgmt_n && cycle >= mgmt_assert + 20 && (evt_out_valid || evt_in_ready))
        fail($sformatf("event ring active during management reset (evt_in_ready %b, evt_out_valid %b)", evt_in_ready,
                       evt_out_valid));
      if (scan_out !== '0)
        fail("scan_out not zero in functional mode");
      last_fab_link = fab_link_up;
    end

  // WAITING

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit models_idle();
    for (int s = 0; s < 2; s++) begin
      HostAgent h = sb.host[s];
      if (h.link_up && (h.txq.size() > 0 && !h.failed || h.sending || h.answers.size() > 0 || h.reads.num() > 0))
        return 0;
    end
    if (sb.fab.link_up && (sb.fab.pending() > 0 || sb.fab.sending))
      return 0;
    return sb.pending_must() == 0;
  endfunction

  task automatic drain(int limit = 30000);
    int i;
    for (i = 0; i < limit; i++) begin
      @(posedge clk_core);
      if (i % 4 == 0 && models_idle())
        break;
    end
    if (i >= limit) begin
      fail($sformatf("traffic did not drain within %0d cycles", limit));
      for (int s = 0; s < 2; s++)
        $display("  host %0d: queue %0d, sending %0d, answers %0d, reads %0d, link %0d", s, sb.host[s].txq.size(),
                 sb.host[s].sending, sb.host[s].answers.size(), sb.host[s].reads.num(), sb.host[s].link_up);
      $display("  crossbar: pending %0d, sending %0d", sb.fab.pending(), sb.fab.sending);
      sb.report_pending();
      sb.forget_pending();
      for (int s = 0; s < 2; s++) begin
        sb.host[s].txq.delete();
        sb.host[s].answers.delete();
        sb.host[s].answer_due.delete();
        sb.host[s].reads.delete();
      end
      for (int c = 0; c < 4; c++)
        sb.fab.queue[c].delete();
      sb.fab.later.delete();
      sb.fab.later_due.delete();
      sb.fab.held_flush.delete();
    end
    sb.compact();
  endtask

  task automatic wait_links(int limit = 3000);
    int i;
    for (i = 0; i < limit; i++) begin
      @(posedge clk_core);
      if (sb.fab.link_up && sb.host[0].link_up && sb.host[1].link_up)
        break;
    end
    if (i >= limit)
      fail($sformatf("links not up within %0d cycles (fabric %0d, A %0d, B %0d)", limit, fab_link_up, ha_link_up,
                     hb_link_up));
  endtask

  // Until offset cycles after the TLP's first beat was captured, or after its port gave up sending.
  task automatic wait_started(Tlp t, int offset, int limit = 4000);
    int i;
    for (i = 0; i < limit && (t.first_cycle == 0 || cycle < t.first_cycle + offset); i++)
      @(posedge clk_core);
    if (i >= limit)
      fail($sformatf("%s never left its queue", t.show()));
  endtask

  task automatic wait_quiet_end();
    while (cycle < sb.quiet_until + 4)
      @(posedge clk_core);
  endtask

  function automatic void traffic_off();
    sb.host[0].gen_on = 0;
    sb.host[1].gen_on = 0;
    sb.fab.gen_on = 0;
  endfunction

  // CONFIGURATION MESSAGES

  function automatic void vdm(logic [7:0] op, logic [15:0] cfg_addr, logic [63:0] value, bit with_value,
                              int engine = -1);
    Tlp t = make_tlp(mk_vdm(op, (engine < 0) ? sb.cfg.engine_id() : 8'(engine), cfg_addr, with_value ? 2 : 0,
                       CONFIG_RID, 10'(sb.fab.next_cfg_tag)));
    sb.fab.next_cfg_tag = (sb.fab.next_cfg_tag + 1) % 1024;
    if (with_value) begin
      t.set_dw(0, value[31:0]);
      t.set_dw(1, value[63:32]);
    end
    sb.fab.push(t);
  endfunction

  function automatic void reg_write(logic [15:0] addr, logic [63:0] value);
    vdm(OP_REG_WRITE, addr, value, 1);
    sb.cfg.write_register(addr, value);
  endfunction

  function automatic logic [15:0] table_address(int table_id, int side, int direction, int image, int index);
    return {2'(table_id), 1'(side), 1'(direction), 1'(image), 2'b00, 9'(index)};
  endfunction

  function automatic void table_write(int table_id, int side, int direction, int image, int index,
                                      logic [63:0] value);
    logic [15:0] addr = table_address(table_id, side, direction, image, index);
    vdm(OP_TABLE_WRITE, addr, value, 1);
    sb.cfg.write_table(addr, value);
  endfunction

  task automatic reg_read(logic [15:0] addr, output logic [63:0] value);
    int tag = sb.fab.next_cfg_tag;
    int i;
    sb.read_tag_open[tag] = addr;
    vdm(OP_REG_READ, addr, '0, 0);
    for (i = 0; i < 40000 && !sb.read_data.exists(tag); i++)
      @(posedge clk_core);
    if (!sb.read_data.exists(tag)) begin
      fail($sformatf("register %h read got no READ_DATA", addr));
      value = '1;
      sb.read_tag_open.delete(tag);
      return;
    end
    value = sb.read_data[tag];
    sb.read_data.delete(tag);
  endtask

  task automatic check_register(logic [15:0] addr, logic [63:0] expected, logic [63:0] mask = '1);
    logic [63:0] value;
    reg_read(addr, value);
    if (((value ^ expected) & mask) != '0)
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected & mask));
  endtask

  // Every configuration message before it has taken effect once this returns.
  task automatic barrier();
    check_register(R_CONTROL, sb.cfg.control, 64'hF);
  endtask

  // TABLE CONTENTS

  function automatic logic [63:0] egress_window_base(int side, int window);
    logic [63:0] base[2][4] = '{'{64'h10, 64'h20, 64'h14, 64'h10}, '{64'h30, 64'h38, 64'h34, 64'h30}};
    return base[side][window] << 32;
  endfunction

  function automatic int egress_window_size(int window);
    int size[4] = '{30, 20, 34, 34};
    return size[window];
  endfunction

  function automatic int egress_dest(int side, int image, int segment);
    return (side * 4 + segment + image * 8) & 15;
  endfunction

  function automatic logic [63:0] egress_entry(int side, int image, int window, int segment, int variant = 0);
    int dest = egress_dest(side, image, segment);
    int shift = egress_window_size(window) - 6;
    logic [63:0] base = (64'(dest) << 44) | (64'(side) << 42) | (64'(window) << 38) | (64'(segment + 1 + variant) << shift);
    return base | (64'(dest) << 1) | 64'd1;
  endfunction

  // Unique in all four tables, and every bit from 15:12 and 7:0 takes both values within each table.
  function automatic logic [15:0] fabric_rid(int side, int image, int index);
    logic [1:0] table_id = 2'(side + 2 * image);
    return {4'(index) ^ 4'(5 * table_id), table_id, 2'b01, ~4'(index), 4'(index)};
  endfunction

  function automatic logic [63:0] ingress_entry(int side, int image, int segment, int variant = 0);
    return 64'h8000_0000 + 64'(side) * 64'h4000_0000 + 64'(image) * 64'h1000_0000 + (64'(segment + 1 + variant) << 18)
           + 64'd1;
  endfunction

  function automatic logic [63:0] doorbell_entry(int target, int index, int variant = 0);
    return (64'd1 << 27) | 64'(27'h100 + target * 27'h40 + index * 4 + variant * 27'h400);
  endfunction

  task automatic program_all(bit full = 1);
    int images = full ? 2 : 1;
    reg_write(R_ENG_RID, {24'b0, ENGINE_ID, REPLAY_RID, ENGINE_RID});
    reg_write(R_HOST_RID, {32'b0, HOST_RID_B, HOST_RID_A});
    reg_write(R_DB_BASE_A, DB_BASE_A);
    reg_write(R_DB_BASE_B, DB_BASE_B);
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 4; w++)
        reg_write(R_EGRESS_WINDOW + 16'(8 * s + w), egress_window_base(s, w) | 64'h40 | 64'(egress_window_size(w)));
      reg_write(R_INGRESS_WINDOW + 16'(8 * s), ((s == 0) ? 64'h40 : 64'h50) << 32 | 64'h40 | 64'd24);
      reg_write(R_INGRESS_WINDOW + 16'(8 * s + 1), ((s == 0) ? 64'h41 : 64'h51) << 32 | 64'hC0 | 64'd18);
      for (int i = 0; i < images; i++) begin
        for (int r = 0; r < 16; r++)
          table_write(1, s, 0, i, r, {47'b0, 1'b1, fabric_rid(s, i, r)});
        for (int w = 0; w < 4; w++)
          for (int g = 0; g < 4; g++)
            table_write(0, s, 0, i, w * 64 + g + ((w == 3) ? 16 : 0), egress_entry(s, i, w, g));
        for (int g = 0; g < 4; g++)
          table_write(0, s, 1, i, g, ingress_entry(s, i, g));
      end
      for (int n = 0; n < 8; n++)
        table_write(2, s, 0, 0, n, doorbell_entry(s, n));
    end
    barrier();
  endtask

  // RESETS

  function automatic void mark_pass_through_may();
    foreach (sb.pass_may[i]) sb.pass_may[i] = 1;
  endfunction

  task automatic assert_resets(bit core, bit a, bit b, bit mgmt);
    if (trace)
      $display("cycle %0d: reset core %0d A %0d B %0d management %0d", cycle, core, a, b, mgmt);
    if (core) begin
      rst_core_n = 0;
      core_assert = cycle;
      sb.core_disturbed = 1;
      sb.core_reset();
    end
    if (a) begin
      ha_rst_n = 0;
      host_assert[0] = cycle;
    end
    if (b) begin
      hb_rst_n = 0;
      host_assert[1] = cycle;
    end
    for (int s = 0; s < 2; s++)
      if (s == 0 ? a : b) begin
        if (!core && !sb.fo_active && sb.active == s && sb.cfg.control[2 - s] && !sb.host[s].out_of_service)
          begin_failover(s);
        sb.disturbed[s] = 1;
        sb.side_down(s);
      end
    if (mgmt) begin
      rst_mgmt_n = 0;
      mgmt_assert = cycle;
      mark_pass_through_may();
    end
  endtask

  // Host resets are released a cycle ahead of a core reset released with them, as at power-up.
  task automatic release_resets(bit core, bit a, bit b, bit mgmt);
    if (trace)
      $display("cycle %0d: release core %0d A %0d B %0d management %0d", cycle, core, a, b, mgmt);
    if (a)
      ha_rst_n = 1;
    if (b)
      hb_rst_n = 1;
    if (mgmt)
      rst_mgmt_n = 1;
    if (core && (a || b))
      #(period_ns * 1ns);
    if (core) begin
      rst_core_n = 1;
      core_release = cycle;
      sb.core_disturbed = 0;
      for (int s = 0; s < 2; s++) begin
        sb.host[s].out_of_service = 0;
        sb.host[s].failed = 0;
        sb.disturbed[s] = 0;
      end
    end
  endtask

  // A host side is judged strictly again once its link is back and it is in service.
  task automatic settle_hosts();
    for (int s = 0; s < 2; s++)
      if (sb.disturbed[s] && !sb.host[s].out_of_service && !sb.fo_active) begin
        int i;
        for (i = 0; i < 3000 && !sb.host[s].link_up; i++)
          @(posedge clk_core);
        sb.disturbed[s] = 0;
      end
  endtask

  // Reset pulse of the given length in core cycles, starting delay_ps into the current cycle.
  task automatic reset_pulse(bit core, bit a, bit b, bit mgmt, int length = 64, int delay_ps = 0);
    if (delay_ps > 0)
      #(delay_ps * 1ps);
    assert_resets(core, a, b, mgmt);
    #(period_ns * length * 1ns);
    release_resets(core, a, b, mgmt);
  endtask

  task automatic power_up(bit with_tables = 1);
    rst_core_n = 0;
    ha_rst_n = 0;
    hb_rst_n = 0;
    rst_mgmt_n = 0;
    core_assert = cycle;
    host_assert = '{cycle, cycle};
    mgmt_assert = cycle;
    repeat (8) @(negedge clk_core);
    clk_align = 1;
    host_phase = int'((cycle + 2) % 2);
    mgmt_phase = int'((cycle + 2) % 4);
    @(negedge clk_core);
    clk_align = 0;
    repeat (70) @(negedge clk_core);
    checks_on = 1;
    sb.core_reset();
    // The core comes out last, so that it never sees an active host still in reset.
    #(period_ns * 0.3 * 1ns);
    rst_mgmt_n = 1;
    #(period_ns * 1.1 * 1ns);
    hb_rst_n = 1;
    #(period_ns * 2.2 * 1ns);
    ha_rst_n = 1;
    #(period_ns * 0.6 * 1ns);
    rst_core_n = 1;
    core_release = cycle;
    wait_links();
    if (with_tables)
      program_all();
    check_credits();
  endtask

  // FAILOVER AND SERVICE

  function automatic void begin_failover(int f);
    HostAgent h = sb.host[f];
    h.failed = 1;
    foreach (h.txq[i])
      if (h_type(h.txq[i].hdr) == TYPE_MRD)
        h.reads.delete(h_tag(h.txq[i].hdr));
    h.txq.delete();
    h.answers.delete();
    h.answer_due.delete();
    sb.failover_begin(f);
  endfunction

  task automatic wait_failover_done(int f, int previous, int limit = 40000);
    int i;
    for (i = 0; i < limit && sb.done_count[f] == previous; i++)
      @(posedge clk_core);
    if (sb.done_count[f] == previous) begin
      fail($sformatf("no FAILOVER_DONE for host %0d within %0d cycles", f, limit));
      sb.fo_active = 0;
      sb.expect_done = 0;
    end
    wait_cycles(400);
    sb.check_reads_reported();
    sb.end_change(1 - f, 0);
    sb.end_change(1 - f, 1);
    sb.end_change(f, 1);
    sb.end_change(f, 0);
    sb.disturbed[f] = 0;
  endtask

  // how: 0 configuration message, 1 event ring, 2 both at once
  task automatic failover(int f, int how = 0);
    int previous = sb.done_count[f];
    begin_failover(f);
    if (how != 1)
      vdm(OP_FAILOVER, 16'(f), '0, 0);
    if (how != 0)
      sb.evt.inq.push_back({EVT_FAILOVER, sb.cfg.engine_id(), 47'b0, 1'(f)});
    wait_failover_done(f, previous);
  endtask

  task automatic restore(int h, bit by_event = 0);
    int i;
    logic [63:0] value;
    sb.disturbed[h] = 1;
    if (by_event)
      sb.evt.inq.push_back({EVT_RESTORE, sb.cfg.engine_id(), 47'b0, 1'(h)});
    else
      vdm(OP_RESTORE, 16'(h), '0, 0);
    sb.cfg.control[1 + h] = 1;
    for (i = 0; i < 50; i++) begin
      reg_read(R_CONTROL, value);
      if (value[1 + h])
        break;
    end
    if (value[3:0] != sb.cfg.control[3:0])
      fail($sformatf("CONTROL reads %h after RESTORE of host %0d, expected %h", value, h, sb.cfg.control[3:0]));
    sb.host[h].out_of_service = 0;
    sb.host[h].failed = 0;
    wait_cycles(40);
    sb.disturbed[h] = 0;
  endtask

  // RESTORE by the event ring alone, with no configuration message that could stand in for it.
  task automatic ring_restore(int h);
    sb.disturbed[h] = 1;
    sb.evt.inq.push_back({EVT_RESTORE, sb.cfg.engine_id(), 47'b0, 1'(h)});
    sb.cfg.control[1 + h] = 1;
    wait_cycles(400);
    sb.host[h].out_of_service = 0;
    sb.host[h].failed = 0;
    wait_cycles(40);
    sb.disturbed[h] = 0;
  endtask

  // Make host A the active host again with both hosts in service.
  task automatic back_to_a();
    if (sb.host[0].out_of_service)
      restore(0);
    if (sb.active == 1) begin
      failover(1);
      restore(1);
    end
  endtask

  // TRAFFIC

  function automatic void traffic_on(int host_mask = 3, int fabric = 1, int write_pct = 70, int read_pct = 20);
    for (int s = 0; s < 2; s++)
      if (host_mask[s]) begin
        sb.host[s].gen_on = 1;
        sb.host[s].gen_write_pct = write_pct;
        sb.host[s].gen_read_pct = read_pct;
      end
    sb.fab.gen_on = fabric;
  endfunction

  function automatic real gbps(longint beats, longint cycles);
    return real'(beats) * 256.0 / (real'(cycles) * period_ns);
  endfunction

  // IDLE FABRIC CYCLES
  longint tx_idle = 0;
  longint rx_idle = 0;

  always @(posedge clk_core)
    if (fab_link_up) begin
      tx_idle += !fab_tx_valid;
      rx_idle += !fab_rx_valid;
    end

  task automatic measure(int window, output real egress, output real ingress);
    longint tx0 = sb.fab.tx_beats;
    longint rx0 = sb.fab.rx_beats;
    longint c0 = cycle;
    longint idle0[2] = '{tx_idle, rx_idle};
    longint host0[2][6];
    longint fab0[8];
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++) begin
        host0[s][c] = sb.host[s].wait_hdr[c];
        host0[s][3 + c] = sb.host[s].wait_data[c];
      end
    for (int c = 0; c < 4; c++) begin
      fab0[c] = sb.fab.wait_hdr[c];
      fab0[4 + c] = sb.fab.wait_data[c];
    end
    wait_cycles(window);
    egress = gbps(sb.fab.tx_beats - tx0, cycle - c0);
    ingress = gbps(sb.fab.rx_beats - rx0, cycle - c0);
    $display("in %0d cycles: fabric idle %0d out, %0d in", cycle - c0, tx_idle - idle0[0], rx_idle - idle0[1]);
    for (int s = 0; s < 2; s++)
      $display("  host %s waits for credits (host cycles): header p %0d np %0d cpl %0d, data p %0d cpl %0d",
               s == 0 ? "A" : "B", sb.host[s].wait_hdr[0] - host0[s][0], sb.host[s].wait_hdr[1] - host0[s][1],
               sb.host[s].wait_hdr[2] - host0[s][2], sb.host[s].wait_data[0] - host0[s][3],
               sb.host[s].wait_data[2] - host0[s][5]);
    $display("  crossbar waits for credits: header p %0d np %0d cpl %0d fl %0d, data p %0d cpl %0d",
             sb.fab.wait_hdr[0] - fab0[0], sb.fab.wait_hdr[1] - fab0[1], sb.fab.wait_hdr[2] - fab0[2],
             sb.fab.wait_hdr[3] - fab0[3], sb.fab.wait_data[0] - fab0[4], sb.fab.wait_data[2] - fab0[6]);
  endtask

  // Credits are all back with their owners once traffic has drained.
  task automatic check_credits();
    wait_cycles(60);
    for (int s = 0; s < 2; s++) begin
      HostAgent h = sb.host[s];
      if (!h.link_up || h.out_of_service || h.discarded_since_link)
        continue;
      for (int c = 0; c < 3; c++)
        if (h.cred_hdr[c] != HOST_RX_HDR[c] || h.cred_data[c] != HOST_RX_DATA[c])
          fail($sformatf("host %0d holds %0d/%0d credits of class %0d after drain, engine grants %0d/%0d", s,
                         h.cred_hdr[c], h.cred_data[c], c, HOST_RX_HDR[c], HOST_RX_DATA[c]));
    end
    if (sb.fab.link_up)
      for (int c = 0; c < 4; c++)
        if (sb.fab.cred_hdr[c] != FAB_RX_HDR[c] || sb.fab.cred_data[c] != FAB_RX_DATA[c])
          fail($sformatf("crossbar holds %0d/%0d credits of class %0d after drain, engine grants %0d/%0d",
                         sb.fab.cred_hdr[c], sb.fab.cred_data[c], c, FAB_RX_HDR[c], FAB_RX_DATA[c]));
  endtask

  task automatic finish_test();
    traffic_off();
    drain();
    check_credits();
    sb.report_pending();
  endtask

  // LATENCY PROBE
  // mode 0 header in segment 0, 1 header in segment 1, 2 header in segment 1 behind a tail beat in segment 0
  task automatic measure_latency(int mode, output longint latency);
    HostAgent a = sb.host[0];
    Tlp probe;
    int i;
    drain();
    wait_cycles(30);
    sb.probe_latency = -1;
    probe = a.make_write(a.window_address(0, 0, 64), 8);
    if (mode == 2) begin
      a.force_segment = 1;
      sb.send(0, a.make_write(a.window_address(0, 1, 128), 8));
    end else
      a.force_segment = mode;
    sb.probe = probe;
    sb.send(0, probe);
    for (i = 0; i < 400 && sb.probe_latency < 0; i++)
      @(posedge clk_core);
    latency = sb.probe_latency;
    if (latency < 0) begin
      fail($sformatf("latency probe %0d never reached the fabric", mode));
      latency = 999;
    end
    sb.probe = null;
  endtask

  task automatic saturate(int read_pct = 10);
    for (int s = 0; s < 2; s++) begin
      sb.host[s].gen_min_len = 32;
      sb.host[s].gen_max_len = 64;
      sb.host[s].empty_pct = 0;
    end
    sb.fab.gen_write_pct = 70;
    sb.fab.gen_read_pct = 15;
    sb.fab.gen_flush_pct = 3;
    sb.fab.gen_doorbell_pct = 2;
    sb.fab.gen_queue = 8;
    traffic_on(3, 1, 100 - read_pct, read_pct);
  endtask

  function automatic void default_traffic();
    for (int s = 0; s < 2; s++) begin
      sb.host[s].gen_min_len = 1;
      sb.host[s].gen_max_len = 64;
      sb.host[s].gen_read_len = 16;
      sb.host[s].gen_bad_pct = 0;
      sb.host[s].empty_pct = 20;
      sb.host[s].max_reads = 64;
      sb.host[s].answer_reads = 1;
    end
    sb.fab.gen_write_pct = 60;
    sb.fab.gen_read_pct = 20;
    sb.fab.gen_flush_pct = 5;
    sb.fab.gen_doorbell_pct = 5;
    sb.fab.gen_queue = 4;
    sb.fab.read_latency = 40;
  endfunction

  // WORKLOAD: throughput, latency and the read-heavy cases
  task automatic test_workload();
    real egress, ingress;
    longint latency[3];
    longint worst = 0;
    int key;
    Tlp probe;
    int i;
    power_up();
    default_traffic();

    for (int mode = 0; mode < 3; mode++) begin
      measure_latency(mode, latency[mode]);
      if (latency[mode] > worst)
        worst = latency[mode];
    end
    $display("egress latency: header in segment 0 %0d, in segment 1 %0d, behind a tail %0d cycles", latency[0],
             latency[1], latency[2]);
    $display("FIGURE egress_latency_cycles %0d", worst);

    wait_quiet_end();
    saturate();
    wait_cycles(1000);
    $display("FIGURE saturate_from_ns %0.1f", $realtime);
    measure(2500, egress, ingress);
    $display("FIGURE saturate_to_ns %0.1f", $realtime);
    $display("FIGURE egress_gbps %0.1f", egress);
    $display("FIGURE ingress_gbps %0.1f", ingress);
    traffic_off();
    drain();

    // The power activity comes from the saturating phase alone; the read phases below judge throughput only.
    if ($test$plusargs("activity_only")) begin
      finish_test();
      return;
    end

    // back-to-back one-DW reads from A with completions at full rate, writes from B
    sb.fab.read_latency = 150;
    sb.host[0].gen_read_len = 1;
    sb.host[0].max_reads = 600;
    sb.host[0].gen_write_pct = 0;
    sb.host[0].gen_read_pct = 100;
    sb.host[0].gen_bad_pct = 0;
    sb.host[0].gen_on = 1;
    sb.host[1].gen_write_pct = 100;
    sb.host[1].gen_read_pct = 0;
    sb.host[1].gen_on = 1;
    wait_cycles(800);
    measure(2000, egress, ingress);
    $display("one-DW reads: egress %0.1f Gb/s, ingress %0.1f Gb/s", egress, ingress);
    if (egress < 358.0 || ingress < 358.0)
      fail($sformatf("one-DW read workload below 358 Gb/s (egress %0.1f, ingress %0.1f)", egress, ingress));
    traffic_off();
    drain();

    // 512 reads outstanding while host A still answers a fabric read
    sb.fab.read_latency = 2500;
    sb.host[0].gen_on = 1;
    for (i = 0; i < 2000 && sb.host[0].reads.num() < 520; i++)
      @(posedge clk_core);
    $display("reads outstanding: host A %0d, on the fabric %0d", sb.host[0].reads.num(), sb.engine_reads.num());
    if (sb.host[0].reads.num() < 508)
      fail($sformatf("only %0d reads outstanding at host A", sb.host[0].reads.num()));
    probe = sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, 2, 256), 4);
    key = {h_rid(probe.hdr), h_tag(probe.hdr)};
    sb.fab.push(probe);
    for (i = 0; i < 600; i++) begin
      @(posedge clk_core);
      if (sb.requests.exists(key) && sb.requests[key].closed)
        break;
    end
    if (i >= 600)
      fail("fabric read to host A not answered while host A had its reads outstanding");
    else
      $display("fabric read answered by host A in %0d cycles with its reads outstanding", i);
    traffic_off();
    drain(20000);
    sb.fab.read_latency = 40;
    finish_test();
  endtask

  // Strict traffic in both directions through both hosts, after a disturbance.
  task automatic probe_traffic();
    for (int s = 0; s < 2; s++) begin
      HostAgent h = sb.host[s];
      if (h.out_of_service)
        continue;
      sb.send(s, h.make_write(h.window_address(0, 1, 256), 24));
      sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(s, 0, 3, 512), 40));
    end
    drain();
  endtask

  // CORE RESET
  task automatic test_reset_core();
    real egress, ingress;
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    power_up();
    default_traffic();
    traffic_on();
    wait_cycles(700);

    // alone in mid-traffic, with accesses queued in the first cycle after release
    assert_resets(1, 0, 0, 0);
    traffic_off();
    wait_cycles(64);
    release_resets(1, 0, 0, 0);
    sb.send(0, a.make_read(a.window_address(0, 0, 256), 4));
    sb.send(1, b.make_write(b.window_address(0, 0, 256), 4));
    check_register(R_CONTROL, 64'h6);
    check_register(R_IMAGE_SELECT, 64'h20);
    check_register(R_LOG_STATUS, 64'h0);
    drain();
    program_all();
    probe_traffic();

    // minimum length at each beat of a fabric TLP
    for (int k = 0; k < 10; k++) begin
      Tlp w = sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, 1, 512), 64);
      sb.fab.push(w);
      wait_started(w, k - 1);
      reset_pulse(1, 0, 0, 0, 64, 200);
      wait_links();
      program_all(0);
      probe_traffic();
    end

    // minimum length at each core cycle of a host TLP
    for (int k = -1; k < 10; k++) begin
      Tlp w = b.make_write(b.window_address(0, 0, 512), 64);
      sb.send(1, w);
      wait_started(w, k - 1);
      reset_pulse(1, 0, 0, 0, 64, 300);
      wait_links();
      program_all(0);
      probe_traffic();
    end

    // twenty back-to-back resets, then full throughput
    for (int k = 0; k < 20; k++) begin
      reset_pulse(1, 0, 0, 0, 64, 100);
      wait_cycles(2 + k);
    end
    wait_links();
    program_all();
    wait_quiet_end();
    saturate();
    wait_cycles(800);
    measure(2000, egress, ingress);
    $display("after 20 core resets: egress %0.1f Gb/s, ingress %0.1f Gb/s", egress, ingress);
    if (egress < 358.0 || ingress < 358.0)
      fail($sformatf("throughput after 20 core resets below 358 Gb/s (egress %0.1f, ingress %0.1f)", egress, ingress));
    traffic_off();
    drain();
    default_traffic();

    // a late completion for a tag open before the reset is discarded during the quiet time
    sb.fab.read_latency = 300;
    a.next_tag = 0;
    for (int k = 0; k < 4; k++)
      sb.send(0, a.make_read(a.window_address(0, k, 64 * k), 2));
    for (int i = 0; i < 3000 && sb.engine_reads.num() < 4; i++)
      @(posedge clk_core);
    reset_pulse(1, 0, 0, 0, 64, 0);
    wait_links();
    for (int i = 0; i < 3000 && (sb.fab.later.size() > 0 || sb.fab.queue[CL_CPL].size() > 0); i++)
      @(posedge clk_core);
    wait_cycles(50);
    if (cycle >= sb.quiet_until)
      fail("bench: late completions were not sent inside the quiet time");
    sb.fab.read_latency = 40;
    program_all();
    a.next_tag = 0;
    for (int k = 0; k < 4; k++)
      sb.send(0, a.make_read(a.window_address(0, k, 64 * k + 4), 2));
    drain(8000);
    finish_test();
  endtask

  // TEST MODE CLOCKS
  // The resets stay asserted at the pins while test_mode holds them released, so each tree shows at the
  // ports whether scan_clk drives it: the table sweep and fab_link_up need clk_core, the host links also
  // clk_host, and a message that passes the ring node needs clk_mgmt.
  function automatic void idle_partners();
    host_a.rx_valid = '0;
    host_a.rx_sop = '0;
    host_a.rx_eop = '0;
    host_a.rx_nullify = '0;
    host_a.rx_data = '0;
    host_a.tx_cred_p_hdr = '0;
    host_a.tx_cred_p_data = '0;
    host_a.tx_cred_np_hdr = '0;
    host_a.tx_cred_cpl_hdr = '0;
    host_a.tx_cred_cpl_data = '0;
    host_b.rx_valid = '0;
    host_b.rx_sop = '0;
    host_b.rx_eop = '0;
    host_b.rx_nullify = '0;
    host_b.rx_data = '0;
    host_b.tx_cred_p_hdr = '0;
    host_b.tx_cred_p_data = '0;
    host_b.tx_cred_np_hdr = '0;
    host_b.tx_cred_cpl_hdr = '0;
    host_b.tx_cred_cpl_data = '0;
    crossbar.rx_valid = 0;
    crossbar.rx_sop = 0;
    crossbar.rx_eop = 0;
    crossbar.rx_nullify = 0;
    crossbar.rx_data = '0;
    crossbar.tx_cred_p_hdr = 0;
    crossbar.tx_cred_p_data = 0;
    crossbar.tx_cred_np_hdr = 0;
    crossbar.tx_cred_cpl_hdr = 0;
    crossbar.tx_cred_cpl_data = 0;
    crossbar.tx_cred_fl_hdr = 0;
    ring.in_valid = 0;
    ring.in_data = '0;
    ring.out_ready = 0;
  endfunction

  // Both divided clocks are low after the clk_core edge in the fourth core cycle of a clk_mgmt period, so
  // no tree sees an edge when test_mode changes. scan_clk stops at a falling edge, and the 2 ns after it
  // keep every later input change of the test off the scan_clk edges.
  task automatic stop_clocks();
    do
      @(negedge clk_core);
    while ((cycle - mgmt_phase) % 4 != 3);
    core_clock_stopped = 1;
    @(negedge scan_clk);
    scan_clock_stopped = 1;
    #2ns;
  endtask

  task automatic test_scan_clocks();
    logic [63:0] messages[$];
    logic [63:0] passed[$];
    int next = 0;
    int edges = 0;
    int last_rise = 0;
    int fab_rise = 0;
    int host_rise[2] = '{0, 0};
    int host_hdr[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
    int host_data[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
    int fab_hdr[4] = '{0, 0, 0, 0};
    int fab_data[4] = '{0, 0, 0, 0};
    power_up(0);

    // every reset asserted in functional mode, the partner models idle
    checks_on = 0;
    idle_partners();
    rst_core_n = 0;
    ha_rst_n = 0;
    hb_rst_n = 0;
    rst_mgmt_n = 0;
    wait_cycles(80);
    if (fab_link_up || ha_link_up || hb_link_up || evt_in_ready || evt_out_valid)
      fail("outputs not in reset after 80 core cycles of every reset");

    // test mode entered with the clocks parked, two messages for other engines offered on the ring
    // The engine's own assertions expect two clk_core edges to each clk_host edge, so they are off while
    // scan_clk drives every tree.
    stop_clocks();
    $assertoff(0, dut);
    test_mode = 1;
    scan_en = 0;
    #10ns;
    for (int i = 0; i < 2; i++)
      messages.push_back(foreign_message());
    ring.in_valid = 1;
    ring.in_data = messages[0];
    ring.out_ready = 1;
    scan_clock_stopped = 0;

    // capture cycles on scan_clk: transfers are judged before each rising edge, outputs after it
    while (edges < 1000 && !(fab_rise > 0 && host_rise[0] > 0 && host_rise[1] > 0 && passed.size() == 2
                              && edges >= last_rise + 40)) begin
      logic [1:0] links;
      bit taken = ring.in_valid && evt_in_ready;
      if (evt_out_valid && ring.out_ready)
        passed.push_back(evt_out_data);
      @(posedge scan_clk);
      edges++;
      #1ns;
      if (taken) begin
        next++;
        ring.in_valid = next < messages.size();
        ring.in_data = ring.in_valid ? messages[next] : '0;
      end
      @(negedge scan_clk);
      links = {hb_link_up, ha_link_up};
      if (fab_link_up && fab_rise == 0) begin
        fab_rise = edges;
        last_rise = edges;
      end
      for (int s = 0; s < 2; s++)
        if (links[s] && host_rise[s] == 0) begin
          host_rise[s] = edges;
          last_rise = edges;
        end
      host_hdr[0][CL_P] += ha_rx_cred_p_hdr;
      host_data[0][CL_P] += ha_rx_cred_p_data;
      host_hdr[0][CL_NP] += ha_rx_cred_np_hdr;
      host_hdr[0][CL_CPL] += ha_rx_cred_cpl_hdr;
      host_data[0][CL_CPL] += ha_rx_cred_cpl_data;
      host_hdr[1][CL_P] += hb_rx_cred_p_hdr;
      host_data[1][CL_P] += hb_rx_cred_p_data;
      host_hdr[1][CL_NP] += hb_rx_cred_np_hdr;
      host_hdr[1][CL_CPL] += hb_rx_cred_cpl_hdr;
      host_data[1][CL_CPL] += hb_rx_cred_cpl_data;
      fab_hdr[CL_P] += fab_rx_cred_p_hdr;
      fab_data[CL_P] += fab_rx_cred_p_data;
      fab_hdr[CL_NP] += fab_rx_cred_np_hdr;
      fab_hdr[CL_CPL] += fab_rx_cred_cpl_hdr;
      fab_data[CL_CPL] += fab_rx_cred_cpl_data;
      fab_hdr[CL_FL] += fab_rx_cred_fl_hdr;
    end
    note($sformatf("test mode: fab_link_up after %0d scan_clk edges, host links after %0d and %0d, %0d of 2 messages",
                   fab_rise, host_rise[0], host_rise[1], passed.size()));

    if (fab_rise == 0)
      fail($sformatf("test mode: fab_link_up still low after %0d scan_clk edges", edges));
    else if (fab_rise < SWEEP_CYCLES)
      fail($sformatf("test mode: fab_link_up rose after %0d scan_clk edges, before the table sweep ended",
                     fab_rise));
    for (int s = 0; s < 2; s++)
      if (host_rise[s] == 0)
        fail($sformatf("test mode: link-up of host %s still low after %0d scan_clk edges", s == 0 ? "A" : "B",
                       edges));
      else if (host_rise[s] < fab_rise)
        fail($sformatf("test mode: link-up of host %s rose before fab_link_up", s == 0 ? "A" : "B"));
    if (passed.size() != 2)
      fail($sformatf("test mode: %0d of 2 messages for other engines left on evt_out in %0d scan_clk edges",
                     passed.size(), edges));
    foreach (passed[i])
      if (passed[i] !== messages[i])
        fail($sformatf("test mode: evt_out carried %h, expected %h", passed[i], messages[i]));
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++)
        if (host_hdr[s][c] != HOST_RX_HDR[c] || host_data[s][c] != HOST_RX_DATA[c])
          fail($sformatf("test mode: host %s got %0d/%0d credits of class %0d, engine grants %0d/%0d",
                         s == 0 ? "A" : "B", host_hdr[s][c], host_data[s][c], c, HOST_RX_HDR[c],
                         HOST_RX_DATA[c]));
    for (int c = 0; c < 4; c++)
      if (fab_hdr[c] != FAB_RX_HDR[c] || fab_data[c] != FAB_RX_DATA[c])
        fail($sformatf("test mode: crossbar got %0d/%0d credits of class %0d, engine grants %0d/%0d", fab_hdr[c],
                       fab_data[c], c, FAB_RX_HDR[c], FAB_RX_DATA[c]));

    // back to functional mode with the resets still asserted, then a full power-up
    scan_clock_stopped = 1;
    #2ns;
    idle_partners();
    test_mode = 0;
    #10ns;
    scan_clock_stopped = 0;
    core_clock_stopped = 0;
    wait_cycles(16);
    $asserton(0, dut);
    power_up();
    probe_traffic();
    finish_test();
  endtask

  // HOST RESETS
  task automatic test_reset_host();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    longint base;
    int previous;
    int held;
    power_up();
    default_traffic();
    sb.fab.read_latency = 100;
    traffic_on();
    wait_cycles(600);

    // standby host B alone in mid-traffic, a write queued in the first cycle after release
    assert_resets(0, 0, 1, 0);
    wait_cycles(64);
    release_resets(0, 0, 1, 0);
    b.txq.push_front(b.make_write(b.window_address(0, 2, 0), 16));
    settle_hosts();
    wait_cycles(600);

    // active host A alone in mid-traffic: a failover to B follows
    previous = sb.done_count[0];
    assert_resets(0, 1, 0, 0);
    wait_cycles(64);
    release_resets(0, 1, 0, 0);
    wait_failover_done(0, previous);
    wait_cycles(400);
    restore(0);
    wait_cycles(400);
    traffic_off();
    drain();
    back_to_a();

    // B resets with 16 egress and 16 ingress reads open, completions arriving after release
    sb.fab.read_latency = 500;
    b.answer_reads = 0;
    b.next_tag = 0;
    held = b.ingress_reads.num();
    for (int k = 0; k < 16; k++) begin
      sb.send(1, b.make_read(b.window_address(0, k % 4, 128 * k), 4));
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(1, 0, k % 4, 256 * k), 2));
    end
    a.gen_write_pct = 50;
    a.gen_read_pct = 50;
    a.gen_on = 1;
    for (int i = 0; i < 3000 && b.ingress_reads.num() < held + 16; i++)
      @(posedge clk_core);
    if (b.ingress_reads.num() < held + 16)
      fail($sformatf("only %0d ingress reads reached host B", b.ingress_reads.num() - held));
    sb.transit_max[0] = 0;
    wait_cycles(300);
    base = sb.transit_max[0];
    sb.transit_max[0] = 0;
    assert_resets(0, 0, 1, 0);
    wait_cycles(64);
    release_resets(0, 0, 1, 0);
    settle_hosts();
    b.answer_reads = 1;
    b.next_tag = 0;
    for (int k = 0; k < 16; k++)
      sb.send(1, b.make_read(b.window_address(0, k % 4, 128 * k + 64), 4));
    wait_cycles(900);
    $display("host A completion transit: %0d cycles before, %0d around the reset of B", base, sb.transit_max[0]);
    if (sb.transit_max[0] > base + 16)
      fail("host A completions slowed by the reset of host B");
    traffic_off();
    drain();
    sb.fab.read_latency = 40;

    // reset of the active host just before each core edge of a 256 B write that it is sending
    for (int k = 0; k < 12; k++) begin
      int h = sb.active;
      HostAgent host = sb.host[h];
      Tlp w = host.make_write(host.window_address(0, 1, 1024), 64);
      previous = sb.done_count[h];
      sb.send(h, host.make_write(host.window_address(0, 2, 512), 8));
      sb.send(h, w);
      wait_started(w, k - 1);
      #(period_ns * 1ns - 40ps);
      assert_resets(0, h == 0, h == 1, 0);
      wait_cycles(64);
      release_resets(0, h == 0, h == 1, 0);
      wait_failover_done(h, previous);
      restore(h);
      probe_traffic();
    end
    back_to_a();
    finish_test();
  endtask

  // MANAGEMENT RESET AND HEARTBEAT TIMERS
  function automatic void pass_through(logic [63:0] msg, bit front = 0);
    if (front)
      sb.evt.inq.push_front(msg);
    else
      sb.evt.inq.push_back(msg);
    sb.pass_through.push_back(msg);
    sb.pass_may.push_back(0);
  endfunction

  function automatic logic [63:0] foreign_message();
    // Engine numbers from 0x10 up, so that none is this engine's, also while a core reset has cleared it.
    logic [7:0] engine = 8'($urandom_range(255, 16));
    if (engine == ENGINE_ID)
      engine = 8'h10;
    return {8'($urandom_range(3, 1)), engine, 16'($urandom()), 32'($urandom())};
  endfunction

  task automatic test_reset_mgmt();
    int limit = 120;
    longint last_beat;
    int previous;
    power_up();
    default_traffic();
    traffic_on();
    reg_write(R_HEARTBEAT_LIMIT, 64'(limit));
    reg_write(R_CONTROL, 64'h8);
    barrier();
    sb.evt.heartbeat_period = 30;
    sb.evt.heartbeat_host = '{1, 0};
    sb.evt.ready_pct = 70;
    for (int i = 0; i < 20; i++)
      pass_through(foreign_message());
    wait_cycles(300);

    // alone in mid-traffic, a message queued in the first cycle after release
    assert_resets(0, 0, 0, 1);
    sb.evt.inq.delete();
    wait_cycles(64);
    release_resets(0, 0, 0, 1);
    pass_through(foreign_message(), 1);
    wait_cycles(600);
    foreach (sb.pass_may[i])
      if (!sb.pass_may[i])
        fail($sformatf("pass-through message %h never left the ring node", sb.pass_through[i]));
    sb.pass_through.delete();
    sb.pass_may.delete();

    // heartbeat loss of A: HEARTBEAT_LOST at the limit, then a failover to B
    sb.evt.heartbeat_host = '{0, 1};
    wait_cycles(8);
    last_beat = cycle;
    previous = sb.done_count[0];
    sb.expect_heartbeat_lost[0] = 1;
    sb.heartbeat_lost_cycle[0] = 0;
    begin_failover(0);
    wait_failover_done(0, previous, 8000);
    if (sb.expect_heartbeat_lost[0] != 0)
      fail("no HEARTBEAT_LOST for host A");
    else if (sb.heartbeat_lost_cycle[0] - last_beat < 4 * (limit - 8 - 30)
             || sb.heartbeat_lost_cycle[0] - last_beat > 4 * (limit + 30))
      fail($sformatf("HEARTBEAT_LOST %0d cycles after the last heartbeat, limit %0d management cycles",
                     sb.heartbeat_lost_cycle[0] - last_beat, limit));
    restore(0);
    reg_write(R_CONTROL, 64'h0);
    barrier();
    sb.evt.heartbeat_host = '{0, 0};
    // B's answers to the crossbar's reads wait behind B's own reads, which the quiet time after the core reset
    // holds in the engine. They must leave before B fails over: the bench drops a failed host's queue, and the
    // engine keeps the ingress tags of unanswered reads open while the link stays up.
    traffic_off();
    drain();
    back_to_a();
    finish_test();
  endtask

  // RESET SWEEP: minimum-length resets, alone and together, over each cycle of a transfer
  task automatic sweep_transfer(int h, output Tlp w);
    HostAgent host = sb.host[h];
    w = host.make_write(host.window_address(0, 3, 2048), 64);
    sb.send(h, w);
    sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(h, 0, 2, 1024), 64));
    pass_through(foreign_message());
  endtask

  // What was queued across a core reset meets empty tables, so it drains before the tables are written again.
  task automatic sweep_recover(bit core, bit a, bit b, bit mgmt);
    if (core) begin
      wait_links();
      drain();
      program_all(0);
    end
    if (mgmt) begin
      wait_cycles(100);
      sb.pass_through.delete();
      sb.pass_may.delete();
    end
    if (sb.fo_active) begin
      int f = sb.fo_host;
      wait_failover_done(f, sb.done_count[f]);
      restore(f);
    end
    settle_hosts();
    probe_traffic();
  endtask

  task automatic test_reset_sweep();
    bit combos[5][4] = '{'{0, 1, 0, 0}, '{1, 0, 0, 0}, '{0, 0, 1, 0}, '{0, 0, 0, 1}, '{1, 1, 1, 1}};
    power_up();
    default_traffic();
    for (int c = 0; c < 5; c++)
      for (int k = -2; k < ((c == 0) ? 4 : 10); k++) begin
        Tlp w;
        int h = (combos[c][1] && !combos[c][0]) ? sb.active : 1 - sb.active;
        sweep_transfer(h, w);
        wait_started(w, k - 1);
        reset_pulse(combos[c][0], combos[c][1], combos[c][2], combos[c][3], 64, $urandom_range(700, 1));
        sweep_recover(combos[c][0], combos[c][1], combos[c][2], combos[c][3]);
      end

    // reset in the middle of random traffic
    for (int i = 0; i < 8; i++) begin
      int pick = $urandom_range(4, 1);
      traffic_on();
      for (int j = 0; j < 6; j++)
        pass_through(foreign_message());
      wait_cycles($urandom_range(500, 100));
      reset_pulse(combos[pick][0], combos[pick][1], combos[pick][2], combos[pick][3], $urandom_range(90, 64),
                  $urandom_range(700, 1));
      traffic_off();
      sweep_recover(combos[pick][0], combos[pick][1], combos[pick][2], combos[pick][3]);
    end
    back_to_a();
    finish_test();
  endtask

  // FAILOVER AND FAILBACK
  task automatic test_failover();
    int previous;
    logic [63:0] value;
    power_up();
    default_traffic();
    sb.fab.read_latency = 300;
    traffic_on();
    wait_cycles(900);

    // A by configuration message, traffic in flight
    failover(0, 0);
    check_register(R_CONTROL, 64'h5, 64'h7);
    check_register(R_IMAGE_SELECT, sb.cfg.image_select());
    wait_cycles(600);
    restore(0);
    wait_cycles(400);

    // back to A by an event message and a configuration message together: one failover
    previous = sb.done_count[1];
    failover(1, 2);
    wait_cycles(1500);
    if (sb.done_count[1] != previous + 1)
      fail($sformatf("%0d failovers of host B for two triggers", sb.done_count[1] - previous));
    check_register(R_IMAGE_SELECT, sb.cfg.image_select());
    restore(1, 1);
    wait_cycles(400);

    // a failover request for the standby host is ignored
    vdm(OP_FAILOVER, 16'h1, '0, 0);
    wait_cycles(2000);
    barrier();
    traffic_off();
    drain();
    sb.fab.read_latency = 40;

    // failover triggered at each point of a 256 B write
    for (int k = -20; k <= 12; k += 2) begin
      int h = sb.active;
      HostAgent host = sb.host[h];
      previous = sb.done_count[h];
      sb.send(h, host.make_write(host.window_address(1, 0, 4 * $urandom_range(255, 0)), 8));
      if (k < 0) begin
        // The engine freezes the side when the message arrives and may nullify a write open at that point, so
        // the side counts as disturbed from the message on.
        sb.disturbed[h] = 1;
        vdm(OP_FAILOVER, 16'(h), '0, 0);
        wait_cycles(-k);
        sb.send(h, host.make_write(host.window_address(0, 0, 1024), 64));
      end else begin
        Tlp w = host.make_write(host.window_address(0, 0, 1024), 64);
        sb.send(h, w);
        wait_started(w, k);
        vdm(OP_FAILOVER, 16'(h), '0, 0);
      end
      sb.failover_begin(h);
      host.failed = 1;
      wait_failover_done(h, previous);
      restore(h);
      drain();
    end
    back_to_a();

    // a write nullified by the host, then a failover
    sb.send(0, sb.host[0].make_write(sb.host[0].window_address(0, 1, 0), 16));
    sb.host[0].nullify_next = 1;
    sb.send(0, sb.host[0].make_write(sb.host[0].window_address(0, 1, 512), 32));
    wait_cycles(30);
    failover(0);
    restore(0);
    drain();
    back_to_a();

    // reads that are still open on the fabric when the failover ends are reported, and their completions dropped
    sb.fab.read_latency = 2500;
    for (int i = 0; i < 8; i++)
      sb.send(0, sb.host[0].make_read(sb.host[0].window_address(i % 4, i % 4, 64 * i), 4));
    wait_cycles(200);
    failover(0);
    drain();
    sb.fab.read_latency = 40;
    restore(0);
    back_to_a();

    // after a FAILOVER message, failback and restores on the ring alone start no further failover
    previous = sb.done_count[0];
    failover(0);
    ring_restore(0);
    failover(1, 1);
    ring_restore(1);
    wait_cycles(1000);
    if (sb.done_count[0] != previous + 1)
      fail($sformatf("%0d failovers of host A for one FAILOVER message", sb.done_count[0] - previous));
    barrier();
    check_register(R_IMAGE_SELECT, sb.cfg.image_select());
    back_to_a();

    // an empty log
    drain();
    wait_cycles(1400);
    reg_read(R_LOG_STATUS, value);
    if (value[10:0] != value[26:16])
      fail($sformatf("log not empty after the flush interval: LOG_STATUS %h", value));
    failover(0);
    if (sb.last_replay_count != 0)
      fail($sformatf("%0d writes replayed from an empty log", sb.last_replay_count));
    restore(0);
    back_to_a();
    finish_test();
  endtask

  // REPLAY FROM EACH LOG BANK
  // A log bank holds 256 data beats, and the log starts at bank 0 after a core reset. Writes of 8 beats
  // bring the log to the start of the bank and retire, and the next writes, which all fall in that bank,
  // are replayed by a failover ahead of their flush. No other run replays from bank 2.
  task automatic test_replay_banks();
    for (int bank = 0; bank < 4; bank++) begin
      HostAgent a;
      logic [63:0] value;
      int count;
      power_up();
      default_traffic();
      a = sb.host[0];

      // retired writes up to the bank
      wait_quiet_end();
      for (int i = 0; i < 32 * bank; i++)
        sb.send(0, a.make_write(a.window_address(0, i % 4, 256 * i), 64));
      drain();
      wait_cycles(1400);
      reg_read(R_LOG_STATUS, value);
      if (value[10:0] != 11'(32 * bank) || value[26:16] != 11'(32 * bank))
        fail($sformatf("LOG_STATUS %h after %0d writes of 8 beats, expected both pointers at %0d", value,
                       32 * bank, 32 * bank));

      // The replay can start about 1,100 cycles after the writes, later than the default flush interval.
      reg_write(R_FLUSH_INTERVAL, 64'd8192);
      count = $urandom_range(12, 8);
      for (int i = 0; i < count; i++)
        sb.send(0, a.make_write(a.window_address(0, i % 4, 256 * (i + 1)), $urandom_range(64, 1)));
      drain();
      failover(0);
      if (sb.last_replay_count != count)
        fail($sformatf("%0d writes replayed from log bank %0d, expected %0d", sb.last_replay_count, bank, count));
      restore(0);
      back_to_a();
    end
    finish_test();
  endtask

  // SWAP MESSAGE MEETING THE FAILOVER SWAP
  // A SWAP of the standby's selects follows the FAILOVER message by a gap that sweeps over the cycle in which
  // the sequencer flips the same selects. Both flips must stay, whatever their order.
  task automatic test_swap_race();
    int selects[3] = '{4, 8, 12};
    power_up();
    default_traffic();
    for (int gap = 8; gap <= 30; gap++) begin
      int f = sb.active;
      int s = 1 - f;
      int sides = (gap % 4 == 0) ? 3 : 1 << s;
      int select = sides | selects[gap % 3];
      int previous = sb.done_count[f];
      begin_failover(f);
      vdm(OP_FAILOVER, 16'(f), '0, 0);
      wait_cycles(gap);
      vdm(OP_SWAP, 16'(select), '0, 0);
      for (int x = 0; x < 2; x++) begin
        if (!sides[x])
          continue;
        if (select[2]) begin
          sb.begin_change(x, 0);
          sb.cfg.egress_image[x] ^= 1;
        end
        if (select[3]) begin
          sb.begin_change(x, 1);
          sb.cfg.ingress_image[x] ^= 1;
        end
      end
      wait_failover_done(f, previous);
      check_register(R_IMAGE_SELECT, sb.cfg.image_select());
      probe_traffic();
      for (int k = 0; k < 4; k++) begin
        HostAgent h = sb.host[s];
        sb.send(s, h.make_read(h.window_address(0, k, 64 * k), 2));
        sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(s, 0, k, 256 * k), 2));
      end
      drain();
      restore(f);
    end
    back_to_a();
    finish_test();
  endtask

  // FAILOVER DURING A MANAGEMENT RESET
  // Host reads stay open on the fabric while rst_mgmt_n is held for 3,000 cycles. The failover starts up to 40
  // cycles into the reset, or up to 300 cycles before it, which is still before the capture reports its first
  // read. Every READ_LOST and the FAILOVER_DONE must then follow the release. In one round the reset falls
  // between the last READ_LOST and the FAILOVER_DONE, and in one the active host's reset starts the failover.
  task automatic test_mgmt_race();
    int offsets[9] = '{-40, -20, -5, 0, 8, 60, 300, 800, -30};
    power_up();
    default_traffic();
    wait_quiet_end();
    sb.fab.read_latency = 5000;
    foreach (offsets[k]) begin
      int f = sb.active;
      HostAgent h = sb.host[f];
      int previous = sb.done_count[f];
      bit by_reset = k == 8;
      bit lost_before = offsets[k] >= 800;
      int i;
      longint released;
      for (int r = 0; r < 4; r++)
        sb.send(f, h.make_read(h.window_address(r, r, 64 * r), 4));
      for (i = 0; i < 2000 && sb.engine_reads.num() < 4; i++)
        @(posedge clk_core);
      if (sb.engine_reads.num() < 4)
        fail($sformatf("only %0d reads of host %0d reached the fabric", sb.engine_reads.num(), f));

      if (offsets[k] < 0) begin
        assert_resets(0, 0, 0, 1);
        wait_cycles(-offsets[k]);
      end
      if (by_reset)
        assert_resets(0, f == 0, f == 1, 0);
      else begin
        begin_failover(f);
        vdm(OP_FAILOVER, 16'(f), '0, 0);
      end
      if (offsets[k] >= 0) begin
        wait_cycles(offsets[k]);
        assert_resets(0, 0, 0, 1);
      end
      if (by_reset) begin
        wait_cycles(64);
        release_resets(0, f == 0, f == 1, 0);
        wait_cycles(3000 - 64);
      end else
        wait_cycles(3000);

      if (sb.done_count[f] != previous)
        fail($sformatf("FAILOVER_DONE for host %0d before the management reset took effect", f));
      if (lost_before && sb.first_lost == 0)
        fail($sformatf("bench: the capture of host %0d had not reported before the management reset", f));
      if (!lost_before && sb.first_lost != 0)
        fail($sformatf("bench: READ_LOST for host %0d before the management reset took effect", f));
      release_resets(0, 0, 0, 1);
      released = cycle;
      wait_failover_done(f, previous, 4000);
      $display("failover of host %0d, management reset %0d cycles after the trigger: first READ_LOST %0d, FAILOVER_DONE %0d cycles after release",
               f, offsets[k], sb.first_lost - released, sb.done_cycle - released);
      if (sb.first_lost == 0)
        fail($sformatf("no READ_LOST for the four open reads of host %0d", f));
      drain(12000);
      restore(f);
      settle_hosts();
    end
    sb.fab.read_latency = 2000;
    mgmt_race_sweep();
    sb.fab.read_latency = 40;
    back_to_a();
    finish_test();
  endtask

  // Wait until this engine offers a message with the given code on evt_out.
  task automatic wait_offered(logic [7:0] code, int limit = 4000);
    int i;
    for (i = 0; i < limit && !(evt_out_valid && evt_out_data[63:56] == code); i++)
      @(posedge clk_core);
    if (i >= limit)
      fail($sformatf("no message %h offered on evt_out within %0d cycles", code, limit));
  endtask

  // The ring stalls until the node holds the failover's first messages. The stall then ends, and rst_mgmt_n is
  // asserted for 100 cycles at a point swept in steps of 3 cycles, which meet every phase of clk_mgmt, from 16
  // before that to 47 after it, while the READ_LOST are handed over and sent. Later rounds do the same with the
  // FAILOVER_DONE alone. Every READ_LOST and the FAILOVER_DONE must then arrive exactly once.
  task automatic mgmt_race_sweep();
    for (int k = 0; k < 31; k++) begin
      int f = sb.active;
      HostAgent h = sb.host[f];
      int previous = sb.done_count[f];
      bit done_round = k >= 22;
      int gap = 3 * (done_round ? k - 22 : k) - 16;
      string stalled = done_round ? "FAILOVER_DONE" : "first READ_LOST";
      int i;
      for (int r = 0; r < 4; r++)
        sb.send(f, h.make_read(h.window_address(r, r, 64 * r), 4));
      for (i = 0; i < 2000 && sb.engine_reads.num() < 4; i++)
        @(posedge clk_core);
      if (sb.engine_reads.num() < 4)
        fail($sformatf("only %0d reads of host %0d reached the fabric", sb.engine_reads.num(), f));

      if (!done_round)
        sb.evt.ready_pct = 0;
      begin_failover(f);
      vdm(OP_FAILOVER, 16'(f), '0, 0);
      if (done_round) begin
        for (i = 0; i < 4000 && sb.lost_count < 4; i++)
          @(posedge clk_core);
        sb.evt.ready_pct = 0;
        wait_offered(EVT_FAILOVER_DONE);
      end else
        wait_offered(EVT_READ_LOST);
      wait_cycles(40);

      if (gap < 0) begin
        assert_resets(0, 0, 0, 1);
        wait_cycles(-gap);
        sb.evt.ready_pct = 100;
        wait_cycles(100 + gap);
      end else begin
        sb.evt.ready_pct = 100;
        wait_cycles(gap);
        assert_resets(0, 0, 0, 1);
        wait_cycles(100);
      end
      release_resets(0, 0, 0, 1);
      wait_failover_done(f, previous, 8000);
      $display("failover of host %0d, management reset %0d cycles after the ring stall on the %s ended: %0d READ_LOST",
               f, gap, stalled, sb.lost_count);
      if (sb.lost_count != 4)
        fail($sformatf("%0d READ_LOST for the four open reads of host %0d", sb.lost_count, f));
      drain(12000);
      restore(f);
      settle_hosts();
    end
  endtask

  // CORE RESET WITH A FAILOVER MESSAGE QUEUED
  // The ring stalls until the node offers the failover's first READ_LOST, or in later rounds its FAILOVER_DONE,
  // and rst_core_n is then held for 64 cycles. The node still sends that message, without a report, and a
  // failover after the release must deliver its own four READ_LOST and FAILOVER_DONE exactly once. The stall
  // ends during the reset, 200 cycles after the release, or 1,000 cycles after the new failover starts, when
  // its first READ_LOST waits behind the old message.
  task automatic test_core_msg_reset();
    string when[3] = '{"in the reset", "after the release", "behind the new failover"};
    power_up();
    default_traffic();
    wait_quiet_end();
    sb.fab.read_latency = 2000;
    for (int k = 0; k < 6; k++) begin
      int f = sb.active;
      HostAgent h = sb.host[f];
      bit done_round = k >= 3;
      int stall_end = k % 3;
      logic [7:0] code = done_round ? EVT_FAILOVER_DONE : EVT_READ_LOST;
      logic [63:0] held;
      int previous;
      int i;
      longint opened;
      longint triggered;
      for (int r = 0; r < 4; r++)
        sb.send(f, h.make_read(h.window_address(r, r, 64 * r), 4));
      for (i = 0; i < 2000 && sb.engine_reads.num() < 4; i++)
        @(posedge clk_core);
      if (sb.engine_reads.num() < 4)
        fail($sformatf("only %0d reads of host %0d reached the fabric", sb.engine_reads.num(), f));

      // stall the ring on the chosen message
      if (!done_round)
        sb.evt.ready_pct = 0;
      begin_failover(f);
      vdm(OP_FAILOVER, 16'(f), '0, 0);
      if (done_round) begin
        for (i = 0; i < 4000 && sb.lost_count < 4; i++)
          @(posedge clk_core);
        sb.evt.ready_pct = 0;
      end
      wait_offered(code);
      wait_cycles(40 + k % 4);
      held = evt_out_data;
      if (!evt_out_valid || held[63:56] != code || held[55:48] != sb.cfg.engine_id())
        fail($sformatf("bench: evt_out holds %h, not the stalled message", held));
      sb.held_events.push_back(held);
      sb.held_cycle = 0;

      // core reset
      assert_resets(1, 0, 0, 0);
      if (stall_end == 0) begin
        wait_cycles(30);
        sb.evt.ready_pct = 100;
        opened = cycle;
        wait_cycles(34);
      end else
        wait_cycles(64);
      release_resets(1, 0, 0, 0);
      wait_links();
      if (stall_end == 1) begin
        wait_cycles(200);
        sb.evt.ready_pct = 100;
        opened = cycle;
      end
      program_all();
      wait_quiet_end();

      // failover after the release
      f = sb.active;
      h = sb.host[f];
      previous = sb.done_count[f];
      for (int r = 0; r < 4; r++)
        sb.send(f, h.make_read(h.window_address(r, r, 64 * r + 4), 2));
      for (i = 0; i < 2000 && sb.engine_reads.num() < 4; i++)
        @(posedge clk_core);
      if (sb.engine_reads.num() < 4)
        fail($sformatf("only %0d reads of host %0d reached the fabric after the core reset", sb.engine_reads.num(), f));
      begin_failover(f);
      vdm(OP_FAILOVER, 16'(f), '0, 0);
      triggered = cycle;
      if (stall_end == 2) begin
        wait_cycles(1000);
        if (sb.held_events.size() != 1 || sb.lost_count != 0 || sb.done_count[f] != previous)
          fail("bench: the ring stall did not hold the messages");
        sb.evt.ready_pct = 100;
        opened = cycle;
      end
      wait_failover_done(f, previous, 8000);
      $display("core reset with %h queued, ring stall ended %s: sent %0d cycles after the stall, first READ_LOST %0d cycles after it, FAILOVER_DONE %0d cycles after the FAILOVER message, %0d READ_LOST",
               held, when[stall_end], sb.held_cycle - opened, sb.first_lost - sb.held_cycle,
               sb.done_cycle - triggered, sb.lost_count);
      if (stall_end == 2 && sb.first_lost - sb.held_cycle > 40)
        fail($sformatf("bench: the first READ_LOST followed the queued message by %0d cycles, so it had not waited",
                       sb.first_lost - sb.held_cycle));
      if (sb.held_events.size() != 0)
        fail($sformatf("event: %h, queued at the core reset, never sent", sb.held_events[0]));
      if (sb.lost_count != 4)
        fail($sformatf("%0d READ_LOST for the four open reads of host %0d", sb.lost_count, f));
      sb.held_events.delete();
      drain(12000);
      restore(f);
      settle_hosts();
    end
    sb.fab.read_latency = 40;
    back_to_a();
    finish_test();
  endtask

  // HEARTBEAT FAILOVER, the failed host returning no credits
  task automatic test_heartbeat();
    int previous;
    longint delivered;
    power_up();
    default_traffic();
    reg_write(R_HEARTBEAT_LIMIT, 64'd200);
    reg_write(R_CONTROL, 64'h8);
    barrier();
    sb.evt.heartbeat_period = 40;
    sb.evt.heartbeat_host = '{1, 1};
    traffic_on();
    wait_cycles(2000);

    sb.host[0].hold_return = '{1, 1, 1};
    sb.evt.heartbeat_host = '{0, 1};
    sb.expect_heartbeat_lost[0] = 1;
    previous = sb.done_count[0];
    begin_failover(0);
    wait_failover_done(0, previous, 10000);
    if (sb.expect_heartbeat_lost[0] != 0)
      fail("no HEARTBEAT_LOST for host A");

    // fabric traffic for A is dropped or answered with UR, B keeps receiving
    sb.fab.gen_side_mask = 3;
    delivered = sb.host[1].received_tlps;
    wait_cycles(3000);
    $display("host B received %0d TLPs in 3000 cycles after the failover", sb.host[1].received_tlps - delivered);
    if (sb.host[1].received_tlps - delivered < 100)
      fail("host B starved after the heartbeat failover");
    traffic_off();
    drain();
    sb.host[0].hold_return = '{0, 0, 0};
    restore(0);
    reg_write(R_CONTROL, 64'h0);
    barrier();
    sb.evt.heartbeat_host = '{0, 0};
    back_to_a();
    finish_test();
  endtask

  // HUNG HOSTS
  task automatic test_hung_host();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    int keys[$];
    int base_a;
    int base_b;
    int delivered;
    int tag;
    int previous;
    longint start;
    longint first = 0;
    power_up();
    default_traffic();
    reg_write(R_DROP_COUNT, 64'h0);
    barrier();

    // standby host B returns no credits: its writes use them up, and A's writes and reads arrive behind them
    b.hold_return = '{1, 1, 1};
    base_a = a.received_tlps;
    base_b = b.received_writes;
    for (int k = 0; k < 12; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(1, 0, k % 4, 256 * k), 64));
    for (int k = 0; k < 2; k++) begin
      Tlp r = sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(1, 0, k, 4096 + 64 * k), 4);
      keys.push_back({h_rid(r.hdr), h_tag(r.hdr)});
      sb.fab.push(r);
    end
    for (int k = 0; k < 12; k++) begin
      sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, k % 4, 128 * k), 16));
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, k % 4, 2048 + 64 * k), 4));
    end
    for (int i = 0; i < 2000 && b.short_since < 0; i++)
      @(posedge clk_core);
    start = b.short_since;
    if (start < 0)
      fail("bench: host B never ran short of credits");
    for (int i = 0; i < 4000 && a.received_tlps - base_a < 24; i++) begin
      @(posedge clk_core);
      if (first == 0 && a.received_tlps != base_a)
        first = cycle;
    end
    $display("host B short of credits from cycle %0d: host A received %0d of 24 TLPs, from cycle %0d to %0d", start,
             a.received_tlps - base_a, first, cycle);
    if (a.received_tlps - base_a < 24)
      fail($sformatf("host A received %0d of 24 TLPs in 4000 cycles while host B returned no credits",
                     a.received_tlps - base_a));
    else if (first - start < HANG_CYCLES - HANG_SLACK || cycle - start > HANG_CYCLES + HANG_MARGIN)
      fail($sformatf("host A received its TLPs %0d to %0d cycles after host B ran short, hang time %0d cycles",
                     first - start, cycle - start, HANG_CYCLES));
    foreach (keys[i])
      if (!sb.requests.exists(keys[i]) || !sb.requests[keys[i]].closed || sb.requests[keys[i]].host_got)
        fail($sformatf("read %h for hung host B not answered with UR", keys[i]));

    // B takes traffic again once it returns credits, and every write it missed is counted
    b.hold_return = '{0, 0, 0};
    drain();
    delivered = b.received_writes - base_b;
    base_b = b.received_tlps;
    for (int k = 0; k < 4; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(1, 0, k, 8192 + 128 * k), 16));
    for (int k = 0; k < 2; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(1, 0, k, 12288 + 64 * k), 4));
    drain();
    if (b.received_tlps - base_b != 6)
      fail($sformatf("host B received %0d of 6 TLPs once it returned credits", b.received_tlps - base_b));
    check_register(R_DROP_COUNT, 64'(12 - delivered));

    // active host A returns no credits: a register read and a failover of A still get through
    a.hold_return = '{1, 1, 1};
    for (int k = 0; k < 12; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, k % 4, 256 * k), 64));
    for (int i = 0; i < 2000 && a.short_since < 0; i++)
      @(posedge clk_core);
    start = a.short_since;
    if (start < 0)
      fail("bench: host A never ran short of credits");
    tag = sb.fab.next_cfg_tag;
    sb.read_tag_open[tag] = R_HOST_RID;
    vdm(OP_REG_READ, R_HOST_RID, '0, 0);
    previous = sb.done_count[0];
    begin_failover(0);
    vdm(OP_FAILOVER, 16'h0, '0, 0);
    for (int i = 0; i < 3000 && !sb.read_data.exists(tag); i++)
      @(posedge clk_core);
    if (!sb.read_data.exists(tag))
      fail("REG_READ got no READ_DATA in 3000 cycles while host A returned no credits");
    else begin
      $display("READ_DATA %0d cycles after host A ran short of credits", cycle - start);
      if (cycle - start > HANG_CYCLES + HANG_MARGIN)
        fail($sformatf("READ_DATA %0d cycles after host A ran short, hang time %0d cycles", cycle - start,
                       HANG_CYCLES));
      if (sb.read_data[tag] != {32'b0, HOST_RID_B, HOST_RID_A})
        fail($sformatf("HOST_RID reads %h", sb.read_data[tag]));
      sb.read_data.delete(tag);
    end
    wait_failover_done(0, previous, 3000);
    a.hold_return = '{0, 0, 0};
    wait_cycles(100);
    restore(0);
    back_to_a();
    finish_test();
  endtask

  // HELD INGRESS TAGS
  // A host that holds all 64 of its ingress tags keeps a read for it at the head of the non-posted queue, which
  // both sides share. The read waits the held-tag time for a tag, and the side's reads are then answered with
  // UR until it frees one. The wait is timed from the host's 64th read, which reaches it a few cycles after the
  // engine gave out the last tag, so the lower bound allows the hang slack. The upper bound takes the margin
  // of a hung host, for answering the queued reads and sending what waited behind them.
  function automatic FabricRequest request_of(int key);
    return sb.requests.exists(key) ? sb.requests[key] : null;
  endfunction

  function automatic bit reached_host(int key);
    FabricRequest q = request_of(key);
    return q != null && q.host_got;
  endfunction

  // Reads for host h, one DW or of random length, that the crossbar queues now.
  function automatic void queue_reads(int h, int count, int offset, bit random_length, ref int keys[$]);
    for (int k = 0; k < count; k++) begin
      Tlp r = sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(h, 0, k % 4, offset + 64 * k),
                                  random_length ? $urandom_range(8, 1) : 1);
      keys.push_back({h_rid(r.hdr), h_tag(r.hdr)});
      sb.fab.push(r);
    end
  endfunction

  // Until every read of the list has its final answer at the fabric, or limit cycles.
  task automatic wait_answered(int keys[$], int limit);
    for (int i = 0; i < limit; i++) begin
      int open = 0;
      foreach (keys[k])
        open += answer_of(keys[k]) == 2;
      if (open == 0)
        break;
      @(posedge clk_core);
    end
  endtask

  // outcome 0 the host's answer, 1 a UR of the engine, 2 still open; reached the host or not
  function automatic int count_reads(int keys[$], int first, int last, int outcome, bit at_host);
    int n = 0;
    for (int k = first; k <= last; k++)
      n += answer_of(keys[k]) == outcome && reached_host(keys[k]) == at_host;
    return n;
  endfunction

  task automatic test_held_tags();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    int keys_a[$];
    int keys_b[$];
    int fresh[$];
    int writes_a;
    int got;
    longint start = -1;
    longint sent = 0;
    longint first = 0;
    longint writes_done = 0;
    longint last = 0;
    longint queued;
    longint slowest = 0;
    longint answered[int];
    power_up();
    default_traffic();
    barrier();

    // standby host B answers none of its reads: 64 take its tags and six wait behind them
    b.answer_reads = 0;
    writes_a = a.received_writes;
    queue_reads(1, 70, 0, 0, keys_b);
    for (int i = 0; i < 6000 && (last == 0 || writes_done == 0); i++) begin
      @(posedge clk_core);
      if (start < 0 && b.ingress_reads.num() == 64)
        start = cycle;
      if (i == 200) begin
        sent = cycle;
        for (int k = 0; k < 10; k++) begin
          sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, k % 4, 256 * k),
                                          $urandom_range(16, 1)));
          queue_reads(0, 1, 4096 + 64 * k, 1, keys_a);
        end
      end
      if (sent > 0 && writes_done == 0 && a.received_writes - writes_a == 10)
        writes_done = cycle;
      got = 0;
      foreach (keys_a[k])
        got += reached_host(keys_a[k]);
      if (first == 0 && got > 0)
        first = cycle;
      if (last == 0 && keys_a.size() == 10 && count_reads(keys_a, 0, 9, 0, 1) == 10)
        last = cycle;
    end
    $display("host B holds 64 reads from cycle %0d: host A's writes all in by cycle %0d, its reads in from cycle %0d",
             start, writes_done, first);
    $display("  and all answered by cycle %0d", last);
    if (start < 0)
      fail("bench: host B never held 64 reads");
    else if (writes_done == 0 || writes_done - start >= HELD_CYCLES - HANG_SLACK)
      fail($sformatf("host A's writes waited behind host B's held reads (%0d of 10 in)",
                     a.received_writes - writes_a));
    else if (first == 0 || last == 0)
      fail($sformatf("host A's reads: %0d of 10 reached A and %0d answered while host B held every tag",
                     got, count_reads(keys_a, 0, 9, 0, 1)));
    else if (first - start < HELD_CYCLES - HANG_SLACK || last - start > HELD_CYCLES + HANG_MARGIN)
      fail($sformatf("host A's reads reached A %0d and were answered %0d cycles after host B held every tag",
                     first - start, last - start));
    if (count_reads(keys_b, 0, 63, 2, 1) != 64)
      fail($sformatf("%0d of the 64 reads that host B holds are still open at B",
                     count_reads(keys_b, 0, 63, 2, 1)));
    if (count_reads(keys_b, 64, 69, 1, 0) != 6)
      fail($sformatf("%0d of the six reads waiting for a tag of host B answered with UR",
                     count_reads(keys_b, 64, 69, 1, 0)));

    // B answers the reads it holds, and a fresh read for B reaches it once a tag is free
    b.answer_reads = 1;
    foreach (b.ingress_reads[t])
      schedule_held_answer(b, t);
    wait_answered(keys_b, 3000);
    if (count_reads(keys_b, 0, 63, 0, 1) != 64)
      fail($sformatf("host B answered %0d of the 64 reads it held", count_reads(keys_b, 0, 63, 0, 1)));
    queue_reads(1, 1, 8192, 1, fresh);
    wait_answered(fresh, 1000);
    if (count_reads(fresh, 0, 0, 0, 1) != 1)
      fail("the read for host B after it freed its tags did not get B's answer");
    drain();

    // slow host A answers 3,000 to 3,400 cycles after each read, beyond the interface's 1,792, while B's reads
    // arrive behind A's 65th
    keys_a.delete();
    keys_b.delete();
    b.answer_latency = 0;
    start = -1;
    queue_reads(0, 70, 0, 0, keys_a);
    queue_reads(1, 10, 0, 1, keys_b);
    queued = cycle;
    for (int i = 0; i < 8000 && answered.num() < 10; i++) begin
      a.answer_latency = $urandom_range(1700, 1500);
      @(posedge clk_core);
      if (start < 0 && a.ingress_reads.num() == 64)
        start = cycle;
      foreach (keys_b[k])
        if (!answered.exists(k) && answer_of(keys_b[k]) != 2)
          answered[k] = cycle;
    end
    foreach (answered[k])
      if (answered[k] - queued > slowest)
        slowest = answered[k] - queued;
    $display("host A holds 64 reads from cycle %0d: host B's reads answered %0d cycles at most after the crossbar",
             start, slowest);
    $display("  queued them, %0d cycles after host A held every tag", queued + slowest - start);
    if (start < 0)
      fail("bench: host A never held 64 reads");
    else if (answered.num() < 10)
      fail($sformatf("%0d of host B's 10 reads answered in 8000 cycles", answered.num()));
    else if (queued + slowest - start > HELD_CYCLES + HANG_MARGIN)
      fail($sformatf("host B's reads answered up to %0d cycles after host A held every tag", queued + slowest - start));
    if (count_reads(keys_b, 0, 9, 0, 1) != 10)
      fail($sformatf("host B answered %0d of its 10 reads", count_reads(keys_b, 0, 9, 0, 1)));
    if (count_reads(keys_a, 64, 69, 1, 0) != 6)
      fail($sformatf("%0d of the six reads waiting for a tag of host A answered with UR",
                     count_reads(keys_a, 64, 69, 1, 0)));
    for (int i = 0; i < 2000 && a.ingress_reads.num() == 64; i++)
      @(posedge clk_core);
    $display("host A answers its first held read %0d cycles after it held every tag", cycle - start);
    if (start >= 0 && cycle - start < HELD_CYCLES)
      fail("bench: host A answered within the held-tag time, so its waiting reads need not get UR");
    a.answer_latency = 8;
    wait_answered(keys_a, 6000);
    if (count_reads(keys_a, 0, 63, 0, 1) != 64)
      fail($sformatf("host A answered %0d of the 64 reads it held", count_reads(keys_a, 0, 63, 0, 1)));
    b.answer_latency = 8;
    finish_test();
  endtask

  // SLOW HOST
  // Host A answers each read 1,300 to 1,500 cycles after it arrives, within the interface's 1,792, while the
  // crossbar sends 96 reads of 16 DW for A back to back. From the 65th on, each read waits at the head for the
  // tag of A's oldest read, which comes free well before the held-tag time, so every read must get A's data.
  task automatic test_slow_host();
    HostAgent a = sb.host[0];
    int keys[$];
    int open;
    int urs;
    longint queued;
    longint start = -1;
    longint reached = 0;
    longint last = 0;
    power_up();
    default_traffic();
    barrier();

    for (int k = 0; k < 96; k++) begin
      Tlp r = sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, k % 4, 64 * k), 16);
      keys.push_back({h_rid(r.hdr), h_tag(r.hdr)});
      sb.fab.push(r);
    end
    queued = cycle;
    for (int i = 0; i < 12000 && last == 0; i++) begin
      a.answer_latency = $urandom_range(750, 650);
      @(posedge clk_core);
      if (start < 0 && a.ingress_reads.num() == 64)
        start = cycle;
      if (reached == 0 && reached_host(keys[64]))
        reached = cycle;
      open = 0;
      foreach (keys[k])
        open += answer_of(keys[k]) == 2;
      if (open == 0)
        last = cycle;
    end
    a.answer_latency = 8;

    urs = 0;
    foreach (keys[k])
      urs += request_of(keys[k]) != null && request_of(keys[k]).ur_seen;
    $display("host A holds 64 reads from cycle %0d, and its 65th read reaches it at cycle %0d", start, reached);
    $display("  %0d of 96 reads answered by host A and %0d with UR", count_reads(keys, 0, 95, 0, 1), urs);
    if (last > 0)
      $display("  the last answer at cycle %0d, %0d cycles after the crossbar queued the reads", last, last - queued);
    if (start < 0)
      fail("bench: host A never held 64 reads");
    if (last == 0)
      fail($sformatf("%0d of the 96 reads for host A still open after 12000 cycles", open));
    if (urs != 0)
      fail($sformatf("%0d of the 96 reads for host A answered with UR", urs));
    if (count_reads(keys, 0, 95, 0, 1) != 96)
      fail($sformatf("host A's data reached the crossbar for %0d of the 96 reads", count_reads(keys, 0, 95, 0, 1)));
    finish_test();
  endtask

  // LOG-FULL READS
  // Host A streams 256 B writes while the crossbar answers the engine's flush reads 3,600 to 3,900 cycles late,
  // so the log fills after about 1,180 cycles and A's writes wait for room until the first flush answers come
  // back. The crossbar's reads for A arrive as the log fills. A readies each answer within 200 cycles, but the
  // answer cannot pass A's own writes, which the engine holds, so the reads past A's 64th wait at the head of
  // the non-posted queue for longer than the held-tag time. None of them may get UR. A host that answers
  // nothing on the same full log must still be marked, at the latest once the engine has held its writes for
  // HELD_ANSWER_CYCLES beyond the held-tag time.
  localparam int LOG_BEATS = 1024;         // 256 per bank, four banks as built
  localparam int LOG_WRITES = 200;
  localparam int LOG_READS_AT = 1006;      // the log is 160 beats short of full

  longint stream_origin;
  int stream_sent;
  longint log_full_from;
  longint log_full_to;
  bit log_full_now;

  // Beats the engine must still hold: the scoreboard's upper retire bound leaves the fewest.
  function automatic int log_beats();
    int beats = 0;
    for (int i = sb.retire_hi; i < sb.log.size(); i++)
      beats += payload_beats(sb.log[i].hdr);
    return beats;
  endfunction

  function automatic void stream_start();
    stream_origin = cycle;
    stream_sent = 0;
    log_full_from = 0;
    log_full_to = 0;
    log_full_now = 0;
  endfunction

  // One 256 B write of host A every 9 cycles, to destinations 0 to 3 in turn, and the first span in which the
  // log has no room for another while A has writes queued. The log keeps 8 beats back, so a write of 8 beats
  // waits once more than 1,008 are in use.
  function automatic void stream_step();
    HostAgent a = sb.host[0];
    bit full;
    bit queued = 0;
    if (stream_sent < LOG_WRITES && cycle >= stream_origin + 9 * stream_sent) begin
      sb.send(0, a.make_write(a.window_address(0, stream_sent % 4, 256 * (stream_sent / 4)), 64));
      stream_sent++;
    end
    foreach (a.txq[i])
      queued |= h_type(a.txq[i].hdr) == TYPE_MWR;
    full = log_beats() > LOG_BEATS - 16 && queued;
    log_full_now = full;
    if (full && log_full_from == 0)
      log_full_from = cycle;
    if (!full && log_full_from > 0 && log_full_to == 0)
      log_full_to = cycle;
  endfunction

  function automatic longint log_opened();
    return (log_full_to > 0) ? log_full_to : cycle;
  endfunction

  function automatic string log_span();
    if (log_full_from == 0)
      return "never full";
    if (log_full_to == 0)
      return $sformatf("full from cycle %0d and still at %0d", log_full_from - stream_origin, cycle - stream_origin);
    return $sformatf("full from cycle %0d to %0d", log_full_from - stream_origin, log_full_to - stream_origin);
  endfunction

  // A tag stays taken until the host's final completion has left on the fabric, so an answer that waits in the
  // engine still holds its tag.
  function automatic int tags_taken(int h);
    return sb.host[h].ingress_reads.num() + sb.answered_open[h];
  endfunction

  function automatic int open_reads(int keys[$], int first, int last);
    return count_reads(keys, first, last, 2, 0) + count_reads(keys, first, last, 2, 1);
  endfunction

  task automatic wait_log_empty(int limit);
    logic [63:0] value;
    longint deadline = cycle + limit;
    do begin
      wait_cycles(200);
      reg_read(R_LOG_STATUS, value);
    end while (value[10:0] != value[26:16] && cycle < deadline);
    if (value[10:0] != value[26:16])
      fail($sformatf("log not empty %0d cycles after the writes: LOG_STATUS %h", limit, value));
  endtask

  task automatic test_log_full_reads();
    HostAgent a = sb.host[0];
    int keys[$];
    int open;
    int urs;
    int behind = 0;
    longint start = -1;
    longint first_ur = 0;
    longint last = 0;
    longint full_after = 0;
    power_up();
    default_traffic();
    // The engine sends no flush read in the quiet time after its reset, which would keep the log full far longer.
    wait_quiet_end();
    a.empty_pct = 0;
    sb.fab.flush_latency = 3600;
    sb.fab.flush_spread = 300;

    // 96 reads of 16 DW for A as the log fills, answered 20 to 100 host cycles after they reach A
    stream_start();
    for (int i = 0; i < 14000 && last == 0; i++) begin
      a.answer_latency = $urandom_range(100, 20);
      stream_step();
      if (cycle - stream_origin == LOG_READS_AT) begin
        $display("log_full_reads: crossbar queues 96 reads for host A at cycle %0d, log at %0d beats or more",
                 LOG_READS_AT, log_beats());
        for (int k = 0; k < 96; k++) begin
          Tlp r = sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, k % 4, 64 * k), 16);
          keys.push_back({h_rid(r.hdr), h_tag(r.hdr)});
          sb.fab.push(r);
        end
      end
      @(posedge clk_core);
      if (start < 0 && tags_taken(0) >= 64) begin
        start = cycle;
        behind = count_reads(keys, 0, keys.size() - 1, 2, 0);
      end
      if (start >= 0 && log_full_now)
        full_after++;
      if (keys.size() == 0)
        continue;
      open = 0;
      urs = 0;
      foreach (keys[k]) begin
        open += answer_of(keys[k]) == 2;
        urs += request_of(keys[k]) != null && request_of(keys[k]).ur_seen;
      end
      if (first_ur == 0 && urs > 0)
        first_ur = cycle;
      if (open == 0)
        last = cycle;
    end
    a.answer_latency = 8;

    $display("log_full_reads: host A holds every tag from cycle %0d with %0d reads behind, the log is %s",
             (start < 0) ? -1 : start - stream_origin, behind, log_span());
    $display("  A's writes wait for log room in %0d cycles from then on", full_after);
    $display("  %0d of 96 reads answered by host A and %0d with UR, the last answer at cycle %0d",
             count_reads(keys, 0, 95, 0, 1), urs, (last == 0) ? -1 : last - stream_origin);
    if (first_ur > 0)
      $display("  first UR at cycle %0d, %0d cycles after host A held every tag", first_ur - stream_origin,
               first_ur - start);
    if (start < 0)
      fail("bench: host A never held every tag");
    else if (behind == 0)
      fail("bench: no read for host A waited for a tag");
    else if (log_full_from == 0)
      fail("bench: the log never filled with host A's writes waiting");
    else if (full_after < HELD_CYCLES)
      fail($sformatf("bench: host A's writes waited for log room in only %0d cycles after A held every tag",
                     full_after));
    if (last == 0)
      fail($sformatf("%0d of the 96 reads for host A still open after 14000 cycles", open));
    if (urs != 0)
      fail($sformatf("%0d of the 96 reads for host A answered with UR while its answers waited behind its writes",
                     urs));
    if (count_reads(keys, 0, 95, 0, 1) != 96)
      fail($sformatf("host A's data reached the crossbar for %0d of the 96 reads", count_reads(keys, 0, 95, 0, 1)));

    // A answers none of its reads, first with the log full for about as long as in the first part
    silent_host_reads(3600, 300, 8000, 0);

    // The crossbar answers the flush reads well past its completion latency, so A's writes wait for log room
    // beyond the longest hold that the engine leaves out of the held-tag count.
    silent_host_reads(9000, 0, 12000, 1);

    sb.fab.flush_latency = 40;
    sb.fab.flush_spread = 0;
    a.empty_pct = 20;
    finish_test();
  endtask

  // 70 reads for a silent host A and 10 for B behind them, with the log filling from A's writes. A's waiting
  // reads and B's reads must be answered within the held-tag time and the engine's longest hold of A's writes.
  // With writes_outlast, A's writes must still wait for log room when its reads are marked.
  task automatic silent_host_reads(int flush_latency, int flush_spread, int limit, bit writes_outlast);
    HostAgent a = sb.host[0];
    int keys_a[$];
    int keys_b[$];
    int held;
    longint start = -1;
    longint marked = 0;
    longint a_done = 0;
    longint b_done = 0;
    longint full_after = 0;
    longint latest = HELD_CYCLES + HELD_ANSWER_CYCLES + HANG_MARGIN;

    // clear the log first
    sb.fab.flush_latency = 40;
    sb.fab.flush_spread = 0;
    drain();
    wait_log_empty(6000);

    sb.fab.flush_latency = flush_latency;
    sb.fab.flush_spread = flush_spread;
    a.answer_reads = 0;
    stream_start();
    for (int i = 0; i < limit && (a_done == 0 || b_done == 0); i++) begin
      stream_step();
      if (cycle - stream_origin == LOG_READS_AT) begin
        queue_reads(0, 70, 8192, 1, keys_a);
        queue_reads(1, 10, 8192, 1, keys_b);
      end
      @(posedge clk_core);
      if (start < 0 && tags_taken(0) >= 64)
        start = cycle;
      if (start >= 0 && log_full_now)
        full_after++;
      if (keys_b.size() == 0)
        continue;
      if (marked == 0 && count_reads(keys_a, 64, 69, 1, 0) > 0)
        marked = cycle;
      if (a_done == 0 && open_reads(keys_a, 64, 69) == 0)
        a_done = cycle;
      if (b_done == 0 && open_reads(keys_b, 0, 9) == 0)
        b_done = cycle;
    end

    $display("log_full_reads: silent host A, flush answers after %0d cycles, holds every tag from cycle %0d",
             flush_latency, (start < 0) ? -1 : start - stream_origin);
    $display("  the log is %s, A's writes wait for room in %0d cycles after A held every tag", log_span(), full_after);
    if (start >= 0 && a_done > 0)
      $display("  A's waiting reads answered with UR %0d to %0d cycles after A held every tag", marked - start,
               a_done - start);
    if (start >= 0 && b_done > 0)
      $display("  B's reads answered by %0d cycles after A held every tag", b_done - start);

    if (start < 0)
      fail("bench: silent host A never held every tag");
    else if (full_after <= HELD_CYCLES)
      fail($sformatf("bench: host A's writes waited for log room in only %0d cycles after A held every tag",
                     full_after));
    if (start >= 0 && (marked == 0 || a_done == 0))
      fail($sformatf("%0d of the six reads waiting for a tag of host A answered with UR in %0d cycles",
                     count_reads(keys_a, 64, 69, 1, 0), limit));
    else if (start >= 0) begin
      if (marked - start < HELD_CYCLES - HANG_SLACK || a_done - start > latest)
        fail($sformatf("host A's waiting reads answered with UR %0d to %0d cycles after it held every tag",
                       marked - start, a_done - start));
      if (writes_outlast && log_opened() <= a_done)
        fail($sformatf("host A's reads marked at cycle %0d, after its writes stopped waiting for log room at %0d",
                       a_done - stream_origin, log_opened() - stream_origin));
    end
    if (count_reads(keys_a, 64, 69, 1, 0) != 6)
      fail($sformatf("%0d of the six reads waiting for a tag of host A answered with UR",
                     count_reads(keys_a, 64, 69, 1, 0)));
    if (count_reads(keys_a, 0, 63, 2, 1) != 64)
      fail($sformatf("%0d of the 64 reads that host A holds are still open at A", count_reads(keys_a, 0, 63, 2, 1)));
    if (count_reads(keys_b, 0, 9, 0, 1) != 10)
      fail($sformatf("host B answered %0d of its 10 reads", count_reads(keys_b, 0, 9, 0, 1)));
    else if (start >= 0 && b_done - start > latest)
      fail($sformatf("host B's reads answered up to %0d cycles after host A held every tag", b_done - start));

    // A answers the reads it holds once its writes get through
    a.answer_reads = 1;
    held = a.ingress_reads.num();
    foreach (a.ingress_reads[t])
      schedule_held_answer(a, t);
    wait_answered(keys_a, limit);
    if (count_reads(keys_a, 0, 63, 0, 1) != 64)
      fail($sformatf("host A answered %0d of the %0d reads it held", count_reads(keys_a, 0, 63, 0, 1), held));
  endtask

  // QUEUED ANSWERS
  // The burst for host B is three reads longer than the completion credits the engine has left, so three
  // two-beat answers fill B's stream queue and leave together once the credits return, with none behind them.
  task automatic test_queued_answers();
    HostAgent b = sb.host[1];
    int keys_a[$];
    int keys_b[$];
    int burst;
    int waited = 0;
    longint start = -1;
    longint marked = 0;
    longint b_done = 0;
    longint a_done = 0;
    longint latest = HELD_CYCLES + HANG_MARGIN;
    power_up();
    default_traffic();
    barrier();

    // B's answers wait for completion credits
    sb.fab.hold_return[CL_CPL] = 1;
    wait_cycles(8);
    burst = sb.fab.avail_hdr[CL_CPL] + 3;
    queue_reads(1, burst, 0, 0, keys_b);
    for (int i = 0; i < 500; i++) begin
      @(posedge clk_core);
      if (sb.answered_open[1] > waited)
        waited = sb.answered_open[1];
    end
    $display("queued_answers: %0d one-DW reads for host B, up to %0d of B's answers waited in the engine", burst,
             waited);
    if (sb.fab.avail_hdr[CL_CPL] > 0)
      fail("bench: the crossbar still grants completion credits");
    if (waited < 2)
      fail($sformatf("bench: %0d of host B's answers waited together for completion credits", waited));

    // credits back, everything drains
    sb.fab.hold_return[CL_CPL] = 0;
    wait_answered(keys_b, 2000);
    if (count_reads(keys_b, 0, burst - 1, 0, 1) != burst)
      fail($sformatf("host B answered %0d of the %0d reads", count_reads(keys_b, 0, burst - 1, 0, 1), burst));
    drain();

    // silent host B with ten reads for A behind its 70
    keys_b.delete();
    b.answer_reads = 0;
    queue_reads(1, 70, 8192, 0, keys_b);
    queue_reads(0, 10, 4096, 1, keys_a);
    for (int i = 0; i < 8000 && (b_done == 0 || a_done == 0); i++) begin
      @(posedge clk_core);
      if (start < 0 && tags_taken(1) >= 64)
        start = cycle;
      if (marked == 0 && count_reads(keys_b, 64, 69, 1, 0) > 0)
        marked = cycle;
      if (b_done == 0 && open_reads(keys_b, 64, 69) == 0)
        b_done = cycle;
      if (a_done == 0 && open_reads(keys_a, 0, 9) == 0)
        a_done = cycle;
    end
    if (start >= 0 && b_done > 0)
      $display("queued_answers: B's waiting reads answered with UR %0d to %0d cycles after B held every tag",
               marked - start, b_done - start);
    if (start >= 0 && a_done > 0)
      $display("  A's reads answered by %0d cycles after B held every tag", a_done - start);
    if (start < 0)
      fail("bench: host B never held every tag");
    else if (marked == 0 || b_done == 0)
      fail($sformatf("%0d of the six reads waiting for a tag of host B answered in 8000 cycles",
                     6 - open_reads(keys_b, 64, 69)));
    else if (marked - start < HELD_CYCLES - HANG_SLACK || b_done - start > latest)
      fail($sformatf("host B's waiting reads answered with UR %0d to %0d cycles after it held every tag, bound %0d",
                     marked - start, b_done - start, latest));
    if (start >= 0 && a_done == 0)
      fail($sformatf("%0d of host A's 10 reads answered in 8000 cycles", 10 - open_reads(keys_a, 0, 9)));
    else if (start >= 0 && a_done - start > latest)
      fail($sformatf("host A's reads answered up to %0d cycles after host B held every tag, bound %0d",
                     a_done - start, latest));
    if (count_reads(keys_b, 64, 69, 1, 0) != 6)
      fail($sformatf("%0d of the six reads waiting for a tag of host B answered with UR",
                     count_reads(keys_b, 64, 69, 1, 0)));
    if (count_reads(keys_b, 0, 63, 2, 1) != 64)
      fail($sformatf("%0d of the 64 reads that host B holds are still open at B", count_reads(keys_b, 0, 63, 2, 1)));
    if (count_reads(keys_a, 0, 9, 0, 1) != 10)
      fail($sformatf("host A answered %0d of its 10 reads", count_reads(keys_a, 0, 9, 0, 1)));

    // B answers what it holds
    b.answer_reads = 1;
    foreach (b.ingress_reads[t])
      schedule_held_answer(b, t);
    wait_answered(keys_b, 3000);
    if (count_reads(keys_b, 0, 63, 0, 1) != 64)
      fail($sformatf("host B answered %0d of the 64 reads it held", count_reads(keys_b, 0, 63, 0, 1)));
    finish_test();
  endtask

  // COMPLETION RACES: a host answers a fabric read next to a freeze or a reset of its side
  // A fabric read that reaches host h with automatic answers off; returns its key and host tag.
  task automatic held_read(int h, int len, output int key, output int tag);
    HostAgent host = sb.host[h];
    Tlp r = sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(h, 0, 1, 64 * $urandom_range(63, 0)), len);
    int i;
    key = {h_rid(r.hdr), h_tag(r.hdr)};
    tag = -1;
    host.answer_reads = 0;
    sb.fab.push(r);
    for (i = 0; i < 2000 && tag < 0; i++) begin
      @(posedge clk_core);
      foreach (host.ingress_reads[t])
        if (host.ingress_reads[t].request.key == key)
          tag = t;
    end
    if (tag < 0)
      fail($sformatf("fabric read %h never reached host %0d", key, h));
    host.answer_reads = 1;
  endtask

  // 0 the host's completion, 1 a UR of the engine, 2 still open
  function automatic int answer_of(int key);
    if (!sb.requests.exists(key) || !sb.requests[key].closed)
      return 2;
    return sb.requests[key].engine_ur;
  endfunction

  // Reads for host h that its host answers at once; every one must get exactly one completion.
  task automatic fresh_reads(int h, int count);
    for (int k = 0; k < count; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(h, 0, 2, 128 * k), 1 + k % 4));
    drain(4000);
  endtask

  // FAILOVER message for the active host d cycles after its answer is queued (before it, for d below 0)
  task automatic race_failover(int d, inout int outcomes[3]);
    int h = sb.active;
    HostAgent host = sb.host[h];
    int previous = sb.done_count[h];
    int key;
    int tag;
    held_read(h, 4, key, tag);
    if (tag < 0)
      return;
    sb.disturbed[h] = 1;
    if (d < 0) begin
      vdm(OP_FAILOVER, 16'(h), '0, 0);
      sb.failover_begin(h);
      wait_cycles(-d);
      schedule_held_answer(host, tag);
    end else begin
      schedule_held_answer(host, tag);
      wait_cycles(d);
      vdm(OP_FAILOVER, 16'(h), '0, 0);
      sb.failover_begin(h);
    end
    wait_cycles(80);
    host.failed = 1;
    wait_failover_done(h, previous);
    restore(h);
    outcomes[answer_of(key)]++;
    fresh_reads(h, 4);
  endtask

  // reset of host h d cycles after its answer is queued; a reset of the active host also starts a failover
  task automatic race_reset(int h, int d, inout int outcomes[3]);
    bit was_active = (h == sb.active);
    int previous = sb.done_count[h];
    int key;
    int tag;
    held_read(h, was_active ? 4 : 2, key, tag);
    if (tag < 0)
      return;
    schedule_held_answer(sb.host[h], tag);
    wait_cycles(d);
    assert_resets(0, h == 0, h == 1, 0);
    wait_cycles(64);
    release_resets(0, h == 0, h == 1, 0);
    if (was_active) begin
      wait_failover_done(h, previous);
      restore(h);
    end else begin
      settle_hosts();
      wait_cycles(200);
    end
    outcomes[answer_of(key)]++;
    fresh_reads(h, 4);
  endtask

  // Both outcomes must occur, or the sweep missed the cycles where they meet.
  function automatic void sweep_outcomes(string what, int outcomes[3]);
    $display("%s: %0d answered by the host, %0d by UR, %0d open", what, outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail($sformatf("bench: the %s never reached both outcomes", what));
  endfunction

  task automatic test_cpl_race();
    HostAgent b = sb.host[1];
    int key;
    int tag;
    int count;
    int outcomes[3];
    power_up();
    default_traffic();
    for (int s = 0; s < 2; s++)
      sb.host[s].answer_latency = 0;

    // a freeze at each cycle around the capture of the answer, then RESTORE and new reads for the host
    outcomes = '{0, 0, 0};
    for (int d = -40; d <= 16; d++)
      race_failover(d, outcomes);
    sweep_outcomes("failover sweep", outcomes);
    for (int s = 0; s < 2; s++)
      hold_every_tag(s);
    back_to_a();

    // a reset of the standby, then of the active host, at each cycle around the capture of the answer
    outcomes = '{0, 0, 0};
    for (int d = 0; d <= 30; d++)
      race_reset(1, d, outcomes);
    sweep_outcomes("standby reset sweep", outcomes);
    outcomes = '{0, 0, 0};
    for (int d = 0; d <= 24; d++)
      race_reset(sb.active, d, outcomes);
    sweep_outcomes("active host reset sweep", outcomes);
    back_to_a();

    // the standby's answer waits in the engine for fabric completion credits when its host is reset
    sb.fab.hold_return[CL_CPL] = 1;
    for (count = 0; count < 64 && sb.fab.avail_hdr[CL_CPL] > 0 && sb.fab.avail_data[CL_CPL] > 0; count++) begin
      held_read(1, 2, key, tag);
      schedule_held_answer(b, tag);
      wait_cycles(40);
    end
    held_read(1, 2, key, tag);
    schedule_held_answer(b, tag);
    wait_cycles(100);
    if (!sb.requests.exists(key) || sb.requests[key].closed)
      fail("bench: the last answer of host B did not wait for completion credits");
    assert_resets(0, 0, 1, 0);
    wait_cycles(64);
    release_resets(0, 0, 1, 0);
    sb.fab.hold_return[CL_CPL] = 0;
    settle_hosts();
    wait_cycles(200);
    if (answer_of(key) != 1)
      fail("the answer that a host reset cleared from the engine was not replaced by a UR");
    fresh_reads(1, 4);
    for (int s = 0; s < 2; s++)
      hold_every_tag(s);
    finish_test();
  endtask

  // STALE INGRESS TAGS: the host answers reads that a failover closed, after RESTORE
  task automatic test_stale_tag();
    HostAgent a = sb.host[0];
    Tlp late[$];
    int keys[3];
    int tags[3];
    int held;
    power_up();
    default_traffic();
    a.split_dw = 64;
    a.answer_latency = 0;
    for (int k = 0; k < 3; k++)
      held_read(0, 54, keys[k], tags[k]);
    failover(0, 1);
    restore(0, 1);

    // the late answers, gaps between their beats, and the first one nullified and sent again
    a.nullify_next = 1;
    a.empty_pct = 85;
    schedule_held_answer(a, tags[0]);
    foreach (tags[k])
      schedule_held_answer(a, tags[k]);
    late = a.answers;
    foreach (late[k]) begin
      wait_started(late[k], 0);
      for (int n = 0; n < 2; n++)
        sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, 2, 64 * (2 * k + n)), 1));
    end
    drain();
    a.empty_pct = 20;
    a.split_dw = 16;

    // the old reads' tags are free again: host A can hold 64 reads
    held = a.ingress_reads.num();
    a.answer_reads = 0;
    for (int k = 0; k < 64 - held; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, 3, 64 * k), 1));
    for (int i = 0; i < 4000 && a.ingress_reads.num() < 64; i++)
      @(posedge clk_core);
    if (a.ingress_reads.num() < 64)
      fail($sformatf("only %0d of 64 reads reached host A, the others wait for a tag", a.ingress_reads.num()));
    a.answer_reads = 1;
    foreach (a.ingress_reads[t])
      schedule_held_answer(a, t);
    drain();
    back_to_a();
    finish_test();
  endtask

  // Host h must be able to hold 64 fabric reads at once, so every ingress tag of its side is free.
  task automatic hold_every_tag(int h);
    HostAgent host = sb.host[h];
    int held = host.ingress_reads.num();
    host.answer_reads = 0;
    for (int k = 0; k < 64 - held; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(h, 0, 3, 64 * k), 1));
    for (int i = 0; i < 4000 && host.ingress_reads.num() < 64; i++)
      @(posedge clk_core);
    if (host.ingress_reads.num() < 64)
      fail($sformatf("only %0d of 64 reads reached host %s, the others wait for a tag", host.ingress_reads.num(),
                     h == 0 ? "A" : "B"));
    host.answer_reads = 1;
    foreach (host.ingress_reads[t])
      schedule_held_answer(host, t);
    drain();
  endtask

  // FROZEN ANSWERS: host A completes reads while a failover holds it frozen
  // Host A stays alive through the freeze. It answers its last read while the UR walk is still on its way there,
  // and another once the failover is done. Both completions are discarded, and they must still free their tags.
  task automatic test_frozen_cpl();
    HostAgent a = sb.host[0];
    int keys[8];
    int tags[8];
    int outcomes[3];
    power_up();
    default_traffic();
    a.split_dw = 64;
    a.answer_latency = 0;
    outcomes = '{0, 0, 0};
    for (int round = 0; round < 4; round++) begin
      Tlp early;
      Tlp late;
      int previous = sb.done_count[0];
      for (int k = 0; k < 8; k++)
        held_read(0, (k < 6) ? 1 : 8 * k - 31, keys[k], tags[k]);

      // the freeze, with host A still sending
      begin_failover(0);
      a.failed = 0;
      vdm(OP_FAILOVER, 16'(0), '0, 0);
      wait_cycles(12 + 4 * round);
      schedule_held_answer(a, tags[7]);
      early = a.answers[$];
      wait_started(early, 0);
      outcomes[answer_of(keys[7])]++;
      wait_failover_done(0, previous);
      schedule_held_answer(a, tags[6]);
      late = a.answers[$];
      wait_started(late, 0);
      wait_cycles(100);
      restore(0);
      foreach (keys[k])
        if (answer_of(keys[k]) != 1)
          fail($sformatf("bench: fabric read %h of the frozen host was not answered with UR", keys[k]));

      // the other reads are completed after RESTORE
      for (int k = 0; k < 6; k++)
        schedule_held_answer(a, tags[k]);
      drain();

      hold_every_tag(0);
      back_to_a();
    end
    $display("early answers while frozen: %0d started before the UR, %0d after it", outcomes[2], outcomes[1]);
    if (outcomes[2] == 0)
      fail("bench: no early answer started while its read still waited for a UR");
    finish_test();
  endtask

  // ORDERING AND FLUSH RULES
  task automatic test_ordering();
    HostAgent a = sb.host[0];
    logic [63:0] value;
    int flushes;
    power_up();
    default_traffic();
    wait_quiet_end();

    // A withholds posted credits: a write, then completions and reads for A, must keep their order
    a.grant_hdr = '{2, 16, 16};
    a.grant_data = '{8, 0, 64};
    assert_resets(0, 0, 1, 0);
    wait_cycles(64);
    release_resets(0, 0, 1, 0);
    settle_hosts();
    for (int round = 0; round < 3; round++) begin
      sb.fab.read_latency = 60;
      for (int k = 0; k < 6; k++)
        sb.send(0, a.make_read(a.window_address(0, k % 4, 512 + 64 * k), 8));
      wait_cycles(20);
      a.hold_return[CL_P] = 1;
      for (int k = 0; k < 8; k++) begin
        sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, k % 4, 128 * k), 16));
        if (k % 3 == 1)
          sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, k % 4, 2048 + 64 * k), 4));
        if (k % 4 == 2)
          sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, 0, 64), 0));
      end
      wait_cycles(200);
      a.hold_return[CL_P] = 0;
      drain();
    end
    a.grant_hdr = '{16, 16, 16};
    a.grant_data = '{64, 0, 64};

    // a read completing to one destination retires no write to another
    sb.fab.flush_ur[0] = 1;
    sb.send(0, a.make_write(a.window_address(0, 0, 0), 8));
    sb.send(0, a.make_write(a.window_address(0, 1, 0), 8));
    sb.send(0, a.make_read(a.window_address(0, 1, 64), 2));
    drain();
    wait_cycles(1500);
    failover(0);
    if (sb.last_replay_count < 2)
      fail($sformatf("write to destination 0 retired by a read of destination 1 (%0d replayed)",
                     sb.last_replay_count));
    sb.fab.flush_ur[0] = 0;
    restore(0);
    back_to_a();
    drain();

    // a quiet host's last write is retired within FLUSH_INTERVAL
    reg_write(R_FLUSH_INTERVAL, 64'd300);
    barrier();
    flushes = sb.fabric_seen;
    for (int k = 0; k < 3; k++)
      sb.send(0, a.make_write(a.window_address(2, 2, 256 * k), 4));
    drain();
    sb.check_flush_interval = 1;
    wait_cycles(300 + 250);
    sb.check_flush_interval = 0;
    reg_read(R_LOG_STATUS, value);
    if (value[10:0] != value[26:16])
      fail($sformatf("quiet host's writes not retired: LOG_STATUS %h", value));
    reg_write(R_FLUSH_INTERVAL, 64'd1024);

    // each host's receive store full at once, at every position
    fill_host_store(0);
    fill_host_store(1);
    finish_test();
  endtask

  // HOST STORE FILL
  // The crossbar holds its posted credits while a host sends 256 B writes, so the engine stops taking TLPs from
  // the host. Writes sized to the host's remaining posted data credits and one 64 DW completion then use every
  // data credit at once. Each fill ends at another payload beat count modulo the store size, until the store
  // has been full at every count.
  localparam int HOST_PAYLOAD = HOST_RX_DATA[CL_P] + HOST_RX_DATA[CL_CPL];

  task automatic stall_host(HostAgent h);
    int last = -1;
    int steady = 0;
    for (int i = 0; i < 3000 && steady < 40; i++) begin
      @(posedge clk_core);
      steady = (h.cred_data[CL_P] == last && !h.sending) ? steady + 1 : 0;
      last = h.cred_data[CL_P];
      if (h.txq.size() == 0 && h.cred_data[CL_P] >= 8)
        sb.send(h.side, h.make_write(h.window_address(0, 1, 0), 64));
    end
    h.txq.delete();
  endtask

  task automatic fill_host_store(int s);
    HostAgent h = sb.host[s];
    bit reached[HOST_PAYLOAD] = '{default: 0};
    int count = 0;
    int pad = 0;
    h.split_dw = 64;
    for (int round = 0; round < 2 * HOST_PAYLOAD && count < HOST_PAYLOAD; round++) begin
      longint start;
      int position;
      for (int k = 0; k < pad; k++)
        sb.send(s, h.make_write(h.window_address(0, 2, 4 * k), 1 + k % 8));
      drain();
      for (int i = 0; i < 600 && (sb.fab.owe_hdr[CL_P] > 0 || sb.fab.owe_data[CL_P] > 0); i++)
        @(posedge clk_core);
      wait_cycles(20);
      start = h.payload_sent;
      sb.fab.hold_return[CL_P] = 1;
      stall_host(h);
      for (int k = 0; k < 3 && h.cred_data[CL_P] > 0 && h.cred_hdr[CL_P] > 0; k++) begin
        int beats = (h.cred_data[CL_P] > 8) ? 8 : h.cred_data[CL_P];
        sb.send(s, h.make_write(h.window_address(1, 2, 0), 8 * beats));
        wait_cycles(40);
      end
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(s, 0, 1, 256), 64));
      for (int i = 0; i < 400 && h.cred_data[CL_CPL] > 0; i++)
        @(posedge clk_core);
      wait_cycles(40);
      if (h.cred_data[CL_P] != 0 || h.cred_data[CL_CPL] != 0) begin
        fail($sformatf("host %0d store not filled: posted %0d/%0d, completion %0d/%0d credits left", s,
                       h.cred_hdr[CL_P], h.cred_data[CL_P], h.cred_hdr[CL_CPL], h.cred_data[CL_CPL]));
        sb.fab.hold_return[CL_P] = 0;
        break;
      end
      position = int'(h.payload_sent % HOST_PAYLOAD);
      if (!reached[position])
        count++;
      reached[position] = 1;
      sb.fab.hold_return[CL_P] = 0;
      drain();
      for (int k = 0; k < HOST_PAYLOAD; k++)
        if (!reached[(position + k) % HOST_PAYLOAD]) begin
          pad = int'((k + HOST_PAYLOAD - (h.payload_sent - start) % HOST_PAYLOAD) % HOST_PAYLOAD);
          break;
        end
    end
    if (count < HOST_PAYLOAD)
      fail($sformatf("host %0d store full at %0d of %0d positions", s, count, HOST_PAYLOAD));
    h.split_dw = 16;
  endtask

  // FLUSH CLASS, LONG FABRIC LATENCY
  task automatic test_flush();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    real egress, ingress;
    logic [63:0] value;
    longint written;
    int previous;
    power_up();
    default_traffic();
    wait_quiet_end();

    // the crossbar returns no non-posted credits and host A holds the fabric's reads: flush reads still flow
    sb.fab.grant_hdr[CL_NP] = 2;
    assert_resets(1, 0, 0, 0);
    wait_cycles(64);
    release_resets(1, 0, 0, 0);
    wait_links();
    program_all();
    wait_quiet_end();
    sb.fab.hold_return[CL_NP] = 1;
    a.answer_reads = 0;
    a.hold_return[CL_NP] = 1;
    for (int k = 0; k < 4; k++)
      sb.send(0, a.make_read(a.window_address(0, k, 64), 2));
    for (int k = 0; k < 12; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, k % 4, 512 + 64 * k), 2));
    a.gen_write_pct = 100;
    a.gen_read_pct = 0;
    a.gen_min_len = 64;
    a.gen_max_len = 64;
    a.empty_pct = 0;
    a.gen_on = 1;
    wait_cycles(500);
    written = sb.fabric_seen;
    for (int k = 0; k < 8; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, 0, 0), 0));
    wait_cycles(4000);
    $display("with no non-posted credits: %0d TLPs left on the fabric in 4000 cycles", sb.fabric_seen - written);
    if (sb.fabric_seen - written < 300)
      fail("log did not drain through flush reads while non-posted credits were exhausted");
    foreach (sb.requests[k])
      if (sb.requests[k].flush && !sb.requests[k].closed)
        fail($sformatf("flush read %h not answered while non-posted credits were exhausted", k));
    a.gen_on = 0;
    sb.fab.hold_return[CL_NP] = 0;
    a.hold_return[CL_NP] = 0;
    a.answer_reads = 1;
    foreach (a.ingress_reads[t])
      schedule_held_answer(a, t);
    drain();
    sb.fab.grant_hdr[CL_NP] = 32;

    // write-only host, 600 ns fabric latency: full rate, then a failover with an engine flush open
    sb.fab.read_latency = 840;
    sb.fab.flush_latency = 840;
    a.gen_on = 1;
    wait_cycles(2000);
    measure(3000, egress, ingress);
    $display("write-only host with 600 ns flush latency: egress %0.1f Gb/s", egress);
    if (egress < 358.0)
      fail($sformatf("write-only host below 358 Gb/s with 600 ns flush latency (%0.1f)", egress));
    b.gen_write_pct = 100;
    b.gen_read_pct = 0;
    b.gen_on = 1;
    begin
      int i;
      for (i = 0; i < 5000; i++) begin
        bit open_flush = 0;
        @(posedge clk_core);
        foreach (sb.engine_reads[t])
          if (sb.engine_reads[t].host_read == null)
            open_flush = 1;
        if (open_flush)
          break;
      end
      if (i >= 5000)
        fail("no engine flush read outstanding to fail over with");
    end
    written = b.sent_tlps;
    failover(0);
    wait_cycles(3000);
    if (b.sent_tlps - written < 100)
      fail("host B writes stalled after the failover");
    b.gen_on = 0;
    drain();
    wait_cycles(1024 + 2 * 840 + 200);
    reg_read(R_LOG_STATUS, value);
    if (value[10:0] != value[26:16])
      fail($sformatf("log of host B did not drain: LOG_STATUS %h", value));
    sb.fab.read_latency = 40;
    sb.fab.flush_latency = 40;
    restore(0);
    back_to_a();
    finish_test();
  endtask

  // ENGINE FLUSH READS AFTER A COMPLETION
  task automatic wait_flushes(int d, int count, int limit);
    int i;
    for (i = 0; i < limit && sb.engine_flushes[d] < count; i++)
      @(posedge clk_core);
    if (sb.engine_flushes[d] < count)
      fail($sformatf("%0d engine flush reads to destination %0d within %0d cycles, expected %0d",
                     sb.engine_flushes[d], d, limit, count));
  endtask

  function automatic void release_flushes();
    foreach (sb.fab.held_flush[i])
      sb.fab.push_later(sb.fab.held_flush[i], cycle);
    sb.fab.held_flush.delete();
  endfunction

  task automatic test_flush_issue();
    HostAgent a = sb.host[0];
    logic [63:0] value;
    int first;
    power_up();
    default_traffic();
    wait_quiet_end();
    reg_write(R_FLUSH_INTERVAL, 64'd100);
    barrier();
    sb.check_flush_interval = 1;
    sb.check_flush_early = 1;

    // two writes 160 cycles apart, flush reads answered after 600 cycles
    sb.fab.flush_latency = 600;
    first = sb.engine_flushes[1];
    sb.send(0, a.make_write(a.window_address(0, 1, 0), 1));
    wait_cycles(160);
    sb.send(0, a.make_write(a.window_address(0, 1, 64), 1));
    wait_cycles(2000);
    if (sb.engine_flushes[1] - first != 2)
      fail($sformatf("%0d engine flush reads for two writes 160 cycles apart, expected 2",
                     sb.engine_flushes[1] - first));

    // the next write, once both have completed, waits FLUSH_INTERVAL for its own
    first = sb.engine_flushes[1];
    sb.send(0, a.make_write(a.window_address(0, 1, 128), 1));
    wait_cycles(1500);
    if (sb.engine_flushes[1] - first != 1)
      fail($sformatf("%0d engine flush reads for a write to a covered destination, expected 1",
                     sb.engine_flushes[1] - first));

    // a flush read answered with UR while an older one stays open
    sb.fab.flush_latency = 40;
    sb.fab.flush_hold = 1;
    first = sb.engine_flushes[2];
    sb.send(0, a.make_write(a.window_address(0, 2, 0), 1));
    wait_flushes(2, first + 1, 1000);
    sb.fab.flush_hold = 0;
    sb.fab.flush_ur[2] = 1;
    sb.send(0, a.make_write(a.window_address(0, 2, 64), 1));
    wait_flushes(2, first + 2, 1000);
    sb.fab.flush_ur[2] = 0;
    wait_flushes(2, first + 3, 1500);
    release_flushes();
    wait_cycles(200);

    // an older flush read answered with UR while a newer one is open, with no write since the newer one
    sb.fab.flush_hold = 1;
    sb.fab.flush_ur[3] = 1;
    first = sb.engine_flushes[3];
    sb.send(0, a.make_write(a.window_address(0, 3, 0), 1));
    wait_flushes(3, first + 1, 1000);
    sb.fab.flush_hold = 0;
    sb.fab.flush_ur[3] = 0;
    sb.fab.flush_latency = 600;
    sb.send(0, a.make_write(a.window_address(0, 3, 64), 1));
    wait_flushes(3, first + 2, 1000);
    wait_cycles(150);
    release_flushes();
    wait_cycles(1500);
    if (sb.engine_flushes[3] - first != 2)
      fail($sformatf("%0d engine flush reads around a failed older one, expected 2",
                     sb.engine_flushes[3] - first));

    sb.check_flush_interval = 0;
    sb.check_flush_early = 0;
    reg_read(R_LOG_STATUS, value);
    if (value[10:0] != value[26:16])
      fail($sformatf("writes not retired: LOG_STATUS %h", value));
    sb.fab.flush_latency = 40;
    reg_write(R_FLUSH_INTERVAL, 64'd1024);
    finish_test();
  endtask

  // COMPLETIONS ON FREE ENGINE FLUSH TAGS
  task automatic test_flush_tags();
    HostAgent a = sb.host[0];
    logic [63:0] value;
    int tags[4] = '{508, 511, 512, 539};
    int first;
    power_up();
    default_traffic();
    wait_quiet_end();
    reg_write(R_DROP_COUNT, 64'h0);
    barrier();
    sb.expected_drops = 0;

    // no engine flush read open
    foreach (tags[i])
      sb.fab.push(make_tlp(mk_cpl(0, ENGINE_RID, 10'(tags[i]), STATUS_SC, 0, 0, 16'hCB00)));
    drain();
    wait_cycles(20);
    check_register(R_DROP_COUNT, 64'(sb.expected_drops));

    // one open, held by the crossbar: only completions on the other tags are counted, and its own retires
    sb.fab.flush_hold = 1;
    first = sb.engine_flushes[1];
    sb.send(0, a.make_write(a.window_address(0, 1, 0), 4));
    wait_flushes(1, first + 1, 2000);
    foreach (tags[i])
      if (!sb.engine_reads.exists(tags[i]))
        sb.fab.push(make_tlp(mk_cpl(0, ENGINE_RID, 10'(tags[i]), STATUS_SC, 0, 0, 16'hCB00)));
    wait_cycles(100);
    check_register(R_DROP_COUNT, 64'(sb.expected_drops));
    sb.fab.flush_hold = 0;
    release_flushes();
    drain();
    wait_cycles(100);
    check_register(R_DROP_COUNT, 64'(sb.expected_drops));
    reg_read(R_LOG_STATUS, value);
    if (value[10:0] != value[26:16])
      fail($sformatf("write not retired by its flush read: LOG_STATUS %h", value));
    finish_test();
  endtask

  function automatic void schedule_held_answer(HostAgent h, int tag);
    IngressRead ir = h.ingress_reads[tag];
    Tlp request = new(ir.request.req.hdr);
    request.hdr[31:16] = (h.side == 0) ? HOST_RID_A : HOST_RID_B;
    request.hdr[41:32] = 10'(tag);
    request.hdr[127:64] = sb.cfg.ingress(ir.request.req.hdr).hdr[127:64];
    sb.schedule_answer(h.side, request);
  endfunction

  // CONFIGURATION
  function automatic logic [63:0] probe_window_base(int side, int window);
    return 64'h0000_0400_0000_0000 + (64'(side * 8 + window) << 36);
  endfunction

  function automatic int probe_window_size(int pass, int window);
    return (pass == 0) ? 20 + window : 32 + window % 4;
  endfunction

  function automatic logic [63:0] probe_entry(int side, int image, int window, int segment, int size);
    return (64'h0000_0600_0000_0000 + (64'(side * 16 + image * 8 + window) << 36)) | (64'(segment) << (size - 6))
           | (64'(egress_dest(side, image, segment)) << 1) | 64'd1;
  endfunction

  // One write and one read to the base of each window with exactly one address bit flipped, for every bit of
  // a DW address. A bit below the size stays in the window, in segment 0 or a power-of-two segment, and a bit
  // at or above it leaves the window unless a lower window of the side takes the address.
  task automatic probe_address_bits(int side, int pass, int round);
    HostAgent h = sb.host[side];
    for (int w = 0; w < 8; w++) begin
      logic [63:0] base = probe_window_base(side, w);
      for (int b = 2; b < 64; b++) begin
        h.rid_index = (w + b + round + pass) % 16;
        sb.send(side, h.make_write(base ^ (64'd1 << b), 1));
        sb.send(side, h.make_read(base ^ (64'd1 << b), 1));
      end
      drain();
    end
  endtask

  // Every egress window of both sides in both images, at a size below 32 and at one of 32 or more. Writes and
  // reads go to two segments inside each window and just beyond its end, where no window matches.
  task automatic probe_windows();
    for (int pass = 0; pass < 2; pass++)
      for (int s = 0; s < 2; s++) begin
        HostAgent h = sb.host[s];
        int first_image = sb.cfg.egress_image[s];
        for (int w = 0; w < 8; w++) begin
          int size = probe_window_size(pass, w);
          reg_write(R_EGRESS_WINDOW + 16'(8 * s + w), probe_window_base(s, w) | 64'h40 | 64'(size));
          for (int i = 0; i < 2; i++)
            for (int k = 0; k < 9; k++) begin
              int segment = (k < 7) ? (1 << k) >> 1 : (k == 7) ? 40 : 48;
              table_write(0, s, 0, i, w * 64 + segment, probe_entry(s, i, w, segment, size));
            end
        end
        for (int round = 0; round < 2; round++) begin
          barrier();
          for (int w = 0; w < 8; w++) begin
            logic [63:0] base = probe_window_base(s, w);
            int size = probe_window_size(pass, w);
            logic [63:0] beyond = base + (64'd1 << size) + (64'd48 << (size - 6));
            h.rid_index = (3 * w + 5 * round + pass) % 16;
            sb.send(s, h.make_write(base + (64'd8 << (size - 6)) + 64'h40, 2));
            sb.send(s, h.make_read(base + (64'd40 << (size - 6)) + 64'h80, 1));
            sb.send(s, h.make_write(base + (64'd40 << (size - 6)), 9));
            sb.send(s, h.make_read(beyond + 64'h40, 1));
            sb.send(s, h.make_write(beyond, 1));
          end
          drain();
          probe_address_bits(s, pass, round);
          vdm(OP_SWAP, 16'(4 | (1 << s)), '0, 0);
          sb.cfg.egress_image[s] ^= 1;
        end
        if (sb.cfg.egress_image[s] != first_image)
          fail("bench: image select not restored after the window probes");
      end
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 8; w++)
        reg_write(R_EGRESS_WINDOW + 16'(8 * s + w),
                  (w < 4) ? egress_window_base(s, w) | 64'h40 | 64'(egress_window_size(w)) : 64'h0);
    barrier();
  endtask

  task automatic test_config();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    logic [63:0] value;
    int drops;
    power_up();
    default_traffic();

    // registers
    check_register(R_CONTROL, 64'h6);
    check_register(R_IMAGE_SELECT, 64'h20);
    check_register(R_FLUSH_INTERVAL, 64'd1024);
    check_register(R_HEARTBEAT_LIMIT, 64'd65536);
    check_register(R_ENG_RID, {24'b0, ENGINE_ID, REPLAY_RID, ENGINE_RID});
    check_register(R_HOST_RID, {32'b0, HOST_RID_B, HOST_RID_A});
    check_register(R_DB_BASE_A, DB_BASE_A);
    check_register(R_DB_BASE_B, DB_BASE_B);
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 8; w++) begin
        check_register(R_EGRESS_WINDOW + 16'(8 * s + w), sb.cfg.egress_window[s][w]);
        check_register(R_INGRESS_WINDOW + 16'(8 * s + w), sb.cfg.ingress_window[s][w]);
      end
    reg_write(16'h0AB, 64'hDEAD_BEEF);
    check_register(16'h0AB, 64'h0);
    reg_write(R_CONTROL, 64'hF);
    check_register(R_CONTROL, 64'hE);
    reg_write(R_CONTROL, 64'h0);
    reg_write(R_HEARTBEAT_LIMIT, 64'hFFFF_FFFF_FFFF_FFFF);
    check_register(R_HEARTBEAT_LIMIT, 64'hFF_FFFF);
    reg_write(R_HEARTBEAT_LIMIT, 64'd65536);
    check_register(R_LOG_STATUS, 64'h0);

    // discarded TLPs are counted
    reg_write(R_DROP_COUNT, 64'h0);
    check_register(R_DROP_COUNT, 64'h0);
    sb.expected_drops = 0;
    sb.send(0, a.make_write(64'h0000_0700_0000_0040, 4));
    sb.send(0, a.make_write(a.window_address(0, 10, 0), 4));
    sb.send(1, b.make_write(b.window_address(1, 12, 0), 4));
    begin
      Tlp bad_rid = a.make_write(a.window_address(0, 1, 0), 4);
      Tlp message = make_tlp(mk_vdm(8'h7E, 8'h00, 16'h0, 0, a.own_rid(), 0));
      bad_rid.hdr[31:16] = 16'h0AC8;
      sb.send(0, bad_rid);
      sb.send(1, message);
    end
    sb.send(0, a.make_read(a.window_address(0, 9, 0), 4));
    // writes with one or two payload beats past their len, each followed by a sound write
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 2; s++) begin
        HostAgent h = sb.host[s];
        int len = (i == 0) ? 1 : (i == 1) ? 8 : (i == 2) ? 20 : 64;
        Tlp long_write = h.make_write(h.window_address(i % 2, i, 64 * i), len);
        long_write.overrun = 1 + (i + s) % 2;
        sb.send(s, long_write);
        sb.send(s, h.make_write(h.window_address(0, 1, 64 * i), 3));
      end
    vdm(OP_REG_WRITE, R_CONTROL, 64'h8, 1, 8'h44);
    vdm(OP_SWAP, 16'h5, '0, 0, 8'h45);
    sb.fab.push(make_tlp((mk_cpl(0, ENGINE_RID, 10'd300, STATUS_SC, 0, 0, 16'hCB00))));
    drain();
    drops = sb.expected_drops + 2;
    wait_cycles(20);
    check_register(R_DROP_COUNT, 64'(drops));
    sb.fab.push(sb.fab.make_request(TYPE_MRD, 64'h0000_0060_0000_0000, 4));
    sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(0, 0, 9, 0), 4));
    sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(1, 1, 0, 0), 1));
    sb.fab.push(sb.fab.make_request(TYPE_MRD, 64'h0000_0060_0000_0000, 0));
    drain();
    reg_write(R_DROP_COUNT, 64'h1);
    check_register(R_DROP_COUNT, 64'h0);

    // one A entry changes while both hosts send: B unchanged, the failover image as configured
    a.gen_windows = 1;
    a.gen_write_pct = 90;
    a.gen_read_pct = 0;
    traffic_on(3, 0, 90, 0);
    wait_cycles(300);
    sb.begin_change(0, 0);
    table_write(0, 0, 0, 0, 1, egress_entry(0, 0, 0, 1, 7));
    sb.widen_pending(0);
    wait_cycles(400);
    barrier();
    wait_cycles(100);
    sb.end_change(0, 0);
    for (int g = 0; g < 4; g++)
      table_write(0, 1, 0, 1, g, egress_entry(1, 1, 0, g, 3));
    barrier();
    wait_cycles(300);
    a.gen_windows = 4;
    failover(0);
    wait_cycles(600);
    traffic_off();
    drain();
    restore(0);
    back_to_a();

    // a swap and a write to the image just swapped out, during one-DW writes into that window
    a.gen_windows = 1;
    a.gen_min_len = 1;
    a.gen_max_len = 1;
    a.empty_pct = 0;
    traffic_on(1, 0, 100, 0);
    for (int round = 0; round < 4; round++) begin
      int old_image = sb.cfg.egress_image[0];
      wait_cycles(150);
      sb.begin_change(0, 0);
      vdm(OP_SWAP, 16'h5, '0, 0);
      sb.cfg.egress_image[0] ^= 1;
      for (int g = 0; g < 4; g++)
        table_write(0, 0, 0, old_image, g, egress_entry(0, old_image, 0, g, 9 + round));
      sb.widen_pending(0);
      wait_cycles(300);
      barrier();
      wait_cycles(60);
      sb.end_change(0, 0);
    end
    traffic_off();
    drain();
    check_register(R_IMAGE_SELECT, sb.cfg.image_select());

    // doorbells mixed with doorbell table writes, and an ingress swap
    sb.fab.gen_write_pct = 0;
    sb.fab.gen_read_pct = 0;
    sb.fab.gen_flush_pct = 0;
    sb.fab.gen_doorbell_pct = 100;
    sb.fab.gen_side_mask = 1;
    sb.fab.gen_on = 1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(100);
      sb.begin_change(0, 1);
      for (int n = 0; n < 8; n++)
        table_write(2, 0, 0, 0, n, doorbell_entry(0, n, round + 1));
      sb.widen_pending(0);
      wait_cycles(200);
      barrier();
      wait_cycles(60);
      sb.end_change(0, 1);
    end
    sb.fab.gen_doorbell_pct = 0;
    sb.fab.gen_write_pct = 80;
    sb.fab.gen_read_pct = 20;
    sb.fab.gen_side_mask = 3;
    wait_cycles(100);
    sb.begin_change(1, 1);
    vdm(OP_SWAP, 16'hA, '0, 0);
    sb.cfg.ingress_image[1] ^= 1;
    sb.widen_pending(1);
    wait_cycles(300);
    barrier();
    wait_cycles(60);
    sb.end_change(1, 1);
    traffic_off();
    drain();
    check_register(R_IMAGE_SELECT, sb.cfg.image_select());

    // every egress window in both images
    probe_windows();

    // crossbar writes that end nullified reach no host
    sb.fab.gen_write_pct = 100;
    sb.fab.gen_read_pct = 0;
    sb.fab.gen_flush_pct = 0;
    sb.fab.gen_doorbell_pct = 0;
    sb.fab.nullify_pct = 40;
    sb.fab.gen_on = 1;
    wait_cycles(1500);
    sb.fab.gen_on = 0;
    drain();
    sb.fab.nullify_pct = 0;
    // the bench does not track nullified writes, so drain cannot wait for them
    wait_cycles(300);
    sb.host_cancels = '{0, 0};

    // event ring: foreign messages pass, an unknown code and a RESTORE of a host in service do nothing
    for (int i = 0; i < 30; i++)
      pass_through(foreign_message());
    sb.evt.inq.push_back({8'h77, ENGINE_ID, 48'h0});
    sb.evt.inq.push_back({EVT_RESTORE, ENGINE_ID, 48'h1});
    sb.evt.ready_pct = 40;
    wait_cycles(1200);
    if (sb.pass_through.size() != 0)
      fail($sformatf("%0d pass-through messages missing", sb.pass_through.size()));
    barrier();
    sb.evt.ready_pct = 100;
    finish_test();
  endtask

  // WINDOW REGISTERS
  // Ingress window 5 of side A is set up and used after later configuration messages. Then every window
  // register of both sides is written with a random word and with its complement, and read back.
  task automatic test_window_registers();
    logic [63:0] egress_saved[2][8];
    logic [63:0] ingress_saved[2][8];
    logic [63:0] base = 64'h0000_0044_0000_0000;
    power_up();
    default_traffic();
    egress_saved = sb.cfg.egress_window;
    ingress_saved = sb.cfg.ingress_window;

    reg_write(R_INGRESS_WINDOW + 16'd5, base | 64'h40 | 64'd20);
    for (int i = 0; i < 2; i++)
      for (int g = 0; g < 4; g++)
        table_write(0, 0, 1, i, 5 * 64 + g, ingress_entry(0, i, 8 + g));
    reg_write(R_FLUSH_INTERVAL, sb.cfg.flush_interval);
    reg_write(R_EGRESS_WINDOW + 16'd13, 64'h0);
    barrier();
    for (int g = 0; g < 4; g++) begin
      sb.fab.push(sb.fab.make_request(TYPE_MWR, base + (64'(g) << 14) + 64'h40, 8));
      sb.fab.push(sb.fab.make_request(TYPE_MRD, base + (64'(g) << 14) + 64'h100, 4));
    end
    drain();
    check_register(R_INGRESS_WINDOW + 16'd5, sb.cfg.ingress_window[0][5]);

    // writable bits only: base, doorbell (ingress), enable and size
    for (int pass = 0; pass < 2; pass++) begin
      logic [63:0] words[2][2][8];
      for (int s = 0; s < 2; s++)
        for (int w = 0; w < 8; w++) begin
          if (pass == 0) begin
            words[0][s][w] = {$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFC_007F;
            words[1][s][w] = {$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFC_00FF;
          end else begin
            words[0][s][w] = ~sb.cfg.egress_window[s][w] & 64'hFFFF_FFFF_FFFC_007F;
            words[1][s][w] = ~sb.cfg.ingress_window[s][w] & 64'hFFFF_FFFF_FFFC_00FF;
          end
          reg_write(R_EGRESS_WINDOW + 16'(8 * s + w), words[0][s][w]);
          reg_write(R_INGRESS_WINDOW + 16'(8 * s + w), words[1][s][w]);
        end
      for (int s = 0; s < 2; s++)
        for (int w = 0; w < 8; w++) begin
          check_register(R_EGRESS_WINDOW + 16'(8 * s + w), words[0][s][w]);
          check_register(R_INGRESS_WINDOW + 16'(8 * s + w), words[1][s][w]);
        end
    end

    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 8; w++) begin
        reg_write(R_EGRESS_WINDOW + 16'(8 * s + w), egress_saved[s][w]);
        reg_write(R_INGRESS_WINDOW + 16'(8 * s + w), ingress_saved[s][w]);
      end
    barrier();
    probe_traffic();
    finish_test();
  endtask

  // VECTORS FROM THE REFERENCE MODEL
  localparam int VECTOR_LINES = 4096;
  logic [271:0] vectors [VECTOR_LINES];

  function automatic hdr_t vector_mask(logic [15:0] flags);
    hdr_t mask = '1;
    if (flags[8])
      mask[41:32] = '0;
    if (flags[9]) begin
      mask = '0;
      mask[2:0] = '1;
      mask[14:8] = '1;
      mask[41:16] = '1;
      mask[52:50] = '1;
    end
    if (flags[10])
      mask[82:76] = '0;
    return mask;
  endfunction

  function automatic bit vector_match(Tlp got, Tlp want, logic [15:0] flags);
    if (((got.hdr ^ want.hdr) & vector_mask(flags)) != '0 || got.pay.size() != want.pay.size())
      return 0;
    foreach (want.pay[i])
      if (got.pay[i] !== want.pay[i])
        return 0;
    return 1;
  endfunction

  // Posted TLPs, and host completions on the fabric, keep their order; the rest is compared as a set.
  function automatic bit vector_ordered(int stream, Tlp t);
    logic [2:0] kind = h_type(t.hdr);
    if (stream == V_REPLAY)
      return 1;
    if (stream == V_FROM_A || stream == V_FROM_A + 1)
      return kind != TYPE_MRD;
    if (stream == V_TO_A || stream == V_TO_A + 1)
      return kind == TYPE_MWR;
    return 0;
  endfunction

  function automatic void vector_compare(string file, int phase, int stream, Tlp want[$], logic [15:0] flags[$]);
    Tlp got[$] = sb.captured[stream];
    Tlp got_ordered[$];
    Tlp got_other[$];
    int j = 0;
    if (trace)
      $display("%s phase %0d stream %0d: %0d TLPs seen, %0d expected", file, phase, stream, got.size(), want.size());
    foreach (got[i])
      if (vector_ordered(stream, got[i]))
        got_ordered.push_back(got[i]);
      else
        got_other.push_back(got[i]);
    foreach (want[i]) begin
      if (vector_ordered(stream, want[i])) begin
        if (j >= got_ordered.size())
          fail($sformatf("%s phase %0d stream %0d: missing %s", file, phase, stream, want[i].show()));
        else if (!vector_match(got_ordered[j], want[i], flags[i]))
          fail($sformatf("%s phase %0d stream %0d: got %s, reference model expects %s", file, phase, stream,
                         got_ordered[j].show(), want[i].show()));
        j++;
      end else begin
        int hit = -1;
        foreach (got_other[k])
          if (hit < 0 && vector_match(got_other[k], want[i], flags[i]))
            hit = k;
        if (hit < 0)
          fail($sformatf("%s phase %0d stream %0d: missing %s", file, phase, stream, want[i].show()));
        else
          got_other.delete(hit);
      end
    end
    for (; j < got_ordered.size(); j++)
      fail($sformatf("%s phase %0d stream %0d: extra %s", file, phase, stream, got_ordered[j].show()));
    foreach (got_other[k])
      fail($sformatf("%s phase %0d stream %0d: extra %s", file, phase, stream, got_other[k].show()));
  endfunction

  function automatic void vector_config(Tlp t);
    logic [15:0] addr = h_cfg_addr(t.hdr);
    logic [63:0] value = (t.pay.size() > 0) ? t.pay[0][63:0] : '0;
    if (h_op(t.hdr) == OP_REG_WRITE)
      sb.cfg.write_register(addr, value);
    else if (h_op(t.hdr) == OP_TABLE_WRITE)
      sb.cfg.write_table(addr, value);
    else if (h_op(t.hdr) == OP_REG_READ)
      sb.read_tag_open[h_tag(t.hdr)] = addr;
    sb.fab.push(t);
  endfunction

  function automatic bit vectors_seen(ref Tlp want[16][$], input int events);
    for (int s = V_FROM_A; s < 16; s++)
      if (s != V_EVENT && sb.captured[s].size() < want[s].size())
        return 0;
    return sb.captured_events.size() >= events;
  endfunction

  task automatic run_vectors(string file);
    Tlp want[16][$];
    logic [15:0] flags[16][$];
    logic [63:0] events[$];
    Tlp open_tlp = null;
    int phase = 0;
    int tlps = 0;
    for (int i = 0; i < VECTOR_LINES; i++)
      vectors[i] = {16'h000F, 256'b0};
    $readmemh(file, vectors);
    sb.capture = 1;
    for (int i = 0; i < VECTOR_LINES; i++) begin
      logic [15:0] ctrl = vectors[i][271:256];
      beat_t beat = vectors[i][255:0];
      int stream = ctrl[3:0];
      if (stream == V_END)
        break;
      if (stream == V_PHASE) begin
        drain();
        // Register reads are answered one at a time, so the last answers can follow the drain.
        for (int k = 0; k < 2000 && !vectors_seen(want, events.size()); k++)
          @(posedge clk_core);
        wait_cycles(20);
        for (int s = 0; s < 16; s++) begin
          if (s == V_EVENT || s < V_FROM_A)
            continue;
          vector_compare(file, phase, s, want[s], flags[s]);
          want[s].delete();
          flags[s].delete();
          sb.captured[s].delete();
        end
        foreach (events[k])
          if (k >= sb.captured_events.size() || sb.captured_events[k] !== events[k])
            fail($sformatf("%s phase %0d: event %h expected by the reference model not seen", file, phase, events[k]));
        events.delete();
        sb.captured_events.delete();
        phase = beat[31:0];
        continue;
      end
      if (stream == V_COMMAND) begin
        if (beat[7:0] == 1)
          failover(beat[8]);
        else if (beat[7:0] == 2)
          sb.fab.flush_ur = '{default: 1};
        continue;
      end
      if (stream == V_EVENT) begin
        events.push_back(beat[63:0]);
        continue;
      end
      if (ctrl[4]) begin
        open_tlp = make_tlp(beat[127:0]);
        tlps++;
      end else
        open_tlp.pay.push_back(beat);
      if (!ctrl[5])
        continue;
      if (stream == V_CONFIG)
        vector_config(open_tlp);
      else if (stream == V_HOST_A || stream == V_HOST_A + 1)
        sb.send(stream - V_HOST_A, open_tlp);
      else if (stream == V_FABRIC)
        sb.fab.push(open_tlp);
      else begin
        want[stream].push_back(open_tlp);
        flags[stream].push_back(ctrl);
      end
    end
    sb.capture = 0;
    $display("%s: %0d TLPs in %0d phases", file, tlps, phase);
    if (tlps == 0)
      fail($sformatf("no vectors read from %s", file));
  endtask

  task automatic test_vectors();
    string files[2] = '{"tests/cases/translate.hex", "tests/cases/replay.hex"};
    foreach (files[i]) begin
      power_up(0);
      default_traffic();
      run_vectors(files[i]);
    end
    finish_test();
  endtask

  // CAPTURE OF READS WHOSE COMPLETIONS ARE IN THE ENGINE
  task automatic wait_read_out(HostAgent h, int tag, int limit = 2000);
    int i;
    for (i = 0; i < limit && !(h.reads.exists(tag) && h.reads[tag].engine_tag >= 0); i++)
      @(posedge clk_core);
    if (i >= limit)
      fail($sformatf("read tag %0d of host %0d never reached the fabric", tag, h.side));
  endtask

  task automatic test_capture_hold();
    HostAgent a = sb.host[0];
    int previous;
    int cut;
    power_up();
    default_traffic();
    wait_quiet_end();

    // a hung host: the crossbar's writes for A wait in the engine, and the completions of A's reads behind them
    for (int round = 0; round < 3; round++) begin
      a.hold_return[CL_P] = 1;
      for (int k = 0; k < 12; k++)
        sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, k % 4, 256 * k), 64));
      wait_cycles(150);
      for (int k = 0; k < 16; k++)
        sb.send(0, a.make_read(a.window_address(k % 4, k % 4, 1024 * round + 64 * k), $urandom_range(8, 1)));
      for (int i = 0; i < 800; i++) begin
        sb.fab.read_latency = $urandom_range(60, 20);
        @(posedge clk_core);
      end
      failover(0, 1);
      a.hold_return[CL_P] = 0;
      restore(0);
      back_to_a();
      drain();
    end
    sb.fab.read_latency = 40;

    // completions of A's reads arrive while the drain waits for the crossbar's posted credits
    for (int round = 0; round < 3; round++) begin
      longint due = 0;
      previous = sb.done_count[0];
      for (int k = 0; k < 4; k++) begin
        Tlp r = a.make_read(a.window_address(0, k, 2048 + 64 * k), 4);
        sb.fab.read_latency = 1400 + 70 * k + 20 * round;
        sb.send(0, r);
        wait_read_out(a, h_tag(r.hdr));
        if (due == 0)
          due = cycle + sb.fab.read_latency;
      end
      sb.fab.read_latency = 40;
      sb.fab.hold_return[CL_P] = 1;
      for (int k = 0; k < 40; k++)
        sb.send(0, a.make_write(a.window_address(1, k % 4, 256 * k), 64));
      while (cycle < due - 150)
        @(posedge clk_core);
      begin_failover(0);
      sb.evt.inq.push_back({EVT_FAILOVER, sb.cfg.engine_id(), 47'b0, 1'b0});
      wait_cycles(700);
      sb.fab.hold_return[CL_P] = 0;
      wait_failover_done(0, previous);
      restore(0);
      back_to_a();
      drain();
    end

    // a failover at each point of a 64 DW completion that leaves for the failed host once it takes the
    // crossbar's writes again
    sb.fab.split_dw = 64;
    for (int k = 0; k < 40; k++) begin
      int h = sb.active;
      HostAgent host = sb.host[h];
      Tlp r = host.make_read(host.window_address(0, 1, 512), 64);
      previous = sb.done_count[h];
      host.hold_return[CL_P] = 1;
      for (int w = 0; w < 10; w++)
        sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(h, 0, w % 4, 256 * w), 64));
      wait_cycles(150);
      sb.send(h, r);
      wait_read_out(host, h_tag(r.hdr));
      wait_cycles(100);
      host.hold_return[CL_P] = 0;
      wait_cycles(k);
      begin_failover(h);
      vdm(OP_FAILOVER, 16'(h), '0, 0);
      wait_failover_done(h, previous);
      restore(h);
      drain();
    end
    cut = sb.host[0].cut_completions + sb.host[1].cut_completions;
    $display("completions cut by a freeze: %0d", cut);
    if (cut == 0)
      fail("bench: no completion was cut by a freeze");
    sb.fab.split_dw = 32;
    sb.fab.read_latency = 40;
    back_to_a();
    finish_test();
  endtask

  // COMPLETIONS QUEUED ACROSS A HOST RESET
  // A holds its posted credits, so a completion for A waits in the engine behind the crossbar's writes, with
  // one for B behind it. B resets and then reuses the tag of its read before the queue moves again.
  task automatic test_reset_queued_cpl();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    power_up();
    default_traffic();
    wait_quiet_end();
    for (int round = 0; round < 12; round++) begin
      Tlp first;
      Tlp other;
      int tag;
      a.hold_return[CL_P] = 1;
      for (int k = 0; k < 12; k++)
        sb.fab.push(sb.fab.make_request(TYPE_MWR, sb.fab.ingress_address(0, 0, k % 4, 256 * k), 64));
      wait_cycles(100);
      sb.fab.read_latency = $urandom_range(60, 20);
      other = a.make_read(a.window_address(0, 2, 64 * round), $urandom_range(8, 1));
      sb.send(0, other);
      wait_read_out(a, h_tag(other.hdr));
      first = b.make_read(b.window_address(0, 1, 128 * round), $urandom_range(8, 1));
      tag = h_tag(first.hdr);
      sb.send(1, first);
      wait_read_out(b, tag);
      for (int i = 0; i < 400 && (sb.fab.later.size() > 0 || sb.fab.queue[CL_CPL].size() > 0); i++)
        @(posedge clk_core);
      wait_cycles(40);

      assert_resets(0, 0, 1, 0);
      wait_cycles(200);
      release_resets(0, 0, 1, 0);
      settle_hosts();
      wait_cycles(20);
      sb.send(1, b.make_read(b.window_address(0, 3, 128 * round + 4096), $urandom_range(8, 1), tag));
      wait_read_out(b, tag);
      a.hold_return[CL_P] = 0;
      drain();
    end
    sb.fab.read_latency = 40;
    finish_test();
  endtask

  // FAILOVER WITH EVERY FABRIC TAG IN USE
  // A's one-DW reads hold all 508 fabric tags and more wait in the engine for one when A fails. The crossbar
  // answers 2,500 cycles after each read, so its completions arrive during the capture. In the second round
  // B's reads are answered among them and the event ring takes a message in one of three management cycles,
  // which slows the walk. In the third the answers come after 1,200 cycles, so tags turn over while A fills them.
  function automatic int host_reads_out();
    int n = 0;
    foreach (sb.engine_reads[t])
      n += sb.engine_reads[t].host_read != null;
    return n;
  endfunction

  function automatic int reads_waiting(HostAgent h);
    int n = 0;
    foreach (h.reads[t])
      n += h.reads[t].engine_tag < 0;
    return n;
  endfunction

  // until every fabric tag is in use and at least eight of A's reads wait for one
  task automatic fill_tags(int limit = 4000);
    HostAgent a = sb.host[0];
    a.gen_read_len = 1;
    a.max_reads = 600;
    a.gen_write_pct = 0;
    a.gen_read_pct = 100;
    a.gen_on = 1;
    for (int i = 0; i < limit && !(host_reads_out() >= 508 && reads_waiting(a) >= 8); i++)
      @(posedge clk_core);
  endtask

  task automatic test_capture_tags();
    HostAgent a = sb.host[0];
    HostAgent b = sb.host[1];
    power_up();
    default_traffic();
    wait_quiet_end();
    for (int round = 0; round < 3; round++) begin
      int previous = sb.done_count[0];
      int waiting;
      longint taken;
      sb.fab.read_latency = (round == 2) ? 1200 : 2500;
      if (round == 1) begin
        b.gen_read_len = 1;
        b.max_reads = 24;
        b.gen_write_pct = 0;
        b.gen_read_pct = 100;
        b.gen_on = 1;
        sb.evt.ready_pct = 33;
      end
      fill_tags();
      waiting = reads_waiting(a);
      $display("round %0d: host A reads %0d, %0d not on the fabric, host reads on the fabric %0d", round,
               a.reads.num(), waiting, host_reads_out());
      if (host_reads_out() < 508 || waiting < 8)
        fail($sformatf("round %0d: host reads do not fill every fabric tag", round));
      b.gen_on = 0;
      sb.fo_cpl_held = 0;
      begin_failover(0);
      sb.evt.inq.push_back({EVT_FAILOVER, sb.cfg.engine_id(), 47'b0, 1'b0});
      while (sb.evt.inq.size() > 0)
        @(posedge clk_core);
      taken = cycle;
      // Up to 508 READ_LOST messages, one a management cycle at best and a third of that while the ring
      // takes a third of its cycles (round 1), each handed over once the one before has left evt_out.
      wait_failover_done(0, previous, 16000);
      $display("round %0d: FAILOVER_DONE %0d cycles after the event was taken, crossbar completions held %0d cycles",
               round, sb.done_cycle - taken, sb.fo_cpl_held);
      // a read granted a tag in the cycle before the freeze is on the fabric two cycles later
      if (sb.last_read_out[0] > taken + 12)
        fail($sformatf("host A read on the fabric %0d cycles after the FAILOVER event was taken",
                       sb.last_read_out[0] - taken));
      sb.evt.ready_pct = 100;
      traffic_off();
      drain(6000);
      restore(0);
      back_to_a();
    end

    // no tag was left behind by a failover
    sb.fab.read_latency = 2500;
    fill_tags();
    $display("after the failovers: host reads on the fabric %0d", host_reads_out());
    if (host_reads_out() < 508)
      fail($sformatf("only %0d fabric tags free after the failovers", host_reads_out()));
    traffic_off();
    drain(6000);
    sb.fab.read_latency = 40;
    default_traffic();
    finish_test();
  endtask

  // READS STILL OWED A UR AFTER RESTORE
  // The crossbar holds its completion credits, so the UR walk stops near the start of host A's 30 held reads
  // and RESTORE comes before it moves on. A's answer to one of the owed reads marks that tag stale while a new
  // read holds tag 30, and that read must still get A's own answer.
  task automatic test_stale_mark();
    HostAgent a = sb.host[0];
    int keys[30];
    int tags[30];
    int key;
    int tag;
    power_up();
    default_traffic();
    a.answer_latency = 0;
    for (int k = 0; k < 30; k++) begin
      held_read(0, 1, keys[k], tags[k]);
      if (tags[k] != k)
        fail($sformatf("bench: held read %0d of host A took tag %0d", k, tags[k]));
    end

    // the engine's completion queue fills behind the crossbar's held credits
    sb.fab.hold_return[CL_CPL] = 1;
    for (int i = 0; i < 200 && sb.fab.avail_hdr[CL_CPL] > 0; i++) begin
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(1, 0, 0, 64), 0));
      wait_cycles(20);
    end
    for (int k = 0; k < 2; k++)
      sb.fab.push(sb.fab.make_request(TYPE_MRD, sb.fab.ingress_address(1, 0, 0, 64), 0));
    wait_cycles(100);
    if (sb.fab.avail_hdr[CL_CPL] > 0)
      fail("bench: the crossbar still grants completion credits");
    failover(0);
    restore(0);
    if (answer_of(keys[29]) != 2)
      fail("bench: the UR walk reached the last held read before RESTORE");

    // a new read takes tag 30, then A answers the last owed read and the new one
    held_read(0, 1, key, tag);
    if (tag != 30)
      fail($sformatf("bench: the read after RESTORE took tag %0d, not 30", tag));
    schedule_held_answer(a, tags[29]);
    wait_started(a.answers[$], 40);
    schedule_held_answer(a, tag);
    wait_started(a.answers[$], 40);
    sb.fab.hold_return[CL_CPL] = 0;
    for (int i = 0; i < 4000 && (answer_of(key) == 2 || answer_of(keys[29]) == 2); i++)
      @(posedge clk_core);
    if (answer_of(key) != 0)
      fail($sformatf("read %h on tag 30 of host A %s", key, answer_of(key) == 1 ? "got a UR" : "never answered"));
    foreach (keys[k])
      if (answer_of(keys[k]) != 1)
        fail($sformatf("held read %h of host A not answered with UR", keys[k]));
    drain();

    // the held reads' tags are free once A has answered the rest
    for (int k = 0; k < 29; k++)
      schedule_held_answer(a, tags[k]);
    drain();
    hold_every_tag(0);
    back_to_a();
    finish_test();
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("quiet"))
      quiet = 1;
    if ($test$plusargs("trace"))
      trace = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    sb = new();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    // The sign-off command takes at most 12 runs, so later tests run behind the first
    // test of their theme. Each still runs alone by its own name.
    case (test_name)
      "workload": test_workload();
      "reset_core": begin
        test_reset_core();
        test_scan_clocks();
      end
      "reset_host": begin
        test_reset_host();
        test_cpl_race();
        test_stale_tag();
        test_frozen_cpl();
        test_reset_queued_cpl();
        test_stale_mark();
      end
      "reset_mgmt": test_reset_mgmt();
      "reset_sweep": test_reset_sweep();
      "failover": begin
        test_failover();
        test_replay_banks();
        test_swap_race();
        test_mgmt_race();
        test_core_msg_reset();
      end
      "heartbeat": begin
        test_heartbeat();
        test_hung_host();
        test_held_tags();
        test_slow_host();
        test_log_full_reads();
        test_capture_hold();
        test_capture_tags();
        test_queued_answers();
      end
      "ordering": test_ordering();
      "flush": begin
        test_flush();
        test_flush_issue();
        test_flush_tags();
      end
      "config": begin
        test_config();
        test_window_registers();
      end
      "vectors": test_vectors();
      "reset_core_alone": test_reset_core();
      "reset_host_alone": test_reset_host();
      "failover_alone": test_failover();
      "heartbeat_alone": test_heartbeat();
      "flush_alone": test_flush();
      "swap_race": test_swap_race();
      "mgmt_race": test_mgmt_race();
      "core_msg_reset": test_core_msg_reset();
      "hung_host": test_hung_host();
      "held_tags": test_held_tags();
      "slow_host": test_slow_host();
      "log_full_reads": test_log_full_reads();
      "cpl_race": test_cpl_race();
      "stale_tag": test_stale_tag();
      "frozen_cpl": test_frozen_cpl();
      "flush_issue": test_flush_issue();
      "flush_tags": test_flush_tags();
      "capture_hold": test_capture_hold();
      "reset_queued_cpl": test_reset_queued_cpl();
      "capture_tags": test_capture_tags();
      "stale_mark": test_stale_mark();
      "queued_answers": test_queued_answers();
      "replay_banks": test_replay_banks();
      "window_registers": test_window_registers();
      "scan_clocks": test_scan_clocks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
