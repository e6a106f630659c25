// Core half of the toggle handshakes with the management node.
module ntb_mgmt_link (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_core_n,

  // management side flops, read as synchronous signals
  input  logic command_toggle,
  input  logic command_failover,
  input  logic command_host,
  output logic command_seen,
  output logic message_pending,
  output logic [63:0] message_data,
  input  logic message_sent,
  input  logic sent_valid,

  // core side
  output logic ring_failover,
  output logic ring_restore,
  output logic ring_host,
  input  logic message_valid,
  input  logic [63:0] message,
  output logic message_ready
);

  // COMMANDS
  logic link_ready;
  logic command_new;

  // The two halves leave reset at different times. This half looks at the node's toggle only while it is out
  // of reset, so a toggle cleared by a reset on one side is never taken for a new one.
  assign command_new = link_ready && command_toggle != command_seen;
  assign ring_failover = command_new && command_failover;
  assign ring_restore = command_new && !command_failover;
  assign ring_host = command_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
      if (command_new) begin
        command_seen <= command_toggle;
      end
    end
  end

  // MESSAGES
  logic sent_seen;
  logic delivered;

  // A message stays pending here until the node reports it sent on evt_out, and a management reset leaves it
  // pending, so the node takes it again after release. The node's sent toggle is cleared only by the core
  // reset, and sent_valid masks that clearing.
  assign delivered = sent_valid && message_sent != sent_seen;
  assign message_ready = !message_pending;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      message_pending <= 1'b0;
    end else if (message_valid && message_ready) begin
      message_pending <= 1'b1;
    end else if (delivered) begin
      message_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sent_seen <= message_sent;
    if (message_valid && message_ready) begin
      message_data <= message;
    end
  end

endmodule
