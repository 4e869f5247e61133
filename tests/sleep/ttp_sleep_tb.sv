`timescale 1ns/1ps

module ttp_sleep_tb;

  localparam int MESSAGES = 10;

  // the top-level bench runs its case unchanged around the netlist
  ttp_tb bench ();

  `include "sleep_nets.svh"
  `include "tracking_state.svh"

  int windows = 0;
  int window_cycles = 0;
  bit forced = 1'b0;
  bit previous_ack = 1'b0;
  int failures = 0;
  int released_at_packet = -1;
  int wakes_reported = 0;
  int wakes = 0;
  int first_beat = 0;
  int lost_registers = 0;
  int out_of_reset = 0;

  // each distinct fault is shown once, at its first cycle
  bit shown [string];

  task automatic fault(input string text);
    failures++;
    if (!shown.exists(text) && shown.num() < MESSAGES) begin
      shown[text] = 1'b1;
      $display("SLEEP FAULT: %s (sleep %0d, %0t ps)", text, windows, $time);
    end
  endtask

  function automatic string unknown_registers(input logic [AON_REGISTERS-1:0] values);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int index = 0; index < AON_REGISTERS; index++) begin
      if ($isunknown(values[index])) begin
        if (shown < 5)
          text = {text, " ", aon_name(index)};
        shown++;
      end
    end
    if (shown > 5)
      text = {text, $sformatf(" and %0d more", shown - 5)};
    return text;
  endfunction

  function automatic string unknown_outputs();
    string text;
    text = "";
    if ($isunknown(bench.pm_sleep_ack)) text = {text, " pm_sleep_ack"};
    if ($isunknown(bench.pm_wake)) text = {text, " pm_wake"};
    if ($isunknown(bench.pm_idle)) text = {text, " pm_idle"};
    if ($isunknown(bench.afe_ready)) text = {text, " afe_ready"};
    if ($isunknown(bench.cmd_ready)) text = {text, " cmd_ready"};
    if ($isunknown(bench.rpt_valid)) text = {text, " rpt_valid"};
    if ($isunknown(bench.rpt_last)) text = {text, " rpt_last"};
    if ($isunknown(bench.rpt_data)) text = {text, " rpt_data"};
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if ($isunknown(bench.scan_out[bit_index])) text = {text, $sformatf(" scan_out[%0d]", bit_index)};
    return text;
  endfunction

  // Sleep begins when pm_sleep_ack rises under a standing request. The power manager may then remove
  // VDDT, so every net that leaves the tracking supply is forced unknown, and the tracking memories
  // and the registers whose reset is tied off lose their contents. The other tracking registers must
  // be held in reset, which brings them to 0 as soon as the supply returns. VDDT is taken to return
  // when pm_wake rises, or else half a cycle after the request falls, which is still before the
  // request register can sample the fall.
  always @(negedge bench.clk_core) begin
    string unknown;
    if (!forced && previous_ack === 1'b0 && bench.pm_sleep_ack === 1'b1 && bench.pm_sleep_req === 1'b1) begin
      windows++;
      window_cycles = 0;
      unknown = unknown_registers(aon_q);
      if (unknown != "")
        fault({"always-on registers unknown before VDDT went off:", unknown});
      force_crossings();
      clear_tracking_memories();
      lose_tracking_state();
      forced = 1'b1;
      $display("sleep %0d: VDDT off at %0t ps, %0d nets forced unknown, %0d tracking memories and %0d registers made unknown",
               windows, $time, CROSSING_NETS, TRACKING_MEMORIES, TIED_REGISTERS);
    end else if (forced) begin
      window_cycles++;
      if (window_cycles == 1) begin
        lost_registers = unknown_tied_registers();
        out_of_reset = registers_out_of_reset(unknown);
        $display("sleep %0d: %0d of %0d tracking registers held in reset, %0d of %0d with the reset tied off unknown",
                 windows, TRACKING_REGISTERS - TIED_REGISTERS - out_of_reset, TRACKING_REGISTERS - TIED_REGISTERS,
                 lost_registers, TIED_REGISTERS);
        if (out_of_reset != 0)
          fault($sformatf("%0d tracking registers out of reset while VDDT is off:%s", out_of_reset, unknown));
        if (lost_registers != TIED_REGISTERS)
          fault("tracking registers with the reset tied off kept their state");
      end
      unknown = unknown_outputs();
      if (unknown != "")
        fault({"unknown output ports while VDDT is off:", unknown});
      unknown = unknown_registers(aon_q);
      if (unknown != "")
        fault({"unknown always-on registers while VDDT is off:", unknown});
      if (clamp_q !== '0)
        fault($sformatf("clamp outputs not low while VDDT is off: %b", clamp_q));
      if (bench.pm_wake === 1'b1 || bench.pm_sleep_req !== 1'b1) begin
        out_of_reset = registers_out_of_reset(unknown);
        if (out_of_reset != 0)
          fault($sformatf("%0d tracking registers out of reset as VDDT returns:%s", out_of_reset, unknown));
        release_crossings();
        forced = 1'b0;
        wakes++;
        released_at_packet = bench.trk_packets_done;
        first_beat = bench.trk_position;
        $display("sleep %0d: VDDT back at %0t ps after %0d cycles (%s), forces released", windows, $time,
                 window_cycles, bench.pm_wake === 1'b1 ? "pm_wake" : "request fell");
      end
    end
    previous_ack = bench.pm_sleep_ack;

    // the first report after each wake
    // The bench compares every beat with the case's expected packets from the model and stops at the
    // first difference, so a packet that completes here has matched.
    if (!forced && released_at_packet >= 0 && bench.trk_packets_done > released_at_packet) begin
      wakes_reported++;
      $display("sleep %0d: first tracker packet after wake (packet %0d, expected beats %0d to %0d) matched the model",
               windows, released_at_packet, first_beat, bench.trk_position - 1);
      released_at_packet = -1;
    end
  end

  final begin
    $display("%0d sleep periods, %0d with a first report after wake checked, %0d faults, %0d nets leave VDDT, %0d of their loads unclamped",
             windows, wakes_reported, failures, CROSSING_NETS, UNCLAMPED_LOADS);
    show_unclamped();
    if (bench.failed || failures != 0 || windows == 0 || wakes_reported != wakes || UNCLAMPED_LOADS != 0) begin
      $display("SLEEP FAIL");
      if (!bench.failed)
        $error("sleep check failed");
    end else begin
      $display("SLEEP PASS");
    end
  end

endmodule
