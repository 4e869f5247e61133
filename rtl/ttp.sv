module ttp
  import ttp_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_afe,
  input  logic        rst_core_n,
  input  logic        rst_afe_n,

  input  logic        afe_valid,
  output logic        afe_ready,
  input  logic [63:0] afe_data,
  input  logic        afe_sof,
  input  logic        afe_eof,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_last,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  input  logic        pm_sleep_req,
  output logic        pm_sleep_ack,
  output logic        pm_wake,
  output logic        pm_idle,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic afe_rst_n;
  logic afe_reset_in_n;

  // either port reset clears the write side
  assign afe_reset_in_n = rst_core_n & rst_afe_n;

  ttp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ttp_reset_sync u_afe_reset_sync (
    .clk       (clk_afe),
    .rst_n     (afe_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (afe_rst_n)
  );

  // afe fifo
  logic        fifo_valid;
  logic        fifo_take;
  logic [63:0] fifo_data;
  logic        fifo_sof;
  logic        fifo_eof;
  logic        fifo_flush;

  ttp_afe_fifo u_afe_fifo (
    .clk_afe    (clk_afe),
    .afe_rst_n  (afe_rst_n),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .afe_valid  (afe_valid),
    .afe_ready  (afe_ready),
    .afe_data   (afe_data),
    .afe_sof    (afe_sof),
    .afe_eof    (afe_eof),
    .rd_valid   (fifo_valid),
    .rd_take    (fifo_take),
    .rd_data    (fifo_data),
    .rd_sof     (fifo_sof),
    .rd_eof     (fifo_eof),
    .flush      (fifo_flush)
  );

  // configuration
  trk_cfg_t    trk_cfg;
  ingest_cfg_t ingest_cfg;
  logic        reg_write;
  logic [7:0]  reg_write_addr;
  logic [31:0] reg_write_data;
  logic [7:0]  reg_read_addr;
  logic [31:0] reg_read_data;
  logic        packet_error;
  logic        sof_taken;
  logic        baselines_valid;
  logic [31:0] frames_handed;
  logic [31:0] frames_done;

  // power control
  logic hand_enable;
  logic grant_block;
  logic wake_clear;
  logic trk_clk_en;
  logic trk_rst_n;
  logic iso_n;
  logic frame_handed;
  logic report_done;
  logic tracker_packet_open;
  logic tracker_owner;

  // clamped tracking outputs
  logic        trk_rpt_valid;
  logic [63:0] trk_rpt_data;
  logic        trk_rpt_last;
  logic        trk_drop_event;
  logic        trk_busy;
  logic        iso_rpt_valid;
  logic [63:0] iso_rpt_data;
  logic        iso_rpt_last;
  logic        iso_drop_event;
  logic        iso_busy;
  logic        trk_rpt_ready;
  logic        counted_rpt_valid;
  logic        counted_drop_event;
  logic        counted_busy;

  // ingest
  logic        dlt_valid;
  logic [63:0] dlt_data;
  logic        dlt_sof;
  logic        dlt_eof;
  logic [11:0] dlt_frame;
  logic        dlt_abort;
  logic        dlt_active;

  ttp_ingest u_ingest (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_take       (fifo_take),
    .fifo_data       (fifo_data),
    .fifo_sof        (fifo_sof),
    .fifo_eof        (fifo_eof),
    .fifo_flush      (fifo_flush),
    .cfg_live        (ingest_cfg),
    .hand_enable     (hand_enable),
    .asleep          (pm_sleep_ack),
    .wake_clear      (wake_clear),
    .frame_handed    (frame_handed),
    .sof_taken       (sof_taken),
    .baselines_valid (baselines_valid),
    .pm_wake         (pm_wake),
    .pm_idle         (pm_idle),
    .dlt_valid       (dlt_valid),
    .dlt_data        (dlt_data),
    .dlt_sof         (dlt_sof),
    .dlt_eof         (dlt_eof),
    .dlt_frame       (dlt_frame),
    .dlt_abort       (dlt_abort),
    .dlt_active      (dlt_active)
  );

  // command decoder and registers
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        rsp_last;
  logic        rsp_ready;

  ttp_cmd_decoder u_cmd_decoder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .reg_write      (reg_write),
    .reg_write_addr (reg_write_addr),
    .reg_write_data (reg_write_data),
    .reg_read_addr  (reg_read_addr),
    .reg_read_data  (reg_read_data),
    .packet_error   (packet_error),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_ready      (rsp_ready)
  );

  ttp_config u_config (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data),
    .asleep          (pm_sleep_ack),
    .trk_busy        (counted_busy),
    .pm_idle         (pm_idle),
    .pm_wake         (pm_wake),
    .baselines_valid (baselines_valid),
    .sof_taken       (sof_taken),
    .frames_handed   (frames_handed),
    .frames_done     (frames_done),
    .drop_event      (counted_drop_event),
    .packet_error    (packet_error),
    .trk_cfg         (trk_cfg),
    .ingest_cfg      (ingest_cfg)
  );

  ttp_power_ctrl u_power_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .scan_rst_n          (rst_core_n),
    .pm_sleep_req        (pm_sleep_req),
    .pm_sleep_ack        (pm_sleep_ack),
    .frame_handed        (frame_handed),
    .report_done         (report_done),
    .drop_event          (counted_drop_event),
    .tracker_packet_open (tracker_packet_open),
    .tracker_owner       (tracker_owner),
    .delta_active        (dlt_active),
    .hand_enable         (hand_enable),
    .grant_block         (grant_block),
    .wake_clear          (wake_clear),
    .trk_clk_en          (trk_clk_en),
    .trk_rst_n           (trk_rst_n),
    .iso_n               (iso_n),
    .frames_handed       (frames_handed),
    .frames_done         (frames_done)
  );

  // report multiplexer
  ttp_report_mux u_report_mux (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .trk_valid           (counted_rpt_valid),
    .trk_data            (iso_rpt_data),
    .trk_last            (iso_rpt_last),
    .trk_ready           (trk_rpt_ready),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .rsp_last            (rsp_last),
    .rsp_ready           (rsp_ready),
    .grant_block         (grant_block),
    .tracker_packet_open (tracker_packet_open),
    .tracker_owner       (tracker_owner),
    .report_done         (report_done),
    .rpt_valid           (rpt_valid),
    .rpt_ready           (rpt_ready),
    .rpt_data            (rpt_data),
    .rpt_last            (rpt_last)
  );

  // tracking domain
  // The test enable takes scan_mode too, so the capture edge reaches the tracking chains whatever the
  // enable register was loaded with.
  logic trk_clk;
  logic trk_test_enable;

  assign trk_test_enable = scan_en | scan_mode;

  ttp_clock_gate u_trk_clock_gate (
    .clk         (clk_core),
    .enable      (trk_clk_en),
    .test_enable (trk_test_enable),
    .gated_clk   (trk_clk)
  );

  ttp_tracking u_trk (
    .clk        (trk_clk),
    .rst_n      (trk_rst_n),
    .scan_mode  (scan_mode),
    .cfg_live   (trk_cfg),
    .dlt_valid  (dlt_valid),
    .dlt_data   (dlt_data),
    .dlt_sof    (dlt_sof),
    .dlt_eof    (dlt_eof),
    .dlt_frame  (dlt_frame),
    .dlt_abort  (dlt_abort),
    .rpt_valid  (trk_rpt_valid),
    .rpt_data   (trk_rpt_data),
    .rpt_last   (trk_rpt_last),
    .rpt_ready  (trk_rpt_ready),
    .drop_event (trk_drop_event),
    .busy       (trk_busy)
  );

  // isolation clamps
  ttp_iso_clamp #(.WIDTH(66)) u_clamp_report (
    .data_in  ({trk_rpt_last, trk_rpt_valid, trk_rpt_data}),
    .iso_n    (iso_n),
    .data_out ({iso_rpt_last, iso_rpt_valid, iso_rpt_data})
  );

  ttp_iso_clamp #(.WIDTH(1)) u_clamp_drop_event (
    .data_in  (trk_drop_event),
    .iso_n    (iso_n),
    .data_out (iso_drop_event)
  );

  ttp_iso_clamp #(.WIDTH(1)) u_clamp_busy (
    .data_in  (trk_busy),
    .iso_n    (iso_n),
    .data_out (iso_busy)
  );

  // tracking outputs count only in a cycle whose edge the domain gate passes
  // A tracking register holds its value while the clock is stopped, so an unqualified valid or pulse
  // would count again in every stopped cycle.
  assign counted_rpt_valid = iso_rpt_valid & trk_clk_en;
  assign counted_drop_event = iso_drop_event & trk_clk_en;
  assign counted_busy = iso_busy & trk_clk_en;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
