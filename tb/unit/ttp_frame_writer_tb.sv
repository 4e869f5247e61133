`timescale 1ns/1ps

module ttp_frame_writer_tb;

  localparam int FRAMES = 6;
  localparam string CASES = "tests/cases/unit_frame_writer/";

  logic         clk;
  logic         rst_n;
  logic         dlt_valid;
  logic [63:0]  dlt_data;
  logic         dlt_sof;
  logic         dlt_eof;
  logic [11:0]  dlt_frame;
  logic         dlt_abort;
  logic         frame_ready;
  logic         frame_buffer;
  logic [11:0]  frame_number;
  logic         frame_take;
  logic         frame_release;
  logic         dr_en;
  logic [7:0]   dr_addr;
  logic         dr_buffer;
  logic [127:0] dr_data;
  logic         drop_event;

  logic [63:0]  beats [FRAMES*512];
  logic [127:0] words [FRAMES*256];

  int errors;
  int drops_seen;
  int drops_expected;

  ttp_frame_writer dut (.*);

  initial clk = 1'b0;
  always #3.225 clk = ~clk;

  always @(posedge clk) begin
    if (rst_n && drop_event) begin
      drops_seen++;
    end
  end

  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1.5;
  endtask

  // beats of frame f, one every gap + 1 cycles; stop after "last" beats
  task automatic send(int f, int gap = 1, int last = 511, bit eof = 1'b1);
    for (int j = 0; j <= last; j++) begin
      dlt_valid = 1'b1;
      dlt_data = beats[f*512 + j];
      dlt_sof = (j == 0);
      dlt_eof = eof && (j == last);
      dlt_frame = 12'(100 + f);
      step();
      dlt_valid = 1'b0;
      dlt_sof = 1'b0;
      dlt_eof = 1'b0;
      dlt_data = 'x;
      step(gap);
    end
  endtask

  task automatic abort_frame();
    dlt_abort = 1'b1;
    step();
    dlt_abort = 1'b0;
  endtask

  task automatic expect_ready(int f, string what);
    step(12);
    if (!frame_ready || frame_number != 12'(100 + f)) begin
      $display("FAIL %s: ready %0b number %0d, expected frame %0d", what, frame_ready, frame_number, 100 + f);
      errors++;
    end
  endtask

  // take the oldest full buffer, read it back and release it
  task automatic take_check(int f, string what);
    logic buffer;
    int bad;
    bad = 0;
    if (!frame_ready || frame_number != 12'(100 + f)) begin
      $display("FAIL %s: frame %0d not ready (ready %0b number %0d)", what, 100 + f, frame_ready, frame_number);
      errors++;
    end
    buffer = frame_buffer;
    frame_take = 1'b1;
    step();
    frame_take = 1'b0;
    fork
      begin
        for (int a = 0; a < 256; a++) begin
          dr_en = 1'b1;
          dr_addr = 8'(a);
          dr_buffer = buffer;
          step();
        end
        dr_en = 1'b0;
      end
      begin
        step(2);
        for (int a = 0; a < 256; a++) begin
          if (dr_data !== words[f*256 + a]) begin
            if (bad < 4) begin
              $display("FAIL %s: word %0d read %h expected %h", what, a, dr_data, words[f*256 + a]);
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
    frame_release = 1'b1;
    step();
    frame_release = 1'b0;
  endtask

  initial begin
    $readmemh({CASES, "frames.hex"}, beats);
    $readmemh({CASES, "layout.hex"}, words);
    errors = 0;
    drops_seen = 0;
    drops_expected = 0;
    rst_n = 1'b0;
    dlt_valid = 1'b0;
    dlt_data = '0;
    dlt_sof = 1'b0;
    dlt_eof = 1'b0;
    dlt_frame = '0;
    dlt_abort = 1'b0;
    frame_take = 1'b0;
    frame_release = 1'b0;
    dr_en = 1'b0;
    dr_addr = '0;
    dr_buffer = 1'b0;
    step(3);
    rst_n = 1'b1;

    // one frame at the full beat rate
    send(0);
    expect_ready(0, "single frame");
    take_check(0, "single frame");

    // both buffers filled back to back, the third frame dropped at its sof
    send(1);
    send(2, 3);
    send(3);
    drops_expected += 1;
    expect_ready(1, "oldest of two");
    take_check(1, "first of two");
    take_check(2, "second of two");

    // an aborted frame gives one drop, the next frame is kept
    send(4, 1, 100, 1'b0);
    abort_frame();
    drops_expected += 1;
    send(5);
    expect_ready(5, "after abort");
    take_check(5, "after abort");

    // a new sof while a frame is written drops the unfinished one
    send(3, 1, 200, 1'b0);
    send(2);
    drops_expected += 1;
    expect_ready(2, "sof over a partial frame");
    take_check(2, "sof over a partial frame");

    // eof on the wrong beat drops the frame
    send(1, 1, 300, 1'b1);
    drops_expected += 1;
    step(12);
    if (frame_ready) begin
      $display("FAIL short frame made a buffer full");
      errors++;
    end

    // a frame dropped at sof and then aborted counts once
    send(0);
    send(1);
    send(4, 1, 50, 1'b0);
    abort_frame();
    drops_expected += 1;

    // the taken buffer is read while the other one is written
    take_check(0, "read during write, first");
    fork
      send(5);
      take_check(1, "read during write, second");
    join
    expect_ready(5, "written during read");
    take_check(5, "written during read");

    step(10);
    if (drops_seen != drops_expected) begin
      $display("FAIL drop events %0d, expected %0d", drops_seen, drops_expected);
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
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
