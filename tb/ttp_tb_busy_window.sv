// Busy window of the tracking clock as the ports show it, bound into the bench. The specification's
// Tracking clock section starts the clock two cycles after ingest takes the afe_sof beat, but gives no
// latency from the AFE port to that take, so the 11 edges after the port transfer are those seen at
// the domain gate in an RTL run of the workload. Other runs can open the gate one edge earlier. The
// window ends one edge after the port transfer of the frame's last report beat (with rpt_ready high),
// and busy_to_ns is one period after that edge, so the window holds busy_cycles whole cycles. The
// workload run prints the longest window so far after each tracker packet, so its last print holds.
module ttp_tb_busy_window (
  input logic        clk_core,
  input logic        clk_afe,
  input logic        rst_core_n,
  input logic        afe_valid,
  input logic        afe_ready,
  input logic        afe_sof,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic [63:0] rpt_data,
  input logic        rpt_last
);
  localparam int SOF_TO_FIRST_EDGE = 11;
  localparam int REPORT_TO_LAST_EDGE = 1;

  longint core_cycle = 0;
  int sof_count = 0;
  longint first_gated_edge [0:4095];
  real core_edge_ns [0:65535];
  bit in_packet = 1'b0;
  bit packet_is_read = 1'b0;
  int packet_frame = 0;
  longint busy_cycles = 0;
  real busy_from_ns = 0.0;
  real busy_to_ns = 0.0;
  real period_ns = 6.45;
  bit workload = 1'b0;
  string test;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("test=%s", test))
      workload = test == "workload";
  end

  always @(posedge clk_afe) begin
    if (!rst_core_n)
      sof_count = 0;
    if (afe_valid && afe_ready && afe_sof) begin
      sof_count++;
      first_gated_edge[sof_count % 4096] = core_cycle + SOF_TO_FIRST_EDGE;
    end
  end

  always @(posedge clk_core) begin
    longint first_edge;
    longint last_edge;
    core_cycle++;
    core_edge_ns[core_cycle % 65536] = $realtime;
    if (rpt_valid && rpt_ready && rst_core_n) begin
      if (!in_packet) begin
        in_packet = 1'b1;
        packet_is_read = rpt_data[63:60] == 4'h8;
        if (!packet_is_read)
          packet_frame = int'(rpt_data[59:48]);
      end
      if (rpt_last) begin
        in_packet = 1'b0;
        if (!packet_is_read) begin
          first_edge = first_gated_edge[packet_frame % 4096];
          last_edge = core_cycle + REPORT_TO_LAST_EDGE;
          if (last_edge - first_edge + 1 > busy_cycles && core_cycle - first_edge < 65536) begin
            busy_cycles = last_edge - first_edge + 1;
            busy_from_ns = core_edge_ns[first_edge % 65536];
            busy_to_ns = $realtime + real'(REPORT_TO_LAST_EDGE + 1) * period_ns;
            if (workload) begin
              $display("FIGURE busy_from_ns %0.3f", busy_from_ns);
              $display("FIGURE busy_to_ns %0.3f", busy_to_ns);
              $display("FIGURE busy_cycles %0d", busy_cycles);
            end
          end
        end
      end
    end
  end
endmodule

bind ttp_tb ttp_tb_busy_window busy_window (.*);
