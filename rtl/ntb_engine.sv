// Desmodium-NTB failover engine: two host ports, the fabric port and the event ring.
module ntb_engine
  import ntb_pkg::*;
#(
  parameter int LOG_BANKS = 4
) (
  // clocks, resets and test
  input  logic clk_core,
  input  logic clk_align,
  input  logic rst_core_n,
  input  logic rst_mgmt_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // host A
  input  logic ha_rst_n,
  output logic ha_link_up,
  input  logic [1:0] ha_rx_valid,
  input  logic [1:0] ha_rx_sop,
  input  logic [1:0] ha_rx_eop,
  input  logic [1:0] ha_rx_nullify,
  input  logic [511:0] ha_rx_data,
  output logic [1:0] ha_rx_cred_p_hdr,
  output logic [1:0] ha_rx_cred_p_data,
  output logic [1:0] ha_rx_cred_np_hdr,
  output logic [1:0] ha_rx_cred_cpl_hdr,
  output logic [1:0] ha_rx_cred_cpl_data,
  output logic [1:0] ha_tx_valid,
  output logic [1:0] ha_tx_sop,
  output logic [1:0] ha_tx_eop,
  output logic [1:0] ha_tx_nullify,
  output logic [511:0] ha_tx_data,
  input  logic [1:0] ha_tx_cred_p_hdr,
  input  logic [1:0] ha_tx_cred_p_data,
  input  logic [1:0] ha_tx_cred_np_hdr,
  input  logic [1:0] ha_tx_cred_cpl_hdr,
  input  logic [1:0] ha_tx_cred_cpl_data,

  // host B
  input  logic hb_rst_n,
  output logic hb_link_up,
  input  logic [1:0] hb_rx_valid,
  input  logic [1:0] hb_rx_sop,
  input  logic [1:0] hb_rx_eop,
  input  logic [1:0] hb_rx_nullify,
  input  logic [511:0] hb_rx_data,
  output logic [1:0] hb_rx_cred_p_hdr,
  output logic [1:0] hb_rx_cred_p_data,
  output logic [1:0] hb_rx_cred_np_hdr,
  output logic [1:0] hb_rx_cred_cpl_hdr,
  output logic [1:0] hb_rx_cred_cpl_data,
  output logic [1:0] hb_tx_valid,
  output logic [1:0] hb_tx_sop,
  output logic [1:0] hb_tx_eop,
  output logic [1:0] hb_tx_nullify,
  output logic [511:0] hb_tx_data,
  input  logic [1:0] hb_tx_cred_p_hdr,
  input  logic [1:0] hb_tx_cred_p_data,
  input  logic [1:0] hb_tx_cred_np_hdr,
  input  logic [1:0] hb_tx_cred_cpl_hdr,
  input  logic [1:0] hb_tx_cred_cpl_data,

  // fabric
  output logic fab_link_up,
  input  logic fab_rx_valid,
  input  logic fab_rx_sop,
  input  logic fab_rx_eop,
  input  logic fab_rx_nullify,
  input  logic [255:0] fab_rx_data,
  output logic fab_rx_cred_p_hdr,
  output logic fab_rx_cred_p_data,
  output logic fab_rx_cred_np_hdr,
  output logic fab_rx_cred_cpl_hdr,
  output logic fab_rx_cred_cpl_data,
  output logic fab_rx_cred_fl_hdr,
  output logic fab_tx_valid,
  output logic fab_tx_sop,
  output logic fab_tx_eop,
  output logic fab_tx_nullify,
  output logic [255:0] fab_tx_data,
  input  logic fab_tx_cred_p_hdr,
  input  logic fab_tx_cred_p_data,
  input  logic fab_tx_cred_np_hdr,
  input  logic fab_tx_cred_cpl_hdr,
  input  logic fab_tx_cred_cpl_data,
  input  logic fab_tx_cred_fl_hdr,

  // event ring
  input  logic evt_in_valid,
  output logic evt_in_ready,
  input  logic [63:0] evt_in_data,
  output logic evt_out_valid,
  input  logic evt_out_ready,
  output logic [63:0] evt_out_data
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS
  logic clk;
  logic clk_host;
  logic clk_mgmt;

  ntb_clock_gen u_clock_gen (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .clk_align(clk_align),
    .test_mode(test_mode),
    .clk_core_root(clk),
    .clk_host_root(clk_host),
    .clk_mgmt_root(clk_mgmt)
  );

  // RESETS
  logic rst_core_cn;
  logic rst_core_hn;
  logic rst_core_mn;
  logic rst_mgmt_mn;
  logic rst_mgmt_cn;
  logic [1:0] rst_host_hn;
  logic [1:0] rst_host_cn;

  ntb_reset_sync u_rst_core_c (.clk(clk), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(rst_core_cn));
  ntb_reset_sync u_rst_core_h (.clk(clk_host), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(rst_core_hn));
  ntb_reset_sync u_rst_core_m (.clk(clk_mgmt), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(rst_core_mn));
  ntb_reset_sync u_rst_mgmt_m (.clk(clk_mgmt), .rst_in_n(rst_mgmt_n), .test_mode(test_mode), .rst_out_n(rst_mgmt_mn));
  ntb_reset_sync u_rst_mgmt_c (.clk(clk), .rst_in_n(rst_mgmt_n), .test_mode(test_mode), .rst_out_n(rst_mgmt_cn));
  ntb_reset_sync u_rst_ha_h (.clk(clk_host), .rst_in_n(ha_rst_n), .test_mode(test_mode), .rst_out_n(rst_host_hn[0]));
  ntb_reset_sync u_rst_ha_c (.clk(clk), .rst_in_n(ha_rst_n), .test_mode(test_mode), .rst_out_n(rst_host_cn[0]));
  ntb_reset_sync u_rst_hb_h (.clk(clk_host), .rst_in_n(hb_rst_n), .test_mode(test_mode), .rst_out_n(rst_host_hn[1]));
  ntb_reset_sync u_rst_hb_c (.clk(clk), .rst_in_n(hb_rst_n), .test_mode(test_mode), .rst_out_n(rst_host_cn[1]));

  logic [1:0] rst_side_n;

  assign rst_side_n = rst_host_cn & {2{rst_core_cn}};

  // SHARED STATE
  logic core_up;
  logic quiet;
  logic active;
  logic [1:0] in_service;
  logic [1:0] hold;
  logic [3:0] image_select;
  logic [1:0] doorbell_target;
  logic [2:0] step;
  logic swapped;
  logic [1:0] link_up_core;
  logic [1:0] side_down;

  assign side_down = ~link_up_core | ~in_service;

  // configuration values
  logic [15:0] eng_rid;
  logic [15:0] replay_rid;
  logic [7:0] eng_id;
  logic [1:0][15:0] host_rid;
  logic [1:0][63:0] doorbell_base;
  logic [15:0] flush_interval;
  logic [23:0] heartbeat_limit;
  logic heartbeat_enable;
  logic [1:0][WINDOWS-1:0] egress_enable;
  logic [1:0][WINDOWS-1:0][5:0] egress_size;
  logic [1:0][WINDOWS-1:0][63:18] egress_base;
  logic [1:0][WINDOWS-1:0] ingress_enable;
  logic [1:0][WINDOWS-1:0] ingress_doorbell;
  logic [1:0][WINDOWS-1:0][5:0] ingress_size;
  logic [1:0][WINDOWS-1:0][63:18] ingress_base;

  // table writes
  logic [7:0] table_addr;
  logic [63:0] table_data;
  logic [1:0][3:0] egress_lut_req;
  logic [1:0][3:0] egress_lut_ack;
  logic [1:0][1:0] rid_req;
  logic [1:0][1:0] rid_ack;
  logic [1:0][3:0] ingress_lut_req;
  logic [1:0][3:0] ingress_lut_ack;
  logic [1:0] doorbell_req;
  logic [1:0] doorbell_ack;
  logic [1:0] tracker_req;
  logic [1:0] tracker_ack;

  // HOST SIDES
  logic [1:0] egr_valid;
  logic [1:0] egr_sop;
  logic [1:0] egr_eop;
  logic [1:0] egr_nullify;
  logic [1:0][255:0] egr_data;
  logic [1:0] egr_ready;
  logic [1:0][3:0] reads_queued;
  logic [1:0] frozen_release;
  logic [1:0][5:0] frozen_release_index;
  logic [1:0] ing_valid;
  logic [1:0] ing_sop;
  logic [1:0] ing_eop;
  logic [1:0] ing_nullify;
  logic [1:0][255:0] ing_data;
  logic [1:0] ing_ready;
  logic [1:0][7:0] host_cred_p_hdr;
  logic [1:0][7:0] host_cred_p_data;
  logic [1:0][7:0] host_cred_np_hdr;
  logic [1:0][7:0] host_cred_cpl_hdr;
  logic [1:0][7:0] host_cred_cpl_data;

  ntb_host_side u_host_a (
    .clk_host(clk_host),
    .clk_core(clk),
    .rst_host_hn(rst_host_hn[0]),
    .rst_host_cn(rst_host_cn[0]),
    .rst_core_hn(rst_core_hn),
    .rst_core_cn(rst_core_cn),
    .rx_valid(ha_rx_valid),
    .rx_sop(ha_rx_sop),
    .rx_eop(ha_rx_eop),
    .rx_nullify(ha_rx_nullify),
    .rx_data(ha_rx_data),
    .rx_cred_p_hdr(ha_rx_cred_p_hdr),
    .rx_cred_p_data(ha_rx_cred_p_data),
    .rx_cred_np_hdr(ha_rx_cred_np_hdr),
    .rx_cred_cpl_hdr(ha_rx_cred_cpl_hdr),
    .rx_cred_cpl_data(ha_rx_cred_cpl_data),
    .tx_valid(ha_tx_valid),
    .tx_sop(ha_tx_sop),
    .tx_eop(ha_tx_eop),
    .tx_nullify(ha_tx_nullify),
    .tx_data(ha_tx_data),
    .tx_cred_p_hdr(ha_tx_cred_p_hdr),
    .tx_cred_p_data(ha_tx_cred_p_data),
    .tx_cred_np_hdr(ha_tx_cred_np_hdr),
    .tx_cred_cpl_hdr(ha_tx_cred_cpl_hdr),
    .tx_cred_cpl_data(ha_tx_cred_cpl_data),
    .link_up(ha_link_up),
    .core_up(core_up),
    .frozen(!in_service[0]),
    .link_up_core(link_up_core[0]),
    .egr_valid(egr_valid[0]),
    .egr_sop(egr_sop[0]),
    .egr_eop(egr_eop[0]),
    .egr_nullify(egr_nullify[0]),
    .egr_data(egr_data[0]),
    .egr_ready(egr_ready[0]),
    .reads_queued(reads_queued[0]),
    .frozen_release(frozen_release[0]),
    .frozen_release_index(frozen_release_index[0]),
    .ing_valid(ing_valid[0]),
    .ing_sop(ing_sop[0]),
    .ing_eop(ing_eop[0]),
    .ing_nullify(ing_nullify[0]),
    .ing_data(ing_data[0]),
    .ing_ready(ing_ready[0]),
    .host_cred_p_hdr(host_cred_p_hdr[0]),
    .host_cred_p_data(host_cred_p_data[0]),
    .host_cred_np_hdr(host_cred_np_hdr[0]),
    .host_cred_cpl_hdr(host_cred_cpl_hdr[0]),
    .host_cred_cpl_data(host_cred_cpl_data[0])
  );

  ntb_host_side u_host_b (
    .clk_host(clk_host),
    .clk_core(clk),
    .rst_host_hn(rst_host_hn[1]),
    .rst_host_cn(rst_host_cn[1]),
    .rst_core_hn(rst_core_hn),
    .rst_core_cn(rst_core_cn),
    .rx_valid(hb_rx_valid),
    .rx_sop(hb_rx_sop),
    .rx_eop(hb_rx_eop),
    .rx_nullify(hb_rx_nullify),
    .rx_data(hb_rx_data),
    .rx_cred_p_hdr(hb_rx_cred_p_hdr),
    .rx_cred_p_data(hb_rx_cred_p_data),
    .rx_cred_np_hdr(hb_rx_cred_np_hdr),
    .rx_cred_cpl_hdr(hb_rx_cred_cpl_hdr),
    .rx_cred_cpl_data(hb_rx_cred_cpl_data),
    .tx_valid(hb_tx_valid),
    .tx_sop(hb_tx_sop),
    .tx_eop(hb_tx_eop),
    .tx_nullify(hb_tx_nullify),
    .tx_data(hb_tx_data),
    .tx_cred_p_hdr(hb_tx_cred_p_hdr),
    .tx_cred_p_data(hb_tx_cred_p_data),
    .tx_cred_np_hdr(hb_tx_cred_np_hdr),
    .tx_cred_cpl_hdr(hb_tx_cred_cpl_hdr),
    .tx_cred_cpl_data(hb_tx_cred_cpl_data),
    .link_up(hb_link_up),
    .core_up(core_up),
    .frozen(!in_service[1]),
    .link_up_core(link_up_core[1]),
    .egr_valid(egr_valid[1]),
    .egr_sop(egr_sop[1]),
    .egr_eop(egr_eop[1]),
    .egr_nullify(egr_nullify[1]),
    .egr_data(egr_data[1]),
    .egr_ready(egr_ready[1]),
    .reads_queued(reads_queued[1]),
    .frozen_release(frozen_release[1]),
    .frozen_release_index(frozen_release_index[1]),
    .ing_valid(ing_valid[1]),
    .ing_sop(ing_sop[1]),
    .ing_eop(ing_eop[1]),
    .ing_nullify(ing_nullify[1]),
    .ing_data(ing_data[1]),
    .ing_ready(ing_ready[1]),
    .host_cred_p_hdr(host_cred_p_hdr[1]),
    .host_cred_p_data(host_cred_p_data[1]),
    .host_cred_np_hdr(host_cred_np_hdr[1]),
    .host_cred_cpl_hdr(host_cred_cpl_hdr[1]),
    .host_cred_cpl_data(host_cred_cpl_data[1])
  );

  // EGRESS TRANSLATION
  logic [1:0] stream_valid;
  logic [1:0] stream_sop;
  logic [1:0] stream_eop;
  logic [1:0] stream_nullify;
  logic [1:0][255:0] stream_data;
  logic [1:0] stream_posted;
  logic [1:0][3:0] stream_beats;
  logic [1:0][3:0] stream_dest;
  logic [1:0] stream_next_valid;
  logic [1:0] stream_next_eop;
  logic [1:0] stream_next_posted;
  logic [1:0][3:0] stream_next_beats;
  logic [1:0][3:0] stream_next_dest;
  logic [1:0] stream_pop;
  logic [1:0] stream_granted;
  logic [1:0] np_valid;
  logic [1:0][HDR_BITS-1:0] np_header;
  logic [1:0] np_flush;
  logic [1:0] np_ordered;
  logic [1:0][15:0] np_host_rid;
  logic [1:0][9:0] np_host_tag;
  logic [1:0][3:0] np_dest;
  logic [1:0] np_next_valid;
  logic [1:0] np_next_flush;
  logic [1:0] np_next_ordered;
  logic [1:0][3:0] np_next_dest;
  logic [1:0] np_pop;
  logic [1:0] egress_ur_valid;
  logic [1:0][HDR_BITS-1:0] egress_ur_header;
  logic [1:0] egress_ur_pop;
  logic [1:0] egress_drop;
  logic [1:0] egress_busy;
  logic [1:0] tag_lookup_soon;
  logic [1:0] tag_lookup;
  logic [1:0][5:0] tag_lookup_index;
  logic [1:0] tag_lookup_open;
  logic [1:0] tag_lookup_stale;
  logic [1:0][15:0] tag_lookup_rid;
  logic [1:0][9:0] tag_lookup_tag;
  logic [1:0] tag_release;
  logic [1:0][5:0] tag_release_index;
  logic [1:0] tag_stale_release;
  logic [1:0][5:0] tag_stale_release_index;
  logic [1:0] tag_pending;
  logic [1:0] cpl_inside;

  for (genvar x = 0; x < 2; x++) begin : g_egress
    ntb_egress_xlate u_egress (
      .clk(clk),
      .rst_n(rst_side_n[x]),
      .rst_table_n(rst_core_cn),
      .test_enable(scan_en),
      .egr_valid(egr_valid[x]),
      .egr_sop(egr_sop[x]),
      .egr_eop(egr_eop[x]),
      .egr_nullify(egr_nullify[x]),
      .egr_data(egr_data[x]),
      .egr_ready(egr_ready[x]),
      .reads_queued(reads_queued[x]),
      .window_enable(egress_enable[x]),
      .window_size(egress_size[x]),
      .window_base(egress_base[x]),
      .image(image_select[2 * x]),
      .eng_rid(eng_rid),
      .lut_write_req(egress_lut_req[x]),
      .rid_write_req(rid_req[x]),
      .write_addr(table_addr),
      .write_data(table_data),
      .lut_write_ack(egress_lut_ack[x]),
      .rid_write_ack(rid_ack[x]),
      .tag_lookup_soon(tag_lookup_soon[x]),
      .tag_lookup(tag_lookup[x]),
      .tag_index(tag_lookup_index[x]),
      .tag_open(tag_lookup_open[x]),
      .tag_stale(tag_lookup_stale[x]),
      .tag_rid(tag_lookup_rid[x]),
      .tag_tag(tag_lookup_tag[x]),
      .tag_release(tag_release[x]),
      .tag_release_index(tag_release_index[x]),
      .tag_stale_release(tag_stale_release[x]),
      .tag_stale_release_index(tag_stale_release_index[x]),
      .tag_pending(tag_pending[x]),
      .cpl_inside(cpl_inside[x]),
      .stream_valid(stream_valid[x]),
      .stream_sop(stream_sop[x]),
      .stream_eop(stream_eop[x]),
      .stream_nullify(stream_nullify[x]),
      .stream_data(stream_data[x]),
      .stream_posted(stream_posted[x]),
      .stream_beats(stream_beats[x]),
      .stream_dest(stream_dest[x]),
      .stream_next_valid(stream_next_valid[x]),
      .stream_next_eop(stream_next_eop[x]),
      .stream_next_posted(stream_next_posted[x]),
      .stream_next_beats(stream_next_beats[x]),
      .stream_next_dest(stream_next_dest[x]),
      .stream_pop(stream_pop[x]),
      .stream_granted(stream_granted[x]),
      .np_valid(np_valid[x]),
      .np_header(np_header[x]),
      .np_flush(np_flush[x]),
      .np_ordered(np_ordered[x]),
      .np_host_rid(np_host_rid[x]),
      .np_host_tag(np_host_tag[x]),
      .np_dest(np_dest[x]),
      .np_next_valid(np_next_valid[x]),
      .np_next_flush(np_next_flush[x]),
      .np_next_ordered(np_next_ordered[x]),
      .np_next_dest(np_next_dest[x]),
      .np_pop(np_pop[x]),
      .frozen(!in_service[x]),
      .ur_valid(egress_ur_valid[x]),
      .ur_header(egress_ur_header[x]),
      .ur_pop(egress_ur_pop[x]),
      .drop(egress_drop[x]),
      .busy(egress_busy[x])
    );
  end

  // MERGE
  logic [2:0] tx_source;
  logic tx_logged;
  logic [3:0] tx_dest;
  logic tx_read;
  logic tx_side;
  logic [1:0] tag_hold;
  logic [15:0] tx_host_rid;
  logic [9:0] tx_host_tag;
  logic tx_flush_candidate;
  logic [8:0] tx_tag;
  logic [1:0] stream_busy;
  logic replay_busy;
  logic grant_write;
  logic [3:0] grant_write_beats;
  logic replay_header_valid;
  logic [HDR_BITS-1:0] replay_header;
  logic [3:0] replay_beats;
  logic replay_header_pop;
  logic replay_valid;
  logic replay_eop;
  logic [255:0] replay_data;
  logic engine_cpl_valid;
  logic [HDR_BITS-1:0] engine_cpl_header;
  logic engine_cpl_pop;
  logic read_data_valid;
  logic [HDR_BITS-1:0] read_data_header;
  logic [63:0] read_data_value;
  logic read_data_pop;
  logic flush_valid;
  logic [HDR_BITS-1:0] flush_header;
  logic flush_pop;
  logic log_room;
  logic [1:0] tag_free_valid;
  logic [1:0][8:0] tag_free;
  logic tag_avoid_valid;
  logic tag_avoid_bank;
  logic alloc_valid;
  logic [8:0] alloc_tag;
  logic alloc_side;
  logic [1:0] read_hold;

  // a side out of service gets no new fabric tag
  assign read_hold = tag_hold | ~in_service;

  ntb_merge u_merge (
    .clk(clk),
    .rst_n(rst_core_cn),
    .link_up(core_up),
    .stream_valid(stream_valid),
    .stream_sop(stream_sop),
    .stream_eop(stream_eop),
    .stream_nullify(stream_nullify),
    .stream_data(stream_data),
    .stream_posted(stream_posted),
    .stream_beats(stream_beats),
    .stream_dest(stream_dest),
    .stream_next_valid(stream_next_valid),
    .stream_next_eop(stream_next_eop),
    .stream_next_posted(stream_next_posted),
    .stream_next_beats(stream_next_beats),
    .stream_next_dest(stream_next_dest),
    .stream_reset(~rst_side_n),
    .stream_pop(stream_pop),
    .stream_granted(stream_granted),
    .np_valid(np_valid),
    .np_header(np_header),
    .np_flush(np_flush),
    .np_ordered(np_ordered),
    .np_host_rid(np_host_rid),
    .np_host_tag(np_host_tag),
    .np_dest(np_dest),
    .np_next_valid(np_next_valid),
    .np_next_flush(np_next_flush),
    .np_next_ordered(np_next_ordered),
    .np_next_dest(np_next_dest),
    .np_pop(np_pop),
    .replay_header_valid(replay_header_valid),
    .replay_header(replay_header),
    .replay_beats(replay_beats),
    .replay_header_pop(replay_header_pop),
    .replay_valid(replay_valid),
    .replay_eop(replay_eop),
    .replay_data(replay_data),
    .cpl_valid(engine_cpl_valid),
    .cpl_header(engine_cpl_header),
    .cpl_pop(engine_cpl_pop),
    .read_data_valid(read_data_valid),
    .read_data_header(read_data_header),
    .read_data_value(read_data_value),
    .read_data_pop(read_data_pop),
    .flush_valid(flush_valid),
    .flush_header(flush_header),
    .flush_pop(flush_pop),
    .active(active),
    .hold(hold),
    .quiet(quiet),
    .log_room(log_room),
    .tag_free_valid(tag_free_valid),
    .tag_free(tag_free),
    .tag_hold(read_hold),
    .tag_avoid_valid(tag_avoid_valid),
    .tag_avoid_bank(tag_avoid_bank),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_side(alloc_side),
    .fab_tx_cred_p_hdr(fab_tx_cred_p_hdr),
    .fab_tx_cred_p_data(fab_tx_cred_p_data),
    .fab_tx_cred_np_hdr(fab_tx_cred_np_hdr),
    .fab_tx_cred_cpl_hdr(fab_tx_cred_cpl_hdr),
    .fab_tx_cred_cpl_data(fab_tx_cred_cpl_data),
    .fab_tx_cred_fl_hdr(fab_tx_cred_fl_hdr),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_sop(fab_tx_sop),
    .fab_tx_eop(fab_tx_eop),
    .fab_tx_nullify(fab_tx_nullify),
    .fab_tx_data(fab_tx_data),
    .tx_source(tx_source),
    .tx_logged(tx_logged),
    .tx_dest(tx_dest),
    .tx_read(tx_read),
    .tx_side(tx_side),
    .tx_host_rid(tx_host_rid),
    .tx_host_tag(tx_host_tag),
    .tx_flush_candidate(tx_flush_candidate),
    .tx_tag(tx_tag),
    .stream_busy(stream_busy),
    .replay_busy(replay_busy),
    .grant_write(grant_write),
    .grant_write_beats(grant_write_beats)
  );

  // REPLAY LOG
  logic [SEQ_BITS-1:0] snapshot_seq;
  logic [SEQ_BITS-1:0] snapshot_data;
  logic log_busy;
  logic cover_valid;
  logic [3:0] cover_dest;
  logic [SEQ_BITS-1:0] cover_seq;
  logic [SEQ_BITS-1:0] cover_data;
  logic flush_done_valid;
  logic [FLUSH_SLOT_BITS-1:0] flush_done_index;
  logic flush_done_ok;
  logic [FLUSH_SLOTS-1:0] flush_tag_open;
  logic replay_start;
  logic replay_active;
  logic [23:0] replay_count;
  logic log_clear;
  logic [10:0] status_write;
  logic [10:0] status_retire;

  ntb_replay_log #(.LOG_BANKS(LOG_BANKS)) u_log (
    .clk(clk),
    .rst_n(rst_core_cn),
    .scan_en(scan_en),
    .tx_valid(fab_tx_valid),
    .tx_sop(fab_tx_sop),
    .tx_eop(fab_tx_eop),
    .tx_nullify(fab_tx_nullify),
    .tx_data(fab_tx_data),
    .tx_logged(tx_logged),
    .tx_dest(tx_dest),
    .tx_source(tx_source),
    .grant_write(grant_write),
    .grant_write_beats(grant_write_beats),
    .log_room(log_room),
    .snapshot_seq(snapshot_seq),
    .snapshot_data(snapshot_data),
    .busy(log_busy),
    .cover_valid(cover_valid),
    .cover_dest(cover_dest),
    .cover_seq(cover_seq),
    .cover_data(cover_data),
    .flush_done_valid(flush_done_valid),
    .flush_done_index(flush_done_index),
    .flush_done_ok(flush_done_ok),
    .flush_tag_open(flush_tag_open),
    .flush_valid(flush_valid),
    .flush_header(flush_header),
    .flush_pop(flush_pop),
    .eng_rid(eng_rid),
    .flush_interval(flush_interval),
    .replay_start(replay_start),
    .replay_rid(replay_rid),
    .replay_header_valid(replay_header_valid),
    .replay_header(replay_header),
    .replay_beats(replay_beats),
    .replay_header_pop(replay_header_pop),
    .replay_valid(replay_valid),
    .replay_eop(replay_eop),
    .replay_data(replay_data),
    .replay_active(replay_active),
    .replay_count(replay_count),
    .log_clear(log_clear),
    .status_write(status_write),
    .status_retire(status_retire)
  );

  // READ TRACKER
  logic [1:0] write_busy;
  logic lookup_valid;
  logic [8:0] lookup_tag;
  logic [63:0] lookup_data;
  logic lookup_live;
  logic lookup_side;
  logic lookup_drop;
  logic release_valid;
  logic [8:0] release_tag;
  logic release_side;
  logic release_lost;
  logic capture_pending;
  logic capture_start;
  logic capture_side;
  logic capture_done;
  logic lost_valid;
  logic [15:0] lost_rid;
  logic [9:0] lost_tag;
  logic lost_ready;

  assign capture_pending = step != STEP_IDLE && step < STEP_CAPTURE;

  ntb_np_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_core_cn),
    .sweep_req(tracker_req),
    .sweep_addr(table_addr),
    .sweep_ack(tracker_ack),
    .free_valid(tag_free_valid),
    .free_tag(tag_free),
    .hold(tag_hold),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_side(alloc_side),
    .tx_read(tx_read),
    .tx_tag(tx_tag),
    .tx_side(tx_side),
    .tx_host_rid(tx_host_rid),
    .tx_host_tag(tx_host_tag),
    .tx_dest(tx_dest),
    .tx_flush_candidate(tx_flush_candidate),
    .snapshot_seq(snapshot_seq),
    .snapshot_data(snapshot_data),
    .write_busy(write_busy),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_data(lookup_data),
    .lookup_live(lookup_live),
    .lookup_side(lookup_side),
    .lookup_drop(lookup_drop),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .release_side(release_side),
    .release_lost(release_lost),
    .side_down(side_down),
    .capture_pending(capture_pending),
    .capture_start(capture_start),
    .capture_side(capture_side),
    .lost_valid(lost_valid),
    .lost_rid(lost_rid),
    .lost_tag(lost_tag),
    .lost_ready(lost_ready),
    .capture_done(capture_done)
  );

  // FABRIC RECEIVE
  logic vdm_valid;
  logic vdm_sop;
  logic vdm_eop;
  logic vdm_nullify;
  logic [255:0] vdm_data;
  logic vdm_ready;
  logic xlate_valid;
  logic [1:0] xlate_class;
  logic [1:0] xlate_index;
  logic xlate_message;
  logic [63:0] xlate_address;
  logic result_valid;
  logic [1:0] result_class;
  logic [1:0] result_index;
  logic [IN_RESULT_BITS-1:0] result;
  logic cpl_lookup_want;
  logic [CPL_INDEX_BITS-1:0] cpl_lookup_index;
  logic [9:0] cpl_lookup_tag;
  logic cpl_lookup_issue;
  logic cpl_result_valid;
  logic [CPL_INDEX_BITS-1:0] cpl_result_index;
  cpl_result_t cpl_result;
  logic p_valid;
  p_head_t p_head;
  logic p_pop;
  logic p_data_valid;
  logic [255:0] p_data;
  logic p_data_eop;
  logic p_data_nullify;
  logic p_data_pop;
  logic np_in_valid;
  np_head_t np_head;
  logic np_in_pop;
  logic fl_valid;
  fl_head_t fl_head;
  logic fl_pop;
  logic cpl_valid;
  cpl_head_t cpl_head;
  logic cpl_pop;
  logic cpl_data_valid;
  logic [255:0] cpl_data;
  logic cpl_data_eop;
  logic cpl_data_nullify;
  logic cpl_data_pop;
  logic rx_drop;

  ntb_ingress_rx u_ingress_rx (
    .clk(clk),
    .rst_n(rst_core_cn),
    .test_enable(scan_en),
    .link_up(core_up),
    .quiet(quiet),
    .side_down(side_down),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_sop(fab_rx_sop),
    .fab_rx_eop(fab_rx_eop),
    .fab_rx_nullify(fab_rx_nullify),
    .fab_rx_data(fab_rx_data),
    .fab_rx_cred_p_hdr(fab_rx_cred_p_hdr),
    .fab_rx_cred_p_data(fab_rx_cred_p_data),
    .fab_rx_cred_np_hdr(fab_rx_cred_np_hdr),
    .fab_rx_cred_cpl_hdr(fab_rx_cred_cpl_hdr),
    .fab_rx_cred_cpl_data(fab_rx_cred_cpl_data),
    .fab_rx_cred_fl_hdr(fab_rx_cred_fl_hdr),
    .xlate_valid(xlate_valid),
    .xlate_class(xlate_class),
    .xlate_index(xlate_index),
    .xlate_message(xlate_message),
    .xlate_address(xlate_address),
    .result_valid(result_valid),
    .result_class(result_class),
    .result_index(result_index),
    .result(result),
    .lookup_want(cpl_lookup_want),
    .lookup_index(cpl_lookup_index),
    .lookup_tag(cpl_lookup_tag),
    .lookup_issue(cpl_lookup_issue),
    .cpl_result_valid(cpl_result_valid),
    .cpl_result_index(cpl_result_index),
    .cpl_result(cpl_result),
    .p_valid(p_valid),
    .p_head(p_head),
    .p_pop(p_pop),
    .p_data_valid(p_data_valid),
    .p_data(p_data),
    .p_data_eop(p_data_eop),
    .p_data_nullify(p_data_nullify),
    .p_data_pop(p_data_pop),
    .np_valid(np_in_valid),
    .np_head(np_head),
    .np_pop(np_in_pop),
    .fl_valid(fl_valid),
    .fl_head(fl_head),
    .fl_pop(fl_pop),
    .cpl_valid(cpl_valid),
    .cpl_head(cpl_head),
    .cpl_pop(cpl_pop),
    .cpl_data_valid(cpl_data_valid),
    .cpl_data(cpl_data),
    .cpl_data_eop(cpl_data_eop),
    .cpl_data_nullify(cpl_data_nullify),
    .cpl_data_pop(cpl_data_pop),
    .flush_tag_open(flush_tag_open),
    .flush_done_valid(flush_done_valid),
    .flush_done_index(flush_done_index),
    .flush_done_ok(flush_done_ok),
    .drop(rx_drop)
  );

  // INGRESS TRANSLATION
  ntb_ingress_xlate u_ingress_xlate (
    .clk(clk),
    .rst_n(rst_core_cn),
    .rst_table_n(rst_core_cn),
    .xlate_valid(xlate_valid),
    .xlate_class(xlate_class),
    .xlate_index(xlate_index),
    .xlate_message(xlate_message),
    .xlate_address(xlate_address),
    .result_valid(result_valid),
    .result_class(result_class),
    .result_index(result_index),
    .result(result),
    .window_enable(ingress_enable),
    .window_doorbell(ingress_doorbell),
    .window_size(ingress_size),
    .window_base(ingress_base),
    .image({image_select[3], image_select[1]}),
    .doorbell_target(doorbell_target),
    .doorbell_base(doorbell_base),
    .side_down(side_down),
    .lut_write_req(ingress_lut_req),
    .doorbell_write_req(doorbell_req),
    .write_addr(table_addr),
    .write_data(table_data),
    .lut_write_ack(ingress_lut_ack),
    .doorbell_write_ack(doorbell_ack)
  );

  // COMPLETION LOOKUP
  ntb_cpl_router u_cpl_router (
    .clk(clk),
    .rst_n(rst_core_cn && core_up),
    .lookup_want(cpl_lookup_want),
    .lookup_index(cpl_lookup_index),
    .lookup_tag(cpl_lookup_tag),
    .lookup_issue(cpl_lookup_issue),
    .write_busy(write_busy),
    .tracker_valid(lookup_valid),
    .tracker_tag(lookup_tag),
    .tracker_data(lookup_data),
    .tracker_live(lookup_live),
    .tracker_side(lookup_side),
    .tracker_drop(lookup_drop),
    .avoid_valid(tag_avoid_valid),
    .avoid_bank(tag_avoid_bank),
    .result_valid(cpl_result_valid),
    .result_index(cpl_result_index),
    .result(cpl_result)
  );

  // HOST RELEASE AND INGRESS TAGS
  logic [1:0] tag_free_valid_side;
  logic [1:0][5:0] tag_free_index;
  logic [1:0] tag_alloc;
  logic [1:0][5:0] tag_alloc_index;
  logic [1:0][15:0] tag_alloc_rid;
  logic [1:0][9:0] tag_alloc_tag;
  logic [3:0] engine_request_valid;
  logic [3:0][15:0] engine_request_rid;
  logic [3:0][9:0] engine_request_tag;
  logic [3:0][2:0] engine_request_status;
  logic [3:0] engine_request_ready;
  logic [6:0] out_drop;

  // A host's answers are held while one of its completions is in egress translation, or while its
  // host-to-core store cannot move on, since its answers may wait there or in the host behind its writes.
  logic [1:0] answers_held;

  always_ff @(posedge clk) begin
    answers_held <= cpl_inside | (egr_valid & ~egr_ready);
  end

  ntb_ingress_out u_ingress_out (
    .clk(clk),
    .rst_n(rst_core_cn),
    .test_enable(scan_en),
    .eng_id(eng_id),
    .host_rid(host_rid),
    .link_up(link_up_core),
    .frozen(~in_service),
    .host_cred_p_hdr(host_cred_p_hdr),
    .host_cred_p_data(host_cred_p_data),
    .host_cred_np_hdr(host_cred_np_hdr),
    .host_cred_cpl_hdr(host_cred_cpl_hdr),
    .host_cred_cpl_data(host_cred_cpl_data),
    .answers_held(answers_held),
    .p_valid(p_valid),
    .p_head(p_head),
    .p_pop(p_pop),
    .p_data_valid(p_data_valid),
    .p_data(p_data),
    .p_data_eop(p_data_eop),
    .p_data_nullify(p_data_nullify),
    .p_data_pop(p_data_pop),
    .np_valid(np_in_valid),
    .np_head(np_head),
    .np_pop(np_in_pop),
    .fl_valid(fl_valid),
    .fl_head(fl_head),
    .fl_pop(fl_pop),
    .cpl_valid(cpl_valid),
    .cpl_head(cpl_head),
    .cpl_pop(cpl_pop),
    .cpl_data_valid(cpl_data_valid),
    .cpl_data(cpl_data),
    .cpl_data_eop(cpl_data_eop),
    .cpl_data_nullify(cpl_data_nullify),
    .cpl_data_pop(cpl_data_pop),
    .vdm_valid(vdm_valid),
    .vdm_sop(vdm_sop),
    .vdm_eop(vdm_eop),
    .vdm_nullify(vdm_nullify),
    .vdm_data(vdm_data),
    .vdm_ready(vdm_ready),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .release_side(release_side),
    .release_lost(release_lost),
    .cover_valid(cover_valid),
    .cover_dest(cover_dest),
    .cover_seq(cover_seq),
    .cover_data(cover_data),
    .ur_valid(egress_ur_valid),
    .ur_header(egress_ur_header),
    .ur_pop(egress_ur_pop),
    .tag_free_valid(tag_free_valid_side),
    .tag_free_index(tag_free_index),
    .tag_alloc(tag_alloc),
    .tag_alloc_index(tag_alloc_index),
    .tag_alloc_rid(tag_alloc_rid),
    .tag_alloc_tag(tag_alloc_tag),
    .engine_valid(engine_request_valid[1:0]),
    .engine_rid(engine_request_rid[1:0]),
    .engine_tag(engine_request_tag[1:0]),
    .engine_status(engine_request_status[1:0]),
    .engine_ready(engine_request_ready[1:0]),
    .ing_valid(ing_valid),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_nullify(ing_nullify),
    .ing_data(ing_data),
    .ing_ready(ing_ready),
    .drop(out_drop)
  );

  for (genvar x = 0; x < 2; x++) begin : g_side
    ntb_ingress_tags u_tags (
      .clk(clk),
      .rst_n(rst_core_cn),
      .test_enable(scan_en),
      .free_valid(tag_free_valid_side[x]),
      .free_index(tag_free_index[x]),
      .alloc_valid(tag_alloc[x]),
      .alloc_index(tag_alloc_index[x]),
      .alloc_rid(tag_alloc_rid[x]),
      .alloc_tag(tag_alloc_tag[x]),
      .lookup_soon(tag_lookup_soon[x]),
      .lookup_valid(tag_lookup[x]),
      .lookup_index(tag_lookup_index[x]),
      .lookup_open(tag_lookup_open[x]),
      .lookup_stale(tag_lookup_stale[x]),
      .lookup_rid(tag_lookup_rid[x]),
      .lookup_tag(tag_lookup_tag[x]),
      .release_valid(tag_release[x]),
      .release_index(tag_release_index[x]),
      .stale_release_valid(tag_stale_release[x]),
      .stale_release_index(tag_stale_release_index[x]),
      .release_pending(tag_pending[x]),
      .frozen_release_valid(frozen_release[x]),
      .frozen_release_index(frozen_release_index[x]),
      .down(side_down[x]),
      .link_down(!link_up_core[x]),
      .ur_valid(engine_request_valid[2 + x]),
      .ur_rid(engine_request_rid[2 + x]),
      .ur_tag(engine_request_tag[2 + x]),
      .ur_ready(engine_request_ready[2 + x])
    );

    assign engine_request_status[2 + x] = STATUS_UR;
  end

  // ENGINE COMPLETIONS
  ntb_engine_cpl u_engine_cpl (
    .clk(clk),
    .rst_n(rst_core_cn),
    .test_enable(scan_en),
    .eng_rid(eng_rid),
    .request_valid(engine_request_valid),
    .request_rid(engine_request_rid),
    .request_tag(engine_request_tag),
    .request_status(engine_request_status),
    .request_ready(engine_request_ready),
    .cpl_valid(engine_cpl_valid),
    .cpl_header(engine_cpl_header),
    .cpl_pop(engine_cpl_pop)
  );

  // CONFIGURATION
  logic cfg_failover;
  logic cfg_restore;
  logic cfg_swap;
  logic [3:0] cfg_select;
  logic [9:0] drop_events;

  assign drop_events = {egress_drop, rx_drop, out_drop};

  ntb_cfg #(.DROP_EVENTS(10)) u_cfg (
    .clk(clk),
    .rst_n(rst_core_cn),
    .scan_en(scan_en),
    .vdm_valid(vdm_valid),
    .vdm_sop(vdm_sop),
    .vdm_eop(vdm_eop),
    .vdm_nullify(vdm_nullify),
    .vdm_data(vdm_data),
    .vdm_ready(vdm_ready),
    .read_data_valid(read_data_valid),
    .read_data_header(read_data_header),
    .read_data_value(read_data_value),
    .read_data_pop(read_data_pop),
    .cfg_failover(cfg_failover),
    .cfg_restore(cfg_restore),
    .cfg_swap(cfg_swap),
    .cfg_select(cfg_select),
    .swapped(swapped),
    .active(active),
    .in_service(in_service),
    .image_select(image_select),
    .doorbell_target(doorbell_target),
    .step(step),
    .status_write(status_write),
    .status_retire(status_retire),
    .drop_events(drop_events),
    .eng_rid(eng_rid),
    .replay_rid(replay_rid),
    .eng_id(eng_id),
    .host_rid(host_rid),
    .doorbell_base(doorbell_base),
    .flush_interval(flush_interval),
    .heartbeat_limit(heartbeat_limit),
    .heartbeat_enable(heartbeat_enable),
    .egress_enable(egress_enable),
    .egress_size(egress_size),
    .egress_base(egress_base),
    .ingress_enable(ingress_enable),
    .ingress_doorbell(ingress_doorbell),
    .ingress_size(ingress_size),
    .ingress_base(ingress_base),
    .core_up(core_up),
    .link_up(fab_link_up),
    .quiet(quiet),
    .table_addr(table_addr),
    .table_data(table_data),
    .egress_lut_req(egress_lut_req),
    .egress_lut_ack(egress_lut_ack),
    .rid_req(rid_req),
    .rid_ack(rid_ack),
    .ingress_lut_req(ingress_lut_req),
    .ingress_lut_ack(ingress_lut_ack),
    .doorbell_req(doorbell_req),
    .doorbell_ack(doorbell_ack),
    .tracker_req(tracker_req),
    .tracker_ack(tracker_ack)
  );

  // FAILOVER
  logic ring_failover;
  logic ring_restore;
  logic ring_host;
  logic message_valid;
  logic [63:0] message;
  logic message_ready;

  ntb_failover_seq u_failover (
    .clk(clk),
    .rst_n(rst_core_cn),
    .cfg_failover(cfg_failover),
    .cfg_restore(cfg_restore),
    .cfg_swap(cfg_swap),
    .cfg_select(cfg_select),
    .ring_failover(ring_failover),
    .ring_restore(ring_restore),
    .ring_host(ring_host),
    .host_reset(~rst_host_cn),
    .active(active),
    .in_service(in_service),
    .hold(hold),
    .image_select(image_select),
    .doorbell_target(doorbell_target),
    .step(step),
    .swapped(swapped),
    .egress_busy(egress_busy),
    .stream_busy(stream_busy),
    .log_busy(log_busy),
    .capture_start(capture_start),
    .capture_side(capture_side),
    .capture_done(capture_done),
    .lost_valid(lost_valid),
    .lost_rid(lost_rid),
    .lost_tag(lost_tag),
    .lost_ready(lost_ready),
    .replay_start(replay_start),
    .replay_active(replay_active),
    .replay_busy(replay_busy),
    .replay_count(replay_count),
    .log_clear(log_clear),
    .eng_id(eng_id),
    .message_valid(message_valid),
    .message(message),
    .message_ready(message_ready)
  );

  // MANAGEMENT
  logic command_toggle;
  logic command_failover;
  logic command_host;
  logic command_seen;
  logic message_pending;
  logic [63:0] message_data;
  logic message_sent;
  logic sent_valid;

  ntb_mgmt_link u_mgmt_link (
    .clk(clk),
    .rst_n(rst_core_cn && rst_mgmt_cn),
    .rst_core_n(rst_core_cn),
    .command_toggle(command_toggle),
    .command_failover(command_failover),
    .command_host(command_host),
    .command_seen(command_seen),
    .message_pending(message_pending),
    .message_data(message_data),
    .message_sent(message_sent),
    .sent_valid(sent_valid),
    .ring_failover(ring_failover),
    .ring_restore(ring_restore),
    .ring_host(ring_host),
    .message_valid(message_valid),
    .message(message),
    .message_ready(message_ready)
  );

  ntb_mgmt u_mgmt (
    .clk(clk_mgmt),
    .rst_n(rst_mgmt_mn),
    .rst_link_n(rst_mgmt_mn && rst_core_mn),
    .rst_core_n(rst_core_mn),
    .test_enable(scan_en),
    .evt_in_valid(evt_in_valid),
    .evt_in_ready(evt_in_ready),
    .evt_in_data(evt_in_data),
    .evt_out_valid(evt_out_valid),
    .evt_out_ready(evt_out_ready),
    .evt_out_data(evt_out_data),
    .eng_id(eng_id),
    .heartbeat_enable(heartbeat_enable),
    .heartbeat_limit(heartbeat_limit),
    .active(active),
    .command_toggle(command_toggle),
    .command_failover(command_failover),
    .command_host(command_host),
    .command_seen(command_seen),
    .message_pending(message_pending),
    .message_data(message_data),
    .message_sent(message_sent),
    .sent_valid(sent_valid)
  );

endmodule
