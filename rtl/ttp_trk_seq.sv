module ttp_trk_seq (
  input  logic              clk,
  input  logic              rst_n,

  input  ttp_pkg::trk_cfg_t cfg_live,
  output ttp_pkg::trk_cfg_t cfg,

  input  logic              frame_ready,
  input  logic              frame_buffer,
  input  logic [11:0]       frame_number,
  output logic              frame_take,
  output logic              frame_release,
  output logic              dr_buffer,

  output logic              filter_start,
  input  logic              filter_done,
  output logic              label_start,
  input  logic              label_done,
  output logic              clear_start,
  input  logic              clear_done,
  output logic              pass_start,
  input  logic              pass_done,
  output logic              watershed_start,
  input  logic              watershed_done,
  output logic              track_start,
  input  logic              track_done,
  output logic              report_start,
  input  logic              report_done,

  input  logic              label_exhausted,
  input  logic              label_peak_overflow,
  input  logic [7:0]        label_unlabeled,
  input  logic              watershed_split,
  input  logic              watershed_exhausted,
  input  logic [11:0]       pass_cycles,
  input  logic [11:0]       stall_cycles,

  output logic [11:0]       header_frame,
  output logic              header_exhausted,
  output logic              header_peak_overflow,
  output logic [7:0]        header_unlabeled,
  output logic [11:0]       header_pass_cycles,
  output logic [11:0]       header_stall_cycles,

  output logic              busy
);

  typedef enum logic [3:0] {
    SEQ_IDLE      = 4'd0,
    SEQ_FILTER    = 4'd1,
    SEQ_LABEL     = 4'd2,
    SEQ_PASS      = 4'd3,
    SEQ_WATERSHED = 4'd4,
    SEQ_CLEAR     = 4'd5,
    SEQ_REPASS    = 4'd6,
    SEQ_TRACK     = 4'd7,
    SEQ_REPORT    = 4'd8
  } seq_state_t;

  seq_state_t state_q;
  logic       label_finished_q;
  logic       clear_finished_q;
  logic       label_finished;
  logic       clear_finished;

  assign label_finished = label_finished_q || label_done;
  assign clear_finished = clear_finished_q || clear_done;
  assign frame_take = (state_q == SEQ_IDLE) && frame_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
      label_finished_q <= 1'b0;
      clear_finished_q <= 1'b0;
      busy <= 1'b0;
      frame_release <= 1'b0;
      filter_start <= 1'b0;
      label_start <= 1'b0;
      clear_start <= 1'b0;
      pass_start <= 1'b0;
      watershed_start <= 1'b0;
      track_start <= 1'b0;
      report_start <= 1'b0;
    end else begin
      frame_release <= 1'b0;
      filter_start <= 1'b0;
      label_start <= 1'b0;
      clear_start <= 1'b0;
      pass_start <= 1'b0;
      watershed_start <= 1'b0;
      track_start <= 1'b0;
      report_start <= 1'b0;
      case (state_q)
        SEQ_IDLE: begin
          if (frame_ready) begin
            state_q <= SEQ_FILTER;
            busy <= 1'b1;
            filter_start <= 1'b1;
          end
        end
        SEQ_FILTER: begin
          if (filter_done) begin
            state_q <= SEQ_LABEL;
            frame_release <= 1'b1;
            label_start <= 1'b1;
            clear_start <= 1'b1;
            label_finished_q <= 1'b0;
            clear_finished_q <= 1'b0;
          end
        end
        SEQ_LABEL: begin
          label_finished_q <= label_finished;
          clear_finished_q <= clear_finished;
          if (label_finished && clear_finished) begin
            state_q <= SEQ_PASS;
            pass_start <= 1'b1;
          end
        end
        SEQ_PASS: begin
          if (pass_done) begin
            state_q <= SEQ_WATERSHED;
            watershed_start <= 1'b1;
          end
        end
        SEQ_WATERSHED: begin
          if (watershed_done) begin
            if (watershed_split) begin
              state_q <= SEQ_CLEAR;
              clear_start <= 1'b1;
            end else begin
              state_q <= SEQ_TRACK;
              track_start <= 1'b1;
            end
          end
        end
        SEQ_CLEAR: begin
          if (clear_done) begin
            state_q <= SEQ_REPASS;
            pass_start <= 1'b1;
          end
        end
        SEQ_REPASS: begin
          if (pass_done) begin
            state_q <= SEQ_TRACK;
            track_start <= 1'b1;
          end
        end
        SEQ_TRACK: begin
          if (track_done) begin
            state_q <= SEQ_REPORT;
            report_start <= 1'b1;
          end
        end
        SEQ_REPORT: begin
          if (report_done) begin
            state_q <= SEQ_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state_q <= SEQ_IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // frame snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
      dr_buffer <= 1'b0;
      header_frame <= '0;
    end else if (frame_take) begin
      cfg <= cfg_live;
      dr_buffer <= frame_buffer;
      header_frame <= frame_number;
    end
  end

  // header flags and figures of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_exhausted <= 1'b0;
      header_peak_overflow <= 1'b0;
      header_unlabeled <= '0;
      header_pass_cycles <= '0;
      header_stall_cycles <= '0;
    end else begin
      if (frame_take) begin
        header_exhausted <= 1'b0;
      end else if ((state_q == SEQ_LABEL) && label_done) begin
        header_exhausted <= label_exhausted;
      end else if ((state_q == SEQ_WATERSHED) && watershed_done && watershed_exhausted) begin
        header_exhausted <= 1'b1;
      end
      if ((state_q == SEQ_LABEL) && label_done) begin
        header_peak_overflow <= label_peak_overflow;
        header_unlabeled <= label_unlabeled;
      end
      if ((state_q == SEQ_PASS) && pass_done) begin
        header_pass_cycles <= pass_cycles;
        header_stall_cycles <= stall_cycles;
      end
    end
  end

endmodule
