module ttp_config
  import ttp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_write_addr,
  input  logic [31:0] reg_write_data,
  input  logic [7:0]  reg_read_addr,
  output logic [31:0] reg_read_data,

  input  logic        asleep,
  input  logic        trk_busy,
  input  logic        pm_idle,
  input  logic        pm_wake,
  input  logic        baselines_valid,

  input  logic        sof_taken,
  input  logic [31:0] frames_handed,
  input  logic [31:0] frames_done,
  input  logic        drop_event,
  input  logic        packet_error,

  output trk_cfg_t    trk_cfg,
  output ingest_cfg_t ingest_cfg
);

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH = 8'h02;
  localparam logic [7:0] ADDR_TOUCH_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_DELTA_GAIN = 8'h04;
  localparam logic [7:0] ADDR_BASELINE_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_IDLE_FRAMES = 8'h06;
  localparam logic [7:0] ADDR_FILTER = 8'h07;
  localparam logic [7:0] ADDR_FG_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_PEAK_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_CONTACT_MIN_WEIGHT = 8'h0a;
  localparam logic [7:0] ADDR_GATE = 8'h0b;
  localparam logic [7:0] ADDR_GAIN1 = 8'h0c;
  localparam logic [7:0] ADDR_FRAMES_IN = 8'h20;
  localparam logic [7:0] ADDR_FRAMES_HANDED = 8'h21;
  localparam logic [7:0] ADDR_FRAMES_DONE = 8'h22;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h23;
  localparam logic [7:0] ADDR_CMD_ERRORS = 8'h24;

  localparam logic [31:0] BLOCK_ID = 32'h5454_5001;
  localparam logic [31:0] GAIN_RESET [8] = '{
    32'h4000_6000, 32'h3000_5000, 32'h2400_4800, 32'h2000_4000,
    32'h1c00_3c00, 32'h1800_3800, 32'h1400_3400, 32'h1000_3000
  };

  // writable registers
  logic [31:0] scratch_q;
  logic [14:0] touch_threshold_q;
  logic [7:0]  delta_gain_q;
  logic [3:0]  baseline_shift_q;
  logic [15:0] idle_frames_q;
  logic [15:0] filter_q;
  logic [14:0] fg_threshold_q;
  logic [14:0] peak_threshold_q;
  logic [18:0] contact_min_weight_q;
  logic [15:0] gate_q;
  logic [31:0] gain_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q            <= '0;
      touch_threshold_q    <= 15'd200;
      delta_gain_q         <= 8'h10;
      baseline_shift_q     <= 4'd4;
      idle_frames_q        <= 16'd100;
      filter_q             <= 16'h4124;
      fg_threshold_q       <= 15'd100;
      peak_threshold_q     <= 15'd200;
      contact_min_weight_q <= 19'd64;
      gate_q               <= 16'd768;
      for (int i = 0; i < 8; i++) begin
        gain_q[i] <= GAIN_RESET[i];
      end
    end else if (reg_write) begin
      case (reg_write_addr)
        ADDR_SCRATCH:            scratch_q            <= reg_write_data;
        ADDR_TOUCH_THRESHOLD:    touch_threshold_q    <= reg_write_data[14:0];
        ADDR_DELTA_GAIN:         delta_gain_q         <= reg_write_data[7:0];
        ADDR_BASELINE_SHIFT:     baseline_shift_q     <= reg_write_data[3:0];
        ADDR_IDLE_FRAMES:        idle_frames_q        <= reg_write_data[15:0];
        ADDR_FILTER:             filter_q             <= reg_write_data[15:0];
        ADDR_FG_THRESHOLD:       fg_threshold_q       <= reg_write_data[14:0];
        ADDR_PEAK_THRESHOLD:     peak_threshold_q     <= reg_write_data[14:0];
        ADDR_CONTACT_MIN_WEIGHT: contact_min_weight_q <= reg_write_data[18:0];
        ADDR_GATE:               gate_q               <= reg_write_data[15:0];
        default: begin
          for (int i = 0; i < 8; i++) begin
            if (reg_write_addr == ADDR_GAIN1 + 8'(i)) begin
              gain_q[i] <= reg_write_data;
            end
          end
        end
      endcase
    end
  end

  // counters, behind registered pulses
  logic        sof_pulse_q;
  logic        drop_pulse_q;
  logic        error_pulse_q;
  logic [31:0] frames_in_q;
  logic [31:0] frames_dropped_q;
  logic [31:0] cmd_errors_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_pulse_q      <= 1'b0;
      drop_pulse_q     <= 1'b0;
      error_pulse_q    <= 1'b0;
      frames_in_q      <= '0;
      frames_dropped_q <= '0;
      cmd_errors_q     <= '0;
    end else begin
      sof_pulse_q   <= sof_taken;
      drop_pulse_q  <= drop_event;
      error_pulse_q <= packet_error;
      if (sof_pulse_q) begin
        frames_in_q <= frames_in_q + 32'd1;
      end
      if (drop_pulse_q) begin
        frames_dropped_q <= frames_dropped_q + 32'd1;
      end
      if (error_pulse_q) begin
        cmd_errors_q <= cmd_errors_q + 32'd1;
      end
    end
  end

  // register read
  logic [31:0] status;

  assign status = {27'd0, baselines_valid, pm_wake, pm_idle, trk_busy, asleep};

  always_comb begin
    case (reg_read_addr)
      ADDR_ID:                 reg_read_data = BLOCK_ID;
      ADDR_STATUS:             reg_read_data = status;
      ADDR_SCRATCH:            reg_read_data = scratch_q;
      ADDR_TOUCH_THRESHOLD:    reg_read_data = {17'd0, touch_threshold_q};
      ADDR_DELTA_GAIN:         reg_read_data = {24'd0, delta_gain_q};
      ADDR_BASELINE_SHIFT:     reg_read_data = {28'd0, baseline_shift_q};
      ADDR_IDLE_FRAMES:        reg_read_data = {16'd0, idle_frames_q};
      ADDR_FILTER:             reg_read_data = {16'd0, filter_q};
      ADDR_FG_THRESHOLD:       reg_read_data = {17'd0, fg_threshold_q};
      ADDR_PEAK_THRESHOLD:     reg_read_data = {17'd0, peak_threshold_q};
      ADDR_CONTACT_MIN_WEIGHT: reg_read_data = {13'd0, contact_min_weight_q};
      ADDR_GATE:               reg_read_data = {16'd0, gate_q};
      ADDR_FRAMES_IN:          reg_read_data = frames_in_q;
      ADDR_FRAMES_HANDED:      reg_read_data = frames_handed;
      ADDR_FRAMES_DONE:        reg_read_data = frames_done;
      ADDR_FRAMES_DROPPED:     reg_read_data = frames_dropped_q;
      ADDR_CMD_ERRORS:         reg_read_data = cmd_errors_q;
      default: begin
        reg_read_data = '0;
        for (int i = 0; i < 8; i++) begin
          if (reg_read_addr == ADDR_GAIN1 + 8'(i)) begin
            reg_read_data = gain_q[i];
          end
        end
      end
    endcase
  end

  // parameter bundles
  always_comb begin
    trk_cfg.filter_center      = filter_q[3:0];
    trk_cfg.filter_edge        = filter_q[7:4];
    trk_cfg.filter_corner      = filter_q[11:8];
    trk_cfg.filter_shift       = filter_q[15:12];
    trk_cfg.fg_threshold       = fg_threshold_q;
    trk_cfg.peak_threshold     = peak_threshold_q;
    trk_cfg.contact_min_weight = contact_min_weight_q;
    trk_cfg.gate               = gate_q;
    for (int i = 0; i < 8; i++) begin
      trk_cfg.gain_pos[i] = gain_q[i][15:0];
      trk_cfg.gain_vel[i] = gain_q[i][31:16];
    end
    ingest_cfg.touch_threshold = touch_threshold_q;
    ingest_cfg.delta_gain      = delta_gain_q;
    ingest_cfg.baseline_shift  = baseline_shift_q;
    ingest_cfg.idle_frames     = idle_frames_q;
  end

endmodule
