// Core-to-host gearbox: one beat per core cycle in, two segments per host cycle out.
module ntb_gearbox_c2h (
  input  logic         clk_host,
  input  logic         clk_core,
  input  logic         rst_host_hn,   // phase check only

  // CORE HALF, clk_core
  input  logic         link_up_core,
  input  logic         ing_valid,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic         ing_nullify,
  input  logic [255:0] ing_data,
  output logic         ing_ready,

  // PACKED SEGMENTS, into the clk_host transmit register
  output logic [1:0]   seg_valid,
  output logic [1:0]   seg_sop,
  output logic [1:0]   seg_eop,
  output logic [1:0]   seg_nullify,
  output logic [511:0] seg_data
);

  // A beat pushed at a core edge between host edges waits in the held
  // register, and a beat pushed at a host edge goes straight to the transmit
  // register at that edge. The held register is loaded at every core edge,
  // so at a host edge it holds the beat of the core edge before. The host
  // half never waits, and ready stays high.
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic         nullify;
    logic [255:0] data;
  } beat_t;

  assign ing_ready = 1'b1;

  // BEAT FILTER, clk_core
  // Beats pushed while the link is down are dropped, and so is the rest of a
  // TLP that a link-down cut.
  logic ing_drop;
  logic drop_beat;
  logic keep;

  assign drop_beat = !link_up_core | (ing_drop & !ing_sop);
  assign keep = ing_valid & !drop_beat;

  always_ff @(posedge clk_core) begin
    if (!link_up_core) begin
      ing_drop <= 1'b1;
    end else if (ing_valid) begin
      ing_drop <= drop_beat & !ing_eop;
    end
  end

  // HELD BEAT, clk_core
  beat_t incoming;
  beat_t held;
  logic  held_valid;

  assign incoming = {ing_sop, ing_eop, ing_nullify, ing_data};

  always_ff @(posedge clk_core) begin
    held_valid <= keep;
    held <= incoming;
  end

  // PACKING
  beat_t first;

  assign first = held_valid ? held : incoming;

  assign seg_valid = {held_valid & keep, held_valid | keep};
  assign seg_sop = {ing_sop, first.sop};
  assign seg_eop = {ing_eop, first.eop};
  assign seg_nullify = {ing_nullify, first.nullify};
  assign seg_data = {ing_data, first.data};

  // ASSERTIONS
  // The packer relies on host edges falling on every second core edge.
  logic host_toggle;
  logic toggle_seen;
  logic host_edge_next;

  always_ff @(posedge clk_host) begin
    if (!rst_host_hn) begin
      host_toggle <= 1'b0;
    end else begin
      host_toggle <= !host_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    toggle_seen <= host_toggle;
    host_edge_next <= host_toggle ^ toggle_seen;
  end

  // Qualified by the sampled link-up, so that the toggle held during a host
  // reset is not compared across the edge where the link comes up.
  a_phase_alternates: assert property (@(posedge clk_core)
    (link_up_core === 1'b1) -> (host_edge_next != $past(host_edge_next)));

endmodule
