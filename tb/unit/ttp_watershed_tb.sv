`timescale 1ns/1ps

module ttp_watershed_tb;
  import ttp_pkg::*;

  localparam string DIR = "tests/cases/unit_labeler/";
  localparam int CASES = 13;

  string cases [CASES] = '{
    "triple", "pairs", "ridge", "spiral", "random0", "random1", "random2", "plateau", "seam",
    "seam_chain", "merge_next", "exhaust", "overflow"
  };

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             done;
  logic             split;
  logic             exhausted;
  logic             rec_en;
  logic [7:0]       rec_addr;
  stats_record_t    rec_data;
  logic             lr_en;
  logic             lr_we;
  logic [7:0]       lr_addr;
  logic [63:0]      lr_wdata;
  logic [63:0]      lr_wmask;
  logic [63:0]      lr_data;
  logic             fr_en;
  logic [7:0]       fr_addr;
  logic [127:0]     fr_data;
  logic [31:0]      peak_valid;
  logic [31:0][4:0] peak_row;
  logic [31:0][5:0] peak_col;
  logic [31:0][7:0] peak_label;
  logic [255:0]     code_free;

  always #3.225 clk = ~clk;

  ttp_watershed dut (.*);

  // label, filtered and record memories, data two cycles after the request
  logic [63:0]  labels [256];
  logic [127:0] filtered [256];
  logic [125:0] records [256];
  logic [63:0]  label_read;
  logic [127:0] filtered_read;
  logic [125:0] record_read;
  int           writes;

  always @(posedge clk) begin
    if (lr_en && lr_we) begin
      labels[lr_addr] <= (labels[lr_addr] & ~lr_wmask) | (lr_wdata & lr_wmask);
      writes++;
    end
    if (lr_en && !lr_we) begin
      label_read <= labels[lr_addr];
    end
    lr_data <= label_read;
    if (fr_en) begin
      filtered_read <= filtered[fr_addr];
    end
    fr_data <= filtered_read;
    if (rec_en) begin
      record_read <= records[rec_addr];
    end
    rec_data <= record_read;
  end

  logic [63:0]  expect_labels [256];
  logic [23:0]  peaks [32];
  logic [255:0] free [1];
  logic [3:0]   expect_flags [2];

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic run_case(input string name, input bit one_code);
    string folder;
    string suffix;
    int cycles;
    int bad;

    folder = {DIR, name, "/"};
    suffix = one_code ? " (one code)" : "";
    $readmemh({folder, "final.hex"}, labels);
    $readmemh({folder, "filt.hex"}, filtered);
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "peaks.hex"}, peaks);
    $readmemh({folder, one_code ? "code_free1.hex" : "code_free.hex"}, free);
    $readmemh({folder, one_code ? "ws1.hex" : "ws.hex"}, expect_labels);
    $readmemh({folder, one_code ? "ws1_flags.hex" : "ws_flags.hex"}, expect_flags);
    for (int i = 0; i < 32; i++) begin
      peak_valid[i] = peaks[i][19];
      peak_row[i] = peaks[i][18:14];
      peak_col[i] = peaks[i][13:8];
      peak_label[i] = peaks[i][7:0];
    end
    code_free = free[0];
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
             suffix, cycles, writes, split, exhausted);

    bad = 0;
    for (int a = 0; a < 256; a++) begin
      if (labels[a] !== expect_labels[a]) begin
        if (bad < 4) begin
          $display("  word %0d: got %h expected %h", a, labels[a], expect_labels[a]);
        end
        bad++;
      end
    end
    check(bad == 0, {name, ": labels"});
    check(split === expect_flags[0][0] && exhausted === expect_flags[1][0], {name, ": flags"});
  endtask

  // The ports are shared by OR, so every request signal is 0 while idle.
  int idle_cycles = 0;
  int idle_requests = 0;

  always @(posedge clk) begin
    if (rst_n && int'(dut.state) == 0) begin
      idle_cycles++;
      if (rec_en || rec_addr != 0 || lr_en || lr_we || lr_addr != 0 || lr_wdata != 0 || lr_wmask != 0 || fr_en || fr_addr != 0) begin
        idle_requests++;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < CASES; c++) begin
      run_case(cases[c], 1'b0);
    end
    for (int c = 0; c < CASES; c++) begin
      run_case(cases[c], 1'b1);
    end
    repeat (4) @(posedge clk);
    check(idle_cycles > 2 * CASES && idle_requests == 0, "ports idle");

    $display("ttp_watershed_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "ttp_watershed_tb failed");
    end
    $finish;
  end

endmodule
