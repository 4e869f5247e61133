`timescale 1ns/1ps

module ttp_ingest_tb;

  import ttp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  logic        fifo_valid = 1'b0;
  logic        fifo_take;
  logic [63:0] fifo_data = '0;
  logic        fifo_sof = 1'b0;
  logic        fifo_eof = 1'b0;
  logic        fifo_flush = 1'b0;
  ingest_cfg_t cfg_live;
  logic        hand_enable = 1'b1;
  logic        asleep = 1'b0;
  logic        wake_clear = 1'b0;
  logic        frame_handed;
  logic        sof_taken;
  logic        baselines_valid;
  logic        pm_wake;
  logic        pm_idle;
  logic        dlt_valid;
  logic [63:0] dlt_data;
  logic        dlt_sof;
  logic        dlt_eof;
  logic [11:0] dlt_frame;
  logic        dlt_abort;

  ttp_ingest dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_take       (fifo_take),
    .fifo_data       (fifo_data),
    .fifo_sof        (fifo_sof),
    .fifo_eof        (fifo_eof),
    .fifo_flush      (fifo_flush),
    .cfg_live        (cfg_live),
    .hand_enable     (hand_enable),
    .asleep          (asleep),
    .wake_clear      (wake_clear),
    .frame_handed    (frame_handed),
    .sof_taken       (sof_taken),
    .baselines_valid (baselines_valid),
    .pm_wake         (pm_wake),
    .pm_idle         (pm_idle),
    .dlt_valid       (dlt_valid),
    .dlt_data        (dlt_data),
    .dlt_sof         (dlt_sof),
    .dlt_eof         (dlt_eof),
    .dlt_frame       (dlt_frame),
    .dlt_abort       (dlt_abort)
  );

  int errors = 0;

  // reference model of the specification's ingest algorithm
  logic [15:0] baseline [2048];
  logic        model_valid;
  logic        in_frame;
  logic        handed;
  logic        load;
  int          index;
  int          frame_number;
  logic        frame_touch;
  int          idle_count;
  logic        model_idle;
  logic        model_wake;
  int          handed_count;
  int          sof_count;
  ingest_cfg_t frame_cfg;

  // expected delta stream: {abort, sof, eof, frame, data}
  logic [78:0] events [$];

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  task automatic model_reset();
    model_valid = 1'b0;
    in_frame = 1'b0;
    handed = 1'b0;
    load = 1'b0;
    index = 0;
    frame_number = 0;
    frame_touch = 1'b0;
    idle_count = 0;
    model_idle = 1'b0;
    model_wake = 1'b0;
    events.delete();
  endtask

  function automatic logic [63:0] process(input logic [63:0] raw, input int beat_index);
    logic [63:0] deltas;
    for (int i = 0; i < 4; i++) begin
      int          node;
      longint      diff;
      longint      product;
      logic [15:0] delta;
      logic        touched;
      node = 4 * beat_index + i;
      diff = longint'(raw[16*i +: 16]) - longint'(baseline[node]);
      product = diff * longint'(frame_cfg.delta_gain);
      delta = saturate(product >>> 4);
      touched = !load && ($signed(delta) > $signed({1'b0, frame_cfg.touch_threshold}));
      if (load) begin
        baseline[node] = raw[16*i +: 16];
      end else if (!touched) begin
        baseline[node] = 16'(longint'(baseline[node]) + (diff >>> frame_cfg.baseline_shift));
      end
      frame_touch = frame_touch | touched;
      deltas[16*i +: 16] = delta;
    end
    return deltas;
  endfunction

  task automatic model_abort();
    if (in_frame && handed) begin
      events.push_back({1'b1, 1'b0, 1'b0, 12'd0, 64'd0});
    end
    in_frame = 1'b0;
    handed = 1'b0;
  endtask

  task automatic model_take(input logic [63:0] raw, input logic sof, input logic eof);
    logic [63:0] deltas;
    if (sof) begin
      model_abort();
      frame_number++;
      sof_count++;
      frame_cfg = cfg_live;
      load = !model_valid;
      handed = model_valid && hand_enable && !eof;
      if (handed) begin
        handed_count++;
      end
      in_frame = !eof;
      index = 0;
      frame_touch = 1'b0;
      deltas = process(raw, 0);
      if (handed) begin
        events.push_back({1'b0, 1'b1, 1'b0, 12'(frame_number), deltas});
      end
    end else if (in_frame) begin
      index++;
      deltas = process(raw, index);
      if (eof && index == 511) begin
        if (handed) begin
          events.push_back({1'b0, 1'b0, 1'b1, 12'(frame_number), deltas});
        end
        if (load) begin
          model_valid = 1'b1;
        end else if (frame_touch) begin
          idle_count = 0;
          model_idle = 1'b0;
          if (asleep) begin
            model_wake = 1'b1;
          end
        end else begin
          if (idle_count < 65535) begin
            idle_count++;
          end
          if (idle_count >= int'(frame_cfg.idle_frames)) begin
            model_idle = 1'b1;
          end
        end
        in_frame = 1'b0;
        handed = 1'b0;
      end else if (eof || index == 511) begin
        model_abort();
      end else if (handed) begin
        events.push_back({1'b0, 1'b0, 1'b0, 12'(frame_number), deltas});
      end
    end
  endtask

  // beat source standing in for the fifo
  logic [65:0] beats [$];
  int          valid_percent = 100;

  always @(posedge clk) begin
    if (rst_n && fifo_valid && fifo_take) begin
      void'(beats.pop_front());
      model_take(fifo_data, fifo_sof, fifo_eof);
    end
    if (fifo_flush) begin
      model_abort();
    end
    // the fifo shows nothing while the core side is in reset
    if (rst_n && beats.size() > 0 && !fifo_flush && $urandom_range(99) < valid_percent) begin
      fifo_valid <= 1'b1;
      fifo_data <= beats[0][63:0];
      fifo_sof <= beats[0][64];
      fifo_eof <= beats[0][65];
    end else begin
      fifo_valid <= 1'b0;
    end
  end

  // delta stream checker
  int beats_out = 0;
  int aborts_out = 0;
  int handed_seen = 0;
  int sof_seen = 0;

  always @(posedge clk) begin
    if (frame_handed) begin
      handed_seen++;
    end
    if (sof_taken) begin
      sof_seen++;
    end
    if (dlt_valid && dlt_abort) begin
      $display("ERROR: beat and abort together");
      errors++;
    end
    if (dlt_valid || dlt_abort) begin
      if (events.size() == 0) begin
        $display("ERROR: delta output with nothing expected (valid %b abort %b)", dlt_valid, dlt_abort);
        errors++;
      end else begin
        logic [78:0] want;
        want = events.pop_front();
        if (dlt_abort) begin
          aborts_out++;
          if (!want[78]) begin
            $display("ERROR: abort where a beat was expected");
            errors++;
          end
        end else begin
          beats_out++;
          if (want[78] || dlt_sof !== want[77] || dlt_eof !== want[76] || dlt_data !== want[63:0] ||
              (dlt_sof && dlt_frame !== want[75:64])) begin
            $display("ERROR: beat %h sof %b eof %b frame %0d, expected abort %b %h sof %b eof %b frame %0d",
                     dlt_data, dlt_sof, dlt_eof, dlt_frame, want[78], want[63:0], want[77], want[76], want[75:64]);
            errors++;
          end
        end
      end
    end
  end

  // cases written by model/gen_cases.py: segments of equal frames with the model's deltas and outputs
  localparam int CASE_LINES = 64;
  localparam int CASE_BEATS = 16384;
  logic [79:0] case_lines [CASE_LINES];
  logic [63:0] case_raw [CASE_BEATS];
  logic [63:0] case_delta [CASE_BEATS];
  logic [31:0] case_info [4];
  logic [63:0] delta_seen [$];
  string       only_case = "";
  int          case_frames = 0;

  always @(posedge clk) begin
    if (dlt_valid) begin
      delta_seen.push_back(dlt_data);
    end
  end

  task automatic run_case(input string name);
    string path;
    int    lines;
    path = {"tests/cases/", name, "/"};
    foreach (case_info[i]) begin
      case_info[i] = '0;
    end
    $readmemh({path, "info.hex"}, case_info);
    if ($isunknown(case_info[0]) || case_info[0] == 0 || case_info[0] > CASE_LINES || case_info[1] > CASE_BEATS ||
        case_info[2] > CASE_BEATS) begin
      $display("ERROR: %s: no case files or a case too large", name);
      errors++;
      return;
    end
    lines = int'(case_info[0]);
    $readmemh({path, "lines.hex"}, case_lines, 0, lines - 1);
    $readmemh({path, "raw.hex"}, case_raw, 0, int'(case_info[1]) - 1);
    $readmemh({path, "delta.hex"}, case_delta, 0, int'(case_info[2]) - 1);

    // every case starts from a core reset and its load frame
    wait_idle();
    valid_percent = 100;
    hand_enable = 1'b1;
    asleep = 1'b0;
    #1.3;
    rst_n = 1'b0;
    beats.delete();
    model_reset();
    #10.0;
    rst_n = 1'b1;

    for (int line = 0; line < lines; line++) begin
      logic [79:0] entry;
      int          raw_first;
      int          repeat_count;
      entry = case_lines[line];
      raw_first = 512 * int'(entry[55:48]);
      repeat_count = int'(entry[71:56]);
      if (entry[45]) begin
        wake_clear = 1'b1;
        @(posedge clk);
        wake_clear = 1'b0;
        model_wake = 1'b0;
      end
      asleep = entry[44];
      cfg_live.idle_frames = entry[15:0];
      cfg_live.delta_gain = entry[23:16];
      cfg_live.baseline_shift = entry[27:24];
      cfg_live.touch_threshold = entry[42:28];
      for (int count = 0; count < repeat_count; count++) begin
        int differ;
        int first_differ;
        delta_seen.delete();
        for (int j = 0; j < 512; j++) begin
          beats.push_back({j == 511, j == 0, case_raw[raw_first + j]});
        end
        wait_idle();
        case_frames++;
        if ({baselines_valid, pm_wake, pm_idle} !== entry[74:72]) begin
          $display("ERROR: %s line %0d frame %0d: valid %b pm_wake %b pm_idle %b, the model gives %b %b %b", name,
                   line, count + 1, baselines_valid, pm_wake, pm_idle, entry[74], entry[73], entry[72]);
          errors++;
        end
        if (delta_seen.size() != (entry[46] ? 512 : 0)) begin
          $display("ERROR: %s line %0d frame %0d: %0d delta beats, the model gives %0d", name, line, count + 1,
                   delta_seen.size(), entry[46] ? 512 : 0);
          errors++;
        end else if (entry[46]) begin
          differ = 0;
          first_differ = -1;
          for (int j = 0; j < 512; j++) begin
            if (delta_seen[j] !== case_delta[512 * line + j]) begin
              differ++;
              if (first_differ < 0) begin
                first_differ = j;
              end
            end
          end
          if (differ != 0) begin
            $display("ERROR: %s line %0d frame %0d: %0d of 512 delta beats differ from the model, first beat %0d %h, the model gives %h",
                     name, line, count + 1, differ, first_differ, delta_seen[first_differ],
                     case_delta[512 * line + first_differ]);
            errors++;
          end
        end
      end
    end
    $display("%s: %0d frames against the model", name, case_frames);
  endtask

  // frame builder: baseline level, noise and touches
  task automatic add_frame(input int level, input int touches, input int kind);
    int length;
    length = 512;
    if (kind == 1) begin
      length = $urandom_range(400, 1);
    end
    for (int j = 0; j < length; j++) begin
      logic [63:0] data;
      logic        eof;
      for (int i = 0; i < 4; i++) begin
        int value;
        value = level + $urandom_range(40) - 20 + ((4 * j + i) % 64);
        if (touches > 0 && ((4 * j + i) % 517) < touches) begin
          value = value + 3000;
        end
        data[16*i +: 16] = 16'(value);
      end
      eof = (j == length - 1);
      if (kind == 2) begin
        eof = 1'b0;
      end
      beats.push_back({eof, j == 0, data});
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (beats.size() != 0 && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
    if (events.size() != 0) begin
      $display("ERROR: %0d delta events never came out", events.size());
      errors++;
      events.delete();
    end
  endtask

  task automatic check_status(input string where);
    if (pm_idle !== model_idle || pm_wake !== model_wake || baselines_valid !== model_valid) begin
      $display("ERROR: %s: pm_idle %b pm_wake %b valid %b, expected %b %b %b", where, pm_idle, pm_wake,
               baselines_valid, model_idle, model_wake, model_valid);
      errors++;
    end
  endtask

  initial begin
    cfg_live.touch_threshold = 15'd200;
    cfg_live.delta_gain = 8'h10;
    cfg_live.baseline_shift = 4'd4;
    cfg_live.idle_frames = 16'd3;
    model_reset();
    handed_count = 0;
    sof_count = 0;

    // a single case of the model, such as the long idle count, skips the sections below
    if ($value$plusargs("ingest_case=%s", only_case)) begin
      run_case(only_case);
      $display("delta beats %0d, aborts %0d, errors %0d", beats_out, aborts_out, errors);
      if (errors == 0 && case_frames != 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end

    // the first frame after reset loads the baselines
    add_frame(1000, 0, 0);
    #20.1;
    rst_n = 1'b1;
    wait_idle();
    check_status("load frame");

    // quiet frames reach the idle count, gain and shift changed in mid-frame
    add_frame(1010, 0, 0);
    repeat (300) @(posedge clk);
    cfg_live.delta_gain = 8'h2c;
    cfg_live.baseline_shift = 4'd0;
    wait_idle();
    add_frame(990, 0, 0);
    add_frame(1005, 0, 0);
    add_frame(1000, 0, 0);
    wait_idle();
    check_status("idle frames");

    // a touch while asleep, strong gain to saturate
    asleep = 1'b1;
    cfg_live.delta_gain = 8'hff;
    cfg_live.baseline_shift = 4'd2;
    add_frame(1000, 40, 0);
    wait_idle();
    check_status("touch while asleep");
    wake_clear = 1'b1;
    @(posedge clk);
    wake_clear = 1'b0;
    model_wake = 1'b0;
    asleep = 1'b0;
    repeat (3) @(posedge clk);
    check_status("wake cleared");

    // framing errors: short frame, missing eof, restart by sof, beats outside a frame
    cfg_live.delta_gain = 8'h13;
    cfg_live.touch_threshold = 15'd900;
    add_frame(1200, 5, 1);
    add_frame(1200, 0, 2);
    add_frame(1100, 3, 0);
    for (int j = 0; j < 10; j++) begin
      beats.push_back({1'b0, 1'b0, 64'(j)});
    end
    add_frame(1100, 0, 0);
    add_frame(1100, 0, 1);
    add_frame(1150, 2, 0);
    wait_idle();
    check_status("framing errors");

    // handover disabled and random gaps
    valid_percent = 35;
    hand_enable = 1'b0;
    add_frame(1000, 0, 0);
    wait_idle();
    hand_enable = 1'b1;
    add_frame(1000, 8, 0);
    add_frame(1000, 0, 0);
    wait_idle();
    check_status("gaps");

    // fifo flush in mid-frame
    valid_percent = 100;
    add_frame(1000, 0, 0);
    repeat (400) @(posedge clk);
    fifo_flush = 1'b1;
    repeat (3) @(posedge clk);
    beats.delete();
    fifo_flush = 1'b0;
    add_frame(1000, 0, 0);
    wait_idle();
    check_status("flush");

    // core reset in mid-frame drops the frame and the baselines flag
    add_frame(1000, 0, 0);
    repeat (300) @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    beats.delete();
    model_reset();
    #10.0;
    rst_n = 1'b1;
    add_frame(800, 0, 0);
    add_frame(800, 6, 0);
    wait_idle();
    check_status("after reset");

    // touch rule at the threshold's limits
    run_case("unit_ingest_touch");

    if (handed_seen != handed_count || sof_seen != sof_count) begin
      $display("ERROR: %0d handed and %0d sof pulses, expected %0d and %0d", handed_seen, sof_seen,
               handed_count, sof_count);
      errors++;
    end
    if (beats_out < 3000) begin
      $display("ERROR: only %0d delta beats checked", beats_out);
      errors++;
    end
    $display("delta beats %0d, aborts %0d, errors %0d", beats_out, aborts_out, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    if (only_case.len() != 0) #995ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
