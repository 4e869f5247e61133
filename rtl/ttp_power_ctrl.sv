module ttp_power_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_rst_n,

  input  logic        pm_sleep_req,
  output logic        pm_sleep_ack,

  input  logic        frame_handed,
  input  logic        report_done,
  input  logic        drop_event,
  input  logic        tracker_packet_open,
  input  logic        tracker_owner,
  input  logic        delta_active,

  output logic        hand_enable,
  output logic        grant_block,
  output logic        wake_clear,
  output logic        trk_clk_en,
  output logic        trk_rst_n,
  output logic        iso_n,
  output logic [31:0] frames_handed,
  output logic [31:0] frames_done
);

  typedef enum logic [3:0] {
    AWAKE,
    DRAIN,
    ISOLATE,
    CLOCK_OFF,
    RESET,
    ACKNOWLEDGE,
    ASLEEP,
    WAKE_RESET,
    WAKE_RELEASE,
    DEISOLATE,
    WAKE_ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        iso_en_q;
  logic        clock_on_q;
  logic        trk_rst_n_q;
  logic        commit_q;
  logic        ack_q;
  logic        hand_enable_q;
  logic [3:0]  hold_count_q;
  logic [31:0] handed_count_q;
  logic [31:0] done_count_q;
  logic        drained;

  // frame counters
  // the pulses are registered first, and a handed frame still in that register blocks the drain test
  logic handed_pulse_q;
  logic report_pulse_q;
  logic drop_pulse_q;

  // Each count is kept as two 16-bit halves. The upper half takes its next value from a register that
  // holds it plus one, so no carry runs through all 32 bits in one cycle.
  logic [15:0] handed_high_next_q;
  logic [15:0] done_high_next_q;
  logic        handed_carry;
  logic [16:0] done_low_sum;

  assign handed_carry = handed_pulse_q && (handed_count_q[15:0] == 16'hffff);
  assign done_low_sum = {1'b0, done_count_q[15:0]} + 17'(report_pulse_q) + 17'(drop_pulse_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handed_pulse_q <= 1'b0;
      report_pulse_q <= 1'b0;
      drop_pulse_q   <= 1'b0;
      handed_count_q <= '0;
      done_count_q   <= '0;
      handed_high_next_q <= 16'd1;
      done_high_next_q <= 16'd1;
    end else begin
      handed_pulse_q <= frame_handed;
      report_pulse_q <= report_done;
      drop_pulse_q   <= drop_event;
      handed_high_next_q <= handed_count_q[31:16] + 16'd1;
      done_high_next_q <= done_count_q[31:16] + 16'd1;
      if (handed_pulse_q) begin
        handed_count_q[15:0] <= handed_count_q[15:0] + 16'd1;
      end
      if (handed_carry) begin
        handed_count_q[31:16] <= handed_high_next_q;
      end
      if (report_pulse_q || drop_pulse_q) begin
        done_count_q[15:0] <= done_low_sum[15:0];
      end
      if (done_low_sum[16]) begin
        done_count_q[31:16] <= done_high_next_q;
      end
    end
  end

  assign drained = (handed_count_q == done_count_q) & ~handed_pulse_q & ~tracker_packet_open;

  // the request register resets as a standing request, so the first test sees a sampled port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b1;
    end else begin
      req_q <= pm_sleep_req;
    end
  end

  // sleep and wake sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= ASLEEP;
      iso_en_q      <= 1'b1;
      trk_rst_n_q   <= 1'b0;
      commit_q      <= 1'b1;
      ack_q         <= 1'b1;
      hand_enable_q <= 1'b0;
      hold_count_q  <= '0;
    end else begin
      case (state_q)
        AWAKE: begin
          if (req_q) begin
            hand_enable_q <= 1'b0;
            state_q       <= DRAIN;
          end
        end
        DRAIN: begin
          if (!req_q) begin
            hand_enable_q <= 1'b1;
            state_q       <= AWAKE;
          end else if (drained) begin
            commit_q <= 1'b1;
            state_q  <= ISOLATE;
          end
        end
        ISOLATE: begin
          iso_en_q <= 1'b1;
          state_q  <= CLOCK_OFF;
        end
        CLOCK_OFF: begin
          state_q <= RESET;
        end
        RESET: begin
          trk_rst_n_q <= 1'b0;
          state_q     <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          ack_q   <= 1'b1;
          state_q <= ASLEEP;
        end
        ASLEEP: begin
          if (!req_q) begin
            hold_count_q <= '0;
            state_q      <= WAKE_RESET;
          end
        end
        WAKE_RESET: begin
          hold_count_q <= hold_count_q + 4'd1;
          if (hold_count_q == 4'd15) begin
            trk_rst_n_q <= 1'b1;
            state_q     <= WAKE_RELEASE;
          end
        end
        // The tracking units release their own resets two cycles after trk_rst_n, so isolation waits
        // four cycles to cover them. The count wraps to 0 as this state is entered.
        WAKE_RELEASE: begin
          hold_count_q <= hold_count_q + 4'd1;
          if (hold_count_q == 4'd3) begin
            state_q <= DEISOLATE;
          end
        end
        DEISOLATE: begin
          iso_en_q      <= 1'b0;
          commit_q      <= 1'b0;
          hand_enable_q <= 1'b1;
          state_q       <= WAKE_ACKNOWLEDGE;
        end
        WAKE_ACKNOWLEDGE: begin
          ack_q   <= 1'b0;
          state_q <= AWAKE;
        end
        default: begin
          state_q <= ASLEEP;
        end
      endcase
    end
  end

  assign wake_clear = (state_q == WAKE_ACKNOWLEDGE);

  // sleep sequence clock term
  // It is on from the start of the wake sequence to the clock step of the sleep sequence.
  logic clock_on_next;

  assign clock_on_next = ((state_q == ASLEEP) & ~req_q) | (clock_on_q & (state_q != CLOCK_OFF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on_q <= 1'b0;
    end else begin
      clock_on_q <= clock_on_next;
    end
  end

  // wake reset window
  // The tracking units release their own resets on the tracking clock, so it runs while trk_rst_n is
  // low and for 16 cycles after its release.
  logic [3:0] window_count_q;
  logic       reset_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count_q <= 4'd15;
    end else if (!trk_rst_n_q) begin
      window_count_q <= 4'd15;
    end else if (window_count_q != 4'd0) begin
      window_count_q <= window_count_q - 4'd1;
    end
  end

  assign reset_window = ~trk_rst_n_q | (window_count_q != 4'd0);

  // domain gate enable
  // Every term is always-on state, so none can be a value that a stopped clock holds. The delta stream
  // has no ready, so a beat or abort opens the gate from the cycle before it reaches the frame writer.
  logic clock_enable_q;
  logic tracking_work;

  assign tracking_work = (handed_count_q != done_count_q) | handed_pulse_q | tracker_owner | delta_active |
                         reset_window | scan_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable_q <= 1'b0;
    end else begin
      clock_enable_q <= clock_on_next & tracking_work;
    end
  end

  assign pm_sleep_ack = ack_q;
  assign hand_enable = hand_enable_q;
  assign grant_block = commit_q;
  assign trk_clk_en = clock_enable_q;
  assign frames_handed = handed_count_q;
  assign frames_done = done_count_q;

  // scan mode holds isolation off and takes the tracking reset from the port
  assign iso_n = scan_mode | ~iso_en_q;
  assign trk_rst_n = scan_mode ? scan_rst_n : trk_rst_n_q;

endmodule
