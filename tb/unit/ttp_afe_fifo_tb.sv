`timescale 1ns/1ps

module ttp_afe_fifo_tb;

  logic clk_afe = 1'b0;
  logic clk_core = 1'b0;
  logic rst_afe_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #12.5 clk_afe = ~clk_afe;
  always #3.225 clk_core = ~clk_core;

  // resets as the top builds them
  logic core_rst_n;
  logic afe_rst_n;

  ttp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ttp_reset_sync u_afe_reset_sync (
    .clk       (clk_afe),
    .rst_n     (rst_core_n & rst_afe_n),
    .scan_mode (1'b0),
    .rst_n_out (afe_rst_n)
  );

  logic        afe_valid = 1'b0;
  logic        afe_ready;
  logic [63:0] afe_data = '0;
  logic        afe_sof = 1'b0;
  logic        afe_eof = 1'b0;
  logic        rd_valid;
  logic        rd_take = 1'b0;
  logic [63:0] rd_data;
  logic        rd_sof;
  logic        rd_eof;
  logic        flush;

  ttp_afe_fifo dut (
    .clk_afe    (clk_afe),
    .afe_rst_n  (afe_rst_n),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .afe_valid  (afe_valid),
    .afe_ready  (afe_ready),
    .afe_data   (afe_data),
    .afe_sof    (afe_sof),
    .afe_eof    (afe_eof),
    .rd_valid   (rd_valid),
    .rd_take    (rd_take),
    .rd_data    (rd_data),
    .rd_sof     (rd_sof),
    .rd_eof     (rd_eof),
    .flush      (flush)
  );

  localparam int PHASE_STEPS = 48;

  int errors = 0;
  int received = 0;
  int sent = 0;

  // beats are numbered, and sof and eof follow the number
  function automatic logic [65:0] beat(input logic [63:0] number);
    return {number[2:0] == 3'd7, number[2:0] == 3'd0, number};
  endfunction

  // sender
  logic [63:0] sequence_number = 64'd1;
  logic [65:0] expected [$];
  int          valid_percent = 100;

  always @(posedge clk_afe) begin
    if (afe_valid && afe_ready) begin
      expected.push_back({afe_eof, afe_sof, afe_data});
      sent++;
      sequence_number <= sequence_number + 64'd1;
    end
    if (!afe_valid || afe_ready) begin
      logic [65:0] next_beat;
      next_beat = beat((afe_valid && afe_ready) ? sequence_number + 64'd1 : sequence_number);
      afe_valid <= ($urandom_range(99) < valid_percent);
      afe_data <= next_beat[63:0];
      afe_sof <= next_beat[64];
      afe_eof <= next_beat[65];
    end
  end

  // receiver
  int take_percent = 50;
  bit take_alternate = 1'b0;
  bit skips_allowed = 1'b0;
  bit flush_passed = 1'b0;
  logic [63:0] last_number = '0;
  int bad_reads = 0;
  int zero_reads = 0;
  int window_reads = 0;

  // A read must be the oldest word sent and not yet read. From a reset until the first read after its
  // flush, words still queued may be lost, so a read may skip them but never go back.
  task automatic check_read(input logic [65:0] word);
    int position;
    string problem;
    position = -1;
    for (int i = 0; i < expected.size() && (skips_allowed || i == 0); i++) begin
      if (expected[i] === word) begin
        position = i;
        break;
      end
    end
    if (position >= 0) begin
      repeat (position + 1) expected.pop_front();
      last_number = word[63:0];
      if (flush_passed)
        skips_allowed = 1'b0;
      return;
    end
    if (word !== beat(word[63:0]) || word[63:0] == 0 || word[63:0] >= sequence_number)
      problem = "never sent";
    else if (word[63:0] <= last_number)
      problem = "repeated or out of order";
    else if (expected.size() == 0)
      problem = "nothing left to read";
    else
      problem = $sformatf("expected %h", expected[0]);
    $display("BENCH FAIL: read %h sof %b eof %b at %0t ps with rd_valid %b flush %b: %s", word[63:0], word[64],
             word[65], $time, rd_valid, flush, problem);
    bad_reads++;
    if (word == '0)
      zero_reads++;
    errors++;
  endtask

  always @(posedge clk_core) begin
    if (skips_allowed && flush)
      flush_passed = 1'b1;
    if (rd_valid && rd_take) begin
      if (skips_allowed && !flush_passed)
        window_reads++;
      check_read({rd_eof, rd_sof, rd_data});
      received++;
    end
    if (take_alternate)
      rd_take <= ~rd_take;
    else
      rd_take <= ($urandom_range(99) < take_percent);
  end

  // no port accepts a transfer in reset
  always @(posedge clk_afe) begin
    if ((!rst_afe_n || !rst_core_n) && afe_ready) begin
      $display("ERROR: afe_ready high in reset at %t", $time);
      errors++;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n && rd_valid) begin
      $display("ERROR: rd_valid high in core reset at %t", $time);
      errors++;
    end
  end

  // one reset pulse, then its flush
  task automatic reset_pulse(input bit afe_side, input real width, input real delay = 1.3);
    #(delay);
    skips_allowed = 1'b1;
    flush_passed = 1'b0;
    if (afe_side) begin
      rst_afe_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
    end
    #(width);
    if (afe_side) begin
      rst_afe_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
    end
    wait (flush == 1'b1);
    wait (flush == 1'b0);
  endtask

  // first transfer after a release
  task automatic check_first_beat(input string name);
    int cycles;
    int count_before;
    cycles = 0;
    count_before = sent;
    while (sent == count_before && cycles < 20) begin
      @(posedge clk_afe);
      cycles++;
    end
    if (sent == count_before) begin
      $display("ERROR: no transfer within 20 afe cycles after %s", name);
      errors++;
    end else begin
      $display("first transfer %0d afe cycles after %s", cycles, name);
    end
  endtask

  task automatic run_for(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  initial begin
    int count_before;
    int zeros_before;
    int window_before;

    // both resets, then valid from the first cycle
    #40.3;
    rst_core_n = 1'b1;
    rst_afe_n = 1'b1;
    wait (flush == 1'b0);
    check_first_beat("power-on reset");

    // full rate both ways, then a slow reader that fills the fifo
    take_percent = 100;
    run_for(2000);
    take_percent = 10;
    run_for(2000);

    // afe reset alone in mid-traffic with a full fifo
    take_percent = 60;
    run_for(37);
    fork
      reset_pulse(1'b1, 31.7);
      check_first_beat("afe reset");
    join
    run_for(1500);

    // core reset alone in mid-traffic
    run_for(23);
    fork
      reset_pulse(1'b0, 13.1);
      check_first_beat("core reset");
    join
    run_for(1500);

    // short afe reset, shorter than a core cycle
    run_for(11);
    reset_pulse(1'b1, 2.0);
    run_for(1500);

    // afe reset of 50 ns at 48 phases of clk_afe, the reader taking on every second cycle as ingest does
    take_alternate = 1'b1;
    count_before = bad_reads;
    zeros_before = zero_reads;
    window_before = window_reads;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      run_for(60);
      @(posedge clk_afe);
      reset_pulse(1'b1, 50.0, 0.3 + step * 25.0 / PHASE_STEPS);
    end
    run_for(60);
    take_alternate = 1'b0;
    $display("afe reset at %0d phases: %0d reads between a reset and its flush, %0d bad reads, %0d of them all zero",
             PHASE_STEPS, window_reads - window_before, bad_reads - count_before, zero_reads - zeros_before);

    // random valid and take
    valid_percent = 60;
    take_percent = 40;
    run_for(4000);

    // drain
    valid_percent = 0;
    take_percent = 100;
    run_for(200);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats sent and never read", expected.size());
      errors++;
    end
    count_before = received;
    if (sent < 1000) begin
      $display("ERROR: only %0d beats sent", sent);
      errors++;
    end

    $display("sent %0d, received %0d, errors %0d", sent, count_before, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
