// Event ring node and heartbeat timers, in the management clock.
module ntb_mgmt
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_link_n,
  input  logic rst_core_n,
  input  logic test_enable,

  // event ring
  input  logic evt_in_valid,
  output logic evt_in_ready,
  input  logic [63:0] evt_in_data,
  output logic evt_out_valid,
  input  logic evt_out_ready,
  output logic [63:0] evt_out_data,

  // core registers, read as synchronous signals
  input  logic [7:0] eng_id,
  input  logic heartbeat_enable,
  input  logic [23:0] heartbeat_limit,
  input  logic active,

  // commands to the core: toggle handshake
  output logic command_toggle,
  output logic command_failover,
  output logic command_host,
  input  logic command_seen,

  // messages from the core, acknowledged once sent
  input  logic message_pending,
  input  logic [63:0] message_data,
  output logic message_sent,
  output logic sent_valid
);

  // INPUT QUEUE
  logic in_valid;
  logic [63:0] in_head;
  logic in_pop;
  logic [1:0] in_count;

  assign evt_in_ready = rst_n && in_count != 2'd2;

  ntb_fifo #(.WIDTH(64), .DEPTH(2)) u_in (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(evt_in_valid && evt_in_ready),
    .push_data(evt_in_data),
    .pop(in_pop),
    .head_valid(in_valid),
    .head_data(in_head),
    .count(in_count)
  );

  // OUTPUT QUEUE
  logic out_push;
  logic [63:0] out_data;
  logic [1:0] out_count;
  logic out_room;
  logic take_message;
  logic out_local;                       // head came from the core

  assign out_room = out_count != 2'd2;

  ntb_fifo #(.WIDTH(65), .DEPTH(2)) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(out_push),
    .push_data({take_message, out_data}),
    .pop(evt_out_valid && evt_out_ready),
    .head_valid(evt_out_valid),
    .head_data({out_local, evt_out_data}),
    .count(out_count)
  );

  // HEARTBEAT TIMERS
  logic [1:0][23:0] timer;
  logic [1:0] expired;
  logic [1:0] lost_pending;
  logic [1:0] expire_pending;
  logic [1:0] heartbeat;
  logic [1:0] lost_sent;
  logic [1:0] expire_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      expired <= '0;
      lost_pending <= '0;
      expire_pending <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!heartbeat_enable || active != 1'(h) || heartbeat[h]) begin
          timer[h] <= '0;
          expired[h] <= 1'b0;
        end else if (!expired[h]) begin
          if (timer[h] + 24'd1 >= heartbeat_limit) begin
            expired[h] <= 1'b1;
            lost_pending[h] <= 1'b1;
            expire_pending[h] <= 1'b1;
          end else begin
            timer[h] <= timer[h] + 24'd1;
          end
        end
        if (lost_sent[h]) begin
          lost_pending[h] <= 1'b0;
        end
        if (expire_sent[h]) begin
          expire_pending[h] <= 1'b0;
        end
      end
    end
  end

  // RING MESSAGES
  logic ours;
  logic [7:0] code;
  logic command_free;
  logic message_waiting;
  logic pending_seen;
  logic message_queued;
  logic message_taken;
  logic local_sent;
  logic local_first;
  logic pass;
  logic lost_host;
  logic ring_command;
  logic expire_command;
  logic expire_host;

  assign ours = in_head[55:48] == eng_id;
  assign code = in_head[63:56];
  assign command_free = command_toggle == command_seen;
  assign message_waiting = pending_seen && !message_queued;
  assign lost_host = !lost_pending[0];
  assign expire_host = !expire_pending[0];

  always_comb begin
    in_pop = 1'b0;
    heartbeat = '0;
    ring_command = 1'b0;
    if (in_valid && ours) begin
      case (code)
        EVT_HEARTBEAT: begin
          in_pop = 1'b1;
          heartbeat[in_head[0]] = 1'b1;
        end
        EVT_FAILOVER, EVT_RESTORE: begin
          // without a core to take it, the command is dropped
          if (!rst_link_n) begin
            in_pop = 1'b1;
          end else if (command_free && expire_pending == '0) begin
            in_pop = 1'b1;
            ring_command = 1'b1;
          end
        end
        default: begin
          in_pop = 1'b1;
        end
      endcase
    end else if (in_valid && pass) begin
      in_pop = 1'b1;
    end
  end

  assign expire_command = rst_link_n && command_free && expire_pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      command_toggle <= 1'b0;
      command_failover <= 1'b0;
      command_host <= 1'b0;
    end else if (ring_command) begin
      command_toggle <= !command_toggle;
      command_failover <= code == EVT_FAILOVER;
      command_host <= in_head[0];
    end else if (expire_command) begin
      command_toggle <= !command_toggle;
      command_failover <= 1'b1;
      command_host <= expire_host;
    end
  end

  always_comb begin
    expire_sent = '0;
    if (expire_command) begin
      expire_sent[expire_host] = 1'b1;
    end
    if (!rst_link_n) begin
      expire_sent = expire_pending;
    end
  end

  // Local messages and passing messages take turns when both wait.
  always_comb begin
    out_push = 1'b0;
    out_data = in_head;
    pass = 1'b0;
    take_message = 1'b0;
    lost_sent = '0;
    if (out_room) begin
      if ((local_first || !(in_valid && !ours)) && (message_waiting || lost_pending != '0)) begin
        out_push = 1'b1;
        if (lost_pending != '0) begin
          lost_sent[lost_host] = 1'b1;
          out_data = '0;
          out_data[63:56] = EVT_HEARTBEAT_LOST;
          out_data[55:48] = eng_id;
          out_data[0] = lost_host;
        end else begin
          take_message = 1'b1;
          out_data = message_data;
        end
      end else if (in_valid && !ours) begin
        out_push = 1'b1;
        pass = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_first <= 1'b0;
    end else if (out_push) begin
      local_first <= pass;
    end
  end

  // CORE MESSAGE STATE
  // The queue holds at most one message from the core. message_taken marks it as the core's pending one, and
  // a core reset clears the mark, so a message left over from before that reset is sent without an
  // acknowledgement and no new one is taken until it has gone.
  assign local_sent = evt_out_valid && evt_out_ready && out_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_queued <= 1'b0;
    end else if (take_message) begin
      message_queued <= 1'b1;
    end else if (local_sent) begin
      message_queued <= 1'b0;
    end
  end

  // The core may set its pending flag on an edge shared with this clock. Take it through a flop here first,
  // so the queue's clock gates and its pointers always see the same value. The flop would show a sent message's
  // flag for one more cycle, so it is cleared on the edge where that message leaves.
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      pending_seen <= 1'b0;
      message_taken <= 1'b0;
    end else begin
      pending_seen <= message_pending && !(local_sent && message_taken);
      if (take_message) begin
        message_taken <= 1'b1;
      end else if (local_sent) begin
        message_taken <= 1'b0;
      end
    end
  end

  // The sent toggle is kept through a management reset. A message that leaves on the edge where the reset
  // acts is still reported, so the core never offers it again.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      message_sent <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= 1'b1;
      if (local_sent && message_taken) begin
        message_sent <= !message_sent;
      end
    end
  end

endmodule
