// Failover sequencer, host service state, image selects and doorbell targets.
module ntb_failover_seq
  import ntb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // requests from configuration messages
  input  logic cfg_failover,
  input  logic cfg_restore,
  input  logic cfg_swap,
  input  logic [3:0] cfg_select,

  // requests from the event ring
  input  logic ring_failover,
  input  logic ring_restore,
  input  logic ring_host,

  input  logic [1:0] host_reset,

  // state
  output logic active,
  output logic [1:0] in_service,
  output logic [1:0] hold,
  output logic [3:0] image_select,
  output logic [1:0] doorbell_target,
  output logic [2:0] step,
  output logic swapped,

  // drain
  input  logic [1:0] egress_busy,
  input  logic [1:0] stream_busy,
  input  logic log_busy,

  // capture
  output logic capture_start,
  output logic capture_side,
  input  logic capture_done,
  input  logic lost_valid,
  input  logic [15:0] lost_rid,
  input  logic [9:0] lost_tag,
  output logic lost_ready,

  // replay
  output logic replay_start,
  input  logic replay_active,
  input  logic replay_busy,
  input  logic [23:0] replay_count,
  output logic log_clear,

  // event ring messages
  input  logic [7:0] eng_id,
  output logic message_valid,
  output logic [63:0] message,
  input  logic message_ready
);

  // image_select bits: 0 A egress, 1 A ingress, 2 B egress, 3 B ingress

  logic failed;
  logic [4:0] dwell;
  logic replay_seen;
  logic resume_first;
  logic [1:0] restore_pending;

  // FAILOVER REQUESTS
  logic request;
  logic request_host;

  always_comb begin
    request = 1'b0;
    request_host = active;
    if (cfg_failover && cfg_select[0] == active) begin
      request = 1'b1;
    end
    if (ring_failover && ring_host == active) begin
      request = 1'b1;
    end
    if (host_reset[active]) begin
      request = 1'b1;
    end
  end

  // SEQUENCE
  logic drained;
  logic [3:0] swap_flip;
  logic [3:0] step_flip;

  assign drained = !egress_busy[failed] && !stream_busy[failed] && !log_busy;

  // A SWAP message can meet the swap step on the same select, so the two flips are XORed and neither replaces
  // the other.
  assign swap_flip = {cfg_select[1] && cfg_select[3], cfg_select[1] && cfg_select[2],
                      cfg_select[0] && cfg_select[3], cfg_select[0] && cfg_select[2]} & {4{cfg_swap}};
  assign step_flip = (step == STEP_SWAP) ? (failed ? 4'b0011 : 4'b1100) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      active <= 1'b0;
      in_service <= 2'b11;
      hold <= '0;
      image_select <= '0;
      doorbell_target <= 2'b10;
      failed <= 1'b0;
      dwell <= '0;
      replay_seen <= 1'b0;
      resume_first <= 1'b0;
      restore_pending <= '0;
      swapped <= 1'b0;
    end else begin
      swapped <= 1'b0;
      image_select <= image_select ^ swap_flip ^ step_flip;

      if (cfg_swap) begin
        swapped <= 1'b1;
      end

      if (cfg_restore) begin
        restore_pending[cfg_select[0]] <= 1'b1;
      end
      if (ring_restore) begin
        restore_pending[ring_host] <= 1'b1;
      end

      case (step)
        STEP_IDLE: begin
          for (int h = 0; h < 2; h++) begin
            if (restore_pending[h] && !(cfg_restore && cfg_select[0] == 1'(h))
                && !(ring_restore && ring_host == 1'(h))) begin
              restore_pending[h] <= 1'b0;
              if (active != 1'(h)) begin
                in_service[h] <= 1'b1;
              end
            end
          end
          if (request && in_service[!request_host]) begin
            step <= STEP_FREEZE;
            failed <= request_host;
            in_service[request_host] <= 1'b0;
            dwell <= '0;
          end
        end
        STEP_FREEZE: begin
          // let the host side close an open TLP before the drain is judged
          dwell <= dwell + 5'd1;
          if (dwell == 5'd15) begin
            step <= STEP_HOLD;
            hold[!failed] <= 1'b1;
          end
        end
        STEP_HOLD: begin
          step <= STEP_DRAIN;
        end
        STEP_DRAIN: begin
          if (drained) begin
            step <= STEP_SWAP;
          end
        end
        STEP_SWAP: begin
          doorbell_target[failed] <= !failed;
          swapped <= 1'b1;
          step <= STEP_CAPTURE;
        end
        STEP_CAPTURE: begin
          if (capture_done) begin
            step <= STEP_REPLAY;
            replay_seen <= 1'b0;
          end
        end
        STEP_REPLAY: begin
          replay_seen <= 1'b1;
          if (replay_seen && !replay_active && !replay_busy) begin
            step <= STEP_RESUME;
            resume_first <= 1'b1;
          end
        end
        default: begin
          // the log is cleared while the standby is still held, so none of its writes is lost from the log
          resume_first <= 1'b0;
          active <= !failed;
          hold <= '0;
          if (message_ready) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  assign capture_start = step == STEP_SWAP;
  assign capture_side = failed;
  assign replay_start = step == STEP_CAPTURE && capture_done;
  assign log_clear = step == STEP_RESUME && resume_first;

  // MESSAGES
  always_comb begin
    message = '0;
    message[55:48] = eng_id;
    message[0] = failed;
    if (step == STEP_RESUME) begin
      message[63:56] = EVT_FAILOVER_DONE;
      message[31:8] = replay_count;
    end else begin
      message[63:56] = EVT_READ_LOST;
      message[25:16] = lost_tag;
      message[47:32] = lost_rid;
    end
  end

  assign message_valid = (step == STEP_CAPTURE && lost_valid) || step == STEP_RESUME;
  assign lost_ready = step == STEP_CAPTURE && message_ready;

endmodule
