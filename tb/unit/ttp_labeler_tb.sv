`timescale 1ns/1ps

module ttp_labeler_tb;
  import ttp_pkg::*;

  // other lane counts by -GP=N at build time
  parameter int P = ttp_pkg::LANES;

  localparam string DIR = "tests/cases/unit_labeler/";
  localparam int CASES = 14;

  string cases [CASES] = '{
    "merge_next", "seam", "seam_chain", "random0", "random1", "random2", "exhaust",
    "plateau", "pairs", "triple", "ridge", "spiral", "overflow", "flat_top"
  };

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             done;
  trk_cfg_t         cfg;
  logic             fr_en;
  logic [7:0]       fr_addr;
  logic [127:0]     fr_data;
  logic             lr_en = 1'b0;
  logic             lr_we = 1'b0;
  logic [7:0]       lr_addr = '0;
  logic [63:0]      lr_wdata = '0;
  logic [63:0]      lr_wmask = '0;
  logic [63:0]      lr_data;
  logic             pk_valid;
  logic             pk_ready;
  logic [7:0]       pk_label;
  logic [31:0]      peak_valid;
  logic [31:0][4:0] peak_row;
  logic [31:0][5:0] peak_col;
  logic [31:0][7:0] peak_label;
  logic [255:0]     code_free;
  logic             exhausted;
  logic             peak_overflow;
  logic [7:0]       unlabeled;

  always #3.225 clk = ~clk;

  ttp_labeler #(.P(P)) dut (.*);

  // filtered memory, data two cycles after the request
  logic [127:0] filtered [256];
  logic [127:0] filtered_read;

  always_ff @(posedge clk) begin
    if (fr_en) begin
      filtered_read <= filtered[fr_addr];
    end
    fr_data <= filtered_read;
  end

  // random backpressure on peak updates
  always_ff @(posedge clk) begin
    pk_ready <= ($urandom % 3) != 0;
  end

  logic [63:0]  expect_provisional [256];
  logic [63:0]  expect_final [256];
  logic [23:0]  expect_peaks [32];
  logic [7:0]   expect_updates [40];
  logic [255:0] expect_free [1];
  logic [7:0]   expect_flags [2];
  logic [15:0]  thresholds [2];
  logic [7:0]   updates [$];

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [63:0] sram_word(input int address);
    logic [63:0] word;
    word[31:0] = dut.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    word[63:32] = dut.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    return word;
  endfunction

  // seam merge bypass coverage
  int back_to_back = 0;
  int bypass_lookup = 0;
  int bypass_compare = 0;
  logic merge_before;

  always @(posedge clk) begin
    merge_before <= dut.merge_valid_q;
    if (dut.merge_valid_q && merge_before) begin
      back_to_back++;
    end
    if (dut.merge_valid_q && dut.pair_valid_q) begin
      if (dut.lookup_root_a != dut.table_root_a || dut.lookup_root_b != dut.table_root_b) begin
        bypass_lookup++;
      end
    end
    if (dut.merge_valid_q && dut.lookup_valid_q) begin
      if (dut.compare_root_a != dut.lookup_root_a_q || dut.compare_root_b != dut.lookup_root_b_q) begin
        bypass_compare++;
      end
    end
  end

  // A node takes its W neighbor's root without a lookup. The table entry of that neighbor's
  // code must agree.
  int west_taken = 0;
  int west_wrong = 0;

  always @(posedge clk) begin
    if (dut.mode_label_q && dut.arrived) begin
      for (int l = 0; l < P; l++) begin
        if (dut.foreground_a_q[l] && dut.use_west_q[l]) begin
          west_taken++;
          if (dut.west_root_q[l] != dut.eq_q[l * dut.CODES + 1 + int'(dut.line_index_q[l][0])]) begin
            west_wrong++;
          end
        end
      end
    end
  end

  // A node's N root is read from the table before the previous node's merge is written, and
  // the bypass maps that merge's loser to its winner. NE has no bypass, because a merge needs
  // the merging node's NE labeled, which is the next node's N, and NE counts only without N.
  int north_bypass = 0;
  int north_missing = 0;

  always @(posedge clk) begin
    if (dut.mode_label_q && dut.arrived) begin
      for (int l = 0; l < P; l++) begin
        if (dut.foreground_a_q[l] && !dut.use_west_q[l] && dut.previous_merge_q[l]
            && dut.look_root_q[l][0] == dut.previous_loser_q[l]) begin
          north_bypass++;
        end
        if (dut.previous_merge_q[l] && (dut.row0_b_q || !dut.line_valid_q[l][dut.W-1])) begin
          north_missing++;
        end
      end
    end
  end

  // The filtered port is shared by OR, so its requests are 0 while idle.
  int idle_cycles = 0;
  int idle_requests = 0;

  always @(posedge clk) begin
    if (rst_n && int'(dut.state) == 0) begin
      idle_cycles++;
      if (fr_en || fr_addr != 0 || pk_valid) begin
        idle_requests++;
      end
    end
  end

  // peak updates as the statistics unit takes them
  always @(posedge clk) begin
    if (pk_valid && pk_ready) begin
      updates.push_back(pk_label);
    end
  end

  // provisional labels when the label pass ends
  bit provisional_seen;
  bit running;

  always @(posedge clk) begin
    if (running && int'(dut.state) == 2 && !provisional_seen) begin
      int bad;
      provisional_seen = 1;
      bad = 0;
      for (int a = 0; a < 256; a++) begin
        if (sram_word(a) !== expect_provisional[a]) begin
          if (bad < 4) begin
            $display("  provisional word %0d: got %h expected %h", a, sram_word(a), expect_provisional[a]);
          end
          bad++;
        end
      end
      check(bad == 0, "provisional labels");
    end
  end

  task automatic run_case(input string name);
    string folder;
    string lanes;
    int cycles;
    int bad;

    folder = {DIR, name, "/"};
    lanes = (P == 8) ? folder : $sformatf("%sp%0d/", folder, P);
    $readmemh({folder, "filt.hex"}, filtered);
    $readmemh({folder, "cfg.hex"}, thresholds);
    $readmemh({lanes, "prov.hex"}, expect_provisional);
    $readmemh({lanes, "final.hex"}, expect_final);
    $readmemh({lanes, "peaks.hex"}, expect_peaks);
    for (int i = 0; i < 40; i++) begin
      expect_updates[i] = 'x;
    end
    $readmemh({lanes, "pk.hex"}, expect_updates);
    $readmemh({lanes, "code_free.hex"}, expect_free);
    $readmemh({lanes, "flags.hex"}, expect_flags);
    cfg = '0;
    cfg.fg_threshold = thresholds[0][14:0];
    cfg.peak_threshold = thresholds[1][14:0];
    updates.delete();
    provisional_seen = 0;
    running = 1;

    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        check(0, {name, ": no done"});
        return;
      end
    end
    running = 0;
    $display("%s: done after %0d cycles, %0d peaks, flags %b%b unlabeled %0d", name, cycles,
             $countones(peak_valid), exhausted, peak_overflow, unlabeled);
    check(provisional_seen, {name, ": label pass seen"});

    // peak list
    bad = 0;
    for (int i = 0; i < 32; i++) begin
      logic [23:0] entry;
      entry = peak_valid[i] ? {4'b0001, peak_row[i], peak_col[i], peak_label[i]} : 24'd0;
      if (entry !== expect_peaks[i]) begin
        if (bad < 4) begin
          $display("  peak %0d: got %h expected %h", i, entry, expect_peaks[i]);
        end
        bad++;
      end
    end
    check(bad == 0, {name, ": peak list"});

    // peak updates
    bad = (updates.size() != int'(expect_updates[0])) ? 1 : 0;
    for (int i = 0; i < updates.size() && i < 39; i++) begin
      if (updates[i] !== expect_updates[i+1]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      $display("  %0d peak updates, expected %0d", updates.size(), expect_updates[0]);
    end
    check(bad == 0, {name, ": peak count updates"});

    // free codes and flags
    check(code_free === expect_free[0], {name, ": code_free"});
    if (code_free !== expect_free[0]) begin
      $display("  got %h\n  expected %h", code_free, expect_free[0]);
    end
    check({exhausted, peak_overflow} === expect_flags[0][1:0] && unlabeled === expect_flags[1],
          {name, ": flags"});

    // flat table
    bad = 0;
    for (int i = 1; i <= dut.TOP_CODE; i++) begin
      if (dut.eq_q[i] > i || dut.eq_q[dut.eq_q[i]] != dut.eq_q[i]) begin
        bad++;
      end
    end
    check(bad == 0, {name, ": flat table"});

    // final labels through the label port
    bad = 0;
    for (int a = 0; a < 256 + 1; a++) begin
      lr_en <= (a < 256);
      lr_addr <= 8'(a);
      @(posedge clk);
      #0.1;
      if (a >= 1 && lr_data !== expect_final[a-1]) begin
        if (bad < 4) begin
          $display("  final word %0d: got %h expected %h", a - 1, lr_data, expect_final[a-1]);
        end
        bad++;
      end
    end
    lr_en <= 1'b0;
    check(bad == 0, {name, ": final labels"});
  endtask

  // masked write through the label port while idle
  task automatic port_write_check();
    logic [63:0] mask;
    logic [63:0] expected;

    mask = 64'hFF00FF00_00FF00FF;
    expected = (expect_final[77] & ~mask) | (64'h1122334455667788 & mask);
    @(negedge clk);
    lr_en = 1'b1;
    lr_we = 1'b1;
    lr_addr = 8'd77;
    lr_wdata = 64'h1122334455667788;
    lr_wmask = mask;
    @(negedge clk);
    lr_we = 1'b0;
    @(negedge clk);
    lr_en = 1'b0;
    @(negedge clk);
    check(lr_data === expected, "label port masked write");
    if (lr_data !== expected) begin
      $display("  got %h expected %h", lr_data, expected);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < CASES; c++) begin
      run_case(cases[c]);
    end
    port_write_check();
    check(idle_cycles > 256 * CASES && idle_requests == 0, "requests idle");

    $display("west roots taken without lookup: %0d, %0d wrong", west_taken, west_wrong);
    check(west_taken > 0 && west_wrong == 0, "west roots");

    $display("label pass: %0d N roots taken through the bypass, %0d merges without the next N",
             north_bypass, north_missing);
    check(north_bypass > 0, "label bypass coverage");
    check(north_missing == 0, "no merge before a node without N");

    // With one seam a row's three pairs hold at most one real merge, because labeled nodes of
    // rows r-1 and r in one column are neighbors and already share a root. Only the S2 bypass
    // can be reached there.
    $display("seam merge: %0d back-to-back merges, %0d S1 bypasses, %0d S2 bypasses",
             back_to_back, bypass_lookup, bypass_compare);
    if (P > 2) begin
      check(back_to_back > 0 && bypass_lookup > 0 && bypass_compare > 0, "seam bypass coverage");
    end else begin
      check(bypass_compare > 0, "seam bypass coverage");
    end

    $display("ttp_labeler_tb P=%0d: %0d passed, %0d failed", P, checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "ttp_labeler_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
