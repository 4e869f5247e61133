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

  // resolved flag writes into the filtered banks
  output logic             fw_en,
  output logic [7:0]       fw_addr,
  output logic [7:0]       fw_mask,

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
    S_WORD,
    S_WORD_WAIT,
    S_TEST,
    S_ISSUE,
    S_COLLECT,
    S_DONE
  } state_t;

  state_t state;

  // frame
  logic [7:0]   label_q;
  logic [255:0] free_q;
  logic [255:0] given_q;
  logic [255:0] split_label_q;
  logic         split_q;
  logic         exhausted_q;

  // the label's record and peaks
  logic [4:0]   row_min_q;
  logic [4:0]   row_max_q;
  logic [1:0]   record_wait_q;
  logic [31:0]  listed_q;
  logic [4:0]   peak_index_q;
  logic         first_q;
  logic         coded_q;

  // rows that hold split labels
  logic [4:0]   scan_first_q;
  logic [4:0]   scan_last_q;

  // word scan
  logic [7:0]   word_q;
  logic [1:0]   word_wait_q;
  logic         capture_q;
  logic [7:0]   resume_q;
  logic [63:0]  word_label_q;
  logic [7:0]   pending_q;
  logic         pick_valid_q;
  logic [2:0]   pick_node_q;
  logic [7:0]   pick_label_q;

  // walk
  logic         writing_q;
  logic [4:0]   start_row_q;
  logic [5:0]   start_col_q;
  logic [4:0]   center_row_q;
  logic [5:0]   center_col_q;
  logic [7:0]   result_q;
  logic [3:0]   read_index_q;

  // neighbourhood reads in flight: index 0 is the centre, 1 to 8 are NW, N, NE, W, E, SW, S, SE
  logic         issue_valid_q;
  logic [3:0]   issue_index_q;
  logic         issue_outside_q;
  logic [4:0]   issue_row_q;
  logic [5:0]   issue_col_q;
  logic         read1_valid_q;
  logic [3:0]   read1_index_q;
  logic         read1_outside_q;
  logic [4:0]   read1_row_q;
  logic [5:0]   read1_col_q;
  logic         read2_valid_q;
  logic [3:0]   read2_index_q;
  logic         read2_outside_q;
  logic [4:0]   read2_row_q;
  logic [5:0]   read2_col_q;

  // node taken from each read
  logic         node_valid_q;
  logic [3:0]   node_index_q;
  logic [7:0]   node_label_q;
  logic [14:0]  node_value_q;
  logic         node_flag_q;
  logic [4:0]   node_row_q;
  logic [5:0]   node_col_q;

  // centre and successor
  logic [7:0]   center_label_q;
  logic [14:0]  center_value_q;
  logic         best_valid_q;
  logic [7:0]   best_label_q;
  logic [14:0]  best_value_q;
  logic         best_flag_q;
  logic [4:0]   best_row_q;
  logic [5:0]   best_col_q;
  logic         best_done_q;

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
  logic         flag_en_q;
  logic [7:0]   flag_addr_q;
  logic [7:0]   flag_mask_q;

  assign rec_en = record_en_q;
  assign rec_addr = record_addr_q;
  assign lr_en = label_en_q;
  assign lr_we = label_we_q;
  assign lr_addr = label_addr_q;
  assign lr_wdata = label_wdata_q;
  assign lr_wmask = label_wmask_q;
  assign fr_en = filtered_en_q;
  assign fr_addr = filtered_addr_q;
  assign fw_en = flag_en_q;
  assign fw_addr = flag_addr_q;
  assign fw_mask = flag_mask_q;

  // lowest free code
  // The code is taken from a register one cycle ahead, because a search of 256 codes and the label
  // write behind it do not fit one cycle. The next and the one after it are both searched, so that a
  // code given in a cycle only selects between them.
  logic         giving;
  logic [255:0] available;
  logic [255:0] after;
  logic [255:0] available_below;
  logic [255:0] after_below;
  logic [255:0] lowest_q;
  logic         code_valid_q;
  logic [7:0]   code;

  always_comb begin
    available = free_q & ~given_q;
    after = available & ~lowest_q;
    available_below = available << 1;
    after_below = after << 1;
    for (int s = 1; s < 256; s = s * 2) begin
      available_below = available_below | (available_below << s);
      after_below = after_below | (after_below << s);
    end
    code = '0;
    for (int c = 0; c < 256; c++) begin
      if (lowest_q[c]) begin
        code = code | 8'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_q <= '0;
      code_valid_q <= 1'b0;
    end else if (giving) begin
      lowest_q <= after & ~after_below;
      code_valid_q <= |after;
    end else begin
      lowest_q <= available & ~available_below;
      code_valid_q <= |available;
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

  // word scan: candidates of the word, lowest first
  logic [7:0]  scan_vector;
  logic [63:0] scan_labels;
  logic        pick_any;
  logic [2:0]  pick_node;
  logic [7:0]  pick_rest;
  logic        walk_start;
  logic        last_word;

  always_comb begin
    logic [7:0] candidate;
    for (int m = 0; m < 8; m++) begin
      logic [7:0] node_label;
      node_label = lr_data[8*m +: 8];
      candidate[m] = (node_label != LABEL_BACKGROUND) && (node_label != LABEL_UNLABELED) && !fr_data[16*m+15];
    end
    scan_vector = capture_q ? (candidate & resume_q) : pending_q;
    scan_labels = capture_q ? lr_data : word_label_q;
    pick_any = |scan_vector;
    pick_node = '0;
    for (int m = 7; m >= 0; m--) begin
      if (scan_vector[m]) begin
        pick_node = 3'(m);
      end
    end
    pick_rest = scan_vector & ~(8'd1 << pick_node);
  end

  assign giving = (state == S_CODES) && listed_q[0] && !first_q && code_valid_q;
  assign walk_start = pick_valid_q && split_label_q[pick_label_q];
  assign last_word = (word_q == {scan_last_q, 3'd7});

  // next neighbourhood read
  logic       request_outside;
  logic [7:0] request_addr;
  logic [4:0] request_row;
  logic [5:0] request_col;

  always_comb begin
    logic [5:0] row;
    logic [6:0] col;
    row = {1'b0, center_row_q};
    col = {1'b0, center_col_q};
    case (read_index_q)
      4'd1: begin
        row = row - 6'd1;
        col = col - 7'd1;
      end
      4'd2: begin
        row = row - 6'd1;
      end
      4'd3: begin
        row = row - 6'd1;
        col = col + 7'd1;
      end
      4'd4: begin
        col = col - 7'd1;
      end
      4'd5: begin
        col = col + 7'd1;
      end
      4'd6: begin
        row = row + 6'd1;
        col = col - 7'd1;
      end
      4'd7: begin
        row = row + 6'd1;
      end
      4'd8: begin
        row = row + 6'd1;
        col = col + 7'd1;
      end
      default: begin
      end
    endcase
    request_outside = row[5] || col[6];
    request_row = row[4:0];
    request_col = col[5:0];
    request_addr = {row[4:0], col[2:0]};
  end

  // successor test of the node read
  logic higher;
  logic larger;

  always_comb begin
    logic labeled;
    logic later;
    labeled = (node_label_q != LABEL_BACKGROUND) && (node_label_q != LABEL_UNLABELED);
    later = (node_index_q >= 4'd5);
    higher = labeled && ((node_value_q > center_value_q) || (later && (node_value_q == center_value_q)));
    larger = !best_valid_q || (node_value_q > best_value_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      label_q <= '0;
      free_q <= '0;
      given_q <= '0;
      split_label_q <= '0;
      split_q <= 1'b0;
      exhausted_q <= 1'b0;
      row_min_q <= '0;
      row_max_q <= '0;
      record_wait_q <= '0;
      listed_q <= '0;
      peak_index_q <= '0;
      first_q <= 1'b0;
      coded_q <= 1'b0;
      scan_first_q <= '0;
      scan_last_q <= '0;
      word_q <= '0;
      word_wait_q <= '0;
      capture_q <= 1'b0;
      resume_q <= '0;
      word_label_q <= '0;
      pending_q <= '0;
      pick_valid_q <= 1'b0;
      pick_node_q <= '0;
      pick_label_q <= '0;
      writing_q <= 1'b0;
      start_row_q <= '0;
      start_col_q <= '0;
      center_row_q <= '0;
      center_col_q <= '0;
      result_q <= '0;
      read_index_q <= '0;
      issue_valid_q <= 1'b0;
      issue_index_q <= '0;
      issue_outside_q <= 1'b0;
      issue_row_q <= '0;
      issue_col_q <= '0;
      read1_valid_q <= 1'b0;
      read1_index_q <= '0;
      read1_outside_q <= 1'b0;
      read1_row_q <= '0;
      read1_col_q <= '0;
      read2_valid_q <= 1'b0;
      read2_index_q <= '0;
      read2_outside_q <= 1'b0;
      read2_row_q <= '0;
      read2_col_q <= '0;
      node_valid_q <= 1'b0;
      node_index_q <= '0;
      node_label_q <= '0;
      node_value_q <= '0;
      node_flag_q <= 1'b0;
      node_row_q <= '0;
      node_col_q <= '0;
      center_label_q <= '0;
      center_value_q <= '0;
      best_valid_q <= 1'b0;
      best_label_q <= '0;
      best_value_q <= '0;
      best_flag_q <= 1'b0;
      best_row_q <= '0;
      best_col_q <= '0;
      best_done_q <= 1'b0;
      record_en_q <= 1'b0;
      record_addr_q <= '0;
      label_en_q <= 1'b0;
      label_we_q <= 1'b0;
      label_addr_q <= '0;
      label_wdata_q <= '0;
      label_wmask_q <= '0;
      filtered_en_q <= 1'b0;
      filtered_addr_q <= '0;
      flag_en_q <= 1'b0;
      flag_addr_q <= '0;
      flag_mask_q <= '0;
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
      flag_en_q <= 1'b0;
      flag_addr_q <= '0;
      flag_mask_q <= '0;
      issue_valid_q <= 1'b0;

      // neighbourhood reads in flight
      read1_valid_q <= issue_valid_q;
      read1_index_q <= issue_index_q;
      read1_outside_q <= issue_outside_q;
      read1_row_q <= issue_row_q;
      read1_col_q <= issue_col_q;
      read2_valid_q <= read1_valid_q;
      read2_index_q <= read1_index_q;
      read2_outside_q <= read1_outside_q;
      read2_row_q <= read1_row_q;
      read2_col_q <= read1_col_q;

      // node of each read, zero outside the panel
      node_valid_q <= read2_valid_q;
      if (read2_valid_q) begin
        node_index_q <= read2_index_q;
        node_label_q <= read2_outside_q ? LABEL_BACKGROUND : lr_data[8*read2_col_q[5:3] +: 8];
        node_value_q <= fr_data[16*read2_col_q[5:3] +: 15];
        node_flag_q <= fr_data[16*read2_col_q[5:3] + 15];
        node_row_q <= read2_row_q;
        node_col_q <= read2_col_q;
      end

      // centre first, then the successor: largest value, first on ties
      best_done_q <= node_valid_q && (node_index_q == 4'd8);
      if (node_valid_q) begin
        if (node_index_q == 4'd0) begin
          center_label_q <= node_label_q;
          center_value_q <= node_value_q;
          best_valid_q <= 1'b0;
        end else if (higher && larger) begin
          best_valid_q <= 1'b1;
          best_label_q <= node_label_q;
          best_value_q <= node_value_q;
          best_flag_q <= node_flag_q;
          best_row_q <= node_row_q;
          best_col_q <= node_col_q;
        end
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SCAN;
            label_q <= 8'd1;
            free_q <= code_free;
            given_q <= '0;
            split_label_q <= '0;
            split_q <= 1'b0;
            exhausted_q <= 1'b0;
          end
        end

        S_SCAN: begin
          if (label_q == LABEL_UNLABELED) begin
            if (split_q) begin
              state <= S_WORD;
              word_q <= {scan_first_q, 3'd0};
              resume_q <= 8'hFF;
            end else begin
              state <= S_DONE;
            end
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

        // codes for later peaks, every listed peak resolved
        S_CODES: begin
          logic coding;
          coding = listed_q[0] && !first_q && code_valid_q;
          listed_q <= listed_q >> 1;
          if (listed_q[0]) begin
            flag_en_q <= 1'b1;
            flag_addr_q <= {peak_row[peak_index_q], peak_col[peak_index_q][2:0]};
            flag_mask_q <= 8'd1 << peak_col[peak_index_q][5:3];
            if (first_q) begin
              first_q <= 1'b0;
            end else if (code_valid_q) begin
              given_q <= given_q | lowest_q;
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
            state <= S_SCAN;
            label_q <= label_q + 1'b1;
            if (coded_q || coding) begin
              split_label_q[label_q] <= 1'b1;
              split_q <= 1'b1;
              if (!split_q || (row_min_q < scan_first_q)) begin
                scan_first_q <= row_min_q;
              end
              if (!split_q || (row_max_q > scan_last_q)) begin
                scan_last_q <= row_max_q;
              end
            end
          end
        end

        // word read, first of the scan and again after a walk
        S_WORD: begin
          label_en_q <= 1'b1;
          label_addr_q <= word_q;
          filtered_en_q <= 1'b1;
          filtered_addr_q <= word_q;
          word_wait_q <= '0;
          state <= S_WORD_WAIT;
        end

        S_WORD_WAIT: begin
          word_wait_q <= word_wait_q + 1'b1;
          if (word_wait_q == 2'd1) begin
            capture_q <= 1'b1;
            state <= S_TEST;
          end
        end

        // pick the next candidate node, and test the one picked a cycle before
        S_TEST: begin
          capture_q <= 1'b0;
          if (capture_q) begin
            word_label_q <= lr_data;
          end
          pending_q <= pick_rest;
          pick_valid_q <= pick_any;
          pick_node_q <= pick_node;
          pick_label_q <= scan_labels[8*pick_node +: 8];
          if (walk_start) begin
            pick_valid_q <= 1'b0;
            resume_q <= 8'hFE << pick_node_q;
            writing_q <= 1'b0;
            start_row_q <= word_q[7:3];
            start_col_q <= {pick_node_q, word_q[2:0]};
            center_row_q <= word_q[7:3];
            center_col_q <= {pick_node_q, word_q[2:0]};
            read_index_q <= '0;
            state <= S_ISSUE;
          end else if (!pick_any) begin
            pick_valid_q <= 1'b0;
            if (last_word) begin
              state <= S_DONE;
            end else begin
              // the next word's read goes out at once
              word_q <= word_q + 1'b1;
              resume_q <= 8'hFF;
              label_en_q <= 1'b1;
              label_addr_q <= word_q + 1'b1;
              filtered_en_q <= 1'b1;
              filtered_addr_q <= word_q + 1'b1;
              word_wait_q <= '0;
              state <= S_WORD_WAIT;
            end
          end
        end

        // nine reads of a walk step, then the write of a write step
        S_ISSUE: begin
          read_index_q <= read_index_q + 1'b1;
          if (read_index_q != 4'd9) begin
            issue_valid_q <= 1'b1;
            issue_index_q <= read_index_q;
            issue_outside_q <= request_outside;
            issue_row_q <= request_row;
            issue_col_q <= request_col;
            if (!request_outside) begin
              label_en_q <= 1'b1;
              label_addr_q <= request_addr;
              filtered_en_q <= 1'b1;
              filtered_addr_q <= request_addr;
            end
          end else begin
            if (writing_q) begin
              label_en_q <= 1'b1;
              label_we_q <= 1'b1;
              label_addr_q <= {center_row_q, center_col_q[2:0]};
              label_wdata_q <= {8{result_q}};
              label_wmask_q <= 64'hFF << (8 * center_col_q[5:3]);
              flag_en_q <= 1'b1;
              flag_addr_q <= {center_row_q, center_col_q[2:0]};
              flag_mask_q <= 8'd1 << center_col_q[5:3];
            end
            state <= S_COLLECT;
          end
        end

        // A find ends at a root or at a resolved successor, and the write that follows stops at the
        // same node, because every node before it is still unresolved when its successor is taken.
        // The centre read of the next step goes out with the decision.
        S_COLLECT: begin
          if (best_done_q) begin
            logic       walk_end;
            logic       restart;
            logic [4:0] next_row;
            logic [5:0] next_col;
            walk_end = !best_valid_q || best_flag_q;
            restart = walk_end && !writing_q;
            next_row = restart ? start_row_q : best_row_q;
            next_col = restart ? start_col_q : best_col_q;
            if (walk_end && writing_q) begin
              state <= S_WORD;
            end else begin
              if (restart) begin
                writing_q <= 1'b1;
                result_q <= best_valid_q ? best_label_q : center_label_q;
              end
              center_row_q <= next_row;
              center_col_q <= next_col;
              read_index_q <= 4'd1;
              issue_valid_q <= 1'b1;
              issue_index_q <= '0;
              issue_outside_q <= 1'b0;
              issue_row_q <= next_row;
              issue_col_q <= next_col;
              label_en_q <= 1'b1;
              label_addr_q <= {next_row, next_col[2:0]};
              filtered_en_q <= 1'b1;
              filtered_addr_q <= {next_row, next_col[2:0]};
              state <= S_ISSUE;
            end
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
