`timescale 1ns/1ps

module ttp_stats_tb #(
  parameter int LANES = ttp_pkg::LANES
);

  localparam int CASES = 6;
  localparam int CASE_WORDS = 1 + 256 + 256 + 64 + 256;
  localparam string DIR = "tests/cases/unit_stats/";

  logic                   clk;
  logic                   rst_n;
  logic                   clear_start;
  logic                   clear_done;
  logic                   pass_start;
  logic                   pass_done;
  logic                   pk_valid;
  logic [7:0]             pk_label;
  logic                   pk_ready;
  logic                   rec_en;
  logic [7:0]             rec_addr;
  ttp_pkg::stats_record_t rec_data;
  logic                   lr_en;
  logic [7:0]             lr_addr;
  logic [63:0]            lr_data;
  logic                   fr_en;
  logic [7:0]             fr_addr;
  logic [127:0]           fr_data;
  logic [11:0]            pass_cycles;
  logic [11:0]            stall_cycles;

  logic [127:0] cases [CASES*CASE_WORDS];
  logic [63:0]  labels [256];
  logic [127:0] values [256];
  logic [63:0]  label_stage;
  logic [127:0] value_stage;

  int errors;

  ttp_stats #(.LANES(LANES)) dut (.*);

  initial clk = 1'b0;
  always #3.225 clk = ~clk;

  // label and filtered ports: data two cycles after the request, held until
  // the next read as the owners' registers hold it
  always @(posedge clk) begin
    if (lr_en) begin
      label_stage <= labels[lr_addr];
    end
    if (fr_en) begin
      value_stage <= values[fr_addr];
    end
    lr_data <= label_stage;
    fr_data <= value_stage;
  end

  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1.5;
  endtask

  // wait for clear_done (pass 0) or pass_done (pass 1)
  task automatic wait_done(bit pass, string what, int limit);
    int count;
    count = 0;
    while (!(pass ? pass_done : clear_done) && count < limit) begin
      step();
      count++;
    end
    if (!(pass ? pass_done : clear_done)) begin
      $display("FAIL %s: no done after %0d cycles", what, limit);
      errors++;
    end
  endtask

  task automatic run_case(int c);
    int base;
    int updates;
    int bad;
    int sent;
    base = c * CASE_WORDS;
    updates = int'(cases[base][15:8]);
    for (int a = 0; a < 256; a++) begin
      labels[a] = cases[base + 1 + a][63:0];
      values[a] = cases[base + 257 + a];
    end

    clear_start = 1'b1;
    step();
    clear_start = 1'b0;
    if (pk_ready) begin
      $display("FAIL case %0d: peak updates accepted during the clear", c);
      errors++;
    end
    wait_done(1'b0, "clear", 300);
    step();

    // peak updates, back to back and with gaps
    sent = 0;
    while (sent < updates) begin
      pk_valid = cases[base][0] || ($urandom_range(3) != 0);
      pk_label = cases[base + 513 + sent][7:0];
      step();
      if (pk_valid && pk_ready) begin
        sent++;
      end
    end
    pk_valid = 1'b0;
    step(6);

    pass_start = 1'b1;
    step();
    pass_start = 1'b0;
    if (pk_ready) begin
      $display("FAIL case %0d: peak updates accepted during the pass", c);
      errors++;
    end
    wait_done(1'b1, "pass", 5000);
    $display("case %0d: pass %0d cycles, %0d stall cycles", c, pass_cycles, stall_cycles);
    step();

    bad = 0;
    fork
      begin
        for (int a = 0; a < 256; a++) begin
          rec_en = 1'b1;
          rec_addr = 8'(a);
          step();
        end
        rec_en = 1'b0;
      end
      begin
        step(2);
        for (int a = 0; a < 256; a++) begin
          if (rec_data !== cases[base + 577 + a][125:0]) begin
            if (bad < 4) begin
              $display("FAIL case %0d: record %0d read %h expected %h", c, a, rec_data, cases[base + 577 + a][125:0]);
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

  initial begin
    $readmemh({DIR, "cases.hex"}, cases);
    errors = 0;
    rst_n = 1'b0;
    clear_start = 1'b0;
    pass_start = 1'b0;
    pk_valid = 1'b0;
    pk_label = '0;
    rec_en = 1'b0;
    rec_addr = '0;
    step(3);
    rst_n = 1'b1;
    step(2);
    for (int c = 0; c < CASES; c++) begin
      run_case(c);
      step(3);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
