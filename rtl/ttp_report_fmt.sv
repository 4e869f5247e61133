module ttp_report_fmt
  import ttp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  input  logic [11:0] frame_number,
  input  logic [3:0]  contacts,
  input  logic [3:0]  liftoffs,
  input  logic        label_exhausted,
  input  logic        peak_overflow,
  input  logic        contact_limit,
  input  logic        large_contact,
  input  logic [11:0] stall_cycles,
  input  logic [11:0] pass_cycles,
  input  logic [7:0]  unlabeled,
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  input  logic        ev_last,
  output logic        ev_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  input  logic        rpt_ready
);

  logic forwarding;
  logic [7:0] flags;

  assign flags = {4'd0, large_contact, contact_limit, peak_overflow, label_exhausted};

  // a beat is taken only into an empty output register, so ev_ready never depends on rpt_ready
  assign ev_ready = forwarding && !rpt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
      done <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      rpt_last <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        rpt_valid <= 1'b1;
        rpt_data <= {BEAT_HEADER, frame_number, contacts, liftoffs, flags, stall_cycles, pass_cycles, unlabeled};
        rpt_last <= (contacts == 4'd0) && (liftoffs == 4'd0);
        forwarding <= 1'b0;
      end else if (rpt_valid && rpt_ready) begin
        rpt_valid <= 1'b0;
        forwarding <= !rpt_last;
        done <= rpt_last;
      end else if (ev_valid && ev_ready) begin
        rpt_valid <= 1'b1;
        rpt_data <= ev_data;
        rpt_last <= ev_last;
      end
    end
  end

endmodule
