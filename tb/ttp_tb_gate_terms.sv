// Terms of the domain gate's enable that other terms cover, and the clock times after a handover and
// after a wake (specification, Tracking clock). The module is bound into ttp and reads the power
// controller's registers, which the sign-off bench may not, so it is built only into the clock stop runs.
module ttp_tb_gate_terms (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_mode,
  input logic        trk_clk_en,
  input logic        trk_rst_n,
  input logic        frame_handed,
  input logic        tracker_owner,
  input logic        delta_active,
  input logic        iso_rpt_valid,
  input logic        iso_drop_event,
  input logic        iso_busy,
  input logic        clock_on,
  input logic [31:0] handed_count,
  input logic [31:0] done_count
);

  localparam int WINDOW_EDGES = 16;

  string force_term = "";

  initial
    void'($value$plusargs("gate_terms_force=%s", force_term));

  // covered terms
  wire count_term = handed_count != done_count;
  wire checked = rst_n === 1'b1 && scan_mode === 1'b0;

  int owner_cycles = 0;
  int delta_cycles = 0;
  int report_valid_cycles = 0;
  int drop_event_cycles = 0;
  int busy_cycles = 0;
  int handovers = 0;
  int wakes = 0;

  always @(negedge clk)
    if (checked) begin
      owner_cycles += int'(tracker_owner === 1'b1);
      delta_cycles += int'(delta_active === 1'b1);
      report_valid_cycles += int'(iso_rpt_valid === 1'b1);
      drop_event_cycles += int'(iso_drop_event === 1'b1);
      busy_cycles += int'(iso_busy === 1'b1);
      if (tracker_owner === 1'b1 && !count_term)
        ttp_tb.fail("gate term: tracker ownership without the frame count term");
      if (delta_active === 1'b1 && !count_term)
        ttp_tb.fail("gate term: delta term without the frame count term");
      if (iso_rpt_valid === 1'b1 && trk_clk_en !== 1'b1)
        ttp_tb.fail("gate term: tracker report valid while the enable register is 0");
      if (iso_drop_event === 1'b1 && trk_clk_en !== 1'b1)
        ttp_tb.fail("gate term: drop event while the enable register is 0");
      if (iso_busy === 1'b1 && trk_clk_en !== 1'b1)
        ttp_tb.fail("gate term: busy while the enable register is 0");
    end

  // clock after a handover
  bit [1:0] handed_history = '0;

  always @(negedge clk) begin
    if (checked && handed_history[1] && clock_on === 1'b1 && trk_clk_en !== 1'b1)
      ttp_tb.fail("gate term: tracking clock not running in the second cycle after a frame was handed");
    handed_history = checked ? {handed_history[0], frame_handed === 1'b1} : '0;
    handovers += int'(handed_history[0]);
  end

  // clock after a wake
  int window_left = 0;

  always @(posedge trk_rst_n) begin
    window_left = WINDOW_EDGES;
    wakes++;
  end

  always @(negedge clk) begin
    if (!checked || trk_rst_n !== 1'b1) begin
      window_left = 0;
    end else if (window_left > 0) begin
      if (clock_on === 1'b1 && trk_clk_en !== 1'b1)
        ttp_tb.fail($sformatf("gate term: tracking clock stopped %0d edges after trk_rst_n rose",
                              WINDOW_EDGES - window_left));
      window_left--;
    end
  end

  // With +gate_terms_force=TERM one covered term is forced to 1 for a cycle once the clock has been
  // stopped for eight cycles, where the term that covers it is 0.
  int stopped_cycles = 0;

  always @(negedge clk)
    stopped_cycles = trk_clk_en === 1'b0 && trk_rst_n === 1'b1 ? stopped_cycles + 1 : 0;

  initial
    if (force_term != "") begin
      wait (ttp_tb.trk_packets_done >= 1);
      wait (stopped_cycles >= 8);
      @(posedge clk);
      #1;
      case (force_term)
        "owner": force ttp_tb.dut.tracker_owner = 1'b1;
        "delta": force ttp_tb.dut.dlt_active = 1'b1;
        "report_valid": force ttp_tb.dut.iso_rpt_valid = 1'b1;
        "drop_event": force ttp_tb.dut.iso_drop_event = 1'b1;
        "busy": force ttp_tb.dut.iso_busy = 1'b1;
        default: $display("gate term: no term %s to force", force_term);
      endcase
      @(negedge clk);
      @(negedge clk);
      release ttp_tb.dut.tracker_owner;
      release ttp_tb.dut.dlt_active;
      release ttp_tb.dut.iso_rpt_valid;
      release ttp_tb.dut.iso_drop_event;
      release ttp_tb.dut.iso_busy;
    end

  final
    $display("gate terms: cycles with owner %0d, delta %0d, report valid %0d, drop event %0d, busy %0d; %0d handovers, %0d wakes",
             owner_cycles, delta_cycles, report_valid_cycles, drop_event_cycles, busy_cycles, handovers, wakes);

endmodule

bind ttp ttp_tb_gate_terms u_gate_terms (
  .clk            (clk_core),
  .rst_n          (core_rst_n),
  .scan_mode      (scan_mode),
  .trk_clk_en     (trk_clk_en),
  .trk_rst_n      (trk_rst_n),
  .frame_handed   (frame_handed),
  .tracker_owner  (tracker_owner),
  .delta_active   (dlt_active),
  .iso_rpt_valid  (iso_rpt_valid),
  .iso_drop_event (iso_drop_event),
  .iso_busy       (iso_busy),
  .clock_on       (u_power_ctrl.clock_on_q),
  .handed_count   (u_power_ctrl.handed_count_q),
  .done_count     (u_power_ctrl.done_count_q)
);
