module ttp_filter #(
  parameter int LANES = ttp_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  input  ttp_pkg::trk_cfg_t cfg,

  output logic              dr_en,
  output logic [7:0]        dr_addr,
  input  logic [127:0]      dr_data,

  input  logic              fr_en,
  input  logic [7:0]        fr_addr,
  output logic [127:0]      fr_data,

  input  logic              fw_en,
  input  logic [7:0]        fw_addr,
  input  logic [7:0]        fw_mask
);

  localparam int WIDTH = ttp_pkg::COLS / LANES;
  localparam int OFFSET_BITS = $clog2(WIDTH);
  localparam int GROUPS = WIDTH / 8;
  localparam int LAST_ROW = ttp_pkg::ROWS + 1;

  typedef struct packed {
    logic                   valid;
    logic [5:0]             row;
    logic [OFFSET_BITS-1:0] offset;
  } slot_t;

  // step sequence
  // Rows 0 to 31 are read, row 32 is the zero row below the panel, and two
  // steps of row 33 write the last two words of row 31.
  logic                   running_q;
  logic [5:0]             row_q;
  logic [OFFSET_BITS-1:0] offset_q;
  logic                   last_step;

  assign last_step = (row_q == 6'(LAST_ROW)) && (offset_q == OFFSET_BITS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      row_q <= '0;
      offset_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      row_q <= '0;
      offset_q <= '0;
    end else if (running_q) begin
      offset_q <= offset_q + 1'b1;
      if (offset_q == OFFSET_BITS'(WIDTH - 1)) begin
        row_q <= row_q + 6'd1;
      end
      if (last_step) begin
        running_q <= 1'b0;
      end
    end
  end

  assign dr_en = running_q && (row_q < 6'(ttp_pkg::ROWS));
  assign dr_addr = {row_q[4:0], offset_q[2:0]};

  // slot pipeline
  slot_t slot_issue;
  slot_t slot_read_q;
  slot_t slot_data_q;
  slot_t slot_column_q;
  slot_t slot_window_q;

  assign slot_issue.valid = running_q;
  assign slot_issue.row = row_q;
  assign slot_issue.offset = offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_q <= '0;
      slot_data_q <= '0;
      slot_column_q <= '0;
      slot_window_q <= '0;
    end else begin
      slot_read_q <= slot_issue;
      slot_data_q <= slot_read_q;
      slot_column_q <= slot_data_q;
      slot_window_q <= slot_column_q;
    end
  end

  logic [LANES-1:1][21:0] b_first_q;
  logic [LANES-2:0][21:0] b_last_q;
  logic [LANES-1:0][14:0] value_q;

  logic write_sum_q;
  logic shift_lines_q;
  logic top_row_q;
  logic window_first_q;
  logic window_second_q;
  logic column_slot;
  logic write_slot;

  // filter parameters
  // The frame's parameters come from the sequencer in the other logic band, so the filter keeps a copy
  // beside its lanes. They are latched with the frame and first used three cycles after start.
  logic [3:0] weight_center_q;
  logic [3:0] weight_edge_q;
  logic [3:0] weight_corner_q;
  logic [3:0] sum_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_center_q <= '0;
      weight_edge_q <= '0;
      weight_corner_q <= '0;
      sum_shift_q <= '0;
    end else begin
      weight_center_q <= cfg.filter_center;
      weight_edge_q <= cfg.filter_edge;
      weight_corner_q <= cfg.filter_corner;
      sum_shift_q <= cfg.filter_shift;
    end
  end

  // decodes of the slot pipeline, registered one stage early because they select wide words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_lines_q <= 1'b0;
      top_row_q <= 1'b0;
      window_first_q <= 1'b0;
      window_second_q <= 1'b0;
    end else begin
      shift_lines_q <= slot_read_q.valid && (slot_read_q.row <= 6'(ttp_pkg::ROWS));
      top_row_q <= (slot_read_q.row == 6'd1);
      window_first_q <= (slot_column_q.offset == OFFSET_BITS'(0));
      window_second_q <= (slot_column_q.offset == OFFSET_BITS'(1));
    end
  end

  assign column_slot = slot_column_q.valid;

  // a slot writes row R - 1 at offsets 2 and up, and row R - 2 at offsets 0 and 1
  assign write_slot = slot_window_q.valid
                   && ((slot_window_q.offset >= OFFSET_BITS'(2))
                       ? ((slot_window_q.row >= 6'd1) && (slot_window_q.row <= 6'(ttp_pkg::ROWS)))
                       : (slot_window_q.row >= 6'd2));

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WIDTH-1:0][15:0] line_near_q;
    logic [WIDTH-1:0][15:0] line_far_q;
    logic signed [15:0] incoming;
    logic signed [15:0] centre_q;
    logic signed [16:0] vertical_q;
    logic signed [21:0] a_q;
    logic signed [21:0] b_q;
    logic signed [21:0] a_prev_q;
    logic signed [21:0] b_prev_q;
    logic signed [21:0] b_prev2_q;
    logic signed [22:0] p0_q;
    logic signed [23:0] sum_q;
    logic signed [23:0] operand_x;
    logic signed [23:0] operand_y;
    logic signed [23:0] operand_z;
    logic signed [23:0] shifted;
    logic signed [21:0] b_right;
    logic signed [21:0] b_left;
    logic [2:0] read_group;
    logic [2:0] group_q;
    logic inside_q;

    // node of this lane in the delta word, selected from lane-local registers
    if (GROUPS > 1) begin : g_group
      assign read_group = 3'(l * GROUPS) + 3'(slot_read_q.offset[OFFSET_BITS-1:3]);
    end else begin : g_single
      assign read_group = 3'(l);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_q <= '0;
        inside_q <= 1'b0;
      end else begin
        group_q <= read_group;
        inside_q <= (slot_read_q.row < 6'(ttp_pkg::ROWS));
      end
    end

    assign incoming = inside_q ? dr_data[16*group_q +: 16] : 16'sd0;

    // two rows of line buffer, shifted once a step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_near_q <= '0;
        line_far_q <= '0;
      end else if (shift_lines_q) begin
        line_near_q <= {incoming, line_near_q[WIDTH-1:1]};
        line_far_q <= {line_near_q[0], line_far_q[WIDTH-1:1]};
      end
    end

    // column of three rows around the output row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_q <= '0;
        vertical_q <= '0;
      end else if (shift_lines_q) begin
        centre_q <= line_near_q[0];
        vertical_q <= 17'(incoming) + (top_row_q ? 17'sd0 : 17'(signed'(line_far_q[0])));
      end
    end

    // centre and side weights of one column
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_q <= '0;
        b_q <= '0;
      end else if (column_slot) begin
        a_q <= 22'(centre_q * signed'({1'b0, weight_center_q})) + 22'(vertical_q * signed'({1'b0, weight_edge_q}));
        b_q <= 22'(centre_q * signed'({1'b0, weight_edge_q})) + 22'(vertical_q * signed'({1'b0, weight_corner_q}));
      end
    end

    if (l < LANES - 1) begin : g_right
      assign b_right = b_first_q[l+1];
    end else begin : g_right_edge
      assign b_right = '0;
    end
    if (l > 0) begin : g_left
      assign b_left = b_last_q[l-1];
    end else begin : g_left_edge
      assign b_left = '0;
    end

    // Offsets 0 and 1 of a strip need a neighbour lane's column that arrives at
    // the end of the row, so they are written in the first two slots of the
    // next row.
    always_comb begin
      if (window_second_q) begin
        operand_x = 24'(p0_q);
        operand_y = 24'(b_left);
        operand_z = '0;
      end else begin
        operand_x = 24'(a_prev_q);
        operand_y = 24'(b_prev2_q);
        operand_z = window_first_q ? 24'(b_right) : 24'(b_q);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_prev_q <= '0;
        b_prev_q <= '0;
        b_prev2_q <= '0;
        p0_q <= '0;
        sum_q <= '0;
      end else if (slot_window_q.valid) begin
        a_prev_q <= a_q;
        b_prev_q <= b_q;
        b_prev2_q <= b_prev_q;
        sum_q <= operand_x + operand_y + operand_z;
        if (window_second_q) begin
          p0_q <= 23'(a_prev_q) + 23'(b_q);
        end
      end
    end

    // halo columns for the neighbour lanes
    if (l > 0) begin : g_first
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          b_first_q[l] <= '0;
        end else if (slot_window_q.valid && window_first_q) begin
          b_first_q[l] <= b_q;
        end
      end
    end
    if (l < LANES - 1) begin : g_last
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          b_last_q[l] <= '0;
        end else if (slot_window_q.valid && window_first_q) begin
          b_last_q[l] <= b_prev_q;
        end
      end
    end

    // shift and clamp
    assign shifted = sum_q >>> sum_shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q[l] <= '0;
      end else if (write_sum_q) begin
        if (shifted[23]) begin
          value_q[l] <= '0;
        end else if (shifted[22:15] != 8'd0) begin
          value_q[l] <= 15'h7fff;
        end else begin
          value_q[l] <= shifted[14:0];
        end
      end
    end
  end

  // write address and offset of each slot
  logic                   write_clamp_q;
  logic [7:0]             address_sum_q;
  logic [7:0]             address_clamp_q;
  logic [OFFSET_BITS-1:0] column_sum_q;
  logic [OFFSET_BITS-1:0] column_clamp_q;
  logic [OFFSET_BITS-1:0] out_column;
  logic [4:0]             out_row;

  always_comb begin
    if (slot_window_q.offset == OFFSET_BITS'(0)) begin
      out_column = OFFSET_BITS'(WIDTH - 1);
      out_row = 5'(slot_window_q.row - 6'd2);
    end else if (slot_window_q.offset == OFFSET_BITS'(1)) begin
      out_column = '0;
      out_row = 5'(slot_window_q.row - 6'd2);
    end else begin
      out_column = slot_window_q.offset - 1'b1;
      out_row = 5'(slot_window_q.row - 6'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sum_q <= 1'b0;
      write_clamp_q <= 1'b0;
      address_sum_q <= '0;
      address_clamp_q <= '0;
      column_sum_q <= '0;
      column_clamp_q <= '0;
    end else begin
      write_sum_q <= write_slot;
      write_clamp_q <= write_sum_q;
      if (write_slot) begin
        address_sum_q <= {out_row, out_column[2:0]};
        column_sum_q <= out_column;
      end
      if (write_sum_q) begin
        address_clamp_q <= address_sum_q;
        column_clamp_q <= column_sum_q;
      end
    end
  end

  // word assembly: node m of the word belongs to lane m / GROUPS
  logic [127:0] write_data;
  logic [127:0] write_mask;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_data[16*m +: 16] = {1'b0, value_q[m / GROUPS]};
      if (GROUPS > 1) begin
        write_mask[16*m +: 16] = ((m % GROUPS) == int'(column_clamp_q) / 8) ? 16'hffff : 16'h0000;
      end else begin
        write_mask[16*m +: 16] = 16'hffff;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_clamp_q && !write_sum_q && !running_q && !slot_read_q.valid && !slot_data_q.valid && !slot_column_q.valid && !slot_window_q.valid;
    end
  end

  // resolved flags: bit 15 of the nodes in fw_mask
  logic [127:0] flag_data;
  logic [127:0] flag_mask;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      flag_data[16*m +: 16] = 16'h8000;
      flag_mask[16*m +: 16] = {fw_mask[m], 15'd0};
    end
  end

  // filtered frame banks, their read port and the flag writes
  logic             read_issue_q;
  logic [3:0][31:0] sram_rdata;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    ttp_sram_1p u_sram (
      .clk   (clk),
      .en    (write_clamp_q | fr_en | fw_en),
      .we    (write_clamp_q | fw_en),
      .addr  (write_clamp_q ? address_clamp_q : fw_en ? fw_addr : fr_addr),
      .wdata (fw_en ? flag_data[32*j +: 32] : write_data[32*j +: 32]),
      .wmask (fw_en ? flag_mask[32*j +: 32] : write_mask[32*j +: 32]),
      .rdata (sram_rdata[j])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue_q <= 1'b0;
    end else begin
      read_issue_q <= fr_en && !write_clamp_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_data <= '0;
    end else if (read_issue_q) begin
      fr_data <= sram_rdata;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(fr_en && write_clamp_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(fw_en && write_clamp_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(fw_en && fr_en));

endmodule
