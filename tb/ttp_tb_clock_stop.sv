// The tracking clock stops between frames. This check is bound into the domain clock gate cell, so it
// reaches inside the design, which the sign-off bench may not; it is built only into the bench runs
// outside sign-off.
module ttp_tb_clock_stop (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  // cycles after a report and after a wake within which the clock must stop, 0 for no such check
  int expect_cycles = 0;
  int wake_cycles = 0;
  bit expect_first = 1'b0;
  bit force_register = 1'b0;

  initial begin
    void'($value$plusargs("clock_stop_expect=%d", expect_cycles));
    void'($value$plusargs("clock_stop_wake=%d", wake_cycles));
    expect_first = $test$plusargs("clock_stop_first");
    force_register = $test$plusargs("clock_stop_force");
  end

  // sampled tracking state
  wire [63:0] trk_rpt_data = ttp_tb.dut.u_trk.rpt_data;
  wire [3:0] trk_outputs = {ttp_tb.dut.u_trk.rpt_valid, ttp_tb.dut.u_trk.rpt_last,
                            ttp_tb.dut.u_trk.drop_event, ttp_tb.dut.u_trk.busy};
  wire [6:0] trk_states = {4'(ttp_tb.dut.u_trk.u_trk_seq.state_q),
                           2'(ttp_tb.dut.u_trk.u_frame_writer.frame_state_q),
                           ttp_tb.dut.u_trk.u_frame_writer.in_valid_q};
  wire [74:0] trk_snapshot = {trk_rpt_data, trk_outputs, trk_states};
  wire trk_rst_n = ttp_tb.dut.trk_rst_n;
  wire delta_sof = ttp_tb.dut.u_trk.dlt_valid === 1'b1 && ttp_tb.dut.u_trk.dlt_sof === 1'b1;
  wire delta_offered = ttp_tb.dut.u_trk.dlt_valid === 1'b1 || ttp_tb.dut.u_trk.dlt_abort === 1'b1;

  // clock counts
  longint core_cycles = 0;
  longint tracking_cycles = 0;

  always @(posedge CLK)
    core_cycles++;

  always @(posedge GCLK)
    tracking_cycles++;

  // gate state, settled at the falling edge for the next rising edge
  bit closed = 1'b0;
  bit was_closed = 1'b0;
  bit reset_fell = 1'b0;
  bit was_reset_high = 1'b0;
  int reset_low_cycles = 0;
  int edges_since_release = 2;
  logic [74:0] previous_snapshot;

  // stops while awake
  int stop_length = 0;
  int stops = 0;
  int shortest_stop = 0;
  int first_cycle_beats = 0;
  int first_cycle_commands = 0;
  bit first_stopped_edge = 1'b0;
  int beat_watch = 0;

  always @(negedge trk_rst_n)
    reset_fell = 1'b1;

  always @(posedge trk_rst_n)
    edges_since_release = 0;

  always @(posedge GCLK) begin
    if (closed)
      ttp_tb.fail("tracking clock pulsed while its enable was low");
    if (edges_since_release < 2)
      edges_since_release++;
  end

  always @(negedge CLK) begin
    bit reset_high;
    reset_high = trk_rst_n === 1'b1;
    closed = GATE === 1'b0 && SCE === 1'b0;

    // nothing in the domain moves over an edge that the gate held back
    if (was_closed && was_reset_high && reset_high && !reset_fell && trk_snapshot !== previous_snapshot)
      ttp_tb.fail($sformatf("tracking register changed while the clock was stopped (state %h to %h)",
                            previous_snapshot, trk_snapshot));
    if (closed && delta_offered)
      ttp_tb.fail("delta beat or abort offered to the tracking domain with its clock stopped");
    if (closed && reset_high && edges_since_release < 2)
      ttp_tb.fail($sformatf("tracking clock stopped %0d edges after trk_rst_n rose", edges_since_release));

    // reset values, once the asynchronous reset has acted
    reset_low_cycles = reset_high ? 0 : reset_low_cycles + 1;
    if (reset_low_cycles >= 2 && trk_outputs !== '0)
      ttp_tb.fail($sformatf("tracking outputs %b in reset", trk_outputs));

    // Length of each stop while awake, and whether a new frame ended it. Ingest hands a frame over
    // some cycles before its first delta beat, so that beat is looked for over the next 16 edges.
    if (beat_watch != 0) begin
      beat_watch = closed ? 0 : beat_watch - 1;
      if (delta_sof) begin
        first_cycle_beats++;
        beat_watch = 0;
      end
    end
    first_stopped_edge = 1'b0;
    if (closed && reset_high) begin
      stop_length++;
      first_stopped_edge = stop_length == 1;
    end else begin
      if (stop_length != 0 && reset_high) begin
        stops++;
        if (shortest_stop == 0 || stop_length < shortest_stop)
          shortest_stop = stop_length;
        if (stop_length == 1) begin
          if (delta_sof)
            first_cycle_beats++;
          else
            beat_watch = 16;
        end
      end
      stop_length = 0;
    end

    previous_snapshot = trk_snapshot;
    was_closed = closed;
    was_reset_high = reset_high;
    reset_fell = 1'b0;
  end

  always @(posedge CLK)
    if (first_stopped_edge && ttp_tb.cmd_valid === 1'b1 && ttp_tb.cmd_ready === 1'b1)
      first_cycle_commands++;

  // Frame numbers as the ports see them: a tracker packet of the newest frame taken at the AFE port
  // leaves the domain with no work, unless the ports move again.
  int sof_taken = 0;
  int afe_transfers = 0;

  always @(posedge ttp_tb.clk_afe) begin
    if (ttp_tb.rst_core_n !== 1'b1)
      sof_taken = 0;
    if (ttp_tb.afe_valid === 1'b1 && ttp_tb.afe_ready === 1'b1) begin
      afe_transfers++;
      if (ttp_tb.afe_sof === 1'b1)
        sof_taken++;
    end
  end

  bit in_packet = 1'b0;
  bit packet_is_read = 1'b0;
  int packet_frame = 0;
  bit armed = 1'b0;
  int armed_left = 0;
  int armed_limit = 0;
  int armed_afe = 0;
  string armed_at;
  bit previous_ack = 1'b0;

  always @(posedge CLK) begin
    bit report_taken;
    int arm;
    arm = 0;
    report_taken = ttp_tb.rpt_valid === 1'b1 && ttp_tb.rpt_ready === 1'b1 && ttp_tb.rst_core_n === 1'b1;
    if (report_taken && armed)
      armed = 1'b0;
    if (report_taken && !in_packet) begin
      in_packet = 1'b1;
      packet_is_read = ttp_tb.rpt_data[63:60] == 4'h8;
      packet_frame = int'(ttp_tb.rpt_data[59:48]);
    end
    if (report_taken && ttp_tb.rpt_last === 1'b1) begin
      in_packet = 1'b0;
      if (!packet_is_read && packet_frame == sof_taken % 4096) begin
        arm = expect_cycles;
        armed_at = $sformatf("the report of frame %0d", packet_frame);
      end
    end
    if (ttp_tb.cmd_valid === 1'b1 && ttp_tb.cmd_ready === 1'b1)
      armed = 1'b0;
    if (previous_ack && ttp_tb.pm_sleep_ack === 1'b0) begin
      arm = wake_cycles;
      armed_at = "the wake";
    end
    previous_ack = ttp_tb.pm_sleep_ack === 1'b1;
    if (ttp_tb.rst_core_n !== 1'b1) begin
      in_packet = 1'b0;
      armed = 1'b0;
      arm = 0;
    end
    if (arm > 0) begin
      armed = 1'b1;
      armed_limit = arm;
      armed_left = arm;
      armed_afe = afe_transfers;
    end
  end

  int longest_wait = 0;

  always @(negedge CLK)
    if (armed) begin
      if (closed && armed_limit - armed_left + 1 > longest_wait)
        longest_wait = armed_limit - armed_left + 1;
      if (closed || afe_transfers != armed_afe) begin
        armed = 1'b0;
      end else if (--armed_left == 0) begin
        armed = 1'b0;
        ttp_tb.fail($sformatf("tracking clock still running %0d cycles after %s", armed_limit, armed_at));
      end
    end

  // with +clock_stop_force, one tracking register is forced to change during a stop
  logic forced_value;

  initial
    if (force_register) begin
      wait (ttp_tb.trk_packets_done >= 1);
      wait (stop_length >= 8);
      @(posedge CLK);
      #1;
      forced_value = ~ttp_tb.dut.u_trk.u_trk_seq.busy;
      force ttp_tb.dut.u_trk.u_trk_seq.busy = forced_value;
      @(negedge CLK);
      @(negedge CLK);
      release ttp_tb.dut.u_trk.u_trk_seq.busy;
    end

  final begin
    $display("clock stops while awake: %0d, shortest %0d cycles, %0d of one cycle ended by a new frame, %0d commands taken in the first stopped cycle",
             stops, shortest_stop, first_cycle_beats, first_cycle_commands);
    if (expect_cycles > 0 || wake_cycles > 0)
      $display("clock stopped at most %0d cycles after a report or a wake", longest_wait);
    $display("FIGURE trk_clock_share %0.4f", core_cycles == 0 ? 0.0 : real'(tracking_cycles) / real'(core_cycles));
    // the bench has printed its verdict by now, so a miss here is a line of its own
    if (expect_first && (first_cycle_beats == 0 || first_cycle_commands == 0))
      $display("BENCH FAIL: no new frame or no command met the first cycle of a stop");
  end

endmodule

bind sg13g2_slgcp_1 ttp_tb_clock_stop u_clock_stop (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
