`timescale 1ns/1ps

module ttp_power_up_tb;

  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 100;
  localparam int WAKE_LIMIT = 200;

  `include "scan_chains.svh"

  initial begin
    for (int chain = 0; chain < 16; chain++)
      if (CHAIN_NO_RESET[chain][CHAIN_LENGTH[chain] - 1])
        $display("scan_out[%0d] not checked: chain %0d ends on a flop without reset", chain, chain);
  end

  logic        clk_core = 1'b0;
  logic        clk_afe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_afe_n = 1'b1;
  logic        pm_sleep_req = 1'b1;
  logic        afe_ready;
  logic        cmd_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        pm_sleep_ack;
  logic        pm_wake;
  logic        pm_idle;
  logic [15:0] scan_out;

  ttp dut (
    .clk_core     (clk_core),
    .clk_afe      (clk_afe),
    .rst_core_n   (rst_core_n),
    .rst_afe_n    (rst_afe_n),
    .afe_valid    (1'b0),
    .afe_ready    (afe_ready),
    .afe_data     (64'd0),
    .afe_sof      (1'b0),
    .afe_eof      (1'b0),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (32'd0),
    .cmd_last     (1'b0),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b1),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (pm_sleep_ack),
    .pm_wake      (pm_wake),
    .pm_idle      (pm_idle),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // clocks
  real core_half_ns = 3.225;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #12.5 clk_afe = ~clk_afe;
  end

  // control outputs, named for the messages
  function automatic string unknown_outputs();
    string text;
    text = "";
    if ($isunknown(pm_sleep_ack)) text = {text, " pm_sleep_ack"};
    if ($isunknown(pm_wake)) text = {text, " pm_wake"};
    if ($isunknown(pm_idle)) text = {text, " pm_idle"};
    if ($isunknown(afe_ready)) text = {text, " afe_ready"};
    if ($isunknown(cmd_ready)) text = {text, " cmd_ready"};
    if ($isunknown(rpt_valid)) text = {text, " rpt_valid"};
    if ($isunknown(rpt_last)) text = {text, " rpt_last"};
    // a chain that ends on a flop without reset shows that flop's unset contents
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if ($isunknown(scan_out[bit_index]) && !CHAIN_NO_RESET[bit_index][CHAIN_LENGTH[bit_index] - 1])
        text = {text, $sformatf(" scan_out[%0d]", bit_index)};
    if ($isunknown(rpt_data)) text = {text, " rpt_data"};
    return text;
  endfunction

  int failures = 0;

  task automatic check_known(input string step);
    string unknown;
    int bad_cycles;
    string first;
    bad_cycles = 0;
    first = "";
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      unknown = unknown_outputs();
      if (unknown != "") begin
        if (bad_cycles == 0)
          first = unknown;
        bad_cycles++;
      end
    end
    if (bad_cycles != 0) begin
      failures++;
      $display("%s: unknown outputs in %0d of %0d cycles, first:%s: FAIL", step, bad_cycles, CHECK_CYCLES, first);
    end else begin
      $display("%s: every output known over %0d cycles (pm_sleep_ack %b, pm_wake %b, pm_idle %b, afe_ready %b, cmd_ready %b, rpt_valid %b, rpt_last %b, scan_out %h): PASS",
               step, CHECK_CYCLES, pm_sleep_ack, pm_wake, pm_idle, afe_ready, cmd_ready, rpt_valid, rpt_last, scan_out);
    end
  endtask

  initial begin
    string unknown;
    int waited;

    // the netlist starts from unknown state, with the clocks running
    repeat (8) @(negedge clk_core);
    unknown = unknown_outputs();
    if (unknown == "") begin
      failures++;
      $display("before reset: every output already known, so the start was not unknown: FAIL");
    end else begin
      $display("before reset: unknown outputs:%s", unknown);
    end

    // both resets, released apart
    rst_core_n = 1'b0;
    rst_afe_n = 1'b0;
    repeat (16) @(negedge clk_core);
    @(negedge clk_afe);
    rst_afe_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;

    // asleep with the request standing
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    check_known("asleep after reset");
    if (pm_sleep_ack !== 1'b1) begin
      failures++;
      $display("asleep after reset: pm_sleep_ack is %b, expected 1: FAIL", pm_sleep_ack);
    end

    // the request falls and the tracking domain starts
    pm_sleep_req = 1'b0;
    waited = 0;
    while (pm_sleep_ack !== 1'b0 && waited < WAKE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (pm_sleep_ack !== 1'b0) begin
      failures++;
      $display("wake: pm_sleep_ack still %b after %0d cycles: FAIL", pm_sleep_ack, WAKE_LIMIT);
    end else begin
      $display("wake: pm_sleep_ack fell %0d cycles after the request", waited);
    end
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    check_known("awake");

    if (failures != 0) begin
      $display("POWER-UP FAIL");
      $error("unknown output after reset");
    end else begin
      $display("POWER-UP PASS");
    end
    $finish;
  end

endmodule
