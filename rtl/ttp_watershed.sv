module ttp_watershed
  import ttp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  output logic             split,
  output logic             exhausted,

  // record port
  output logic             rec_en,
  output logic [7:0]       rec_addr,
  input  stats_record_t    rec_data,

  // label port
  output logic             lr_en,
  output logic             lr_we,
  output logic [7:0]       lr_addr,
  output logic [63:0]      lr_wdata,
  output logic [63:0]      lr_wmask,
  input  logic [63:0]      lr_data,

  // filtered port
  output logic             fr_en,
  output logic [7:0]       fr_addr,
  input  logic [127:0]     fr_data,

  // peak list and free codes
  input  logic [31:0]      peak_valid,
  input  logic [31:0][4:0] peak_row,
  input  logic [31:0][5:0] peak_col,
  input  logic [31:0][7:0] peak_label,
  input  logic [255:0]     code_free
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_SCAN,
    S_RECORD,
    S_CODES,
    S_ROW,
    S_LOAD,
    S_PAIRS,
    S_PICK,
    S_NEXT,
    S_DONE
  } state_t;

  state_t state;

  // frame
  logic [7:0]   label_q;
  logic [255:0] free_q;
  logic [255:0] given_q;
  logic         split_q;
  logic         exhausted_q;

  // the label's record and peaks
  logic [4:0]   row_min_q;
  logic [4:0]   row_max_q;
  logic [5:0]   col_min_q;
  logic [5:0]   col_max_q;
  logic [1:0]   record_wait_q;
  logic [31:0]  listed_q;
  logic [4:0]   peak_index_q;
  logic         first_q;
  logic         coded_q;

  // sweep
  logic         backward_q;
  logic         sweep_changed_q;
  logic         row_changed_q;
  logic         row_backward_q;
  logic [4:0]   row_q;
  logic [2:0]   column_q;
  logic [3:0]   columns_left_q;
  logic [3:0]   columns_q;
  logic [2:0]   first_column_q;
  logic [7:0]   wrap_west_q;
  logic [7:0]   wrap_east_q;

  // window of word columns k-1, k, k+1 (slots) and rows r-1, r, r+1
  logic [63:0]  window_label_q [3][3];
  logic [127:0] window_value_q [3][3];

  // window loads
  logic [1:0]   load_slot_q;
  logic [1:0]   load_row_q;
  logic [3:0]   load_left_q;
  logic [3:0]   load_wait_q;
  logic         read1_valid_q;
  logic         read2_valid_q;
  logic [1:0]   read1_slot_q;
  logic [1:0]   read2_slot_q;
  logic [1:0]   read1_row_q;
  logic [1:0]   read2_row_q;
  logic         read1_zero_q;
  logic         read2_zero_q;

  // port requests, registered a cycle ahead
  logic         record_en_q;
  logic [7:0]   record_addr_q;
  logic         label_en_q;
  logic         label_we_q;
  logic [7:0]   label_addr_q;
  logic [63:0]  label_wdata_q;
  logic [63:0]  label_wmask_q;
  logic         filtered_en_q;
  logic [7:0]   filtered_addr_q;
  logic         issue_valid_q;
  logic [1:0]   issue_slot_q;
  logic [1:0]   issue_row_q;
  logic         issue_zero_q;

  assign rec_en = record_en_q;
  assign rec_addr = record_addr_q;
  assign lr_en = label_en_q;
  assign lr_we = label_we_q;
  assign lr_addr = label_addr_q;
  assign lr_wdata = label_wdata_q;
  assign lr_wmask = label_wmask_q;
  assign fr_en = filtered_en_q;
  assign fr_addr = filtered_addr_q;

  // lowest free code
  logic [255:0] available;
  logic [7:0]   code;
  logic         code_valid;

  always_comb begin
    available = free_q & ~given_q;
    code_valid = |available;
    code = '0;
    for (int c = 255; c >= 0; c--) begin
      if (available[c]) begin
        code = 8'(c);
      end
    end
  end

  // peaks of the label
  logic [31:0] peak_match;
  logic        listed;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      peak_match[i] = peak_valid[i] && (peak_label[i] == label_q);
    end
    listed = |peak_match;
  end

  // successor tree, first two levels
  logic        pair_valid [8][2];
  logic [14:0] pair_value [8][2];
  logic [7:0]  pair_label [8][2];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic        valid [8];
      logic [14:0] value [8];
      logic [7:0]  label [8];
      logic        valid_level [4];
      logic [14:0] value_level [4];
      logic [7:0]  label_level [4];

      // neighbors NW, N, NE, W, E, SW, S, SE
      for (int d = 0; d < 8; d++) begin
        logic [1:0] row;
        logic [1:0] slot;
        int node;
        row = (d < 3) ? 2'd0 : (d < 5) ? 2'd1 : 2'd2;
        slot = (d == 0 || d == 3 || d == 5) ? 2'd0 : (d == 1 || d == 6) ? 2'd1 : 2'd2;
        node = m;
        if (slot == 0 && wrap_west_q[m]) begin
          node = m - 1;
        end
        if (slot == 2 && wrap_east_q[m]) begin
          node = m + 1;
        end
        if (node < 0 || node > 7) begin
          label[d] = LABEL_BACKGROUND;
          value[d] = 15'd0;
        end else begin
          label[d] = window_label_q[slot][row][8*node +: 8];
          value[d] = window_value_q[slot][row][16*node +: 15];
        end
        valid[d] = (label[d] != LABEL_BACKGROUND) && (label[d] != LABEL_UNLABELED);
      end

      // largest value, first on ties
      for (int k = 0; k < 4; k++) begin
        if (valid[2*k+1] && (!valid[2*k] || value[2*k+1] > value[2*k])) begin
          valid_level[k] = valid[2*k+1];
          value_level[k] = value[2*k+1];
          label_level[k] = label[2*k+1];
        end else begin
          valid_level[k] = valid[2*k];
          value_level[k] = value[2*k];
          label_level[k] = label[2*k];
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (valid_level[2*k+1] && (!valid_level[2*k] || value_level[2*k+1] > value_level[2*k])) begin
          pair_valid[m][k] = valid_level[2*k+1];
          pair_value[m][k] = value_level[2*k+1];
          pair_label[m][k] = label_level[2*k+1];
        end else begin
          pair_valid[m][k] = valid_level[2*k];
          pair_value[m][k] = value_level[2*k];
          pair_label[m][k] = label_level[2*k];
        end
      end
    end
  end

  // last level, against the center node
  logic        pair_valid_q [8][2];
  logic [14:0] pair_value_q [8][2];
  logic [7:0]  pair_label_q [8][2];
  logic [63:0] new_label;
  logic [7:0]  change;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0]  center_label;
      logic [14:0] center_value;
      logic        take_second;
      logic        rise [2];
      logic        differ [2];
      logic        update;

      center_label = window_label_q[1][1][8*m +: 8];
      center_value = window_value_q[1][1][16*m +: 15];
      take_second = pair_valid_q[m][1] && (!pair_valid_q[m][0] || pair_value_q[m][1] > pair_value_q[m][0]);
      for (int k = 0; k < 2; k++) begin
        rise[k] = pair_valid_q[m][k] && (pair_value_q[m][k] > center_value);
        differ[k] = (pair_label_q[m][k] != center_label);
      end
      update = (center_label != LABEL_BACKGROUND) && (center_label != LABEL_UNLABELED) && (take_second ? rise[1] : rise[0]);
      change[m] = update && (take_second ? differ[1] : differ[0]);
      new_label[8*m +: 8] = change[m] ? (take_second ? pair_label_q[m][1] : pair_label_q[m][0]) : center_label;
    end
  end

  // next window read
  logic [2:0] row_start_column;
  logic [2:0] slide_column;
  logic [1:0] slide_slot;
  logic [2:0] request_column;
  logic [1:0] request_slot;
  logic [1:0] request_row;
  logic       request_zero;
  logic [7:0] request_addr;

  assign row_start_column = row_backward_q ? 3'(first_column_q + 3'(columns_q) - 3'd1) : first_column_q;
  assign slide_column = row_backward_q ? column_q - 3'd1 : column_q + 3'd1;
  assign slide_slot = row_backward_q ? 2'd0 : 2'd2;

  always_comb begin
    logic [5:0] row;
    if (state == S_ROW) begin
      request_column = row_start_column;
      request_slot = 2'd0;
      request_row = 2'd0;
    end else if (state == S_NEXT) begin
      request_column = slide_column;
      request_slot = slide_slot;
      request_row = 2'd0;
    end else begin
      request_column = column_q;
      request_slot = load_slot_q;
      request_row = load_row_q;
    end
    row = {1'b0, row_q} + 6'(request_row) - 6'd1;
    request_zero = row[5] || (row > 6'd31);
    request_addr = {row[4:0], request_column + 3'(request_slot) - 3'd1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      label_q <= '0;
      free_q <= '0;
      given_q <= '0;
      split_q <= 1'b0;
      exhausted_q <= 1'b0;
      row_min_q <= '0;
      row_max_q <= '0;
      col_min_q <= '0;
      col_max_q <= '0;
      record_wait_q <= '0;
      listed_q <= '0;
      peak_index_q <= '0;
      first_q <= 1'b0;
      coded_q <= 1'b0;
      backward_q <= 1'b0;
      sweep_changed_q <= 1'b0;
      row_changed_q <= 1'b0;
      row_backward_q <= 1'b0;
      row_q <= '0;
      column_q <= '0;
      columns_left_q <= '0;
      columns_q <= '0;
      first_column_q <= '0;
      wrap_west_q <= '0;
      wrap_east_q <= '0;
      for (int s = 0; s < 3; s++) begin
        for (int r = 0; r < 3; r++) begin
          window_label_q[s][r] <= '0;
          window_value_q[s][r] <= '0;
        end
      end
      load_slot_q <= '0;
      load_row_q <= '0;
      load_left_q <= '0;
      load_wait_q <= '0;
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      read1_slot_q <= '0;
      read2_slot_q <= '0;
      read1_row_q <= '0;
      read2_row_q <= '0;
      read1_zero_q <= 1'b0;
      read2_zero_q <= 1'b0;
      for (int m = 0; m < 8; m++) begin
        for (int k = 0; k < 2; k++) begin
          pair_valid_q[m][k] <= 1'b0;
          pair_value_q[m][k] <= '0;
          pair_label_q[m][k] <= '0;
        end
      end
      record_en_q <= 1'b0;
      record_addr_q <= '0;
      label_en_q <= 1'b0;
      label_we_q <= 1'b0;
      label_addr_q <= '0;
      label_wdata_q <= '0;
      label_wmask_q <= '0;
      filtered_en_q <= 1'b0;
      filtered_addr_q <= '0;
      issue_valid_q <= 1'b0;
      issue_slot_q <= '0;
      issue_row_q <= '0;
      issue_zero_q <= 1'b0;
    end else begin
      done <= 1'b0;

      // requests last one cycle
      record_en_q <= 1'b0;
      record_addr_q <= '0;
      label_en_q <= 1'b0;
      label_we_q <= 1'b0;
      label_addr_q <= '0;
      label_wdata_q <= '0;
      label_wmask_q <= '0;
      filtered_en_q <= 1'b0;
      filtered_addr_q <= '0;
      issue_valid_q <= 1'b0;

      // window reads in flight
      read1_valid_q <= issue_valid_q;
      read1_slot_q <= issue_slot_q;
      read1_row_q <= issue_row_q;
      read1_zero_q <= issue_zero_q;
      read2_valid_q <= read1_valid_q;
      read2_slot_q <= read1_slot_q;
      read2_row_q <= read1_row_q;
      read2_zero_q <= read1_zero_q;
      if (read2_valid_q) begin
        window_label_q[read2_slot_q][read2_row_q] <= read2_zero_q ? 64'd0 : lr_data;
        window_value_q[read2_slot_q][read2_row_q] <= read2_zero_q ? 128'd0 : fr_data;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SCAN;
            label_q <= 8'd1;
            free_q <= code_free;
            given_q <= '0;
            split_q <= 1'b0;
            exhausted_q <= 1'b0;
          end
        end

        S_SCAN: begin
          if (label_q == LABEL_UNLABELED) begin
            state <= S_DONE;
          end else if (listed) begin
            state <= S_RECORD;
            record_en_q <= 1'b1;
            record_addr_q <= label_q;
            record_wait_q <= '0;
            listed_q <= peak_match;
          end else begin
            label_q <= label_q + 1'b1;
          end
        end

        S_RECORD: begin
          record_wait_q <= record_wait_q + 1'b1;
          if (record_wait_q == 2'd2) begin
            row_min_q <= rec_data.row_min;
            row_max_q <= rec_data.row_max;
            col_min_q <= rec_data.col_min;
            col_max_q <= rec_data.col_max;
            if (rec_data.peaks >= 2'd2) begin
              state <= S_CODES;
              peak_index_q <= '0;
              first_q <= 1'b1;
              coded_q <= 1'b0;
            end else begin
              state <= S_SCAN;
              label_q <= label_q + 1'b1;
            end
          end
        end

        // codes for later peaks
        S_CODES: begin
          logic coding;
          coding = listed_q[peak_index_q] && !first_q && code_valid;
          if (listed_q[peak_index_q]) begin
            if (first_q) begin
              first_q <= 1'b0;
            end else if (code_valid) begin
              given_q[code] <= 1'b1;
              split_q <= 1'b1;
              coded_q <= 1'b1;
            end else begin
              exhausted_q <= 1'b1;
            end
          end
          if (coding) begin
            label_en_q <= 1'b1;
            label_we_q <= 1'b1;
            label_addr_q <= {peak_row[peak_index_q], peak_col[peak_index_q][2:0]};
            label_wdata_q <= {8{code}};
            label_wmask_q <= 64'hFF << (8 * peak_col[peak_index_q][5:3]);
          end
          peak_index_q <= peak_index_q + 1'b1;
          if (peak_index_q == 5'd31) begin
            if (coded_q || coding) begin
              logic [6:0] width;
              width = 7'(col_max_q) - 7'(col_min_q) + 7'd1;
              state <= S_ROW;
              backward_q <= 1'b0;
              sweep_changed_q <= 1'b0;
              row_backward_q <= 1'b0;
              row_q <= row_min_q;
              columns_q <= (width >= 7'd8) ? 4'd8 : 4'(width);
              first_column_q <= (width >= 7'd8) ? 3'd0 : col_min_q[2:0];
            end else begin
              state <= S_SCAN;
              label_q <= label_q + 1'b1;
            end
          end
        end

        // start of a row, all three word columns
        S_ROW: begin
          column_q <= row_start_column;
          row_changed_q <= 1'b0;
          columns_left_q <= columns_q;
          state <= S_LOAD;
          issue_valid_q <= 1'b1;
          issue_slot_q <= request_slot;
          issue_row_q <= request_row;
          issue_zero_q <= request_zero;
          if (!request_zero) begin
            label_en_q <= 1'b1;
            label_addr_q <= request_addr;
            filtered_en_q <= 1'b1;
            filtered_addr_q <= request_addr;
          end
          load_slot_q <= 2'd0;
          load_row_q <= 2'd1;
          load_left_q <= 4'd8;
          load_wait_q <= 4'd9;
        end

        S_LOAD: begin
          // One copy for each node keeps the fanout off the successor tree.
          wrap_west_q <= {8{column_q == 3'd0}};
          wrap_east_q <= {8{column_q == 3'd7}};
          if (load_left_q != 4'd0) begin
            load_left_q <= load_left_q - 1'b1;
            issue_valid_q <= 1'b1;
            issue_slot_q <= request_slot;
            issue_row_q <= request_row;
            issue_zero_q <= request_zero;
            if (!request_zero) begin
              label_en_q <= 1'b1;
              label_addr_q <= request_addr;
              filtered_en_q <= 1'b1;
              filtered_addr_q <= request_addr;
            end
            if (load_row_q == 2'd2) begin
              load_row_q <= 2'd0;
              load_slot_q <= load_slot_q + 1'b1;
            end else begin
              load_row_q <= load_row_q + 1'b1;
            end
          end
          if (read2_valid_q) begin
            load_wait_q <= load_wait_q - 1'b1;
            if (load_wait_q == 4'd1) begin
              state <= S_PAIRS;
            end
          end
        end

        S_PAIRS: begin
          for (int m = 0; m < 8; m++) begin
            for (int k = 0; k < 2; k++) begin
              pair_valid_q[m][k] <= pair_valid[m][k];
              pair_value_q[m][k] <= pair_value[m][k];
              pair_label_q[m][k] <= pair_label[m][k];
            end
          end
          state <= S_PICK;
        end

        S_PICK: begin
          if (change != 8'd0) begin
            label_en_q <= 1'b1;
            label_we_q <= 1'b1;
            label_addr_q <= {row_q, column_q};
            label_wdata_q <= new_label;
            for (int m = 0; m < 8; m++) begin
              label_wmask_q[8*m +: 8] <= {8{change[m]}};
            end
            sweep_changed_q <= 1'b1;
            row_changed_q <= 1'b1;
            split_q <= 1'b1;
          end
          window_label_q[1][1] <= new_label;
          state <= S_NEXT;
        end

        // S_PICK's write goes out here
        S_NEXT: begin
          if (columns_left_q != 4'd1) begin
            // slide one word column and load the new edge column
            columns_left_q <= columns_left_q - 1'b1;
            column_q <= slide_column;
            issue_valid_q <= 1'b1;
            issue_slot_q <= request_slot;
            issue_row_q <= request_row;
            issue_zero_q <= request_zero;
            if (!request_zero) begin
              label_en_q <= 1'b1;
              label_addr_q <= request_addr;
              filtered_en_q <= 1'b1;
              filtered_addr_q <= request_addr;
            end
            if (!row_backward_q) begin
              for (int r = 0; r < 3; r++) begin
                window_label_q[0][r] <= window_label_q[1][r];
                window_value_q[0][r] <= window_value_q[1][r];
                window_label_q[1][r] <= window_label_q[2][r];
                window_value_q[1][r] <= window_value_q[2][r];
              end
            end else begin
              for (int r = 0; r < 3; r++) begin
                window_label_q[2][r] <= window_label_q[1][r];
                window_value_q[2][r] <= window_value_q[1][r];
                window_label_q[1][r] <= window_label_q[0][r];
                window_value_q[1][r] <= window_value_q[0][r];
              end
            end
            load_slot_q <= slide_slot;
            load_row_q <= 2'd1;
            load_left_q <= 4'd2;
            load_wait_q <= 4'd3;
            state <= S_LOAD;
          end else if (row_changed_q) begin
            // A chain along the row crosses its word columns one pass at a time, so a changed
            // row is passed over again, word columns the other way, rather than waiting for
            // whole sweeps.
            row_backward_q <= !row_backward_q;
            state <= S_ROW;
          end else if (backward_q ? (row_q != row_min_q) : (row_q != row_max_q)) begin
            row_q <= backward_q ? row_q - 1'b1 : row_q + 1'b1;
            row_backward_q <= backward_q;
            state <= S_ROW;
          end else if (sweep_changed_q) begin
            // another sweep, the other way
            backward_q <= !backward_q;
            row_backward_q <= !backward_q;
            sweep_changed_q <= 1'b0;
            row_q <= backward_q ? row_min_q : row_max_q;
            state <= S_ROW;
          end else begin
            state <= S_SCAN;
            label_q <= label_q + 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign split = split_q;
  assign exhausted = exhausted_q;

endmodule
