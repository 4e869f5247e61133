package ttp_pkg;

  // panel and lanes
  localparam int ROWS = 32;
  localparam int COLS = 64;
  localparam int NODES = ROWS * COLS;
  localparam int LANES = 2;
  localparam int STRIP = COLS / LANES;
  localparam int STEPS = NODES / LANES;
  localparam int LANE_CODES = 254 / LANES;

  // label codes
  localparam logic [7:0] LABEL_BACKGROUND = 8'd0;
  localparam logic [7:0] LABEL_UNLABELED = 8'd255;

  // statistics record fields
  localparam int REC_WSUM_LSB = 0;
  localparam int REC_WX_LSB = 19;
  localparam int REC_WY_LSB = 44;
  localparam int REC_COUNT_LSB = 68;
  localparam int REC_PEAK_VALUE_LSB = 76;
  localparam int REC_PEAK_POS_LSB = 91;
  localparam int REC_COL_MIN_LSB = 102;
  localparam int REC_COL_MAX_LSB = 108;
  localparam int REC_ROW_MIN_LSB = 114;
  localparam int REC_ROW_MAX_LSB = 119;
  localparam int REC_PEAKS_LSB = 124;

  typedef struct packed {
    logic [1:0]  peaks;
    logic [4:0]  row_max;
    logic [4:0]  row_min;
    logic [5:0]  col_max;
    logic [5:0]  col_min;
    logic [10:0] peak_pos;
    logic [14:0] peak_value;
    logic [7:0]  count;
    logic [23:0] wy;
    logic [24:0] wx;
    logic [18:0] wsum;
  } stats_record_t;

  // tracking parameters, latched by the sequencer when it starts a frame
  typedef struct packed {
    logic [3:0]   filter_center;
    logic [3:0]   filter_edge;
    logic [3:0]   filter_corner;
    logic [3:0]   filter_shift;
    logic [14:0]  fg_threshold;
    logic [14:0]  peak_threshold;
    logic [18:0]  contact_min_weight;
    logic [15:0]  gate;
    logic [7:0][15:0] gain_pos;
    logic [7:0][15:0] gain_vel;
  } trk_cfg_t;

  // ingest parameters, latched at afe_sof
  typedef struct packed {
    logic [14:0] touch_threshold;
    logic [7:0]  delta_gain;
    logic [3:0]  baseline_shift;
    logic [15:0] idle_frames;
  } ingest_cfg_t;

  // report beat types
  localparam logic [3:0] BEAT_HEADER = 4'h1;
  localparam logic [3:0] BEAT_CONTACT = 4'h2;
  localparam logic [3:0] BEAT_LIFTOFF = 4'h3;
  localparam logic [3:0] BEAT_READ = 4'h8;

endpackage
