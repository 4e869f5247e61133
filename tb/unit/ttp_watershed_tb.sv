`timescale 1ns/1ps

module ttp_watershed_tb;
  import ttp_pkg::*;

  localparam string DIR = "tests/cases/unit_labeler/";
  localparam int CASES = 14;

  string cases [CASES] = '{
    "triple", "pairs", "ridge", "spiral", "random0", "random1", "random2", "plateau", "seam",
    "seam_chain", "merge_next", "exhaust", "overflow", "flat_top"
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
  logic             fw_en;
  logic [7:0]       fw_addr;
  logic [7:0]       fw_mask;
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
  int           flag_writes;
  int           rewrites;
  int           collisions;

  // A flag write sets bit 15 of the nodes in fw_mask, as the filter's masked write does. Every node
  // is resolved once, so a write to a node already resolved is counted as a fault.
  always @(posedge clk) begin
    if (lr_en && lr_we) begin
      labels[lr_addr] <= (labels[lr_addr] & ~lr_wmask) | (lr_wdata & lr_wmask);
      writes++;
    end
    if (fw_en) begin
      for (int m = 0; m < 8; m++) begin
        if (fw_mask[m]) begin
          if (filtered[fw_addr][16*m+15]) begin
            rewrites++;
          end
          filtered[fw_addr][16*m+15] <= 1'b1;
          flag_writes++;
        end
      end
      if (fr_en) begin
        collisions++;
      end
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
  logic [15:0]  expect_resolved [256];
  logic [127:0] values [256];

  int errors = 0;
  int checks = 0;

  // +cases=DIR takes the cases from another folder, for a run on altered expectations
  string case_dir = DIR;

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
  end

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
    int nodes;
    int limit;

    folder = {case_dir, name, "/"};
    suffix = one_code ? " (one code)" : "";
    $readmemh({folder, "final.hex"}, labels);
    $readmemh({folder, "filt.hex"}, filtered);
    $readmemh({folder, "filt.hex"}, values);
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "peaks.hex"}, peaks);
    $readmemh({folder, one_code ? "code_free1.hex" : "code_free.hex"}, free);
    $readmemh({folder, one_code ? "ws1.hex" : "ws.hex"}, expect_labels);
    $readmemh({folder, one_code ? "ws1_flags.hex" : "ws_flags.hex"}, expect_flags);
    $readmemh({folder, one_code ? "ws1_resolved.hex" : "ws_resolved.hex"}, expect_resolved);
    for (int i = 0; i < 32; i++) begin
      peak_valid[i] = peaks[i][19];
      peak_row[i] = peaks[i][18:14];
      peak_col[i] = peaks[i][13:8];
      peak_label[i] = peaks[i][7:0];
    end
    code_free = free[0];
    writes = 0;
    flag_writes = 0;
    rewrites = 0;
    collisions = 0;

    // cycle limit of the specification's watershed budget, N the nodes of split labels
    nodes = 0;
    for (int a = 0; a < 256; a++) begin
      nodes += $countones(expect_resolved[a][7:0]);
    end
    limit = 254 + 32 * 4 + 16 * 33 + 256 * 12 + nodes * (15 + 16 + 4);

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
    $display("%s%s: done after %0d cycles (limit %0d), %0d label writes, %0d flag writes, split %b exhausted %b",
             name, suffix, cycles, limit, writes, flag_writes, split, exhausted);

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
    check(split === expect_flags[0][0] && exhausted === expect_flags[1][0], {name, ": split and exhausted"});

    // resolved flags, and the values beside them untouched
    bad = 0;
    for (int a = 0; a < 256; a++) begin
      for (int m = 0; m < 8; m++) begin
        logic flag;
        flag = filtered[a][16*m+15];
        if (flag !== expect_resolved[a][m] && !(flag === 1'b1 && expect_resolved[a][8+m])) begin
          if (bad < 4) begin
            $display("  node (%0d, %0d): resolved %b, required %b allowed %b", a / 8, 8 * m + a % 8, flag,
                     expect_resolved[a][m], expect_resolved[a][8+m]);
          end
          bad++;
        end
        if (filtered[a][16*m +: 15] !== values[a][16*m +: 15]) begin
          if (bad < 4) begin
            $display("  node (%0d, %0d): value changed", a / 8, 8 * m + a % 8);
          end
          bad++;
        end
      end
    end
    check(bad == 0, {name, ": resolved flags"});
    check(rewrites == 0, $sformatf("%s: %0d flag writes to resolved nodes", name, rewrites));
    check(collisions == 0, $sformatf("%s: %0d flag writes beside a filtered read", name, collisions));
    check(cycles <= limit, {name, ": cycle limit"});
  endtask

  // The ports are shared by OR, so every request signal is 0 while idle.
  int idle_cycles = 0;
  int idle_requests = 0;

  always @(posedge clk) begin
    if (rst_n && int'(dut.state) == 0) begin
      idle_cycles++;
      if (rec_en || rec_addr != 0 || lr_en || lr_we || lr_addr != 0 || lr_wdata != 0 || lr_wmask != 0 || fr_en || fr_addr != 0 ||
          fw_en || fw_addr != 0 || fw_mask != 0) begin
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
      $display("BENCH FAIL");
      $fatal(1, "ttp_watershed_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
