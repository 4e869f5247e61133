`timescale 1ns/1ps

// Unit bench of ttp_labeler. A behavioural filtered memory stands in for the
// filter's read port (data two cycles after the request); the label SRAMs are
// the labeler's own (kit model, FUNCTIONAL). For every case of
// tests/cases/unit_labeler (made by gen.py) it checks the provisional labels
// at the end of the label pass, the final labels read back through the label
// port, the peak list, the peak count updates (with random pk_ready), code_free,
// the flags, and that the equivalence table is flat after the seam merge.
// +lanes is not a plusarg: build with -GP=4 or -GP=2 for the other lane counts.
module ttp_labeler_tb;
  import ttp_pkg::*;

  parameter int P = 8;
  localparam string DIR = "tests/cases/unit_labeler/";
  localparam int NCASE = 13;
  string cases [NCASE] = '{"merge_next", "seam", "seam_chain", "random0", "random1", "random2",
                           "exhaust", "plateau", "pairs", "triple", "ridge", "spiral", "overflow"};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         done;
  trk_cfg_t     cfg;
  logic         fr_en;
  logic [7:0]   fr_addr;
  logic [127:0] fr_data;
  logic         lr_en = 1'b0, lr_we = 1'b0;
  logic [7:0]   lr_addr = '0;
  logic [63:0]  lr_wdata = '0, lr_wmask = '0;
  logic [63:0]  lr_data;
  logic         pk_valid, pk_ready;
  logic [7:0]   pk_label;
  logic [31:0]      peak_valid;
  logic [31:0][4:0] peak_row;
  logic [31:0][5:0] peak_col;
  logic [31:0][7:0] peak_label;
  logic [255:0] code_free;
  logic         exhausted, peak_overflow;
  logic [7:0]   unlabeled;

  always #3.225 clk = ~clk;

  ttp_labeler #(.P(P)) dut (.*);

  // filtered memory: request in t, registered data in t+2
  logic [127:0] fmem [256];
  logic [127:0] f1;
  always_ff @(posedge clk) begin
    if (fr_en) f1 <= fmem[fr_addr];
    fr_data <= f1;
  end

  // random backpressure on peak updates

  always_ff @(posedge clk) pk_ready <= ($urandom % 3) != 0;


  logic [63:0] exp_prov [256], exp_final [256];
  logic [23:0] exp_peaks [32];
  logic [7:0]  exp_pk [40];
  logic [255:0] exp_cf [1];
  logic [7:0]  exp_flags [2];
  logic [15:0] cfgv [2];
  logic [7:0]  got_pk [$];

  int errors = 0, checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [63:0] sram_word(input int a);
    logic [63:0] v;
    v[31:0]  = dut.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    v[63:32] = dut.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    return v;
  endfunction

  // coverage of the seam merge bypass: merges in consecutive cycles, and a
  // lookup that needed the merge still in flight
  int b2b = 0, byp1 = 0, byp2 = 0;
  logic m3_d;
  always @(posedge clk) begin
    m3_d <= dut.m3_v;
    if (dut.m3_v && m3_d) b2b++;
    if (dut.m3_v && dut.s0_v && (dut.s1_ra_n != dut.ra0_dbg || dut.s1_rb_n != dut.rb0_dbg)) byp1++;
    if (dut.m3_v && dut.s1_v && (dut.s2_ra != dut.s1_ra || dut.s2_rb != dut.s1_rb)) byp2++;
  end

  // peak count updates as the stats unit takes them
  always @(posedge clk) if (pk_valid && pk_ready) got_pk.push_back(pk_label);

  // provisional labels when the label pass ends
  bit prov_checked, running;
  always @(posedge clk) begin
    if (running && int'(dut.state) == 2 && !prov_checked) begin
      int bad;
      prov_checked = 1;
      bad = 0;
      for (int a = 0; a < 256; a++)
        if (sram_word(a) !== exp_prov[a]) begin
          if (bad < 4) $display("  prov word %0d: got %h exp %h", a, sram_word(a), exp_prov[a]);
          bad++;
        end
      check(bad == 0, "provisional labels");
    end
  end

  task automatic run_case(input string name);
    string d, e;
    int cycles, bad;
    d = {DIR, name, "/"};
    e = (P == 8) ? d : $sformatf("%sp%0d/", d, P);
    $readmemh({d, "filt.hex"}, fmem);
    $readmemh({d, "cfg.hex"}, cfgv);
    $readmemh({e, "prov.hex"}, exp_prov);
    $readmemh({e, "final.hex"}, exp_final);
    $readmemh({e, "peaks.hex"}, exp_peaks);
    for (int i = 0; i < 40; i++) exp_pk[i] = 'x;
    $readmemh({e, "pk.hex"}, exp_pk);
    $readmemh({e, "code_free.hex"}, exp_cf);
    $readmemh({e, "flags.hex"}, exp_flags);
    cfg = '0;
    cfg.fg_threshold = cfgv[0][14:0];
    cfg.peak_threshold = cfgv[1][14:0];
    got_pk.delete();
    prov_checked = 0;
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
    check(prov_checked, {name, ": label pass seen"});
    // peak list
    bad = 0;
    for (int i = 0; i < 32; i++) begin
      logic [23:0] g;
      g = peak_valid[i] ? {4'b0001, peak_row[i], peak_col[i], peak_label[i]} : 24'd0;
      if (g !== exp_peaks[i]) begin
        if (bad < 4) $display("  peak %0d: got %h exp %h", i, g, exp_peaks[i]);
        bad++;
      end
    end
    check(bad == 0, {name, ": peak list"});
    // peak updates
    bad = (got_pk.size() != int'(exp_pk[0])) ? 1 : 0;
    for (int i = 0; i < got_pk.size() && i < 39; i++)
      if (got_pk[i] !== exp_pk[i+1]) bad++;
    if (bad) $display("  %0d peak updates, expected %0d", got_pk.size(), exp_pk[0]);
    check(bad == 0, {name, ": peak count updates"});
    check(code_free === exp_cf[0], {name, ": code_free"});
    if (code_free !== exp_cf[0]) $display("  got %h\n  exp %h", code_free, exp_cf[0]);
    check({exhausted, peak_overflow} === exp_flags[0][1:0] && unlabeled === exp_flags[1],
          {name, ": flags"});
    // flat table
    bad = 0;
    for (int i = 1; i <= dut.NCODE; i++)
      if (dut.eq_q[i] > i || dut.eq_q[dut.eq_q[i]] != dut.eq_q[i]) bad++;
    check(bad == 0, {name, ": flat table"});
    // final labels through the label port
    bad = 0;
    // request in cycle t, registered data usable in cycle t + 2
    for (int a = 0; a < 256 + 1; a++) begin
      lr_en <= (a < 256);
      lr_addr <= 8'(a);
      @(posedge clk);
      #0.1;
      if (a >= 1 && lr_data !== exp_final[a-1]) begin
        if (bad < 4) $display("  final word %0d: got %h exp %h", a - 1, lr_data, exp_final[a-1]);
        bad++;
      end
    end
    lr_en <= 1'b0;
    check(bad == 0, {name, ": final labels"});
  endtask

  // the label port writes with byte masks while the labeler is idle
  task automatic port_write_check();
    logic [63:0] expv;
    expv = (exp_final[77] & ~64'hFF00FF00_00FF00FF) | (64'h1122334455667788 & 64'hFF00FF00_00FF00FF);
    @(negedge clk);
    lr_en = 1'b1; lr_we = 1'b1; lr_addr = 8'd77;
    lr_wdata = 64'h1122334455667788; lr_wmask = 64'hFF00FF00_00FF00FF;
    @(negedge clk);
    lr_we = 1'b0;
    @(negedge clk);
    lr_en = 1'b0;
    @(negedge clk);
    check(lr_data === expv, "label port masked write");
    if (lr_data !== expv) $display("  got %h exp %h", lr_data, expv);
  endtask


`ifdef LABELER_DBG
  always @(posedge clk) begin
    if (dut.state == 1 && dut.sb < 12 && dut.b_run)
      $display("%t sb=%0d sa=%0d rs=%0d fa0=%0d fg0=%b lab0=%0d wr_v=%b wr_addr=%0d frdata=%h", $time, dut.sb, dut.sa, dut.rs, dut.fa_q[0], dut.fga_q[0], dut.lab_b[0], dut.wr_v, dut.wr_addr, fr_data[15:0]);
  end
  logic [2:0] st;
  always @(posedge clk) begin st <= dut.state; if (st != dut.state) $display("%t state %0d", $time, dut.state); end
`endif

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < NCASE; c++) run_case(cases[c]);
    port_write_check();
    $display("seam merge: %0d back-to-back merges, %0d S1 bypasses, %0d S2 bypasses", b2b, byp1, byp2);
    check(b2b > 0 && byp1 > 0 && byp2 > 0, "seam bypass coverage");
    $display("ttp_labeler_tb P=%0d: %0d passed, %0d failed", P, checks - errors, errors);
    if (errors != 0) $fatal(1, "ttp_labeler_tb failed");
    $finish;
  end

endmodule
