`timescale 1ns/1ps

module ttp_filter_tb #(
  parameter int LANES = ttp_pkg::LANES
);

  localparam int CASES = 5;
  localparam int CASE_WORDS = 513;
  localparam string DIR = "tests/cases/unit_filter/";

  logic              clk;
  logic              rst_n;
  logic              start;
  logic              done;
  ttp_pkg::trk_cfg_t cfg;
  logic              dr_en;
  logic [7:0]        dr_addr;
  logic [127:0]      dr_data;
  logic              fr_en;
  logic [7:0]        fr_addr;
  logic [127:0]      fr_data;
  logic              fw_en;
  logic [7:0]        fw_addr;
  logic [7:0]        fw_mask;

  logic [127:0] cases [CASES*CASE_WORDS];
  logic [127:0] delta [256];
  logic [127:0] read_stage;
  logic [127:0] expected [256];

  int errors;
  int cycles;

  ttp_filter #(.LANES(LANES)) dut (.*);

  initial clk = 1'b0;
  always #3.225 clk = ~clk;

  // delta read port of the frame writer: data two cycles after the request
  always @(posedge clk) begin
    if (dr_en) begin
      read_stage <= delta[dr_addr];
    end else begin
      read_stage <= 'x;
    end
    dr_data <= read_stage;
  end

  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1.5;
  endtask

  // read every word back on the filtered port and compare, two cycles behind the requests
  task automatic read_back(string what);
    int bad;
    bad = 0;
    fork
      begin
        for (int a = 0; a < 256; a++) begin
          fr_en = 1'b1;
          fr_addr = 8'(a);
          step();
        end
        fr_en = 1'b0;
      end
      begin
        step(2);
        for (int a = 0; a < 256; a++) begin
          if (fr_data !== expected[a]) begin
            if (bad < 4) begin
              $display("FAIL %s: word %0d read %h expected %h", what, a, fr_data, expected[a]);
            end
            bad++;
          end
          step();
        end
      end
    join
    if (bad != 0) begin
      errors++;
    end
  endtask

  // Two rounds of masked flag writes, the second over the first, so that a write must leave the
  // flags outside its mask and every value bit alone.
  task automatic set_flags(int c);
    logic [7:0] mask;
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 256; a++) begin
        mask = round == 0 ? 8'(a * 37 + c * 11) : 8'(8'h5A >> (a % 4));
        fw_en = 1'b1;
        fw_addr = 8'(a);
        fw_mask = mask;
        for (int m = 0; m < 8; m++) begin
          expected[a][16*m+15] = expected[a][16*m+15] | mask[m];
        end
        step();
      end
    end
    fw_en = 1'b0;
    fw_addr = '0;
    fw_mask = '0;
    step();
    read_back($sformatf("case %0d flags", c));
  endtask

  task automatic run_case(int c);
    logic [15:0] setting;
    int base;
    base = c * CASE_WORDS;
    setting = cases[base][15:0];
    cfg = '0;
    cfg.filter_center = setting[3:0];
    cfg.filter_edge = setting[7:4];
    cfg.filter_corner = setting[11:8];
    cfg.filter_shift = setting[15:12];
    for (int a = 0; a < 256; a++) begin
      delta[a] = cases[base + 1 + a];
    end
    start = 1'b1;
    step();
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 3000) begin
      step();
      cycles++;
    end
    if (!done) begin
      $display("FAIL case %0d: no done", c);
      errors++;
    end
    $display("case %0d: done after %0d cycles", c, cycles);
    step();
    if (dr_en) begin
      $display("FAIL case %0d: delta port still requested after done", c);
      errors++;
    end
    for (int a = 0; a < 256; a++) begin
      expected[a] = cases[base + 257 + a];
    end
    read_back($sformatf("case %0d", c));
  endtask

  initial begin
    $readmemh({DIR, "cases.hex"}, cases);
    errors = 0;
    rst_n = 1'b0;
    start = 1'b0;
    fr_en = 1'b0;
    fr_addr = '0;
    fw_en = 1'b0;
    fw_addr = '0;
    fw_mask = '0;
    cfg = '0;
    step(3);
    rst_n = 1'b1;
    step(2);

    // Each pass after the first runs over flags set on the frame before, and its read-back expects
    // every flag clear. Case 0 runs again at the end for the flags of the last case.
    for (int c = 0; c <= CASES; c++) begin
      run_case(c % CASES);
      step(3);
      if (c < CASES) begin
        set_flags(c);
        step(3);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
