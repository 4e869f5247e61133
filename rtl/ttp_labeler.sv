module ttp_labeler
  import ttp_pkg::*;
#(
  parameter int P = ttp_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  input  trk_cfg_t         cfg,

  // filtered read port
  output logic             fr_en,
  output logic [7:0]       fr_addr,
  input  logic [127:0]     fr_data,

  // label port
  input  logic             lr_en,
  input  logic             lr_we,
  input  logic [7:0]       lr_addr,
  input  logic [63:0]      lr_wdata,
  input  logic [63:0]      lr_wmask,
  output logic [63:0]      lr_data,

  // peak count updates
  output logic             pk_valid,
  output logic [7:0]       pk_label,
  input  logic             pk_ready,

  // peak list and free codes
  output logic [31:0]      peak_valid,
  output logic [31:0][4:0] peak_row,
  output logic [31:0][5:0] peak_col,
  output logic [31:0][7:0] peak_label,
  output logic [255:0]     code_free,

  // frame flags
  output logic             exhausted,
  output logic             peak_overflow,
  output logic [7:0]       unlabeled
);

  localparam int W = 64 / P;
  localparam int LANE_NODES = 8 / P;
  localparam int CODES = 254 / P;
  localparam int TOP_CODE = CODES * P;
  localparam int PASS_STEPS = 2048 / P;
  localparam int INDEX_WIDTH = $clog2(CODES);
  localparam int PORTS = (LANE_NODES > 2) ? LANE_NODES : 2;
  localparam int STEP_WIDTH = $clog2(PASS_STEPS + 2 * W + 1);
  localparam int PAIRS = 3 * (P - 1);
  localparam int DELAY = 2 * W;
  localparam int LOW_WIDTH = (INDEX_WIDTH + 1) / 2;
  localparam int LOWS = 2 ** LOW_WIDTH;
  localparam int HIGHS = 2 ** (INDEX_WIDTH - LOW_WIDTH);

  function automatic logic [7:0] base_of(input int lane);
    return 8'(lane * CODES + 1);
  endfunction

  function automatic logic [LOWS-1:0] low_select(input logic [INDEX_WIDTH-1:0] index);
    return LOWS'(1) << index[LOW_WIDTH-1:0];
  endfunction

  function automatic logic [HIGHS-1:0] high_select(input logic [INDEX_WIDTH-1:0] index);
    return HIGHS'(1) << index[INDEX_WIDTH-1:LOW_WIDTH];
  endfunction

  typedef enum logic [2:0] {
    S_IDLE,
    S_LABEL,
    S_SEAM,
    S_RELABEL,
    S_PEAKS,
    S_DONE
  } state_t;

  state_t state;
  logic   mode_label_q;
  logic   mode_seam_q;
  logic   mode_relabel_q;
  logic   own_q;

  // equivalence table
  logic [7:0]             eq_q [TOP_CODE+1];
  logic [7:0]             lookup [P][PORTS];
  logic [LOWS-1:0]        look_low_q [P][PORTS];
  logic [HIGHS-1:0]       look_high_q [P][PORTS];
  logic [7:0]             look_root_q [P][PORTS];

  // Lookup indices are held as two one-hot halves, so that a lookup is an AND-OR over the
  // lane's entries with no decoder in front.
  for (genvar lane = 0; lane < P; lane++) begin : g_lane
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic [7:0] found;

      always_comb begin
        found = '0;
        for (int i = 0; i < CODES; i++) begin
          if (look_high_q[lane][port][i / LOWS] && look_low_q[lane][port][i % LOWS]) begin
            found = found | eq_q[lane * CODES + 1 + i];
          end
        end
      end

      assign lookup[lane][port] = found;
    end
  end

  // label SRAMs and the label port
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;
  logic        own_en;
  logic        own_we;
  logic [7:0]  own_addr;
  logic [63:0] own_wdata;
  logic [63:0] own_wmask;

  assign ram_en = own_q ? own_en : lr_en;
  assign ram_we = own_q ? own_we : lr_we;
  assign ram_addr = own_q ? own_addr : lr_addr;
  assign ram_wdata = own_q ? own_wdata : lr_wdata;
  assign ram_wmask = own_q ? own_wmask : lr_wmask;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ttp_sram_1p u_sram (
      .clk   (clk),
      .en    (ram_en),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[32*bank +: 32]),
      .wmask (ram_wmask[32*bank +: 32]),
      .rdata (ram_rdata[32*bank +: 32])
    );
  end

  logic [63:0] read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= ram_rdata;
    end
  end

  assign lr_data = read_q;

  // label pass steps
  logic [STEP_WIDTH-1:0] read_step_q;
  logic [STEP_WIDTH-1:0] step_a_q;
  logic [STEP_WIDTH-1:0] step_b_q;
  logic                  run_a_q;
  logic                  run_b_q;
  logic [2:0]            start_delay_q;

  wire                  reading = (state == S_LABEL) && (read_step_q < STEP_WIDTH'(PASS_STEPS));
  wire [4:0]            read_row = 5'(read_step_q / W);
  wire [7:0]            read_offset = 8'(read_step_q % W);
  wire [7:0]            offset_a = 8'(step_a_q % W);
  wire                  next_row0 = (step_a_q < STEP_WIDTH'(W));
  wire                  next_first = (offset_a == 8'd0);
  wire                  next_last = (offset_a == 8'(W - 1));
  wire                  ahead_row0 = (step_b_q < STEP_WIDTH'(W - 2));

  // stage A
  logic [14:0] value_a_q [P];
  logic        foreground_a_q [P];
  logic        peak_a_q [P];

  // stage B
  logic       step_valid_b_q;
  logic       row0_b_q;
  logic       first_b_q;
  logic       last_b_q;
  wire        arrived = run_b_q && step_valid_b_q;
  wire [4:0]  row_b = 5'(step_b_q / W);
  wire [7:0]  offset_b = 8'(step_b_q % W);

  // provisional labels
  logic                   line_valid_q [P][W+1];
  logic [INDEX_WIDTH-1:0] line_index_q [P][W+1];
  logic [INDEX_WIDTH:0]   used_q [P];
  logic                   use_west_q [P];
  logic [7:0]             west_root_q [P];
  logic [7:0]             unlabeled_q;
  logic                   exhausted_q;
  logic                   overflow_q;
  logic                   previous_merge_q [P];
  logic [7:0]             previous_winner_q [P];
  logic [7:0]             previous_loser_q [P];

  logic                   merge [P];
  logic                   less [P];
  logic [7:0]             winner [P];
  logic [7:0]             loser [P];
  logic [7:0]             root_a [P];
  logic [7:0]             root_b [P];
  logic [7:0]             label [P];
  logic                   labeled [P];
  logic [INDEX_WIDTH-1:0] label_index [P];
  logic                   fresh [P];
  logic                   left_out [P];
  logic                   next_north [P];
  logic                   ahead_north [P];
  logic [3:0]             left_out_count;

  always_comb begin
    left_out_count = '0;
    for (int l = 0; l < P; l++) begin
      logic west;
      logic northwest;
      logic north;
      logic northeast;
      logic valid_a;
      logic valid_b;
      logic node;
      logic take_a;
      logic [7:0] north_root;
      logic [INDEX_WIDTH-1:0] index_a;
      logic [INDEX_WIDTH-1:0] index_b;

      west = !first_b_q && line_valid_q[l][0];
      northwest = !first_b_q && !row0_b_q && line_valid_q[l][W];
      north = !row0_b_q && line_valid_q[l][W-1];
      northeast = !last_b_q && !row0_b_q && line_valid_q[l][W-2];

      // A labeled N is in one set with W, NW and NE. Without it, W and NW share a set and NE
      // may differ.
      valid_a = north || west || northwest;
      valid_b = !north && northeast;

      // The roots were read from the table a cycle ago, before the previous node's merge was
      // written, so that merge is applied to them here. NE is taken only while N is unlabeled,
      // and N is the previous node's NE, without which that node cannot merge, so NE needs no
      // bypass.
      north_root = (previous_merge_q[l] && look_root_q[l][0] == previous_loser_q[l]) ? previous_winner_q[l] : look_root_q[l][0];
      root_a[l] = use_west_q[l] ? west_root_q[l] : north_root;
      root_b[l] = look_root_q[l][1];
      less[l] = (root_a[l] < root_b[l]);
      winner[l] = less[l] ? root_a[l] : root_b[l];
      loser[l] = less[l] ? root_b[l] : root_a[l];
      take_a = valid_a && (!valid_b || less[l]);
      index_a = INDEX_WIDTH'(root_a[l] - base_of(l));
      index_b = INDEX_WIDTH'(root_b[l] - base_of(l));

      node = foreground_a_q[l] && arrived;
      fresh[l] = node && !valid_a && !valid_b && (used_q[l] < (INDEX_WIDTH+1)'(CODES));
      left_out[l] = node && !valid_a && !valid_b && !fresh[l];
      merge[l] = node && valid_a && valid_b && (root_a[l] != root_b[l]);
      labeled[l] = node && !left_out[l];

      if (!node) begin
        label[l] = LABEL_BACKGROUND;
      end else if (fresh[l]) begin
        label[l] = base_of(l) + 8'(used_q[l]);
      end else if (left_out[l]) begin
        label[l] = LABEL_UNLABELED;
      end else if (take_a) begin
        label[l] = root_a[l];
      end else begin
        label[l] = root_b[l];
      end

      if (fresh[l]) begin
        label_index[l] = INDEX_WIDTH'(used_q[l]);
      end else if (take_a) begin
        label_index[l] = index_a;
      end else begin
        label_index[l] = index_b;
      end

      next_north[l] = !next_row0 && line_valid_q[l][W-2];
      ahead_north[l] = !ahead_row0 && line_valid_q[l][W-3];
      left_out_count = left_out_count + 4'(left_out[l]);
    end
  end

  // peak candidates
  logic [14:0] value_q [P][W];
  logic [14:0] value_northwest_q [P];
  logic [14:0] value_row_start_q [P];
  logic        candidate_q [P][DELAY+1];

  logic        candidate_new [P];
  logic        clear [P][DELAY+1];
  logic        emit [P];

  always_comb begin
    for (int l = 0; l < P; l++) begin
      candidate_new[l] = 1'b0;
      emit[l] = 1'b0;
      for (int j = 0; j <= DELAY; j++) begin
        clear[l][j] = 1'b0;
      end
    end

    for (int l = 0; l < P; l++) begin
      logic keep;
      logic [14:0] center;

      center = value_a_q[l];
      keep = peak_a_q[l];

      if (arrived) begin
        // north
        if (!row0_b_q) begin
          if (value_q[l][0] > center) begin
            keep = 1'b0;
          end else begin
            clear[l][W] = 1'b1;
          end
        end

        // northwest
        if (!row0_b_q && !first_b_q) begin
          if (value_northwest_q[l] > center) begin
            keep = 1'b0;
          end else begin
            clear[l][W+1] = 1'b1;
          end
        end
        if (!row0_b_q && first_b_q && l > 0) begin
          if (value_q[(l+P-1)%P][W-1] > center) begin
            keep = 1'b0;
          end else begin
            clear[(l+P-1)%P][1] = 1'b1;
          end
        end

        // northeast
        if (!row0_b_q && !last_b_q) begin
          if (value_q[l][1] > center) begin
            keep = 1'b0;
          end else begin
            clear[l][W-1] = 1'b1;
          end
        end
        if (!row0_b_q && last_b_q && l < P - 1) begin
          if (value_row_start_q[(l+1)%P] > center) begin
            keep = 1'b0;
          end else begin
            clear[(l+1)%P][DELAY-1] = 1'b1;
          end
        end

        // west
        if (!first_b_q) begin
          if (value_q[l][W-1] > center) begin
            keep = 1'b0;
          end else begin
            clear[l][1] = 1'b1;
          end
        end

        // east, which comes later in raster order
        if (last_b_q && l < P - 1) begin
          if (center > value_q[(l+1)%P][1]) begin
            clear[(l+1)%P][W-1] = 1'b1;
          end else begin
            keep = 1'b0;
          end
        end
      end

      candidate_new[l] = arrived && keep;
      emit[l] = candidate_q[l][DELAY];
    end
  end

  // peak list
  logic [31:0] list_valid_q;
  logic [4:0]  list_row_q [32];
  logic [5:0]  list_col_q [32];
  logic [7:0]  list_label_q [32];
  logic [5:0]  list_count_q;

  wire [STEP_WIDTH-1:0] emit_step = step_b_q - STEP_WIDTH'(DELAY);
  wire [4:0]            emit_row = 5'(emit_step / W);
  wire [5:0]            emit_offset = 6'(emit_step % W);
  wire                  emitting = run_b_q && (step_b_q >= STEP_WIDTH'(DELAY));

  logic [6:0] emit_slot [P];
  logic [6:0] emit_total;

  always_comb begin
    logic [3:0] earlier;
    earlier = '0;
    for (int l = 0; l < P; l++) begin
      emit_slot[l] = 7'(list_count_q) + 7'(earlier);
      earlier = earlier + 4'(emit[l]);
    end
    emit_total = 7'(list_count_q) + 7'(earlier);
  end

  // seam merge
  logic [4:0]        seam_row_q;
  logic [2:0]        seam_phase_q;
  logic [7:0]        left_q [P];
  logic [7:0]        right_q [P];
  logic [7:0]        left_previous_q [P];
  logic [7:0]        right_previous_q [P];
  logic [PAIRS-1:0]  pair_mask_q;
  logic              pairs_open_q;
  logic              seam_last_q;
  logic [1:0]        drain_q;

  logic              pair_valid;
  logic [7:0]        pair_a;
  logic [7:0]        pair_b;
  logic [P-1:0]      pair_seam;
  logic [PAIRS-1:0]  pair_bit;

  always_comb begin
    pair_valid = 1'b0;
    pair_a = '0;
    pair_b = '0;
    pair_seam = '0;
    pair_bit = '0;
    for (int i = PAIRS - 1; i >= 0; i--) begin
      if (pair_mask_q[i] && pairs_open_q) begin
        pair_valid = 1'b1;
        pair_seam = '0;
        pair_seam[i/3] = 1'b1;
        pair_bit = '0;
        pair_bit[i] = 1'b1;
        case (i % 3)
          0: begin
            pair_a = left_q[i/3];
            pair_b = right_q[i/3];
          end
          1: begin
            pair_a = left_previous_q[i/3];
            pair_b = right_q[i/3];
          end
          default: begin
            pair_a = left_q[i/3];
            pair_b = right_previous_q[i/3];
          end
        endcase
      end
    end
  end

  // The seam merge runs in four stages: S0 registers a pair and its lookup indices, S1 looks
  // both labels up, S2 compares the roots and S3 rewrites every entry equal to the loser. A
  // lookup in S1 and a root held in S2 both miss the write that S3 makes in the same cycle, so
  // both map that merge's loser to its winner.
  logic         pair_valid_q;
  logic [P-1:0] pair_seam_q;
  logic         lookup_valid_q;
  logic [7:0]   lookup_root_a_q;
  logic [7:0]   lookup_root_b_q;
  logic         merge_valid_q;
  logic [7:0]   merge_winner_q;
  logic [7:0]   merge_loser_q;
  logic         bypass_valid_q;
  logic [7:0]   bypass_winner_q;
  logic [7:0]   bypass_loser_q;

  logic [7:0]   table_root_a;
  logic [7:0]   table_root_b;
  logic [7:0]   lookup_root_a;
  logic [7:0]   lookup_root_b;
  logic [7:0]   compare_root_a;
  logic [7:0]   compare_root_b;

  always_comb begin
    table_root_a = '0;
    table_root_b = '0;
    for (int s = 0; s < P - 1; s++) begin
      if (pair_seam_q[s]) begin
        table_root_a = table_root_a | lookup[s][0];
        table_root_b = table_root_b | lookup[s+1][1];
      end
    end
    lookup_root_a = (bypass_valid_q && table_root_a == bypass_loser_q) ? bypass_winner_q : table_root_a;
    lookup_root_b = (bypass_valid_q && table_root_b == bypass_loser_q) ? bypass_winner_q : table_root_b;
    compare_root_a = (bypass_valid_q && lookup_root_a_q == bypass_loser_q) ? bypass_winner_q : lookup_root_a_q;
    compare_root_b = (bypass_valid_q && lookup_root_b_q == bypass_loser_q) ? bypass_winner_q : lookup_root_b_q;
  end

  // relabel
  logic [8:0]  relabel_read_q;
  logic [8:0]  relabel_written_q;
  logic        relabel_phase_q;
  logic [3:0]  relabel_pending_q;
  logic [7:0]  relabel_address_q [4];
  logic [63:0] relabel_stored_q;
  logic        writeback_valid_q;
  logic [7:0]  writeback_address_q;
  logic [63:0] writeback_data_q;
  logic [INDEX_WIDTH-1:0] relabel_index [P][PORTS];
  logic [63:0] relabel_word;

  always_comb begin
    for (int l = 0; l < P; l++) begin
      for (int j = 0; j < PORTS; j++) begin
        relabel_index[l][j] = '0;
      end
    end
    for (int m = 0; m < 8; m++) begin
      relabel_index[m / LANE_NODES][m % LANE_NODES] = INDEX_WIDTH'(read_q[8*m +: 8] - base_of(m / LANE_NODES));
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0] stored;
      stored = relabel_stored_q[8*m +: 8];
      relabel_word[8*m +: 8] = stored;
      if (stored != LABEL_BACKGROUND && stored != LABEL_UNLABELED) begin
        relabel_word[8*m +: 8] = look_root_q[m / LANE_NODES][m % LANE_NODES];
      end
    end
  end

  // own SRAM access
  logic        write_valid_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;

  always_comb begin
    own_en = 1'b0;
    own_we = 1'b0;
    own_addr = '0;
    own_wdata = '0;
    own_wmask = '0;
    if (mode_label_q) begin
      own_en = write_valid_q;
      own_we = 1'b1;
      own_addr = write_address_q;
      own_wdata = write_data_q;
      own_wmask = write_mask_q;
    end
    if (mode_seam_q) begin
      own_en = (seam_phase_q == 3'd0 || seam_phase_q == 3'd1) && !seam_last_q;
      own_addr = {seam_row_q, (seam_phase_q == 3'd0) ? 3'd0 : 3'd7};
    end
    if (mode_relabel_q) begin
      if (!relabel_phase_q) begin
        own_en = !relabel_read_q[8];
        own_addr = relabel_read_q[7:0];
      end else begin
        own_en = writeback_valid_q;
        own_we = 1'b1;
        own_addr = writeback_address_q;
        own_wdata = writeback_data_q;
        own_wmask = '1;
      end
    end
  end

  assign fr_en = reading;
  assign fr_addr = reading ? {read_row, 3'(read_offset % 8)} : 8'd0;

  // peak count
  logic [5:0] count_index_q;
  logic       update_valid_q;
  logic [7:0] update_label_q;
  wire        update_free = !update_valid_q || pk_ready;

  assign pk_valid = update_valid_q;
  assign pk_label = update_label_q;

  // equivalence table writes
  // An entry holds 0 until its code is allocated, so a code is in use exactly while its entry
  // holds the code itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= TOP_CODE; i++) begin
        eq_q[i] <= '0;
      end
    end else if (state == S_IDLE && start) begin
      for (int i = 1; i <= TOP_CODE; i++) begin
        eq_q[i] <= '0;
      end
    end else begin
      // label pass, each lane in its own codes
      for (int l = 0; l < P; l++) begin
        for (int i = 0; i < CODES; i++) begin
          if (mode_label_q && fresh[l] && used_q[l] == (INDEX_WIDTH+1)'(i)) begin
            eq_q[l * CODES + 1 + i] <= 8'(l * CODES + 1 + i);
          end
          if (mode_label_q && merge[l] && eq_q[l * CODES + 1 + i] == loser[l]) begin
            eq_q[l * CODES + 1 + i] <= winner[l];
          end
        end
      end

      // seam merge S3
      for (int i = 1; i <= TOP_CODE; i++) begin
        if (mode_seam_q && merge_valid_q && eq_q[i] == merge_loser_q) begin
          eq_q[i] <= merge_winner_q;
        end
      end
    end
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      mode_label_q <= 1'b0;
      mode_seam_q <= 1'b0;
      mode_relabel_q <= 1'b0;
      own_q <= 1'b0;
      done <= 1'b0;
      read_step_q <= '0;
      step_a_q <= '0;
      step_b_q <= '0;
      run_a_q <= 1'b0;
      run_b_q <= 1'b0;
      start_delay_q <= '0;
      step_valid_b_q <= 1'b0;
      row0_b_q <= 1'b0;
      first_b_q <= 1'b0;
      last_b_q <= 1'b0;
      for (int l = 0; l < P; l++) begin
        value_a_q[l] <= '0;
        foreground_a_q[l] <= 1'b0;
        peak_a_q[l] <= 1'b0;
        used_q[l] <= '0;
        use_west_q[l] <= 1'b0;
        west_root_q[l] <= '0;
        previous_merge_q[l] <= 1'b0;
        previous_winner_q[l] <= '0;
        previous_loser_q[l] <= '0;
        for (int j = 0; j < PORTS; j++) begin
          look_low_q[l][j] <= '0;
          look_high_q[l][j] <= '0;
          look_root_q[l][j] <= '0;
        end
        value_northwest_q[l] <= '0;
        value_row_start_q[l] <= '0;
        for (int j = 0; j <= W; j++) begin
          line_valid_q[l][j] <= 1'b0;
          line_index_q[l][j] <= '0;
        end
        for (int j = 0; j < W; j++) begin
          value_q[l][j] <= '0;
        end
        for (int j = 0; j <= DELAY; j++) begin
          candidate_q[l][j] <= 1'b0;
        end
        left_q[l] <= '0;
        right_q[l] <= '0;
        left_previous_q[l] <= '0;
        right_previous_q[l] <= '0;
      end
      unlabeled_q <= '0;
      exhausted_q <= 1'b0;
      overflow_q <= 1'b0;
      list_valid_q <= '0;
      list_count_q <= '0;
      for (int i = 0; i < 32; i++) begin
        list_row_q[i] <= '0;
        list_col_q[i] <= '0;
        list_label_q[i] <= '0;
      end
      write_valid_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
      write_mask_q <= '0;
      seam_row_q <= '0;
      seam_phase_q <= '0;
      pair_mask_q <= '0;
      pairs_open_q <= 1'b0;
      seam_last_q <= 1'b0;
      drain_q <= '0;
      pair_valid_q <= 1'b0;
      pair_seam_q <= '0;
      lookup_valid_q <= 1'b0;
      lookup_root_a_q <= '0;
      lookup_root_b_q <= '0;
      merge_valid_q <= 1'b0;
      merge_winner_q <= '0;
      merge_loser_q <= '0;
      bypass_valid_q <= 1'b0;
      bypass_winner_q <= '0;
      bypass_loser_q <= '0;
      relabel_read_q <= '0;
      relabel_written_q <= '0;
      relabel_phase_q <= 1'b0;
      relabel_pending_q <= '0;
      for (int i = 0; i < 4; i++) begin
        relabel_address_q[i] <= '0;
      end
      relabel_stored_q <= '0;
      writeback_valid_q <= 1'b0;
      writeback_address_q <= '0;
      writeback_data_q <= '0;
      count_index_q <= '0;
      update_valid_q <= 1'b0;
      update_label_q <= '0;
    end else begin
      done <= 1'b0;

      // table reads, and the merge they miss
      look_root_q <= lookup;
      for (int l = 0; l < P; l++) begin
        previous_merge_q[l] <= mode_label_q && merge[l];
        previous_winner_q[l] <= winner[l];
        previous_loser_q[l] <= loser[l];
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_LABEL;
            mode_label_q <= 1'b1;
            own_q <= 1'b1;
            read_step_q <= '0;
            step_a_q <= '0;
            step_b_q <= '0;
            run_a_q <= 1'b0;
            run_b_q <= 1'b0;
            start_delay_q <= 3'b001;
            for (int l = 0; l < P; l++) begin
              used_q[l] <= '0;
              for (int j = 0; j <= DELAY; j++) begin
                candidate_q[l][j] <= 1'b0;
              end
            end
            unlabeled_q <= '0;
            exhausted_q <= 1'b0;
            overflow_q <= 1'b0;
            list_valid_q <= '0;
            list_count_q <= '0;
            write_valid_q <= 1'b0;
          end
        end

        S_LABEL: begin
          // reads
          if (reading) begin
            read_step_q <= read_step_q + 1'b1;
          end
          start_delay_q <= {start_delay_q[1:0], 1'b0};
          if (start_delay_q[1]) begin
            run_a_q <= 1'b1;
          end
          if (start_delay_q[2]) begin
            run_b_q <= 1'b1;
          end

          // stage A
          if (run_a_q) begin
            step_a_q <= step_a_q + 1'b1;
            step_valid_b_q <= (step_a_q < STEP_WIDTH'(PASS_STEPS));
            row0_b_q <= next_row0;
            first_b_q <= next_first;
            last_b_q <= next_last;
            for (int l = 0; l < P; l++) begin
              logic [14:0] value;
              value = fr_data[16 * (LANE_NODES * l + (int'(offset_a) / 8) % LANE_NODES) +: 15];
              value_a_q[l] <= value;
              foreground_a_q[l] <= (value >= cfg.fg_threshold);
              peak_a_q[l] <= (value >= cfg.fg_threshold) && (value >= cfg.peak_threshold);
            end
          end

          // stage B
          write_valid_q <= 1'b0;
          if (run_b_q) begin
            step_b_q <= step_b_q + 1'b1;
            if (arrived) begin
              write_valid_q <= 1'b1;
              write_address_q <= {row_b, 3'(offset_b % 8)};
              write_mask_q <= '0;
              if (left_out_count != 4'd0) begin
                exhausted_q <= 1'b1;
              end
              if (9'(unlabeled_q) + 9'(left_out_count) > 9'd255) begin
                unlabeled_q <= 8'd255;
              end else begin
                unlabeled_q <= unlabeled_q + 8'(left_out_count);
              end
              for (int l = 0; l < P; l++) begin
                // constant byte selects, since a variable base is read wrongly by some tools
                for (int m = 0; m < 8; m++) begin
                  if (m == LANE_NODES * l + (int'(offset_b) / 8) % LANE_NODES) begin
                    write_data_q[8*m +: 8] <= label[l];
                    write_mask_q[8*m +: 8] <= 8'hFF;
                  end
                end
                if (fresh[l]) begin
                  used_q[l] <= used_q[l] + 1'b1;
                end

                // label line
                for (int j = W; j > 0; j--) begin
                  line_valid_q[l][j] <= line_valid_q[l][j-1];
                  line_index_q[l][j] <= line_index_q[l][j-1];
                end
                line_valid_q[l][0] <= labeled[l];
                line_index_q[l][0] <= label_index[l];

                // This node is the next node's W neighbor, and its label is still a root when
                // the next node looks it up. The next node takes it from here, which keeps this
                // label's index arithmetic off the next lookup.
                use_west_q[l] <= !next_north[l] && !next_first && labeled[l];
                west_root_q[l] <= label[l];

                // lookup indices of the node two steps on, whose N, NW and NE neighbors sit one
                // place further back in the label line
                look_low_q[l][0] <= low_select(ahead_north[l] ? line_index_q[l][W-3] : line_index_q[l][W-2]);
                look_high_q[l][0] <= high_select(ahead_north[l] ? line_index_q[l][W-3] : line_index_q[l][W-2]);
                look_low_q[l][1] <= low_select(line_index_q[l][W-4]);
                look_high_q[l][1] <= high_select(line_index_q[l][W-4]);

                // filtered values
                for (int j = 0; j < W - 1; j++) begin
                  value_q[l][j] <= value_q[l][j+1];
                end
                value_q[l][W-1] <= value_a_q[l];
                value_northwest_q[l] <= value_q[l][0];
                if (offset_b == 0) begin
                  value_row_start_q[l] <= value_q[l][0];
                end
              end
            end

            // candidate delay line
            for (int l = 0; l < P; l++) begin
              candidate_q[l][1] <= candidate_new[l];
              for (int j = 1; j < DELAY; j++) begin
                candidate_q[l][j+1] <= candidate_q[l][j] & ~clear[l][j];
              end
            end

            // peaks in step and lane order
            if (emitting) begin
              for (int l = 0; l < P; l++) begin
                if (emit[l]) begin
                  if (emit_slot[l] < 7'd32) begin
                    list_valid_q[emit_slot[l][4:0]] <= 1'b1;
                    list_row_q[emit_slot[l][4:0]] <= emit_row;
                    list_col_q[emit_slot[l][4:0]] <= 6'(W * l) + emit_offset;
                  end else begin
                    overflow_q <= 1'b1;
                  end
                end
              end
              list_count_q <= (emit_total > 7'd32) ? 6'd32 : 6'(emit_total);
            end

            if (step_b_q == STEP_WIDTH'(PASS_STEPS + DELAY - 1)) begin
              state <= S_SEAM;
              mode_label_q <= 1'b0;
              mode_seam_q <= 1'b1;
              run_b_q <= 1'b0;
              run_a_q <= 1'b0;
              seam_row_q <= '0;
              seam_phase_q <= '0;
              pairs_open_q <= 1'b0;
              seam_last_q <= 1'b0;
              drain_q <= '0;
              pair_valid_q <= 1'b0;
              lookup_valid_q <= 1'b0;
              merge_valid_q <= 1'b0;
              bypass_valid_q <= 1'b0;
              for (int l = 0; l < P; l++) begin
                left_q[l] <= '0;
                right_q[l] <= '0;
                left_previous_q[l] <= '0;
                right_previous_q[l] <= '0;
              end
            end
          end
        end

        S_SEAM: begin
          // reads of words (r,0) and (r,7)
          if (!seam_last_q) begin
            case (seam_phase_q)
              3'd0, 3'd1: begin
                seam_phase_q <= seam_phase_q + 1'b1;
              end
              3'd2: begin
                for (int s = 0; s < P - 1; s++) begin
                  right_q[s] <= read_q[8 * (W * (s + 1) / 8) +: 8];
                end
                seam_phase_q <= 3'd3;
              end
              3'd3: begin
                for (int s = 0; s < P - 1; s++) begin
                  left_q[s] <= read_q[8 * (W * (s + 1) / 8 - 1) +: 8];
                end
                seam_phase_q <= 3'd4;
              end
              3'd4: begin
                for (int s = 0; s < P - 1; s++) begin
                  logic left;
                  logic right;
                  logic left_previous;
                  logic right_previous;
                  left = (left_q[s] != LABEL_BACKGROUND) && (left_q[s] != LABEL_UNLABELED);
                  right = (right_q[s] != LABEL_BACKGROUND) && (right_q[s] != LABEL_UNLABELED);
                  left_previous = (left_previous_q[s] != LABEL_BACKGROUND) && (left_previous_q[s] != LABEL_UNLABELED);
                  right_previous = (right_previous_q[s] != LABEL_BACKGROUND) && (right_previous_q[s] != LABEL_UNLABELED);
                  pair_mask_q[3*s] <= left && right;
                  pair_mask_q[3*s+1] <= left_previous && right;
                  pair_mask_q[3*s+2] <= left && right_previous;
                end
                pairs_open_q <= 1'b1;
                seam_phase_q <= 3'd5;
              end
              default: begin
                if (pair_valid) begin
                  pair_mask_q <= pair_mask_q & ~pair_bit;
                end else begin
                  pairs_open_q <= 1'b0;
                  for (int s = 0; s < P - 1; s++) begin
                    left_previous_q[s] <= left_q[s];
                    right_previous_q[s] <= right_q[s];
                  end
                  seam_phase_q <= 3'd0;
                  seam_row_q <= seam_row_q + 1'b1;
                  if (seam_row_q == 5'd31) begin
                    seam_last_q <= 1'b1;
                  end
                end
              end
            endcase
          end else begin
            drain_q <= drain_q + 1'b1;
            if (drain_q == 2'd3) begin
              state <= S_RELABEL;
              mode_seam_q <= 1'b0;
              mode_relabel_q <= 1'b1;
              relabel_read_q <= '0;
              relabel_written_q <= '0;
              relabel_phase_q <= 1'b0;
              relabel_pending_q <= '0;
              writeback_valid_q <= 1'b0;
            end
          end

          // S0
          pair_valid_q <= pair_valid;
          pair_seam_q <= pair_seam;
          for (int l = 0; l < P; l++) begin
            look_low_q[l][0] <= low_select(INDEX_WIDTH'(pair_a - base_of(l)));
            look_high_q[l][0] <= high_select(INDEX_WIDTH'(pair_a - base_of(l)));
            look_low_q[l][1] <= low_select(INDEX_WIDTH'(pair_b - base_of(l)));
            look_high_q[l][1] <= high_select(INDEX_WIDTH'(pair_b - base_of(l)));
          end

          // S1
          lookup_valid_q <= pair_valid_q;
          lookup_root_a_q <= lookup_root_a;
          lookup_root_b_q <= lookup_root_b;

          // S2, with copies for the bypasses, since S3 takes the winner and loser to every entry
          merge_valid_q <= lookup_valid_q && (compare_root_a != compare_root_b);
          merge_winner_q <= (compare_root_a < compare_root_b) ? compare_root_a : compare_root_b;
          merge_loser_q <= (compare_root_a < compare_root_b) ? compare_root_b : compare_root_a;
          bypass_valid_q <= lookup_valid_q && (compare_root_a != compare_root_b);
          bypass_winner_q <= (compare_root_a < compare_root_b) ? compare_root_a : compare_root_b;
          bypass_loser_q <= (compare_root_a < compare_root_b) ? compare_root_b : compare_root_a;
        end

        // reads in even cycles, writes in odd
        S_RELABEL: begin
          relabel_phase_q <= !relabel_phase_q;
          relabel_pending_q <= {relabel_pending_q[2:0], 1'b0};
          for (int i = 1; i < 4; i++) begin
            relabel_address_q[i] <= relabel_address_q[i-1];
          end
          if (!relabel_phase_q && !relabel_read_q[8]) begin
            relabel_read_q <= relabel_read_q + 1'b1;
            relabel_pending_q[0] <= 1'b1;
            relabel_address_q[0] <= relabel_read_q[7:0];
          end
          if (relabel_pending_q[1]) begin
            relabel_stored_q <= read_q;
            for (int l = 0; l < P; l++) begin
              for (int j = 0; j < PORTS; j++) begin
                look_low_q[l][j] <= low_select(relabel_index[l][j]);
                look_high_q[l][j] <= high_select(relabel_index[l][j]);
              end
            end
          end
          if (relabel_phase_q && writeback_valid_q) begin
            writeback_valid_q <= 1'b0;
            relabel_written_q <= relabel_written_q + 1'b1;
            for (int i = 0; i < 32; i++) begin
              if (list_valid_q[i] && {list_row_q[i], list_col_q[i][2:0]} == writeback_address_q) begin
                for (int m = 0; m < 8; m++) begin
                  if (list_col_q[i][5:3] == 3'(m)) begin
                    list_label_q[i] <= writeback_data_q[8*m +: 8];
                  end
                end
              end
            end
            if (relabel_written_q == 9'd255) begin
              state <= S_PEAKS;
              mode_relabel_q <= 1'b0;
              own_q <= 1'b0;
              count_index_q <= '0;
            end
          end

          // The table is read into look_root_q in the cycle after the indices, and the word is
          // taken a cycle later, just before its write cycle.
          if (relabel_pending_q[3]) begin
            writeback_valid_q <= 1'b1;
            writeback_address_q <= relabel_address_q[3];
            writeback_data_q <= relabel_word;
          end
        end

        S_PEAKS: begin
          if (update_free) begin
            if (count_index_q < list_count_q) begin
              update_valid_q <= (list_label_q[count_index_q[4:0]] != LABEL_UNLABELED);
              update_label_q <= list_label_q[count_index_q[4:0]];
              count_index_q <= count_index_q + 1'b1;
            end else begin
              update_valid_q <= 1'b0;
              state <= S_DONE;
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

  // free codes
  logic [TOP_CODE:1] code_free_next;
  logic [TOP_CODE:1] code_free_q;

  always_comb begin
    for (int c = 1; c <= TOP_CODE; c++) begin
      code_free_next[c] = (eq_q[c] != 8'(c));
    end
  end

  // The watershed loads the free codes long after done, and the table changes only in a pass, so
  // the register a cycle behind it gives the same codes whenever the labeler is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_free_q <= '1;
    end else begin
      code_free_q <= code_free_next;
      assert (state != S_IDLE || code_free_q == code_free_next);
    end
  end

  // outputs
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      peak_valid[i] = list_valid_q[i];
      peak_row[i] = list_row_q[i];
      peak_col[i] = list_col_q[i];
      peak_label[i] = list_label_q[i];
    end
    code_free = '0;
    code_free[TOP_CODE:1] = code_free_q;
    for (int c = TOP_CODE + 1; c < 255; c++) begin
      code_free[c] = 1'b1;
    end
  end

  assign exhausted = exhausted_q;
  assign peak_overflow = overflow_q;
  assign unlabeled = unlabeled_q;

endmodule
