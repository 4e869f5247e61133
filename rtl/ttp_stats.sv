module ttp_stats #(
  parameter int LANES = ttp_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   clear_start,
  output logic                   clear_done,
  input  logic                   pass_start,
  output logic                   pass_done,

  input  logic                   pk_valid,
  input  logic [7:0]             pk_label,
  output logic                   pk_ready,

  input  logic                   rec_en,
  input  logic [7:0]             rec_addr,
  output ttp_pkg::stats_record_t rec_data,

  output logic                   lr_en,
  output logic [7:0]             lr_addr,
  input  logic [63:0]            lr_data,
  output logic                   fr_en,
  output logic [7:0]             fr_addr,
  input  logic [127:0]           fr_data,

  output logic [11:0]            pass_cycles,
  output logic [11:0]            stall_cycles
);

  import ttp_pkg::*;

  localparam int WIDTH = COLS / LANES;
  localparam int OFFSET_BITS = $clog2(WIDTH);
  localparam int GROUPS = WIDTH / 8;
  localparam int STEP_COUNT = NODES / LANES;
  localparam int STEP_BITS = $clog2(STEP_COUNT) + 1;
  localparam int DEPTH = 32 / LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic [7:0]  label;
    logic [15:0] wsum;
    logic [21:0] wx;
    logic [5:0]  count;
    logic [14:0] peak_value;
    logic [10:0] peak_pos;
    logic [5:0]  col_min;
    logic [5:0]  col_max;
  } run_t;

  // record clear
  logic       clear_active_q;
  logic [7:0] clear_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b0;
      clear_addr_q <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_active_q && (clear_addr_q == 8'd255);
      if (clear_start) begin
        clear_active_q <= 1'b1;
        clear_addr_q <= '0;
      end else if (clear_active_q) begin
        clear_addr_q <= clear_addr_q + 8'd1;
        if (clear_addr_q == 8'd255) begin
          clear_active_q <= 1'b0;
        end
      end
    end
  end

  // scan issue
  // A step refused for a full queue is read again, and the reads in flight
  // behind it, the one issued in the refusing cycle included, are dropped by
  // their step tag. The requests therefore come straight from registers.
  logic                 pass_active_q;
  logic                 scan_active_q;
  logic [STEP_BITS-1:0] issue_step_q;
  logic [STEP_BITS-1:0] expected_q;
  logic                 issue;
  logic                 refuse;
  logic                 accept;
  logic                 consume;
  logic                 flush_step;

  assign issue = scan_active_q && (issue_step_q < STEP_BITS'(STEP_COUNT));
  assign lr_en = issue;
  assign fr_en = issue;
  assign lr_addr = issue ? {issue_step_q[OFFSET_BITS +: 5], issue_step_q[2:0]} : 8'd0;
  assign fr_addr = lr_addr;

  logic                 tag_read_valid_q;
  logic [STEP_BITS-1:0] tag_read_step_q;
  logic                 tag_data_valid_q;
  logic [STEP_BITS-1:0] tag_data_step_q;
  logic                 tag_pick_valid_q;
  logic [STEP_BITS-1:0] tag_pick_step_q;
  logic                 tag_node_valid_q;
  logic [STEP_BITS-1:0] tag_node_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_valid_q <= 1'b0;
      tag_read_step_q <= '0;
      tag_data_valid_q <= 1'b0;
      tag_data_step_q <= '0;
      tag_pick_valid_q <= 1'b0;
      tag_pick_step_q <= '0;
      tag_node_valid_q <= 1'b0;
      tag_node_step_q <= '0;
    end else begin
      tag_read_valid_q <= issue;
      tag_read_step_q <= issue_step_q;
      tag_data_valid_q <= tag_read_valid_q;
      tag_data_step_q <= tag_read_step_q;
      tag_pick_valid_q <= tag_data_valid_q;
      tag_pick_step_q <= tag_data_step_q;
      tag_node_valid_q <= tag_pick_valid_q;
      tag_node_step_q <= tag_pick_step_q;
    end
  end

  logic [OFFSET_BITS-1:0] node_offset;
  logic [4:0]             node_row;

  assign node_offset = tag_node_step_q[OFFSET_BITS-1:0];
  assign node_row = tag_node_step_q[OFFSET_BITS +: 5];
  assign flush_step = scan_active_q && (expected_q == STEP_BITS'(STEP_COUNT));
  assign consume = flush_step || (tag_node_valid_q && (tag_node_step_q == expected_q));
  assign accept = consume && !refuse;

  // lanes: node capture, run accumulation and the lane's part of the queue
  logic [LANES-1:0]       push_blocked;
  logic [LANES-1:0]       queue_empty;
  logic [LANES-1:0]       queue_filled_next;
  logic [LANES-1:0]       pop;
  logic [LANES-1:0][89:0] queue_head;

  assign refuse = consume && (|push_blocked);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]  group_q;
    logic [7:0]  pick_label_q;
    logic [14:0] pick_value_q;
    logic [5:0]  pick_column_q;
    logic [7:0]  label_q;
    logic [14:0] value_q;
    logic [16:0] product_q;
    logic [5:0]  column;
    logic        run_valid_q;
    run_t        run_q;
    logic        labeled;
    logic        extend;
    logic        push;

    // The node's place in the read word is registered with the read tag, so the selects start at a
    // lane-local register.
    logic [2:0] read_group;

    if (GROUPS > 1) begin : g_group
      assign read_group = 3'(l * GROUPS) + 3'(tag_read_step_q[OFFSET_BITS-1:3]);
    end else begin : g_single
      assign read_group = 3'(l);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_q <= '0;
      end else begin
        group_q <= read_group;
      end
    end

    assign column = 6'(l * WIDTH) + 6'(node_offset);

    // label and filtered value of the lane's node
    // The words come from the memory registers of the labeler and the filter, which stand in the other
    // logic band, so the lane takes its node into a register of its own before any arithmetic.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_label_q <= '0;
        pick_value_q <= '0;
        pick_column_q <= '0;
      end else if (tag_data_valid_q) begin
        pick_label_q <= lr_data[8*group_q +: 8];
        pick_value_q <= fr_data[16*group_q +: 15];
        pick_column_q <= 6'(l * WIDTH) + 6'(tag_data_step_q[OFFSET_BITS-1:0]);
      end
    end

    // weight times column
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        label_q <= '0;
        value_q <= '0;
        product_q <= '0;
      end else if (tag_pick_valid_q) begin
        label_q <= pick_label_q;
        value_q <= pick_value_q;
        product_q <= pick_value_q[14:4] * pick_column_q;
      end
    end

    assign labeled = (label_q != LABEL_BACKGROUND) && (label_q != LABEL_UNLABELED);
    assign extend = run_valid_q && !flush_step && (node_offset != '0) && (label_q == run_q.label);
    assign push = run_valid_q && !extend;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_valid_q <= 1'b0;
        run_q <= '0;
      end else if (accept) begin
        if (flush_step) begin
          run_valid_q <= 1'b0;
        end else if (extend) begin
          run_q.wsum <= run_q.wsum + 16'(value_q[14:4]);
          run_q.wx <= run_q.wx + 22'(product_q);
          run_q.count <= run_q.count + 6'd1;
          run_q.col_max <= column;
          if (value_q > run_q.peak_value) begin
            run_q.peak_value <= value_q;
            run_q.peak_pos <= {node_row, column};
          end
        end else begin
          run_valid_q <= labeled;
          run_q.label <= label_q;
          run_q.wsum <= 16'(value_q[14:4]);
          run_q.wx <= 22'(product_q);
          run_q.count <= 6'd1;
          run_q.peak_value <= value_q;
          run_q.peak_pos <= {node_row, column};
          run_q.col_min <= column;
          run_q.col_max <= column;
        end
      end
    end

    // queue part of the lane
    // The head entry is kept in a register of its own, written with the entry that the read pointer
    // will point at, so the engine selects between lane registers and not through every entry.
    logic [DEPTH-1:0][89:0]  entry_q;
    logic [89:0]             head_q;
    logic [POINTER_BITS-1:0] write_q;
    logic [POINTER_BITS-1:0] read_q;
    logic [POINTER_BITS-1:0] read_next;
    logic [POINTER_BITS:0]   fill_q;
    logic [POINTER_BITS:0]   fill_next;
    logic                    full;
    logic                    enqueue;

    assign full = (fill_q == (POINTER_BITS + 1)'(DEPTH));
    assign push_blocked[l] = push && full;
    assign enqueue = accept && push;
    assign queue_empty[l] = (fill_q == '0);
    assign queue_head[l] = head_q;
    assign read_next = read_q + POINTER_BITS'(pop[l]);
    assign queue_filled_next[l] = (fill_next != '0);

    always_comb begin
      fill_next = fill_q;
      if (enqueue && !pop[l]) begin
        fill_next = fill_q + 1'b1;
      end else if (pop[l] && !enqueue) begin
        fill_next = fill_q - 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (enqueue) begin
        entry_q[write_q] <= run_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else if (enqueue && (write_q == read_next)) begin
        head_q <= run_q;
      end else begin
        head_q <= entry_q[read_next];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (fill_q == '0) || (head_q == entry_q[read_q]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= '0;
        read_q <= '0;
        fill_q <= '0;
      end else begin
        if (enqueue) begin
          write_q <= write_q + 1'b1;
        end
        if (pop[l]) begin
          read_q <= read_q + 1'b1;
        end
        fill_q <= fill_next;
      end
    end
  end

  // pass control and figures
  logic [11:0] pass_count_q;
  logic [11:0] stall_count_q;
  logic        first_accepted_q;
  logic        engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      scan_active_q <= 1'b0;
      issue_step_q <= '0;
      expected_q <= '0;
      first_accepted_q <= 1'b0;
      pass_count_q <= '0;
      stall_count_q <= '0;
      pass_done <= 1'b0;
      pass_cycles <= '0;
      stall_cycles <= '0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start) begin
        pass_active_q <= 1'b1;
        scan_active_q <= 1'b1;
        issue_step_q <= '0;
        expected_q <= '0;
        first_accepted_q <= 1'b0;
        pass_count_q <= '0;
        stall_count_q <= '0;
      end else if (pass_active_q) begin
        if (pass_count_q != 12'hfff) begin
          pass_count_q <= pass_count_q + 12'd1;
        end
        if (refuse) begin
          issue_step_q <= expected_q;
        end else if (issue) begin
          issue_step_q <= issue_step_q + 1'b1;
        end
        if (accept) begin
          first_accepted_q <= 1'b1;
          expected_q <= expected_q + 1'b1;
          if (flush_step) begin
            scan_active_q <= 1'b0;
          end
        end else if (scan_active_q && first_accepted_q && (stall_count_q != 12'hfff)) begin
          stall_count_q <= stall_count_q + 12'd1;
        end
        if (!scan_active_q && (&queue_empty) && !engine_busy) begin
          pass_active_q <= 1'b0;
          pass_done <= 1'b1;
          pass_cycles <= pass_count_q;
          stall_cycles <= stall_count_q;
        end
      end
    end
  end

  // engine: pop, read, compare, modify, write
  // A record is read on port A three cycles before its write-back on port B.
  // The three records modified before it are forwarded, newest first, and the
  // read is dropped when the write of the same cycle has its address.
  // The lane to pop is chosen a cycle ahead, from the queue fills after this
  // cycle's pushes and pop, so the head select starts at a register.
  logic [LANE_BITS-1:0] turn_q;
  logic [LANE_BITS-1:0] turn_next;
  logic [LANE_BITS-1:0] chosen_q;
  logic                 any_queued_q;
  logic [LANE_BITS-1:0] chosen;
  logic                 any_queued;
  logic                 take_peak;

  logic [LANES-1:0]     waiting_next;
  logic [LANE_BITS-1:0] distance_next;

  assign chosen = chosen_q;
  assign any_queued = any_queued_q;
  assign turn_next = any_queued ? LANE_BITS'(chosen + 1'b1) : turn_q;

  for (genvar i = 0; i < LANES; i++) begin : g_waiting
    assign waiting_next[i] = queue_filled_next[LANE_BITS'(turn_next + LANE_BITS'(i))];
  end

  always_comb begin
    distance_next = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (waiting_next[i]) begin
        distance_next = LANE_BITS'(i);
      end
    end
  end

  assign pk_ready = !clear_active_q && !pass_active_q && !any_queued;
  assign take_peak = pk_valid && pk_ready;

  always_comb begin
    pop = '0;
    if (any_queued) begin
      pop[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
      chosen_q <= '0;
      any_queued_q <= 1'b0;
    end else begin
      turn_q <= turn_next;
      chosen_q <= turn_next + distance_next;
      any_queued_q <= |waiting_next;
    end
  end

  typedef struct packed {
    logic        valid;
    logic        peak;
    logic [7:0]  label;
    logic [15:0] wsum;
    logic [21:0] wx;
    logic [20:0] wy;
    logic [5:0]  count;
    logic [14:0] peak_value;
    logic [10:0] peak_pos;
    logic [5:0]  col_min;
    logic [5:0]  col_max;
  } update_t;

  typedef struct packed {
    logic          valid;
    logic [7:0]    label;
    stats_record_t record;
  } written_t;

  run_t          head;
  update_t       update_pop_q;
  update_t       update_read_q;
  update_t       update_modify_q;
  written_t      write_q;
  written_t      written_q;
  stats_record_t written_old_q;
  logic [3:0][31:0] sram_rdata;
  logic [127:0]  sram_word;
  stats_record_t read_q;
  logic          read_issue_q;
  logic          forward_write_q;
  logic          forward_written_q;
  logic          forward_old_q;
  logic          engine_read;

  assign head = queue_head[chosen];
  assign engine_busy = update_pop_q.valid || update_read_q.valid || update_modify_q.valid || write_q.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pop_q <= '0;
    end else begin
      update_pop_q.valid <= any_queued || take_peak;
      if (any_queued) begin
        update_pop_q.peak <= 1'b0;
        update_pop_q.label <= head.label;
        update_pop_q.wsum <= head.wsum;
        update_pop_q.wx <= head.wx;
        update_pop_q.count <= head.count;
        update_pop_q.peak_value <= head.peak_value;
        update_pop_q.peak_pos <= head.peak_pos;
        update_pop_q.col_min <= head.col_min;
        update_pop_q.col_max <= head.col_max;
      end else if (take_peak) begin
        update_pop_q.peak <= 1'b1;
        update_pop_q.label <= pk_label;
      end
    end
  end

  // read, and the row moment of the run
  assign engine_read = update_pop_q.valid && !(write_q.valid && (write_q.label == update_pop_q.label));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_read_q <= '0;
    end else begin
      update_read_q <= update_pop_q;
      update_read_q.wy <= 21'(update_pop_q.peak_pos[10:6] * update_pop_q.wsum);
    end
  end

  // forwarding choice for the record now in the read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_modify_q <= '0;
      forward_write_q <= 1'b0;
      forward_written_q <= 1'b0;
      forward_old_q <= 1'b0;
    end else begin
      update_modify_q <= update_read_q;
      forward_write_q <= update_modify_q.valid && (update_modify_q.label == update_read_q.label);
      forward_written_q <= write_q.valid && (write_q.label == update_read_q.label);
      forward_old_q <= written_q.valid && (written_q.label == update_read_q.label);
    end
  end

  // modify
  stats_record_t base;
  stats_record_t modified;
  logic [19:0]   wsum_sum;
  logic [25:0]   wx_sum;
  logic [24:0]   wy_sum;
  logic [8:0]    count_sum;
  logic [4:0]    update_row;
  logic          empty;
  logic          new_peak;

  always_comb begin
    if (forward_write_q) begin
      base = write_q.record;
    end else if (forward_written_q) begin
      base = written_q.record;
    end else if (forward_old_q) begin
      base = written_old_q;
    end else begin
      base = read_q;
    end
  end

  assign update_row = update_modify_q.peak_pos[10:6];
  assign empty = (base.count == 8'd0);
  assign wsum_sum = {1'b0, base.wsum} + 20'(update_modify_q.wsum);
  assign wx_sum = {1'b0, base.wx} + 26'(update_modify_q.wx);
  assign wy_sum = {1'b0, base.wy} + 25'(update_modify_q.wy);
  assign count_sum = {1'b0, base.count} + 9'(update_modify_q.count);
  assign new_peak = empty
                 || (update_modify_q.peak_value > base.peak_value)
                 || ((update_modify_q.peak_value == base.peak_value) && (update_modify_q.peak_pos < base.peak_pos));

  always_comb begin
    modified = base;
    if (update_modify_q.peak) begin
      if (base.peaks != 2'd3) begin
        modified.peaks = base.peaks + 2'd1;
      end
    end else begin
      modified.wsum = wsum_sum[19] ? '1 : wsum_sum[18:0];
      modified.wx = wx_sum[25] ? '1 : wx_sum[24:0];
      modified.wy = wy_sum[24] ? '1 : wy_sum[23:0];
      modified.count = count_sum[8] ? '1 : count_sum[7:0];
      if (new_peak) begin
        modified.peak_value = update_modify_q.peak_value;
        modified.peak_pos = update_modify_q.peak_pos;
      end
      if (empty || (update_modify_q.col_min < base.col_min)) begin
        modified.col_min = update_modify_q.col_min;
      end
      if (empty || (update_modify_q.col_max > base.col_max)) begin
        modified.col_max = update_modify_q.col_max;
      end
      if (empty || (update_row < base.row_min)) begin
        modified.row_min = update_row;
      end
      if (empty || (update_row > base.row_max)) begin
        modified.row_max = update_row;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      written_q <= '0;
      written_old_q <= '0;
    end else begin
      write_q.valid <= update_modify_q.valid;
      if (update_modify_q.valid) begin
        write_q.label <= update_modify_q.label;
        write_q.record <= modified;
      end
      written_q <= write_q;
      written_old_q <= written_q.record;
    end
  end

  // statistics banks: port A reads, port B writes
  logic         port_a_en;
  logic [7:0]   port_a_addr;
  logic         port_b_en;
  logic [7:0]   port_b_addr;
  logic [127:0] port_b_data;

  assign port_a_en = engine_read || rec_en;
  assign port_a_addr = update_pop_q.valid ? update_pop_q.label : rec_addr;
  assign port_b_en = clear_active_q || write_q.valid;
  assign port_b_addr = clear_active_q ? clear_addr_q : write_q.label;
  assign port_b_data = clear_active_q ? 128'd0 : {2'b00, write_q.record};

  for (genvar j = 0; j < 4; j++) begin : g_bank
    ttp_sram_2p u_sram (
      .clk     (clk),
      .a_en    (port_a_en),
      .a_addr  (port_a_addr),
      .a_rdata (sram_rdata[j]),
      .b_en    (port_b_en),
      .b_addr  (port_b_addr),
      .b_wdata (port_b_data[32*j +: 32]),
      .b_wmask ('1)
    );
  end

  assign sram_word = sram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue_q <= 1'b0;
    end else begin
      read_issue_q <= port_a_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else if (read_issue_q) begin
      read_q <= sram_word[125:0];
    end
  end

  assign rec_data = read_q;

  assert property (@(posedge clk) disable iff (!rst_n) !(port_a_en && port_b_en && (port_a_addr == port_b_addr)));
  assert property (@(posedge clk) disable iff (!rst_n) !(clear_active_q && write_q.valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(rec_en && update_pop_q.valid));
  assert property (@(posedge clk) disable iff (!rst_n) any_queued_q == !(&queue_empty));
  assert property (@(posedge clk) disable iff (!rst_n) !any_queued_q || !queue_empty[chosen_q]);

endmodule
