`timescale 1ns/1ps

module ttp_tracking_tb;

  localparam string DIR = "tests/cases/domain_tracking/";
  localparam int BEATS = 8;

  logic              clk;
  logic              rst_n;
  logic              scan_mode;
  ttp_pkg::trk_cfg_t cfg_live;
  logic              dlt_valid;
  logic [63:0]       dlt_data;
  logic              dlt_sof;
  logic              dlt_eof;
  logic [11:0]       dlt_frame;
  logic              dlt_abort;
  logic              rpt_valid;
  logic [63:0]       rpt_data;
  logic              rpt_last;
  logic              rpt_ready;
  logic              drop_event;
  logic              busy;

  logic [63:0] frames [1024];
  logic [63:0] expected [BEATS];

  int errors;
  int received;
  int drops;
  int cycles;

  ttp_tracking dut (.*);

  initial clk = 1'b0;
  always #3.225 clk = ~clk;

  // report beats, with backpressure; header bits 31:8 are figures
  always @(posedge clk) begin
    if (rst_n && rpt_valid && rpt_ready) begin
      if (received >= BEATS) begin
        $display("FAIL extra report beat %h", rpt_data);
        errors++;
      end else begin
        if ((rpt_data & 64'hffff_ffff_0000_00ff) !== (expected[received] & 64'hffff_ffff_0000_00ff)) begin
          $display("FAIL beat %0d: %h expected %h", received, rpt_data, expected[received]);
          errors++;
        end
        if (rpt_data[63:60] == 4'h1) begin
          $display("header %h: statistics pass %0d cycles, %0d stalls", rpt_data, rpt_data[19:8], rpt_data[31:20]);
        end
        if (rpt_last !== (received == 3 || received == 7)) begin
          $display("FAIL beat %0d: last %b", received, rpt_last);
          errors++;
        end
      end
      received++;
    end
    if (rst_n && drop_event) begin
      drops++;
    end
    rpt_ready <= ($urandom_range(3) != 0);
  end

  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1.5;
  endtask

  task automatic send(int f);
    for (int j = 0; j < 512; j++) begin
      dlt_valid = 1'b1;
      dlt_data = frames[f*512 + j];
      dlt_sof = (j == 0);
      dlt_eof = (j == 511);
      dlt_frame = 12'(12'h101 + f);
      step();
      dlt_valid = 1'b0;
      dlt_sof = 1'b0;
      dlt_eof = 1'b0;
      step(1 + (j % 3));
    end
  endtask

  initial begin
    $readmemh({DIR, "frames.hex"}, frames);
    $readmemh({DIR, "reports.hex"}, expected);
    errors = 0;
    received = 0;
    drops = 0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    cfg_live = '0;
    cfg_live.filter_center = 4'd4;
    cfg_live.filter_edge = 4'd2;
    cfg_live.filter_corner = 4'd1;
    cfg_live.filter_shift = 4'd4;
    cfg_live.fg_threshold = 15'd100;
    cfg_live.peak_threshold = 15'd200;
    cfg_live.contact_min_weight = 19'd64;
    cfg_live.gate = 16'd768;
    cfg_live.gain_pos = {16'h3000, 16'h3400, 16'h3800, 16'h3c00, 16'h4000, 16'h4800, 16'h5000, 16'h6000};
    cfg_live.gain_vel = {16'h1000, 16'h1400, 16'h1800, 16'h1c00, 16'h2000, 16'h2400, 16'h3000, 16'h4000};
    dlt_valid = 1'b0;
    dlt_data = '0;
    dlt_sof = 1'b0;
    dlt_eof = 1'b0;
    dlt_frame = '0;
    dlt_abort = 1'b0;
    step(3);
    rst_n = 1'b1;
    // the units leave reset two cycles later, and the power controller waits four
    step(5);

    for (int f = 0; f < 2; f++) begin
      send(f);
      cycles = 0;
      while (received < 4 * (f + 1) && cycles < 20000) begin
        step();
        cycles++;
      end
      $display("frame %0d: report done %0d cycles after its last beat", f, cycles);
      step(5);
      if (busy) begin
        $display("FAIL frame %0d: busy after its report", f);
        errors++;
      end
    end

    if (received != BEATS) begin
      $display("FAIL %0d report beats, expected %0d", received, BEATS);
      errors++;
    end
    if (drops != 0) begin
      $display("FAIL %0d drop events", drops);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
