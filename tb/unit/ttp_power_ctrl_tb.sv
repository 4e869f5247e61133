`timescale 1ns/1ps

module ttp_power_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_rst_n = 1'b0;

  always #3.225 clk = ~clk;

  logic        pm_sleep_req = 1'b1;
  logic        pm_sleep_ack;
  logic        frame_handed = 1'b0;
  logic        report_done = 1'b0;
  logic        drop_event = 1'b0;
  logic        tracker_packet_open = 1'b0;
  logic        tracker_owner = 1'b0;
  logic        delta_active = 1'b1;
  logic        hand_enable;
  logic        grant_block;
  logic        wake_clear;
  logic        trk_clk_en;
  logic        trk_rst_n;
  logic        iso_n;
  logic [31:0] frames_handed;
  logic [31:0] frames_done;

  ttp_power_ctrl dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .scan_rst_n          (scan_rst_n),
    .pm_sleep_req        (pm_sleep_req),
    .pm_sleep_ack        (pm_sleep_ack),
    .frame_handed        (frame_handed),
    .report_done         (report_done),
    .drop_event          (drop_event),
    .tracker_packet_open (tracker_packet_open),
    .tracker_owner       (tracker_owner),
    .delta_active        (delta_active),
    .hand_enable         (hand_enable),
    .grant_block         (grant_block),
    .wake_clear          (wake_clear),
    .trk_clk_en          (trk_clk_en),
    .trk_rst_n           (trk_rst_n),
    .iso_n               (iso_n),
    .frames_handed       (frames_handed),
    .frames_done         (frames_done)
  );

  int errors = 0;
  int cycle = 0;
  int last_release = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    $display("ERROR: %s at cycle %0d", text, cycle);
    errors++;
  endtask

  // outputs of the asleep state
  task automatic check_asleep(input string where);
    if (pm_sleep_ack !== 1'b1 || iso_n !== 1'b0 || trk_clk_en !== 1'b0 || trk_rst_n !== 1'b0 ||
        hand_enable !== 1'b0 || grant_block !== 1'b1) begin
      fail($sformatf("%s: not asleep (ack %b iso_n %b clk_en %b rst_n %b hand %b block %b)", where,
                     pm_sleep_ack, iso_n, trk_clk_en, trk_rst_n, hand_enable, grant_block));
    end
  endtask

  task automatic check_awake(input string where);
    if (pm_sleep_ack !== 1'b0 || iso_n !== 1'b1 || trk_clk_en !== 1'b1 || trk_rst_n !== 1'b1 ||
        hand_enable !== 1'b1 || grant_block !== 1'b0) begin
      fail($sformatf("%s: not awake (ack %b iso_n %b clk_en %b rst_n %b hand %b block %b)", where,
                     pm_sleep_ack, iso_n, trk_clk_en, trk_rst_n, hand_enable, grant_block));
    end
  endtask

  // wake: clock on, reset held 16 cycles, release, isolation off, then ack low with wake_clear
  task automatic expect_wake();
    int start;
    int reset_release;
    int iso_off;
    int ack_low;
    int guard;
    guard = 0;
    while (!trk_clk_en && guard < 10) begin
      @(posedge clk);
      #0.1;
      guard++;
    end
    if (!trk_clk_en) begin
      fail("tracking clock not started");
      return;
    end
    start = cycle;
    if (trk_rst_n !== 1'b0 || iso_n !== 1'b0 || pm_sleep_ack !== 1'b1) begin
      fail("clock started out of order");
    end
    while (!trk_rst_n && cycle - start < 40) begin
      @(posedge clk);
      #0.1;
    end
    reset_release = cycle;
    last_release = reset_release;
    if (reset_release - start != 16) begin
      fail($sformatf("trk_rst_n held %0d cycles, not 16", reset_release - start));
    end
    if (iso_n !== 1'b0) begin
      fail("isolation off with the reset");
    end
    repeat (4) begin
      @(posedge clk);
      #0.1;
      if (iso_n !== 1'b0 || hand_enable !== 1'b0 || grant_block !== 1'b1 || trk_rst_n !== 1'b1) begin
        fail("isolation, handover or grant released before the local resets");
      end
    end
    @(posedge clk);
    #0.1;
    iso_off = cycle;
    if (iso_n !== 1'b1 || hand_enable !== 1'b1 || grant_block !== 1'b0 || pm_sleep_ack !== 1'b1) begin
      fail("isolation, handover and grant not released five cycles after the reset");
    end
    if (!wake_clear) begin
      fail("no wake_clear with the ack step");
    end
    @(posedge clk);
    #0.1;
    ack_low = cycle;
    if (pm_sleep_ack !== 1'b0) begin
      fail("pm_sleep_ack not low one cycle after isolation off");
    end
    if (wake_clear) begin
      fail("wake_clear longer than one cycle");
    end
    check_awake("after wake");
  endtask

  // sleep: commit, isolation, clock off, reset, ack, one step a cycle
  task automatic expect_sleep(input int limit);
    int start;
    int guard;
    guard = 0;
    while (!grant_block && guard < limit) begin
      @(posedge clk);
      #0.1;
      guard++;
      if (pm_sleep_ack) begin
        fail("ack before commit");
      end
    end
    if (!grant_block) begin
      fail("no commit to sleep");
      return;
    end
    start = cycle;
    if (iso_n !== 1'b1 || trk_clk_en !== 1'b1 || pm_sleep_ack !== 1'b0) begin
      fail("commit out of order");
    end
    @(posedge clk);
    #0.1;
    if (iso_n !== 1'b0 || trk_clk_en !== 1'b1) begin
      fail("isolation step wrong");
    end
    @(posedge clk);
    #0.1;
    if (trk_clk_en !== 1'b0 || trk_rst_n !== 1'b1) begin
      fail("clock step wrong");
    end
    @(posedge clk);
    #0.1;
    if (trk_rst_n !== 1'b0 || pm_sleep_ack !== 1'b0) begin
      fail("reset step wrong");
    end
    @(posedge clk);
    #0.1;
    check_asleep("after sleep");
  endtask

  // domain gate enable between frames
  task automatic expect_enable(input logic value, input int cycles, input string where);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      if (trk_clk_en !== value) begin
        fail($sformatf("%s: tracking clock enable %b, not %b", where, trk_clk_en, value));
        return;
      end
    end
  endtask

  task automatic wait_enable(input logic value, input int limit, input string where, output int cycles);
    cycles = 0;
    while (trk_clk_en !== value && cycles < limit) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    if (trk_clk_en !== value) begin
      fail($sformatf("%s: tracking clock enable not %b within %0d cycles", where, value, limit));
    end
  endtask

  // sleep from a stopped clock: the steps of the sequence with the gate closed throughout
  task automatic expect_sleep_stopped(input int limit);
    int guard;
    guard = 0;
    while (!grant_block && guard < limit) begin
      @(posedge clk);
      #0.1;
      guard++;
      if (trk_clk_en) begin
        fail("tracking clock opened by a sleep request");
      end
    end
    if (!grant_block) begin
      fail("no commit to sleep from a stopped clock");
      return;
    end
    repeat (4) begin
      @(posedge clk);
      #0.1;
      if (trk_clk_en) begin
        fail("tracking clock opened in the sleep sequence");
      end
    end
    check_asleep("after sleep from a stopped clock");
  endtask

  task automatic expect_no_ack(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      if (pm_sleep_ack || grant_block) begin
        fail("sleep committed while a frame is outstanding");
      end
    end
    @(negedge clk);
  endtask

  initial begin
    int waited;

    // request standing through reset: stays asleep
    #5.0;
    check_asleep("in reset");
    #20.3;
    rst_n = 1'b1;
    repeat (50) begin
      @(posedge clk);
      #0.1;
      check_asleep("request high after reset");
    end

    // power-on wake
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    repeat (5) @(posedge clk);

    // two frames handed, one reported and one dropped, request in between
    @(negedge clk);
    frame_handed = 1'b1;
    @(negedge clk);
    frame_handed = 1'b0;
    repeat (3) @(negedge clk);
    frame_handed = 1'b1;
    pm_sleep_req = 1'b1;
    @(negedge clk);
    frame_handed = 1'b0;
    @(negedge clk);
    if (hand_enable) begin
      fail("handover still allowed after the request");
    end
    expect_no_ack(20);
    drop_event = 1'b1;
    @(negedge clk);
    drop_event = 1'b0;
    expect_no_ack(20);
    tracker_packet_open = 1'b1;
    repeat (10) @(negedge clk);
    report_done = 1'b1;
    @(negedge clk);
    report_done = 1'b0;
    tracker_packet_open = 1'b0;
    expect_sleep(10);
    if (frames_handed != 32'd2 || frames_done != 32'd2) begin
      fail($sformatf("counters %0d handed, %0d done", frames_handed, frames_done));
    end

    // wake, then a request that falls during the drain
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    @(negedge clk);
    frame_handed = 1'b1;
    @(negedge clk);
    frame_handed = 1'b0;
    pm_sleep_req = 1'b1;
    expect_no_ack(10);
    pm_sleep_req = 1'b0;
    repeat (3) @(negedge clk);
    check_awake("after a cancelled request");

    // report and drop in the same cycle finish two frames
    frame_handed = 1'b1;
    @(negedge clk);
    frame_handed = 1'b0;
    pm_sleep_req = 1'b1;
    expect_no_ack(5);
    report_done = 1'b1;
    drop_event = 1'b1;
    @(negedge clk);
    report_done = 1'b0;
    drop_event = 1'b0;
    expect_sleep(10);

    // an open tracker packet alone holds the commit
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    @(negedge clk);
    tracker_packet_open = 1'b1;
    pm_sleep_req = 1'b1;
    expect_no_ack(20);
    tracker_packet_open = 1'b0;
    expect_sleep(10);

    // counts carried into the upper half, the done count by a report and a drop together
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    repeat (65531) begin
      @(negedge clk);
      frame_handed = 1'b1;
      drop_event = 1'b1;
      @(negedge clk);
      frame_handed = 1'b0;
      drop_event = 1'b0;
    end
    repeat (2) begin
      @(negedge clk);
      frame_handed = 1'b1;
      @(negedge clk);
      frame_handed = 1'b0;
    end
    repeat (3) @(negedge clk);
    if (frames_handed != 32'd65537 || frames_done != 32'd65535) begin
      fail($sformatf("counters %0d handed, %0d done at the carry", frames_handed, frames_done));
    end
    report_done = 1'b1;
    drop_event = 1'b1;
    @(negedge clk);
    report_done = 1'b0;
    drop_event = 1'b0;
    repeat (3) @(negedge clk);
    if (frames_done != 32'd65537) begin
      fail($sformatf("done count %0d after a report and a drop together", frames_done));
    end
    pm_sleep_req = 1'b1;
    expect_sleep(10);

    // core reset while asleep with the request high
    @(negedge clk);
    rst_n = 1'b0;
    #1.0;
    check_asleep("in reset while asleep");
    #13.0;
    rst_n = 1'b1;
    repeat (40) begin
      @(posedge clk);
      #0.1;
      check_asleep("reset while asleep");
    end

    // core reset while awake
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    #2.1;
    rst_n = 1'b0;
    #0.5;
    check_asleep("reset while awake");
    pm_sleep_req = 1'b1;
    #11.0;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.1;
    check_asleep("after reset with request");

    // scan mode holds isolation off and takes the port reset
    scan_mode = 1'b1;
    scan_rst_n = 1'b1;
    #1.0;
    if (iso_n !== 1'b1 || trk_rst_n !== 1'b1) begin
      fail("scan mode does not open the clamps or pass the port reset");
    end
    scan_rst_n = 1'b0;
    #1.0;
    if (trk_rst_n !== 1'b0) begin
      fail("scan mode does not pass the port reset low");
    end
    scan_mode = 1'b0;

    // reset window after a wake with no work
    delta_active = 1'b0;
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    wait_enable(1'b0, 20, "reset window", waited);
    if (cycle - last_release != 16) begin
      fail($sformatf("tracking clock ran %0d cycles after the reset release, not 16", cycle - last_release));
    end
    expect_enable(1'b0, 50, "idle");

    // a handed frame runs the clock until its report is complete
    @(negedge clk);
    frame_handed = 1'b1;
    @(negedge clk);
    frame_handed = 1'b0;
    wait_enable(1'b1, 1, "handed frame", waited);
    expect_enable(1'b1, 40, "frame outstanding");
    tracker_packet_open = 1'b1;
    tracker_owner = 1'b1;
    expect_enable(1'b1, 10, "report open");
    @(negedge clk);
    report_done = 1'b1;
    tracker_packet_open = 1'b0;
    tracker_owner = 1'b0;
    @(negedge clk);
    report_done = 1'b0;
    wait_enable(1'b0, 3, "report complete", waited);
    expect_enable(1'b0, 30, "after the report");

    // a dropped frame counts as complete, so the clock stops and a request is acknowledged
    @(negedge clk);
    frame_handed = 1'b1;
    @(negedge clk);
    frame_handed = 1'b0;
    wait_enable(1'b1, 1, "frame to be dropped", waited);
    expect_enable(1'b1, 20, "frame before its drop");
    @(negedge clk);
    drop_event = 1'b1;
    @(negedge clk);
    drop_event = 1'b0;
    wait_enable(1'b0, 3, "dropped frame", waited);
    expect_enable(1'b0, 20, "after the drop");
    if (frames_handed !== frames_done) begin
      fail($sformatf("counters %0d handed, %0d done after the drop", frames_handed, frames_done));
    end

    // a delta beat or abort opens the gate for the cycle after it is seen
    @(negedge clk);
    delta_active = 1'b1;
    @(posedge clk);
    #0.1;
    if (trk_clk_en !== 1'b1) begin
      fail("delta beat did not open the gate in the next cycle");
    end
    @(negedge clk);
    delta_active = 1'b0;
    expect_enable(1'b0, 10, "after the delta beat");

    // a packet that owns the report port alone holds the gate
    @(negedge clk);
    tracker_packet_open = 1'b1;
    tracker_owner = 1'b1;
    wait_enable(1'b1, 1, "open packet", waited);
    expect_enable(1'b1, 20, "open packet");
    @(negedge clk);
    tracker_packet_open = 1'b0;
    tracker_owner = 1'b0;
    wait_enable(1'b0, 1, "packet closed", waited);

    // scan mode opens the gate
    @(negedge clk);
    scan_mode = 1'b1;
    scan_rst_n = 1'b1;
    wait_enable(1'b1, 1, "scan mode", waited);
    @(negedge clk);
    scan_mode = 1'b0;
    wait_enable(1'b0, 1, "scan mode off", waited);

    // sleep requested while the clock is stopped, then terms that must not open it while asleep
    expect_enable(1'b0, 5, "before the request");
    @(negedge clk);
    pm_sleep_req = 1'b1;
    expect_sleep_stopped(10);
    delta_active = 1'b1;
    tracker_packet_open = 1'b1;
    tracker_owner = 1'b1;
    repeat (30) begin
      @(posedge clk);
      #0.1;
      check_asleep("terms raised while asleep");
    end
    delta_active = 1'b0;
    tracker_packet_open = 1'b0;
    tracker_owner = 1'b0;

    // wake again from there
    @(negedge clk);
    pm_sleep_req = 1'b0;
    expect_wake();
    wait_enable(1'b0, 20, "reset window after the second wake", waited);

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
