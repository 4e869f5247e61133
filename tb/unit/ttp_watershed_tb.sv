`timescale 1ns/1ps

// Unit bench of ttp_watershed. Behavioural memories stand in for the label
// port (read and byte-masked write), the filtered port and the record port,
// all with data two cycles after the request. For every case of
// tests/cases/unit_labeler (made by gen.py) it loads the final labels, the
// records, the peak list and code_free, runs the watershed and compares the
// label frame and the split and exhausted flags; then again with a single
// free code, so that later peaks find none.
module ttp_watershed_tb;
  import ttp_pkg::*;

  localparam string DIR = "tests/cases/unit_labeler/";
  localparam int NCASE = 13;
  string cases [NCASE] = '{"triple", "pairs", "ridge", "spiral", "random0", "random1", "random2",
                           "plateau", "seam", "seam_chain", "merge_next", "exhaust", "overflow"};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         done, split, exhausted;
  logic         rec_en;
  logic [7:0]   rec_addr;
  stats_record_t rec_data;
  logic         lr_en, lr_we;
  logic [7:0]   lr_addr;
  logic [63:0]  lr_wdata, lr_wmask, lr_data;
  logic         fr_en;
  logic [7:0]   fr_addr;
  logic [127:0] fr_data;
  logic [31:0]      peak_valid;
  logic [31:0][4:0] peak_row;
  logic [31:0][5:0] peak_col;
  logic [31:0][7:0] peak_label;
  logic [255:0] code_free;

  always #3.225 clk = ~clk;

  ttp_watershed dut (.*);

  logic [63:0]  lmem [256];
  logic [127:0] fmem [256];
  logic [125:0] rmem [256];
  logic [63:0]  l1, f1_l;
  logic [127:0] f1;
  logic [125:0] r1;
  int           writes;

  always_ff @(posedge clk) begin
    if (lr_en && lr_we) begin
      lmem[lr_addr] <= (lmem[lr_addr] & ~lr_wmask) | (lr_wdata & lr_wmask);
      writes++;
    end
    if (lr_en && !lr_we) l1 <= lmem[lr_addr];
    lr_data <= l1;
    if (fr_en) f1 <= fmem[fr_addr];
    fr_data <= f1;
    if (rec_en) r1 <= rmem[rec_addr];
    rec_data <= r1;
  end

  logic [63:0]  exp_ws [256];
  logic [23:0]  pl [32];
  logic [255:0] cf [1];
  logic [3:0]   exp_flags [2];

  int errors = 0, checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic run_case(input string name, input bit one_code);
    string d;
    int cycles, bad;
    d = {DIR, name, "/"};
    $readmemh({d, "final.hex"}, lmem);
    $readmemh({d, "filt.hex"}, fmem);
    $readmemh({d, "records.hex"}, rmem);
    $readmemh({d, "peaks.hex"}, pl);
    $readmemh({d, one_code ? "code_free1.hex" : "code_free.hex"}, cf);
    $readmemh({d, one_code ? "ws1.hex" : "ws.hex"}, exp_ws);
    $readmemh({d, one_code ? "ws1_flags.hex" : "ws_flags.hex"}, exp_flags);
    for (int i = 0; i < 32; i++) begin
      peak_valid[i] = pl[i][19];
      peak_row[i]   = pl[i][18:14];
      peak_col[i]   = pl[i][13:8];
      peak_label[i] = pl[i][7:0];
    end
    code_free = cf[0];
    writes = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 400000) begin
        check(0, {name, ": no done"});
        return;
      end
    end
    $display("%s%s: done after %0d cycles, %0d writes, split %b exhausted %b", name,
             one_code ? " (one code)" : "", cycles, writes, split, exhausted);
    bad = 0;
    for (int a = 0; a < 256; a++)
      if (lmem[a] !== exp_ws[a]) begin
        if (bad < 4) $display("  word %0d: got %h exp %h", a, lmem[a], exp_ws[a]);
        bad++;
      end
    check(bad == 0, {name, ": labels"});
    check(split === exp_flags[0][0] && exhausted === exp_flags[1][0], {name, ": flags"});
  endtask

  // ports idle while not running
  always @(posedge clk)
    if (rst_n && !dut.state) begin
      if (lr_en || fr_en || rec_en) begin
        errors++;
        $display("FAIL port request while idle");
      end
    end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < NCASE; c++) run_case(cases[c], 1'b0);
    for (int c = 0; c < NCASE; c++) run_case(cases[c], 1'b1);
    $display("ttp_watershed_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "ttp_watershed_tb failed");
    $finish;
  end

endmodule
