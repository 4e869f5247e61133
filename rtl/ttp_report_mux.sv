module ttp_report_mux (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trk_valid,
  input  logic [63:0] trk_data,
  input  logic        trk_last,
  output logic        trk_ready,

  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  input  logic        rsp_last,
  output logic        rsp_ready,

  input  logic        grant_block,
  output logic        tracker_packet_open,
  output logic        tracker_owner,
  output logic        report_done,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last
);

  typedef enum logic [1:0] {
    IDLE,
    TRACKER,
    RESPONSE
  } owner_t;

  owner_t owner_q;
  logic   tracker_last_q;
  logic   skid_valid_q;
  logic   in_ready;
  logic   select_valid;
  logic   select_last;
  logic [63:0] select_data;
  logic   accept;

  // packet arbitration, round robin at packet boundaries
  logic tracker_request;
  logic tracker_first;

  assign tracker_request = trk_valid & ~grant_block;
  assign tracker_first = tracker_request & (~rsp_valid | ~tracker_last_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q        <= IDLE;
      tracker_last_q <= 1'b0;
    end else begin
      case (owner_q)
        IDLE: begin
          if (tracker_first) begin
            owner_q        <= TRACKER;
            tracker_last_q <= 1'b1;
          end else if (rsp_valid) begin
            owner_q        <= RESPONSE;
            tracker_last_q <= 1'b0;
          end
        end
        default: begin
          if (accept && select_last) begin
            owner_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    case (owner_q)
      TRACKER: begin
        select_valid = trk_valid;
        select_data  = trk_data;
        select_last  = trk_last;
      end
      RESPONSE: begin
        select_valid = rsp_valid;
        select_data  = rsp_data;
        select_last  = rsp_last;
      end
      default: begin
        select_valid = 1'b0;
        select_data  = rsp_data;
        select_last  = 1'b0;
      end
    endcase
  end

  assign in_ready = ~skid_valid_q;
  assign accept = select_valid & in_ready;
  assign trk_ready = in_ready & (owner_q == TRACKER);
  assign rsp_ready = in_ready & (owner_q == RESPONSE);

  assign report_done = accept & select_last & (owner_q == TRACKER);
  assign tracker_packet_open = (owner_q == TRACKER) | trk_valid;
  assign tracker_owner = (owner_q == TRACKER);

  // output register and skid entry, loaded straight from rpt_ready
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic        out_load;

  assign out_load = ~out_valid_q | rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_data_q   <= '0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      skid_valid_q <= 1'b0;
      out_valid_q  <= skid_valid_q | accept;
      out_data_q   <= skid_valid_q ? skid_data_q : select_data;
      out_last_q   <= skid_valid_q ? skid_last_q : select_last;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // an empty skid entry follows the selected source, which keeps rpt_ready off its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
      skid_last_q <= 1'b0;
    end else if (!skid_valid_q) begin
      skid_data_q <= select_data;
      skid_last_q <= select_last;
    end
  end

  assign rpt_valid = out_valid_q;
  assign rpt_data = out_data_q;
  assign rpt_last = out_last_q;

endmodule
