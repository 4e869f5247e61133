module ttp_tracker
  import ttp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          done,
  // verilator lint_off UNUSEDSIGNAL
  input  trk_cfg_t      cfg,
  // verilator lint_on UNUSEDSIGNAL
  output logic          rec_en,
  output logic [7:0]    rec_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  stats_record_t rec_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]    contacts,
  output logic [3:0]    liftoffs,
  output logic          contact_limit,
  output logic          large_contact,
  output logic          ev_valid,
  output logic [63:0]   ev_data,
  output logic          ev_last,
  input  logic          ev_ready
);

  localparam int SLOTS = 10;
  localparam logic signed [23:0] INF = 24'sh7fffff;

  // eight words per track slot from 0x00, the cost matrix from 0x60 (16 words a row)
  localparam logic [2:0] WORD_POS = 3'd0;
  localparam logic [2:0] WORD_VEL = 3'd1;
  localparam logic [2:0] WORD_AGE = 3'd2;
  localparam logic [2:0] WORD_PRED = 3'd3;
  localparam logic [2:0] WORD_LIFT = 3'd4;

  typedef enum logic [4:0] {
    IDLE,
    SCAN,
    CENT_READ,
    CENT_WAIT,
    CENT_DIV_X,
    CENT_LOAD_Y,
    CENT_DIV_Y,
    CENT_STORE,
    PRED_READ,
    PRED_WAIT,
    PRED_WRITE,
    COST,
    HUNG_INIT,
    HUNG_ROW,
    HUNG_STEP,
    HUNG_SCAN,
    HUNG_UPDATE,
    HUNG_AUGMENT,
    MATCH,
    UPD_SLOT,
    UPD_WAIT,
    UPD_ERROR,
    UPD_FILTER,
    UPD_WRITE,
    LIFT_WAIT,
    BIRTH,
    FINISH,
    OUT_READ,
    OUT_WAIT,
    OUT_SEND
  } state_t;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [7:0] cost_address(input logic [3:0] row, input logic [3:0] col);
    return {row + 4'd6, col};
  endfunction

  state_t state;
  logic [7:0] scan_addr;
  logic [3:0] index;
  logic [3:0] column;
  logic [3:0] step;
  logic [3:0] hung_row;

  // track slots
  logic [SLOTS-1:0] track_valid;
  logic [SLOTS-1:0] matched;
  logic [SLOTS-1:0] born;
  logic [SLOTS-1:0] lifted;
  logic [3:0] source [SLOTS];

  // contact list in increasing label order
  logic [3:0] contact_number;
  logic [SLOTS-1:0] contact_taken;
  logic [12:0] contact_x [SLOTS];
  logic [12:0] contact_y [SLOTS];
  logic [7:0] contact_count [SLOTS];
  logic [11:0] contact_peak [SLOTS];

  // track SRAM port and read pipeline
  logic sram_en;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic [31:0] rdata;
  logic [6:0] sram_tag;
  logic [1:0] read_valid;
  logic [6:0] read_tag [2];

  // record port pipeline
  logic [1:0] rec_valid;

  ttp_sram_1p u_sram (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask (32'hffff_ffff),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
      read_valid <= '0;
      read_tag[0] <= '0;
      read_tag[1] <= '0;
      rec_valid <= '0;
    end else begin
      rdata <= sram_rdata;
      read_valid <= {read_valid[0], sram_en & ~sram_we};
      read_tag[0] <= sram_tag;
      read_tag[1] <= read_tag[0];
      rec_valid <= {rec_valid[0], rec_en};
    end
  end

  wire rdata_valid = read_valid[1];
  wire [2:0] rdata_word = read_tag[1][6:4];
  wire [3:0] rdata_index = read_tag[1][3:0];
  wire reads_idle = !sram_en && (read_valid == 2'b00);

  // array views
  logic [15:0] track_valid_view;
  logic [15:0] matched_view;
  logic [15:0] born_view;
  logic [15:0] contact_taken_view;
  logic [15:0] used_view;
  logic [15:0] row_used_view;
  logic [7:0] list_label_view [16];
  logic [3:0] source_view [16];
  logic [12:0] contact_x_view [16];
  logic [12:0] contact_y_view [16];
  logic [7:0] contact_count_view [16];
  logic [11:0] contact_peak_view [16];
  logic signed [23:0] u_view [16];
  logic signed [23:0] v_view [16];
  logic signed [23:0] minv_view [16];
  logic [3:0] way_view [16];
  logic [3:0] p_view [16];

  // candidate filter
  logic cand_valid;
  logic [18:0] cand_wsum;
  logic [7:0] cand_label;
  logic [7:0] rec_label [2];
  logic [18:0] weight_limit;

  assign weight_limit = (cfg.contact_min_weight == '0) ? 19'd1 : cfg.contact_min_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_wsum <= '0;
      cand_label <= '0;
      rec_label[0] <= '0;
      rec_label[1] <= '0;
    end else begin
      rec_label[0] <= rec_addr;
      rec_label[1] <= rec_label[0];
      cand_valid <= (state == SCAN) && rec_valid[1] && (rec_data.count != 8'd0) && (rec_data.wsum >= weight_limit);
      cand_wsum <= rec_data.wsum;
      cand_label <= rec_label[1];
    end
  end

  // top ten by wsum, largest first; an equal wsum never displaces an earlier (smaller) label
  logic [SLOTS-1:0] list_valid;
  logic [18:0] list_wsum [SLOTS];
  logic [7:0] list_label [SLOTS];
  logic [SLOTS-1:0] list_before;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      list_before[k] = !list_valid[k] || (cand_wsum > list_wsum[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        list_wsum[k] <= '0;
        list_label[k] <= '0;
      end
    end else if (state == IDLE && start) begin
      list_valid <= '0;
    end else if (cand_valid) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (list_before[k]) begin
          if (k == 0 || !list_before[k - 1]) begin
            list_valid[k] <= 1'b1;
            list_wsum[k] <= cand_wsum;
            list_label[k] <= cand_label;
          end else begin
            list_valid[k] <= list_valid[k - 1];
            list_wsum[k] <= list_wsum[k - 1];
            list_label[k] <= list_label[k - 1];
          end
        end
      end
    end
  end

  // contact index of a kept entry: kept labels below it
  logic [3:0] list_rank;
  logic [3:0] list_count;

  always_comb begin
    list_rank = '0;
    list_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (list_valid[k] && list_label[k] < list_label_view[index]) begin
        list_rank = list_rank + 4'd1;
      end
      if (list_valid[k]) begin
        list_count = list_count + 4'd1;
      end
    end
  end

  // centroid divider, one quotient bit a cycle
  logic [18:0] divisor;
  logic [18:0] remainder;
  logic [12:0] quotient;
  logic [23:0] wy_hold;
  logic [3:0] rank;
  logic [19:0] trial;
  logic [20:0] trial_difference;
  logic trial_fits;

  // one subtraction gives both the comparison and the new remainder
  assign trial = {remainder, quotient[12]};
  assign trial_difference = {1'b0, trial} - {2'b00, divisor};
  assign trial_fits = !trial_difference[20];

  // the remainder stays below the divisor, so a fitting trial leaves bit 19 clear
  assert property (@(posedge clk) disable iff (!rst_n) !(trial_fits && trial_difference[19]));

  // prediction and cost pipeline
  logic signed [15:0] pos_x;
  logic signed [15:0] pos_y;
  logic signed [15:0] vel_x;
  logic signed [15:0] vel_y;
  logic [3:0] age;
  logic signed [15:0] pred_x;
  logic signed [15:0] pred_y;
  logic signed [15:0] sum_x;
  logic signed [15:0] sum_y;

  assign sum_x = saturate(19'(pos_x) + 19'(vel_x));
  assign sum_y = saturate(19'(pos_y) + 19'(vel_y));

  logic cost_valid [4];
  logic [3:0] cost_column [4];
  logic cost_open [3];
  logic [12:0] cost_x;
  logic [12:0] cost_y;
  logic signed [17:0] diff_x;
  logic signed [17:0] diff_y;
  logic signed [17:0] diff_x_neg;
  logic signed [17:0] diff_y_neg;
  logic [17:0] distance;
  logic [16:0] cost_word_q;
  wire [16:0] big = {1'b0, cfg.gate} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        cost_valid[k] <= 1'b0;
        cost_column[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        cost_open[k] <= 1'b0;
      end
      cost_word_q <= '0;
      cost_x <= '0;
      cost_y <= '0;
      diff_x <= '0;
      diff_y <= '0;
      diff_x_neg <= '0;
      diff_y_neg <= '0;
      distance <= '0;
    end else begin
      cost_valid[0] <= (state == COST) && (column != 4'd10);
      cost_column[0] <= column;
      cost_open[0] <= track_valid_view[index] && (column < contact_number);
      cost_x <= contact_x_view[column];
      cost_y <= contact_y_view[column];

      cost_valid[1] <= cost_valid[0];
      cost_column[1] <= cost_column[0];
      cost_open[1] <= cost_open[0];
      diff_x <= 18'(pred_x) - 18'(cost_x);
      diff_y <= 18'(pred_y) - 18'(cost_y);
      diff_x_neg <= 18'(cost_x) - 18'(pred_x);
      diff_y_neg <= 18'(cost_y) - 18'(pred_y);

      cost_valid[2] <= cost_valid[1];
      cost_column[2] <= cost_column[1];
      cost_open[2] <= cost_open[1];
      distance <= (diff_x[17] ? diff_x_neg : diff_x) + (diff_y[17] ? diff_y_neg : diff_y);

      cost_valid[3] <= cost_valid[2];
      cost_column[3] <= cost_column[2];
      cost_word_q <= (cost_open[2] && distance <= {2'b00, cfg.gate}) ? distance[16:0] : big;
    end
  end

  // assignment state, rows and columns numbered from 1
  logic signed [23:0] u [1:SLOTS];
  logic signed [23:0] v [1:SLOTS];
  logic signed [23:0] minv [1:SLOTS];
  logic [3:0] way [1:SLOTS];
  logic [3:0] p [0:SLOTS];
  logic [SLOTS:1] used;
  logic [SLOTS:1] row_used;
  logic [3:0] j0;
  logic [3:0] j1;
  logic [3:0] i0;
  logic signed [23:0] delta;
  logic scan_a_valid;
  logic [3:0] scan_a_column;
  logic signed [23:0] scan_a_cur;
  logic scan_b_valid;
  logic [3:0] scan_b_column;
  logic signed [23:0] scan_b_min;
  // zero-filled views, so that every 4-bit index reads a defined value
  assign track_valid_view = 16'(track_valid);
  assign matched_view = 16'(matched);
  assign born_view = 16'(born);
  assign contact_taken_view = 16'(contact_taken);
  assign used_view = {5'd0, used, 1'b0};
  assign row_used_view = {5'd0, row_used, 1'b0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      list_label_view[k] = '0;
      source_view[k] = '0;
      contact_x_view[k] = '0;
      contact_y_view[k] = '0;
      contact_count_view[k] = '0;
      contact_peak_view[k] = '0;
      u_view[k] = '0;
      v_view[k] = '0;
      minv_view[k] = '0;
      way_view[k] = '0;
      p_view[k] = '0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      list_label_view[k] = list_label[k];
      source_view[k] = source[k];
      contact_x_view[k] = contact_x[k];
      contact_y_view[k] = contact_y[k];
      contact_count_view[k] = contact_count[k];
      contact_peak_view[k] = contact_peak[k];
    end
    for (int k = 1; k <= SLOTS; k++) begin
      u_view[k] = u[k];
      v_view[k] = v[k];
      minv_view[k] = minv[k];
      way_view[k] = way[k];
    end
    for (int k = 0; k <= SLOTS; k++) begin
      p_view[k] = p[k];
    end
  end

  wire [3:0] way_next = way_view[j0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= SLOTS; k++) begin
        u[k] <= '0;
        v[k] <= '0;
        minv[k] <= '0;
        way[k] <= '0;
      end
      for (int k = 0; k <= SLOTS; k++) begin
        p[k] <= '0;
      end
      used <= '0;
      row_used <= '0;
      j0 <= '0;
      j1 <= '0;
      i0 <= '0;
      delta <= '0;
      scan_a_valid <= 1'b0;
      scan_a_column <= '0;
      scan_a_cur <= '0;
      scan_b_valid <= 1'b0;
      scan_b_column <= '0;
      scan_b_min <= '0;
    end else begin
      scan_a_valid <= (state == HUNG_SCAN) && rdata_valid;
      if (rdata_valid) begin
        scan_a_column <= rdata_index;
        scan_a_cur <= $signed(24'(rdata[16:0])) - u_view[i0] - v_view[rdata_index];
      end
      scan_b_valid <= scan_a_valid && !used_view[scan_a_column];
      scan_b_column <= scan_a_column;
      scan_b_min <= (scan_a_cur < minv_view[scan_a_column]) ? scan_a_cur : minv_view[scan_a_column];

      case (state)
        HUNG_INIT: begin
          for (int k = 1; k <= SLOTS; k++) begin
            u[k] <= '0;
            v[k] <= '0;
            way[k] <= '0;
          end
          for (int k = 0; k <= SLOTS; k++) begin
            p[k] <= '0;
          end
        end

        HUNG_ROW: begin
          p[0] <= hung_row;
          j0 <= '0;
          used <= '0;
          row_used <= '0;
          for (int k = 1; k <= SLOTS; k++) begin
            minv[k] <= INF;
          end
        end

        HUNG_STEP: begin
          if (j0 != 4'd0) begin
            used[j0] <= 1'b1;
          end
          row_used[p_view[j0]] <= 1'b1;
          i0 <= p_view[j0];
          delta <= INF;
          j1 <= '0;
        end

        HUNG_SCAN: begin
          if (scan_a_valid && !used_view[scan_a_column] && scan_a_cur < minv_view[scan_a_column]) begin
            minv[scan_a_column] <= scan_a_cur;
            way[scan_a_column] <= j0;
          end
          if (scan_b_valid && scan_b_min < delta) begin
            delta <= scan_b_min;
            j1 <= scan_b_column;
          end
        end

        HUNG_UPDATE: begin
          if (row_used_view[column]) begin
            u[column] <= u_view[column] + delta;
          end
          if (used_view[column]) begin
            v[column] <= v_view[column] - delta;
          end else begin
            minv[column] <= minv_view[column] - delta;
          end
          if (column == 4'd10) begin
            j0 <= j1;
          end
        end

        HUNG_AUGMENT: begin
          p[j0] <= p_view[way_next];
          j0 <= way_next;
        end

        default: begin
        end
      endcase
    end
  end

  // Kalman update, gain times error in four nibble products and two adder levels
  // Each nibble product is the sum of two digit products, for which three times the error is
  // registered beside the error.
  function automatic logic signed [20:0] digit_product(input logic [1:0] digit, input logic signed [16:0] error,
                                                        input logic signed [18:0] error3);
    case (digit)
      2'd0: digit_product = '0;
      2'd1: digit_product = 21'(error);
      2'd2: digit_product = 21'(error) <<< 1;
      default: digit_product = 21'(error3);
    endcase
  endfunction

  logic mac_valid;
  logic [1:0] mac_op;
  logic [15:0] mac_gain;
  logic signed [16:0] mac_error;
  logic signed [18:0] mac_error3;
  logic signed [15:0] mac_base;
  logic [3:0] mac_stage_valid;
  logic [1:0] mac_stage_op [4];
  logic signed [15:0] mac_stage_base [3];
  logic signed [20:0] mac_part [4];
  logic signed [24:0] mac_low;
  logic signed [24:0] mac_high;
  logic signed [17:0] mac_product;
  logic signed [15:0] mac_result;
  logic signed [16:0] error_x;
  logic signed [16:0] error_y;
  logic [15:0] gain_pos;
  logic [15:0] gain_vel;
  logic signed [15:0] new_pos_x;
  logic signed [15:0] new_pos_y;
  logic signed [15:0] new_vel_x;
  logic signed [15:0] new_vel_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_stage_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        mac_stage_op[k] <= '0;
        mac_part[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        mac_stage_base[k] <= '0;
      end
      mac_low <= '0;
      mac_high <= '0;
      mac_product <= '0;
      mac_result <= '0;
    end else begin
      mac_stage_valid <= {mac_stage_valid[2:0], mac_valid};
      mac_stage_op[0] <= mac_op;
      mac_stage_base[0] <= mac_base;
      for (int k = 0; k < 4; k++) begin
        mac_part[k] <= digit_product(mac_gain[4 * k +: 2], mac_error, mac_error3)
                     + (digit_product(mac_gain[4 * k + 2 +: 2], mac_error, mac_error3) <<< 2);
      end

      mac_stage_op[1] <= mac_stage_op[0];
      mac_stage_base[1] <= mac_stage_base[0];
      mac_low <= 25'(mac_part[0]) + (25'(mac_part[1]) <<< 4);
      mac_high <= 25'(mac_part[2]) + (25'(mac_part[3]) <<< 4);

      mac_stage_op[2] <= mac_stage_op[1];
      mac_stage_base[2] <= mac_stage_base[1];
      mac_product <= 18'((33'(mac_low) + (33'(mac_high) <<< 8)) >>> 15);

      mac_stage_op[3] <= mac_stage_op[2];
      mac_result <= saturate(19'(mac_stage_base[2]) + 19'(mac_product));
    end
  end

  // lowest free slot for a birth, lowest pending beat
  logic [3:0] free_slot;
  logic [19:0] pending;
  logic [4:0] pending_first;
  logic [3:0] lift_count;

  always_comb begin
    free_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!track_valid[k]) begin
        free_slot = 4'(k);
      end
    end
    pending_first = '0;
    for (int k = 19; k >= 0; k--) begin
      if (pending[k]) begin
        pending_first = 5'(k);
      end
    end
    lift_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      lift_count = lift_count + 4'(lifted[k]);
    end
  end

  logic [3:0] beat_slot;
  logic beat_lift;
  logic [3:0] birth_slot;
  wire [3:0] pending_slot = (pending_first < 5'd10) ? pending_first[3:0] : 4'(pending_first - 5'd10);
  wire [3:0] beat_source = source_view[beat_slot];
  wire [3:0] match_row = p_view[rdata_index] - 4'd1;

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_addr <= '0;
      index <= '0;
      column <= '0;
      step <= '0;
      hung_row <= '0;
      done <= 1'b0;
      rec_en <= 1'b0;
      rec_addr <= '0;
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      sram_tag <= '0;
      track_valid <= '0;
      matched <= '0;
      born <= '0;
      lifted <= '0;
      contact_taken <= '0;
      contact_number <= '0;
      contact_limit <= 1'b0;
      large_contact <= 1'b0;
      contacts <= '0;
      liftoffs <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        source[k] <= '0;
        contact_x[k] <= '0;
        contact_y[k] <= '0;
        contact_count[k] <= '0;
        contact_peak[k] <= '0;
      end
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      wy_hold <= '0;
      rank <= '0;
      pos_x <= '0;
      pos_y <= '0;
      vel_x <= '0;
      vel_y <= '0;
      age <= '0;
      pred_x <= '0;
      pred_y <= '0;
      error_x <= '0;
      error_y <= '0;
      gain_pos <= '0;
      gain_vel <= '0;
      new_pos_x <= '0;
      new_pos_y <= '0;
      new_vel_x <= '0;
      new_vel_y <= '0;
      mac_valid <= 1'b0;
      mac_op <= '0;
      mac_gain <= '0;
      mac_error <= '0;
      mac_error3 <= '0;
      mac_base <= '0;
      birth_slot <= '0;
      pending <= '0;
      beat_slot <= '0;
      beat_lift <= 1'b0;
      ev_valid <= 1'b0;
      ev_data <= '0;
      ev_last <= 1'b0;
    end else begin
      done <= 1'b0;
      rec_en <= 1'b0;
      rec_addr <= '0;
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      mac_valid <= 1'b0;

      if (cand_valid && list_valid[SLOTS - 1]) begin
        contact_limit <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            scan_addr <= 8'd1;
            matched <= '0;
            born <= '0;
            lifted <= '0;
            contact_taken <= '0;
            contact_limit <= 1'b0;
            large_contact <= 1'b0;
            state <= SCAN;
          end
        end

        // candidates from records 1 to 254
        SCAN: begin
          if (scan_addr != 8'd255) begin
            rec_en <= 1'b1;
            rec_addr <= scan_addr;
            scan_addr <= scan_addr + 8'd1;
          end else if (!rec_en && rec_valid == 2'b00 && !cand_valid) begin
            contact_number <= list_count;
            index <= '0;
            state <= CENT_READ;
          end
        end

        // centroids of the kept candidates, stored at their contact index
        CENT_READ: begin
          if (index == contact_number) begin
            index <= '0;
            step <= '0;
            state <= PRED_READ;
          end else begin
            rec_en <= 1'b1;
            rec_addr <= list_label_view[index];
            state <= CENT_WAIT;
          end
        end

        CENT_WAIT: begin
          rank <= list_rank;
          if (rec_valid[1]) begin
            divisor <= rec_data.wsum;
            remainder <= {1'b0, rec_data.wx[24:7]};
            quotient <= {rec_data.wx[6:0], 6'd0};
            wy_hold <= rec_data.wy;
            contact_count[list_rank] <= rec_data.count;
            contact_peak[list_rank] <= rec_data.peak_value[14:3];
            if (rec_data.count == 8'd255) begin
              large_contact <= 1'b1;
            end
            step <= '0;
            state <= CENT_DIV_X;
          end
        end

        CENT_DIV_X, CENT_DIV_Y: begin
          remainder <= trial_fits ? trial_difference[18:0] : trial[18:0];
          quotient <= {quotient[11:0], trial_fits};
          step <= step + 4'd1;
          if (step == 4'd12) begin
            state <= (state == CENT_DIV_X) ? CENT_LOAD_Y : CENT_STORE;
          end
        end

        CENT_LOAD_Y: begin
          contact_x[rank] <= quotient;
          remainder <= {2'b00, wy_hold[23:7]};
          quotient <= {wy_hold[6:0], 6'd0};
          step <= '0;
          state <= CENT_DIV_Y;
        end

        CENT_STORE: begin
          contact_y[rank] <= quotient;
          index <= index + 4'd1;
          state <= CENT_READ;
        end

        // prediction of each valid track, then its row of the cost matrix
        PRED_READ: begin
          if (!track_valid_view[index]) begin
            column <= '0;
            state <= COST;
          end else begin
            sram_en <= 1'b1;
            sram_addr <= {1'b0, index, (step == 4'd0) ? WORD_POS : WORD_VEL};
            sram_tag <= {(step == 4'd0) ? WORD_POS : WORD_VEL, index};
            step <= step + 4'd1;
            if (step == 4'd1) begin
              state <= PRED_WAIT;
            end
          end
        end

        PRED_WAIT: begin
          if (rdata_valid && rdata_word == WORD_POS) begin
            pos_x <= rdata[15:0];
            pos_y <= rdata[31:16];
          end
          if (rdata_valid && rdata_word == WORD_VEL) begin
            vel_x <= rdata[15:0];
            vel_y <= rdata[31:16];
            state <= PRED_WRITE;
          end
        end

        PRED_WRITE: begin
          pred_x <= sum_x;
          pred_y <= sum_y;
          sram_en <= 1'b1;
          sram_we <= 1'b1;
          sram_addr <= {1'b0, index, WORD_PRED};
          sram_wdata <= {sum_y, sum_x};
          column <= '0;
          state <= COST;
        end

        COST: begin
          if (column != 4'd10) begin
            column <= column + 4'd1;
          end
          if (cost_valid[3]) begin
            sram_en <= 1'b1;
            sram_we <= 1'b1;
            sram_addr <= cost_address(index, cost_column[3]);
            sram_wdata <= {15'd0, cost_word_q};
          end
          if (column == 4'd10 && !cost_valid[0] && !cost_valid[1] && !cost_valid[2] && !cost_valid[3]) begin
            step <= '0;
            index <= index + 4'd1;
            hung_row <= 4'd1;
            state <= (index == 4'd9) ? HUNG_INIT : PRED_READ;
          end
        end

        // minimum-cost assignment
        HUNG_INIT: begin
          state <= HUNG_ROW;
        end

        HUNG_ROW: begin
          state <= HUNG_STEP;
        end

        HUNG_STEP: begin
          column <= 4'd1;
          state <= HUNG_SCAN;
        end

        HUNG_SCAN: begin
          if (column != 4'd11) begin
            sram_en <= 1'b1;
            sram_addr <= cost_address(i0 - 4'd1, column - 4'd1);
            sram_tag <= {3'd0, column};
            column <= column + 4'd1;
          end else if (reads_idle && !scan_a_valid && !scan_b_valid) begin
            column <= 4'd1;
            state <= HUNG_UPDATE;
          end
        end

        HUNG_UPDATE: begin
          column <= column + 4'd1;
          if (column == 4'd10) begin
            state <= (p_view[j1] != 4'd0) ? HUNG_STEP : HUNG_AUGMENT;
          end
        end

        HUNG_AUGMENT: begin
          if (way_next == 4'd0) begin
            if (hung_row == 4'd10) begin
              column <= 4'd1;
              state <= MATCH;
            end else begin
              hung_row <= hung_row + 4'd1;
              state <= HUNG_ROW;
            end
          end
        end

        // pairs within the gate
        MATCH: begin
          if (column != 4'd11) begin
            sram_en <= 1'b1;
            sram_addr <= cost_address(p_view[column] - 4'd1, column - 4'd1);
            sram_tag <= {3'd0, column};
            column <= column + 4'd1;
          end else if (reads_idle) begin
            index <= '0;
            step <= '0;
            state <= UPD_SLOT;
          end
          if (rdata_valid && rdata[16:0] <= {1'b0, cfg.gate}) begin
            matched[match_row] <= 1'b1;
            source[match_row] <= rdata_index - 4'd1;
            contact_taken[rdata_index - 4'd1] <= 1'b1;
          end
        end

        // update or lift off each valid track
        UPD_SLOT: begin
          if (index == 4'd10) begin
            index <= '0;
            step <= '0;
            state <= BIRTH;
          end else if (!track_valid_view[index]) begin
            index <= index + 4'd1;
          end else if (!matched_view[index]) begin
            sram_en <= 1'b1;
            sram_addr <= {1'b0, index, WORD_POS};
            sram_tag <= {WORD_LIFT, index};
            state <= LIFT_WAIT;
          end else begin
            sram_en <= 1'b1;
            case (step)
              4'd0: begin
                sram_addr <= {1'b0, index, WORD_PRED};
                sram_tag <= {WORD_PRED, index};
              end
              4'd1: begin
                sram_addr <= {1'b0, index, WORD_VEL};
                sram_tag <= {WORD_VEL, index};
              end
              default: begin
                sram_addr <= {1'b0, index, WORD_AGE};
                sram_tag <= {WORD_AGE, index};
              end
            endcase
            step <= step + 4'd1;
            if (step == 4'd2) begin
              state <= UPD_WAIT;
            end
          end
        end

        LIFT_WAIT: begin
          if (rdata_valid) begin
            sram_en <= 1'b1;
            sram_we <= 1'b1;
            sram_addr <= {1'b0, index, WORD_LIFT};
            sram_wdata <= rdata;
            track_valid[index] <= 1'b0;
            lifted[index] <= 1'b1;
            index <= index + 4'd1;
            state <= UPD_SLOT;
          end
        end

        UPD_WAIT: begin
          if (rdata_valid && rdata_word == WORD_PRED) begin
            pos_x <= rdata[15:0];
            pos_y <= rdata[31:16];
          end
          if (rdata_valid && rdata_word == WORD_VEL) begin
            vel_x <= rdata[15:0];
            vel_y <= rdata[31:16];
          end
          if (rdata_valid && rdata_word == WORD_AGE) begin
            age <= rdata[3:0];
            state <= UPD_ERROR;
          end
        end

        UPD_ERROR: begin
          error_x <= 17'(contact_x_view[source_view[index]]) - 17'(pos_x);
          error_y <= 17'(contact_y_view[source_view[index]]) - 17'(pos_y);
          gain_pos <= cfg.gain_pos[3'(age - 4'd1)];
          gain_vel <= cfg.gain_vel[3'(age - 4'd1)];
          step <= '0;
          state <= UPD_FILTER;
        end

        UPD_FILTER: begin
          if (step < 4'd4) begin
            mac_valid <= 1'b1;
            mac_op <= step[1:0];
            mac_gain <= step[0] ? gain_vel : gain_pos;
            mac_error <= step[1] ? error_y : error_x;
            mac_error3 <= 19'(step[1] ? error_y : error_x) * 19'sd3;
            case (step[1:0])
              2'd0: mac_base <= pos_x;
              2'd1: mac_base <= vel_x;
              2'd2: mac_base <= pos_y;
              default: mac_base <= vel_y;
            endcase
            step <= step + 4'd1;
          end
          if (mac_stage_valid[3]) begin
            case (mac_stage_op[3])
              2'd0: new_pos_x <= mac_result;
              2'd1: new_vel_x <= mac_result;
              2'd2: new_pos_y <= mac_result;
              default: begin
                new_vel_y <= mac_result;
                step <= '0;
                state <= UPD_WRITE;
              end
            endcase
          end
        end

        UPD_WRITE: begin
          sram_en <= 1'b1;
          sram_we <= 1'b1;
          case (step)
            4'd0: begin
              sram_addr <= {1'b0, index, WORD_POS};
              sram_wdata <= {new_pos_y, new_pos_x};
            end
            4'd1: begin
              sram_addr <= {1'b0, index, WORD_VEL};
              sram_wdata <= {new_vel_y, new_vel_x};
            end
            default: begin
              sram_addr <= {1'b0, index, WORD_AGE};
              sram_wdata <= {28'd0, (age == 4'd8) ? 4'd8 : age + 4'd1};
            end
          endcase
          step <= step + 4'd1;
          if (step == 4'd2) begin
            step <= '0;
            index <= index + 4'd1;
            state <= UPD_SLOT;
          end
        end

        // unmatched contacts into the lowest free slots
        BIRTH: begin
          if (index == contact_number) begin
            state <= FINISH;
          end else if (contact_taken_view[index]) begin
            index <= index + 4'd1;
          end else begin
            sram_en <= 1'b1;
            sram_we <= 1'b1;
            case (step)
              4'd0: begin
                birth_slot <= free_slot;
                sram_addr <= {1'b0, free_slot, WORD_POS};
                sram_wdata <= {3'd0, contact_y_view[index], 3'd0, contact_x_view[index]};
              end
              4'd1: begin
                sram_addr <= {1'b0, birth_slot, WORD_VEL};
                sram_wdata <= '0;
              end
              default: begin
                sram_addr <= {1'b0, birth_slot, WORD_AGE};
                sram_wdata <= 32'd1;
                track_valid[birth_slot] <= 1'b1;
                born[birth_slot] <= 1'b1;
                source[birth_slot] <= index;
                index <= index + 4'd1;
              end
            endcase
            step <= (step == 4'd2) ? 4'd0 : step + 4'd1;
          end
        end

        FINISH: begin
          done <= 1'b1;
          contacts <= contact_number;
          liftoffs <= lift_count;
          pending <= {track_valid, lifted};
          state <= OUT_READ;
        end

        // lift-off beats, then contact beats, each in slot order
        OUT_READ: begin
          if (pending == '0) begin
            state <= IDLE;
          end else begin
            sram_en <= 1'b1;
            sram_addr <= {1'b0, pending_slot, (pending_first < 5'd10) ? WORD_LIFT : WORD_POS};
            sram_tag <= '0;
            beat_slot <= pending_slot;
            beat_lift <= pending_first < 5'd10;
            state <= OUT_WAIT;
          end
        end

        OUT_WAIT: begin
          if (rdata_valid) begin
            ev_valid <= 1'b1;
            ev_last <= (pending & (pending - 20'd1)) == '0;
            if (beat_lift) begin
              ev_data <= {BEAT_LIFTOFF, beat_slot, 4'd0, rdata[15:0], rdata[31:16], 20'd0};
            end else begin
              ev_data <= {BEAT_CONTACT, beat_slot, born_view[beat_slot], contact_count_view[beat_source] == 8'd255, 2'd0,
                          rdata[15:0], rdata[31:16], contact_count_view[beat_source], contact_peak_view[beat_source]};
            end
            state <= OUT_SEND;
          end
        end

        OUT_SEND: begin
          if (ev_ready) begin
            ev_valid <= 1'b0;
            ev_last <= 1'b0;
            pending[pending_first] <= 1'b0;
            state <= OUT_READ;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
