`timescale 1ns/1ps

module ttp_tracker_tb;
  import ttp_pkg::*;

  localparam int FRAMES = 96;
  localparam int BEATS = 20;
  localparam int CYCLE_BUDGET = 4000;
  localparam int WATCHDOG = 20000;
  localparam string CASES = "tests/cases/unit_tracker/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  // tracker and formatter under test
  logic start = 1'b0;
  logic done;
  trk_cfg_t cfg;
  logic rec_en;
  logic [7:0] rec_addr;
  stats_record_t rec_data;
  logic [3:0] contacts;
  logic [3:0] liftoffs;
  logic contact_limit;
  logic large_contact;
  logic ev_valid;
  logic [63:0] ev_data;
  logic ev_last;
  logic ev_ready;

  logic report_start = 1'b0;
  logic report_done;
  logic [11:0] frame_number = '0;
  logic label_exhausted = 1'b0;
  logic peak_overflow = 1'b0;
  logic [11:0] stall_cycles = '0;
  logic [11:0] pass_cycles = '0;
  logic [7:0] unlabeled = '0;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic rpt_ready = 1'b0;

  ttp_tracker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .done          (done),
    .cfg           (cfg),
    .rec_en        (rec_en),
    .rec_addr      (rec_addr),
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

  ttp_report_fmt u_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (report_start),
    .done            (report_done),
    .frame_number    (frame_number),
    .contacts        (contacts),
    .liftoffs        (liftoffs),
    .label_exhausted (label_exhausted),
    .peak_overflow   (peak_overflow),
    .contact_limit   (contact_limit),
    .large_contact   (large_contact),
    .stall_cycles    (stall_cycles),
    .pass_cycles     (pass_cycles),
    .unlabeled       (unlabeled),
    .ev_valid        (ev_valid),
    .ev_data         (ev_data),
    .ev_last         (ev_last),
    .ev_ready        (ev_ready),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_last        (rpt_last),
    .rpt_ready       (rpt_ready)
  );

  // stimulus and expected results from gen.py
  logic [339:0] config_words [FRAMES];
  logic [127:0] record_words [FRAMES * 256];
  logic [63:0] expect_words [FRAMES * (BEATS + 1)];

  int errors = 0;
  int ready_percent = 100;
  int corrupt_frame = -1;
  int reset_frame = -1;
  int reset_cycle = 0;
  int seed = 1;
  int frame = 0;
  bit running = 1'b0;

  // record memory with a read latency of two cycles and junk outside it
  stats_record_t records [256];
  stats_record_t rec_stage;
  logic rec_stage_valid = 1'b0;

  always @(posedge clk) begin
    rec_stage_valid <= rec_en;
    rec_stage <= records[rec_addr];
    if (rec_stage_valid) begin
      rec_data <= rec_stage;
    end else begin
      rec_data <= stats_record_t'({$urandom, $urandom, $urandom, $urandom});
    end
  end

  // the record port is quiet outside a run
  always @(posedge clk) begin
    if (rst_n && !running && (rec_en || rec_addr != 8'd0)) begin
      $error("record port active while the tracker is not running");
      errors++;
    end
  end

  // every track SRAM word is written before it is read
  logic [255:0] written;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (dut.sram_en) begin
      if (dut.sram_we) begin
        written[dut.sram_addr] <= 1'b1;
      end else if (!written[dut.sram_addr]) begin
        $error("track SRAM word %0h read before it was written", dut.sram_addr);
        errors++;
      end
    end
  end

  // a centroid quotient fits its 13 bits
  always @(posedge clk) begin
    if (rst_n && (dut.state == dut.CENT_DIV_X || dut.state == dut.CENT_DIV_Y) && dut.step == 4'd0
        && dut.remainder >= dut.divisor) begin
      $error("centroid quotient above 8191 in frame %0d (%0h over %0h)", frame, dut.remainder, dut.divisor);
      errors++;
    end
  end

  // streams hold while their ready is low
  logic [64:0] ev_held;
  logic ev_stalled = 1'b0;
  logic [64:0] rpt_held;
  logic rpt_stalled = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_stalled <= 1'b0;
      rpt_stalled <= 1'b0;
    end else begin
      if (ev_stalled && (!ev_valid || {ev_last, ev_data} != ev_held)) begin
        $error("tracker beat changed while not taken");
        errors++;
      end
      if (rpt_stalled && (!rpt_valid || {rpt_last, rpt_data} != rpt_held)) begin
        $error("report beat changed while not taken");
        errors++;
      end
      ev_stalled <= ev_valid && !ev_ready;
      ev_held <= {ev_last, ev_data};
      rpt_stalled <= rpt_valid && !rpt_ready;
      rpt_held <= {rpt_last, rpt_data};
    end
  end

  always @(negedge clk) begin
    rpt_ready <= ($urandom_range(99) < ready_percent);
  end

  // report beats as taken
  logic [63:0] taken [$];
  logic taken_last [$];

  always @(posedge clk) begin
    if (rst_n && rpt_valid && rpt_ready) begin
      taken.push_back(rpt_data);
      taken_last.push_back(rpt_last);
    end
  end

  task automatic check_frame(input int index, input int cycles);
    logic [63:0] summary;
    logic [63:0] header;
    logic [63:0] expected;
    int beats;

    summary = expect_words[index * (BEATS + 1)];
    if (index == corrupt_frame) begin
      summary[0] = ~summary[0];
    end
    beats = int'(summary[23:16]);
    if (contacts != summary[3:0] || liftoffs != summary[7:4] || contact_limit != summary[8]
        || large_contact != summary[9]) begin
      $error("frame %0d: contacts %0d liftoffs %0d limit %0b large %0b, expected %0d %0d %0b %0b",
             index, contacts, liftoffs, contact_limit, large_contact,
             summary[3:0], summary[7:4], summary[8], summary[9]);
      errors++;
    end
    if (cycles > CYCLE_BUDGET) begin
      $error("frame %0d: tracker took %0d cycles", index, cycles);
      errors++;
    end

    header = {BEAT_HEADER, frame_number, summary[3:0], summary[7:4], 4'd0, summary[9], summary[8],
              peak_overflow, label_exhausted, stall_cycles, pass_cycles, unlabeled};
    if (taken.size() != beats + 1) begin
      $error("frame %0d: %0d beats, expected %0d", index, taken.size(), beats + 1);
      errors++;
    end
    for (int k = 0; k < taken.size() && k <= beats; k++) begin
      expected = (k == 0) ? header : expect_words[index * (BEATS + 1) + k];
      if (taken[k] !== expected || taken_last[k] !== (k == beats)) begin
        $error("frame %0d beat %0d: %016h last %0b, expected %016h last %0b",
               index, k, taken[k], taken_last[k], expected, k == beats);
        errors++;
      end
    end
    taken.delete();
    taken_last.delete();
  endtask

  initial begin
    int cycles;
    int longest;
    int tracker_cycles;
    bit interrupted;
    bit restarted;

    $readmemh({CASES, "config.hex"}, config_words);
    $readmemh({CASES, "records.hex"}, record_words);
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("corrupt=%d", corrupt_frame));
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($value$plusargs("reset_cycle=%d", reset_cycle));
    if (reset_frame >= 0) begin
      $readmemh({CASES, "expect_reset.hex"}, expect_words);
    end else begin
      $readmemh({CASES, "expect.hex"}, expect_words);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    cfg = '0;
    longest = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    restarted = 1'b0;
    for (frame = 0; frame < FRAMES; frame++) begin
      for (int k = 0; k < 256; k++) begin
        records[k] = stats_record_t'(record_words[frame * 256 + k][125:0]);
      end
      cfg = trk_cfg_t'(config_words[frame][336:0]);
      frame_number = 12'(frame + 4090);
      label_exhausted = 1'($urandom);
      peak_overflow = 1'($urandom);
      stall_cycles = 12'($urandom);
      pass_cycles = 12'($urandom);
      unlabeled = 8'($urandom);

      // a start right after a reset comes in the first cycle out of it
      if (!restarted) begin
        @(negedge clk);
      end
      restarted = 1'b0;
      start = 1'b1;
      running = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      interrupted = 1'b0;
      while (!done && cycles < WATCHDOG) begin
        @(negedge clk);
        cycles++;
        if (frame == reset_frame && cycles >= reset_cycle) begin
          interrupted = 1'b1;
          break;
        end
      end
      running = 1'b0;
      if (!interrupted && !done) begin
        $error("frame %0d: no done from the tracker", frame);
        $fatal(1, "BENCH FAIL");
      end
      tracker_cycles = cycles;
      longest = (cycles > longest && !interrupted) ? cycles : longest;

      if (!interrupted) begin
        report_start = 1'b1;
        @(negedge clk);
        report_start = 1'b0;
        cycles++;
        while (!report_done && cycles < WATCHDOG) begin
          @(negedge clk);
          cycles++;
          if (frame == reset_frame && cycles >= reset_cycle) begin
            interrupted = 1'b1;
            break;
          end
        end
        if (!interrupted && !report_done) begin
          $error("frame %0d: no done from the report formatter", frame);
          $fatal(1, "BENCH FAIL");
        end
      end

      // reset in mid-frame, then run the frame again on cleared tracks
      if (interrupted) begin
        $display("reset in frame %0d at cycle %0d", frame, cycles);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        taken.delete();
        taken_last.delete();
        reset_frame = -1;
        restarted = 1'b1;
        frame--;
        continue;
      end

      @(negedge clk);
      if (frame == reset_frame) begin
        $display("frame %0d: tracker %0d cycles, report done at cycle %0d", frame, tracker_cycles, cycles);
      end
      check_frame(frame, tracker_cycles);
    end

    if (reset_frame >= 0) begin
      $error("the reset asked for in frame %0d at cycle %0d was never applied", reset_frame, reset_cycle);
      errors++;
    end
    $display("FIGURE tracker_cycles %0d", longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
