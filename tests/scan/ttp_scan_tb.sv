`timescale 1ns/1ps

module ttp_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_NS = 40.0;
  localparam int CHAINS = 16;
  localparam int FIRST_TRACKING_CHAIN = 3;

  logic        shift_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic        afe_ready;
  logic        cmd_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        pm_sleep_ack;
  logic        pm_wake;
  logic        pm_idle;
  logic [15:0] scan_out;

  // rst_afe_n stays high, as the tester must hold it while scan_mode is high
  ttp dut (
    .clk_core     (shift_clk),
    .clk_afe      (shift_clk),
    .rst_core_n   (rst_core_n),
    .rst_afe_n    (1'b1),
    .afe_valid    (1'b0),
    .afe_ready    (afe_ready),
    .afe_data     (64'd0),
    .afe_sof      (1'b0),
    .afe_eof      (1'b0),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (32'd0),
    .cmd_last     (1'b0),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b1),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .pm_sleep_req (1'b1),
    .pm_sleep_ack (pm_sleep_ack),
    .pm_wake      (pm_wake),
    .pm_idle      (pm_idle),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "power_probes.svh"
  `include "enable_probe.svh"

  always #(SHIFT_NS / 2.0) shift_clk = ~shift_clk;

  // shift edges ahead of the first pattern bit, in reset and after its release
  int  edges_in_reset = 0;
  int  edges_after_reset = 0;
  bit  counting_edges = 1'b1;

  always @(posedge shift_clk) begin
    if (counting_edges) begin
      if (!rst_core_n)
        edges_in_reset++;
      else
        edges_after_reset++;
    end
  end

  // Flops without reset keep shifting while the others are held at 0, so their unknown contents
  // move down the chain until the pattern starts. Position 0 is next to scan_in.
  typedef bit [$bits(CHAIN_NO_RESET[0])-1:0] chain_mask_t;
  chain_mask_t unknown_start [CHAINS];

  function automatic chain_mask_t unknown_at_start(input int chain);
    chain_mask_t unknown;
    unknown = CHAIN_NO_RESET[chain];
    repeat (edges_in_reset)
      unknown = (unknown << 1) & CHAIN_NO_RESET[chain];
    repeat (edges_after_reset)
      unknown = unknown << 1;
    return unknown;
  endfunction

  // patterns
  typedef enum int {MARKER, POWER_ZERO, ALTERNATING, RANDOM, FLUSH} phase_t;

  int longest;
  int phase_end [5];
  logic [15:0] history [];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_got [CHAINS];
  logic first_expected [CHAINS];
  int marker_seen [CHAINS];
  int unreset_bits [CHAINS];
  int premise_breaks = 0;
  int premise_first = 0;

  function automatic phase_t phase_of(int cycle);
    for (int phase = 0; phase < 5; phase++)
      if (cycle <= phase_end[phase])
        return phase_t'(phase);
    return FLUSH;
  endfunction

  function automatic logic [15:0] pattern(int cycle);
    logic [15:0] word;
    case (phase_of(cycle))
      MARKER: word = cycle == 1 ? 16'hffff : 16'h0000;
      POWER_ZERO: begin
        word = 16'($urandom());
        word[2:1] = 2'b00;
      end
      ALTERNATING: word = cycle[0] ? 16'h5555 : 16'haaaa;
      RANDOM: word = 16'($urandom());
      default: word = 16'h0000;
    endcase
    return word;
  endfunction

  initial begin
    int seed;
    int total;
    logic [15:0] expected;
    bit failed;
    logic [15:0] captured_from [];
    logic [15:0] unloaded [];
    logic enable_loaded;
    bit capture_failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("scan_mode_low"))
      scan_mode = 1'b0;

    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    phase_end[MARKER] = longest + 4;
    phase_end[POWER_ZERO] = phase_end[MARKER] + 2 * longest;
    phase_end[ALTERNATING] = phase_end[POWER_ZERO] + longest;
    phase_end[RANDOM] = phase_end[ALTERNATING] + longest;
    phase_end[FLUSH] = phase_end[RANDOM] + longest + 4;
    total = phase_end[FLUSH];
    history = new[total + 1];
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      marker_seen[chain] = 0;
      unreset_bits[chain] = 0;
    end
    $display("scan shift: scan_mode %b, %0d cycles of %0.0f ns, longest chain %0d", scan_mode, total, SHIFT_NS,
             longest);

    // reset with the shift clock running, then release
    repeat (4) @(negedge shift_clk);
    rst_core_n = 1'b1;
    repeat (2) @(negedge shift_clk);

    counting_edges = 1'b0;
    foreach (unknown_start[chain])
      unknown_start[chain] = $test$plusargs("compare_unset") ? '0 : unknown_at_start(chain);

    // scan_in changes at the falling edge, scan_out is sampled there too
    for (int cycle = 1; cycle <= total + 1; cycle++) begin
      if (cycle > 1) begin
        int shifted;
        shifted = cycle - 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          expected[chain] = shifted - CHAIN_LENGTH[chain] + 1 >= 1 ? history[shifted - CHAIN_LENGTH[chain] + 1][chain]
                                                                   : 1'b0;
          // contents that no reset set come out ahead of the pattern
          if (shifted < CHAIN_LENGTH[chain] && unknown_start[chain][CHAIN_LENGTH[chain] - 1 - shifted]) begin
            unreset_bits[chain]++;
          end else if (scan_out[chain] !== expected[chain]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = shifted;
              first_got[chain] = scan_out[chain];
              first_expected[chain] = expected[chain];
            end
            mismatches[chain]++;
          end
          if (marker_seen[chain] == 0 && phase_of(shifted) == MARKER && scan_out[chain] === 1'b1)
            marker_seen[chain] = shifted;
        end
        if (phase_of(shifted) == POWER_ZERO && (trk_rst_n_q !== 1'b0 || iso_en_q !== 1'b1)) begin
          if (premise_breaks == 0)
            premise_first = shifted;
          premise_breaks++;
        end
      end
      if (cycle <= total) begin
        history[cycle] = pattern(cycle);
        scan_in = history[cycle];
      end
      @(negedge shift_clk);
    end

    // results
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      bit one_domain;
      if (chain < FIRST_TRACKING_CHAIN)
        one_domain = CHAIN_TRACKING_FLOPS[chain] == 0 && !CHAIN_CLAMPED[chain];
      else
        one_domain = CHAIN_TRACKING_FLOPS[chain] == CHAIN_LENGTH[chain] && CHAIN_CLAMPED[chain];
      chain_failed = mismatches[chain] != 0 || marker_seen[chain] != CHAIN_LENGTH[chain] || !one_domain;
      failed |= chain_failed;
      $display("chain %2d: length %4d in the netlist, %0d flops on VDDT%s, marker out after %4d cycles, %5d mismatches%s%s: %s",
               chain, CHAIN_LENGTH[chain], CHAIN_TRACKING_FLOPS[chain], CHAIN_CLAMPED[chain] ? " and a clamp" : "",
               marker_seen[chain], mismatches[chain],
               unreset_bits[chain] != 0 ? $sformatf(", %0d bits of unset contents not compared", unreset_bits[chain]) : "",
               mismatches[chain] != 0 ? $sformatf(", first at cycle %0d (got %b, expected %b)", first_mismatch[chain],
                                                  first_got[chain], first_expected[chain]) : "",
               chain_failed ? "FAIL" : "PASS");
    end
    // One capture with the domain gate's enable register loaded with 0: chains 1 and 2 shift zeros and
    // the others random bits, scan_en falls for one edge, and the tracking chains must have captured.
    if ($test$plusargs("capture_gate_scan_en"))
      force dut.\u_trk_clock_gate/u_cell .SCE = scan_en;
    captured_from = new[longest + 1];
    for (int cycle = 1; cycle <= longest; cycle++) begin
      captured_from[cycle] = 16'($urandom());
      captured_from[cycle][2:1] = 2'b00;
      scan_in = captured_from[cycle];
      @(negedge shift_clk);
    end
    enable_loaded = domain_enable_q;
    scan_en = 1'b0;
    @(negedge shift_clk);
    scan_en = 1'b1;
    unloaded = new[longest];
    for (int cycle = 0; cycle < longest; cycle++) begin
      unloaded[cycle] = scan_out;
      scan_in = '0;
      @(negedge shift_clk);
    end

    // a flop that kept its loaded bit did not capture, unless its next state happened to equal it
    capture_failed = enable_loaded !== 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int kept;
      length = CHAIN_LENGTH[chain];
      kept = 0;
      for (int position = 0; position < length; position++)
        if (unloaded[length - 1 - position][chain] === (captured_from[longest - position][chain] ^ CHAIN_INVERTED[chain]))
          kept++;
      if (chain >= FIRST_TRACKING_CHAIN && kept == length)
        capture_failed = 1'b1;
      $display("capture chain %2d: %4d of %4d flops changed%s", chain, length - kept, length,
               chain >= FIRST_TRACKING_CHAIN && kept == length ? ", none captured: FAIL" : "");
    end
    $display("capture with the domain gate's enable register loaded with %b: %s", enable_loaded,
             capture_failed ? "FAIL" : "PASS");
    failed |= capture_failed;

    if (premise_breaks != 0) begin
      failed = 1'b1;
      $display("power controller zero load: trk_rst_n_q 0 and iso_en_q 1 did not hold, %0d cycles from cycle %0d: FAIL",
               premise_breaks, premise_first);
    end else begin
      $display("power controller zero load: trk_rst_n_q 0 and iso_en_q 1 held over cycles %0d to %0d: PASS",
               phase_end[MARKER] + 1, phase_end[POWER_ZERO]);
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
