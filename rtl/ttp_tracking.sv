module ttp_tracking (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  ttp_pkg::trk_cfg_t cfg_live,

  input  logic              dlt_valid,
  input  logic [63:0]       dlt_data,
  input  logic              dlt_sof,
  input  logic              dlt_eof,
  input  logic [11:0]       dlt_frame,
  input  logic              dlt_abort,

  output logic              rpt_valid,
  output logic [63:0]       rpt_data,
  output logic              rpt_last,
  input  logic              rpt_ready,

  output logic              drop_event,
  output logic              busy
);

  import ttp_pkg::*;

  trk_cfg_t cfg;

  // frame handshake and delta port
  logic         frame_ready;
  logic         frame_buffer;
  logic [11:0]  frame_number;
  logic         frame_take;
  logic         frame_release;
  logic         dr_en;
  logic [7:0]   dr_addr;
  logic         dr_buffer;
  logic [127:0] dr_data;

  // filtered port
  logic         fr_en;
  logic [7:0]   fr_addr;
  logic [127:0] fr_data;
  logic         labeler_fr_en;
  logic [7:0]   labeler_fr_addr;
  logic         stats_fr_en;
  logic [7:0]   stats_fr_addr;
  logic         watershed_fr_en;
  logic [7:0]   watershed_fr_addr;
  logic         fw_en;
  logic [7:0]   fw_addr;
  logic [7:0]   fw_mask;

  // label port
  logic         lr_en;
  logic         lr_we;
  logic [7:0]   lr_addr;
  logic [63:0]  lr_wdata;
  logic [63:0]  lr_wmask;
  logic [63:0]  lr_data;
  logic         stats_lr_en;
  logic [7:0]   stats_lr_addr;
  logic         watershed_lr_en;
  logic         watershed_lr_we;
  logic [7:0]   watershed_lr_addr;
  logic [63:0]  watershed_lr_wdata;
  logic [63:0]  watershed_lr_wmask;

  // record port
  logic          rec_en;
  logic [7:0]    rec_addr;
  stats_record_t rec_data;
  logic          watershed_rec_en;
  logic [7:0]    watershed_rec_addr;
  logic          tracker_rec_en;
  logic [7:0]    tracker_rec_addr;

  // pass control
  logic filter_start;
  logic filter_done;
  logic label_start;
  logic label_done;
  logic clear_start;
  logic clear_done;
  logic pass_start;
  logic pass_done;
  logic watershed_start;
  logic watershed_done;
  logic track_start;
  logic track_done;
  logic report_start;
  logic report_done;

  // peak count and peak list
  logic             pk_valid;
  logic [7:0]       pk_label;
  logic             pk_ready;
  logic [31:0]      peak_valid;
  logic [31:0][4:0] peak_row;
  logic [31:0][5:0] peak_col;
  logic [31:0][7:0] peak_label;
  logic [255:0]     code_free;

  // flags and figures
  logic        label_exhausted;
  logic        label_peak_overflow;
  logic [7:0]  label_unlabeled;
  logic        watershed_split;
  logic        watershed_exhausted;
  logic [11:0] pass_cycles;
  logic [11:0] stall_cycles;
  logic [11:0] header_frame;
  logic        header_exhausted;
  logic        header_peak_overflow;
  logic [7:0]  header_unlabeled;
  logic [11:0] header_pass_cycles;
  logic [11:0] header_stall_cycles;
  logic [3:0]  contacts;
  logic [3:0]  liftoffs;
  logic        contact_limit;
  logic        large_contact;

  // tracker beats
  logic        ev_valid;
  logic [63:0] ev_data;
  logic        ev_last;
  logic        ev_ready;

  // unit resets
  // Every unit releases its reset through its own synchronizer, placed among its flops, so no single
  // net carries the release to the whole domain within one cycle.
  logic frame_writer_rst_n;
  logic filter_rst_n;
  logic labeler_rst_n;
  logic watershed_rst_n;
  logic stats_rst_n;
  logic tracker_rst_n;
  logic report_fmt_rst_n;
  logic trk_seq_rst_n;

  ttp_reset_sync u_frame_writer_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (frame_writer_rst_n)
  );

  ttp_reset_sync u_filter_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (filter_rst_n)
  );

  ttp_reset_sync u_labeler_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (labeler_rst_n)
  );

  ttp_reset_sync u_watershed_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (watershed_rst_n)
  );

  ttp_reset_sync u_stats_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stats_rst_n)
  );

  ttp_reset_sync u_tracker_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tracker_rst_n)
  );

  ttp_reset_sync u_report_fmt_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (report_fmt_rst_n)
  );

  ttp_reset_sync u_trk_seq_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (trk_seq_rst_n)
  );

  // shared request ports: an idle user drives zeros
  assign fr_en = labeler_fr_en | stats_fr_en | watershed_fr_en;
  assign fr_addr = labeler_fr_addr | stats_fr_addr | watershed_fr_addr;
  assign lr_en = stats_lr_en | watershed_lr_en;
  assign lr_we = watershed_lr_we;
  assign lr_addr = stats_lr_addr | watershed_lr_addr;
  assign lr_wdata = watershed_lr_wdata;
  assign lr_wmask = watershed_lr_wmask;
  assign rec_en = watershed_rec_en | tracker_rec_en;
  assign rec_addr = watershed_rec_addr | tracker_rec_addr;

  ttp_frame_writer u_frame_writer (
    .clk           (clk),
    .rst_n         (frame_writer_rst_n),
    .dlt_valid     (dlt_valid),
    .dlt_data      (dlt_data),
    .dlt_sof       (dlt_sof),
    .dlt_eof       (dlt_eof),
    .dlt_frame     (dlt_frame),
    .dlt_abort     (dlt_abort),
    .frame_ready   (frame_ready),
    .frame_buffer  (frame_buffer),
    .frame_number  (frame_number),
    .frame_take    (frame_take),
    .frame_release (frame_release),
    .dr_en         (dr_en),
    .dr_addr       (dr_addr),
    .dr_buffer     (dr_buffer),
    .dr_data       (dr_data),
    .drop_event    (drop_event)
  );

  ttp_filter u_filter (
    .clk     (clk),
    .rst_n   (filter_rst_n),
    .start   (filter_start),
    .done    (filter_done),
    .cfg     (cfg),
    .dr_en   (dr_en),
    .dr_addr (dr_addr),
    .dr_data (dr_data),
    .fr_en   (fr_en),
    .fr_addr (fr_addr),
    .fr_data (fr_data),
    .fw_en   (fw_en),
    .fw_addr (fw_addr),
    .fw_mask (fw_mask)
  );

  ttp_labeler u_labeler (
    .clk           (clk),
    .rst_n         (labeler_rst_n),
    .start         (label_start),
    .done          (label_done),
    .cfg           (cfg),
    .fr_en         (labeler_fr_en),
    .fr_addr       (labeler_fr_addr),
    .fr_data       (fr_data),
    .lr_en         (lr_en),
    .lr_we         (lr_we),
    .lr_addr       (lr_addr),
    .lr_wdata      (lr_wdata),
    .lr_wmask      (lr_wmask),
    .lr_data       (lr_data),
    .pk_valid      (pk_valid),
    .pk_label      (pk_label),
    .pk_ready      (pk_ready),
    .peak_valid    (peak_valid),
    .peak_row      (peak_row),
    .peak_col      (peak_col),
    .peak_label    (peak_label),
    .code_free     (code_free),
    .exhausted     (label_exhausted),
    .peak_overflow (label_peak_overflow),
    .unlabeled     (label_unlabeled)
  );

  ttp_watershed u_watershed (
    .clk        (clk),
    .rst_n      (watershed_rst_n),
    .start      (watershed_start),
    .done       (watershed_done),
    .split      (watershed_split),
    .exhausted  (watershed_exhausted),
    .rec_en     (watershed_rec_en),
    .rec_addr   (watershed_rec_addr),
    .rec_data   (rec_data),
    .lr_en      (watershed_lr_en),
    .lr_we      (watershed_lr_we),
    .lr_addr    (watershed_lr_addr),
    .lr_wdata   (watershed_lr_wdata),
    .lr_wmask   (watershed_lr_wmask),
    .lr_data    (lr_data),
    .fr_en      (watershed_fr_en),
    .fr_addr    (watershed_fr_addr),
    .fr_data    (fr_data),
    .fw_en      (fw_en),
    .fw_addr    (fw_addr),
    .fw_mask    (fw_mask),
    .peak_valid (peak_valid),
    .peak_row   (peak_row),
    .peak_col   (peak_col),
    .peak_label (peak_label),
    .code_free  (code_free)
  );

  ttp_stats u_stats (
    .clk          (clk),
    .rst_n        (stats_rst_n),
    .clear_start  (clear_start),
    .clear_done   (clear_done),
    .pass_start   (pass_start),
    .pass_done    (pass_done),
    .pk_valid     (pk_valid),
    .pk_label     (pk_label),
    .pk_ready     (pk_ready),
    .rec_en       (rec_en),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .lr_en        (stats_lr_en),
    .lr_addr      (stats_lr_addr),
    .lr_data      (lr_data),
    .fr_en        (stats_fr_en),
    .fr_addr      (stats_fr_addr),
    .fr_data      (fr_data),
    .pass_cycles  (pass_cycles),
    .stall_cycles (stall_cycles)
  );

  ttp_tracker u_tracker (
    .clk           (clk),
    .rst_n         (tracker_rst_n),
    .start         (track_start),
    .done          (track_done),
    .cfg           (cfg),
    .rec_en        (tracker_rec_en),
    .rec_addr      (tracker_rec_addr),
    .rec_data      (rec_data),
    .contacts      (contacts),
    .liftoffs      (liftoffs),
    .contact_limit (contact_limit),
    .large_contact (large_contact),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_last       (ev_last),
    .ev_ready      (ev_ready)
  );

  ttp_report_fmt u_report_fmt (
    .clk             (clk),
    .rst_n           (report_fmt_rst_n),
    .start           (report_start),
    .done            (report_done),
    .frame_number    (header_frame),
    .contacts        (contacts),
    .liftoffs        (liftoffs),
    .label_exhausted (header_exhausted),
    .peak_overflow   (header_peak_overflow),
    .contact_limit   (contact_limit),
    .large_contact   (large_contact),
    .stall_cycles    (header_stall_cycles),
    .pass_cycles     (header_pass_cycles),
    .unlabeled       (header_unlabeled),
    .ev_valid        (ev_valid),
    .ev_data         (ev_data),
    .ev_last         (ev_last),
    .ev_ready        (ev_ready),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_last        (rpt_last),
    .rpt_ready       (rpt_ready)
  );

  ttp_trk_seq u_trk_seq (
    .clk                  (clk),
    .rst_n                (trk_seq_rst_n),
    .cfg_live             (cfg_live),
    .cfg                  (cfg),
    .frame_ready          (frame_ready),
    .frame_buffer         (frame_buffer),
    .frame_number         (frame_number),
    .frame_take           (frame_take),
    .frame_release        (frame_release),
    .dr_buffer            (dr_buffer),
    .filter_start         (filter_start),
    .filter_done          (filter_done),
    .label_start          (label_start),
    .label_done           (label_done),
    .clear_start          (clear_start),
    .clear_done           (clear_done),
    .pass_start           (pass_start),
    .pass_done            (pass_done),
    .watershed_start      (watershed_start),
    .watershed_done       (watershed_done),
    .track_start          (track_start),
    .track_done           (track_done),
    .report_start         (report_start),
    .report_done          (report_done),
    .label_exhausted      (label_exhausted),
    .label_peak_overflow  (label_peak_overflow),
    .label_unlabeled      (label_unlabeled),
    .watershed_split      (watershed_split),
    .watershed_exhausted  (watershed_exhausted),
    .pass_cycles          (pass_cycles),
    .stall_cycles         (stall_cycles),
    .header_frame         (header_frame),
    .header_exhausted     (header_exhausted),
    .header_peak_overflow (header_peak_overflow),
    .header_unlabeled     (header_unlabeled),
    .header_pass_cycles   (header_pass_cycles),
    .header_stall_cycles  (header_stall_cycles),
    .busy                 (busy)
  );

endmodule
