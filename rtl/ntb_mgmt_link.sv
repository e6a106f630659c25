// Core half of the toggle handshakes with the management node.
module ntb_mgmt_link (
  input  logic clk,
  input  logic rst_n,

  // management side flops, read as synchronous signals
  input  logic command_toggle,
  input  logic command_failover,
  input  logic command_host,
  output logic command_seen,
  output logic message_toggle,
  output logic [63:0] message_data,
  input  logic message_seen,
  output logic link_ready,

  // core side
  output logic ring_failover,
  output logic ring_restore,
  output logic ring_host,
  input  logic message_valid,
  input  logic [63:0] message,
  output logic message_ready
);

  logic command_new;

  // The two halves leave reset at different times. Each half looks at the other's toggle only while its own
  // half is out of reset, so a toggle cleared by a reset on one side is never taken for a new one.
  assign command_new = link_ready && command_toggle != command_seen;
  assign ring_failover = command_new && command_failover;
  assign ring_restore = command_new && !command_failover;
  assign ring_host = command_host;

  // The reset holds both toggles equal, so the link is not ready until this half is out of reset. Otherwise
  // the sequencer would hand its messages to a node that is not there.
  assign message_ready = link_ready && message_toggle == message_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      message_toggle <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
      if (command_new) begin
        command_seen <= command_toggle;
      end
      if (message_valid && message_ready) begin
        message_toggle <= !message_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (message_valid && message_ready) begin
      message_data <= message;
    end
  end

endmodule
