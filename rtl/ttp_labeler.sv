// ttp_labeler: label pass (foreground, peaks, provisional labels), seam merge,
// relabel and peak count (doc/specification.rst). Owns the two label SRAMs and
// serves the label port while it is not running.
//
// Label pass pipeline, step s (all lanes in lockstep):
//   cycle s     filtered read of the step's word
//   cycle s+2   stage A: each lane takes its node, foreground and peak
//               threshold compares, registered
//   cycle s+3   stage B: provisional label (lookups, merge, allocation) and
//               the peak comparisons against the node's arrived neighbours
//   cycle s+4   stage C: registered label write into the label SRAMs
// A node's peak candidate bit rides a delay line of 2W steps; the comparisons
// with later neighbours clear it where they arrive, so it is final when it
// leaves the line, and peaks leave in step order, lanes in order.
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
  // label port, served while the labeler is idle
  input  logic             lr_en,
  input  logic             lr_we,
  input  logic [7:0]       lr_addr,
  input  logic [63:0]      lr_wdata,
  input  logic [63:0]      lr_wmask,
  output logic [63:0]      lr_data,
  // peak count updates to the statistics unit
  output logic             pk_valid,
  output logic [7:0]       pk_label,
  input  logic             pk_ready,
  // peak list and free codes for the watershed
  output logic [31:0]      peak_valid,
  output logic [31:0][4:0] peak_row,
  output logic [31:0][5:0] peak_col,
  output logic [31:0][7:0] peak_label,
  output logic [255:0]     code_free,
  // flags of the frame, valid from done to the next start
  output logic             exhausted,
  output logic             peak_overflow,
  output logic [7:0]       unlabeled
);

  localparam int W     = 64 / P;          // strip width
  localparam int WB    = W / 8;           // label bytes of one lane in a word row
  localparam int NC    = 254 / P;         // codes a lane
  localparam int NCODE = NC * P;          // codes 1..NCODE can be allocated
  localparam int STEPS = 2048 / P;
  localparam int IW    = $clog2(NC);      // local code index width
  localparam int NLOOK = (8 / P > 2) ? 8 / P : 2;  // lookup ports a lane
  localparam int BPL   = 8 / P;           // label bytes of a word a lane (relabel)
  localparam int SW    = $clog2(STEPS + 2 * W + 1);
  localparam int NPAIR = 3 * (P - 1);     // seam pairs of one row
  localparam int DL    = 2 * W;           // candidate delay line length

  function automatic logic [7:0] base_of(input int l);
    return 8'(l * NC + 1);
  endfunction

  typedef enum logic [2:0] {S_IDLE, S_LABEL, S_SEAM, S_RELABEL, S_PEAKS, S_DONE} state_t;
  state_t state;

  // ---------------------------------------------------------------------------
  // equivalence table: eq[c] for c = 1..NCODE in flops, flat (root = smallest
  // code of the set). Codes above NCODE are never allocated and read as c.
  logic [7:0] eq_q [NCODE+1];
  logic [7:0] lk_out [P][NLOOK];
  logic [IW-1:0] lk_idx [P][NLOOK];

  // one balanced NC:1 multiplexer a port over the lane's own entries
  for (genvar gl = 0; gl < P; gl++) begin : g_lane
    logic [7:0] tbl [2**IW];
    always_comb begin
      for (int i = 0; i < 2**IW; i++) tbl[i] = (i < NC) ? eq_q[gl * NC + 1 + ((i < NC) ? i : 0)] : 8'd0;
    end
    for (genvar gj = 0; gj < NLOOK; gj++) begin : g_port
      assign lk_out[gl][gj] = tbl[lk_idx[gl][gj]];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs and the label port
  logic        sr_en, sr_we;
  logic [7:0]  sr_addr;
  logic [63:0] sr_wdata, sr_wmask, sr_rdata;
  logic        own;  // the labeler uses the SRAMs itself

  // internal access
  logic        in_en, in_we;
  logic [7:0]  in_addr;
  logic [63:0] in_wdata, in_wmask;

  assign own      = (state == S_LABEL) || (state == S_SEAM) || (state == S_RELABEL);
  assign sr_en    = own ? in_en    : lr_en;
  assign sr_we    = own ? in_we    : lr_we;
  assign sr_addr  = own ? in_addr  : lr_addr;
  assign sr_wdata = own ? in_wdata : lr_wdata;
  assign sr_wmask = own ? in_wmask : lr_wmask;

  for (genvar g = 0; g < 2; g++) begin : g_bank
    ttp_sram_1p u_sram (
      .clk   (clk),
      .en    (sr_en),
      .we    (sr_we),
      .addr  (sr_addr),
      .wdata (sr_wdata[32*g +: 32]),
      .wmask (sr_wmask[32*g +: 32]),
      .rdata (sr_rdata[32*g +: 32])
    );
  end

  // read data registered in the cycle it appears, no logic in front
  logic [63:0] rd_q;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rd_q <= '0;
    else        rd_q <= sr_rdata;
  assign lr_data = rd_q;

  // ---------------------------------------------------------------------------
  // label pass counters
  logic [SW-1:0] rs;     // next step to read
  logic [SW-1:0] sa;     // stage A step
  logic [SW-1:0] sb;     // stage B step
  logic          a_run, b_run;
  logic [2:0]    go_d;   // start of stages A and B

  wire         rs_act  = (state == S_LABEL) && (rs < SW'(STEPS));
  wire [SW-1:0] rs_w   = rs;
  wire [4:0]   rs_row  = 5'(rs_w / W);
  wire [7:0]   rs_off  = 8'(rs_w % W);

  // stage A: node of each lane from the word
  logic [14:0] fa_q [P];
  logic        fga_q [P], pka_q [P];
  wire  [7:0]  sa_off = 8'(sa % W);

  // stage B position; the flags of the step are registered in stage A
  // (sa = sb + 1) to keep the decode off the merge path
  logic        b_arr_q, b_r0_q, b_o0_q, b_ol_q;
  wire         b_arr  = b_run && b_arr_q;
  wire [5:0]   b_row  = 6'(sb / W);
  wire [7:0]   b_off  = 8'(sb % W);
  wire         b_r0   = b_r0_q;                 // row 0
  wire         b_o0   = b_o0_q;                 // offset 0
  wire         b_ol   = b_ol_q;                 // offset W-1

  // ---------------------------------------------------------------------------
  // provisional labels: line of the last W+1 labels of each lane, as
  // {labeled, local index}
  logic          lbv_q [P][W+1];
  logic [IW-1:0] lbi_q [P][W+1];
  logic [IW:0]   nxt_q [P];      // codes used by the lane
  logic [7:0]    unl_q;
  logic          exh_q, ovf_q;

  logic          mg_b   [P];     // merge in stage B
  logic [7:0]    los_b  [P], win_b [P];
  logic [7:0]    lab_b  [P];     // label of the node
  logic          lv_b   [P];     // labeled (not 0, not 255)
  logic [IW-1:0] li_b   [P];     // its local index
  logic          new_b  [P];     // takes a new code
  logic          unl_b  [P];     // left unlabeled
  logic [IW-1:0] x1_b [P], x2_b [P];

  always_comb begin
    for (int l = 0; l < P; l++) begin
      logic wv, nwv, nv, nev, v1, v2, fg;
      logic [7:0] r1, r2;
      wv  = !b_o0 && lbv_q[l][0];
      nwv = !b_o0 && !b_r0 && lbv_q[l][W];
      nv  = !b_r0 && lbv_q[l][W-1];
      nev = !b_ol && !b_r0 && lbv_q[l][W-2];
      // N labeled: W, NW and NE are already in its set. Otherwise W and NW
      // are in one set (NW is W's N), and NE may be another.
      x1_b[l] = nv ? lbi_q[l][W-1] : (wv ? lbi_q[l][0] : lbi_q[l][W]);
      v1 = nv | wv | nwv;
      x2_b[l] = lbi_q[l][W-2];
      v2 = !nv && nev;
      r1 = lk_out[l][0];
      r2 = lk_out[l][1];
      fg = fga_q[l] && b_arr;
      mg_b[l]  = 1'b0;
      los_b[l] = r2;
      win_b[l] = r1;
      new_b[l] = 1'b0;
      unl_b[l] = 1'b0;
      lab_b[l] = 8'd0;
      if (fg) begin
        if (!v1 && !v2) begin
          if (nxt_q[l] < (IW+1)'(NC)) begin
            new_b[l] = 1'b1;
            lab_b[l] = base_of(l) + 8'(nxt_q[l]);
          end else begin
            unl_b[l] = 1'b1;
            lab_b[l] = LABEL_UNLABELED;
          end
        end else if (v1 && v2) begin
          if (r1 < r2) begin
            lab_b[l] = r1; win_b[l] = r1; los_b[l] = r2;
          end else begin
            lab_b[l] = r2; win_b[l] = r2; los_b[l] = r1;
          end
          mg_b[l] = (r1 != r2);
        end else begin
          lab_b[l] = v1 ? r1 : r2;
        end
      end
      lv_b[l] = fg && !unl_b[l];
      li_b[l] = new_b[l] ? IW'(nxt_q[l]) : IW'(lab_b[l] - base_of(l));
    end
  end

  // ---------------------------------------------------------------------------
  // peaks: filtered values of each lane's last W nodes, candidate delay line
  logic [14:0] fs_q [P][W];      // [0] oldest
  logic [14:0] fop_q [P];        // N of the previous step (NW at o > 0)
  logic [14:0] f0s_q [P];        // row r-1, offset 0 (NE of lane l-1 at o = W-1)
  logic        cd_q [P][DL+1];   // [j]: node of step sb - j, j = 1..DL

  logic        cnew [P];
  logic        clr [P][DL+1];    // comparisons that clear an earlier node
  logic        emit [P];

  always_comb begin
    for (int l = 0; l < P; l++) begin
      cnew[l] = 1'b0;
      emit[l] = 1'b0;
      for (int j = 0; j <= DL; j++) clr[l][j] = 1'b0;
    end
    for (int l = 0; l < P; l++) begin
      logic ok;
      logic [14:0] fb, fa;
      fb = fa_q[l];
      fa = 15'd0;
      ok = pka_q[l];
      if (b_arr) begin
        // N
        if (!b_r0) begin
          fa = fs_q[l][0];
          if (fa > fb) ok = 1'b0; else clr[l][W] = 1'b1;
        end
        // NW
        if (!b_r0 && !b_o0) begin
          fa = fop_q[l];
          if (fa > fb) ok = 1'b0; else clr[l][W+1] = 1'b1;
        end
        if (!b_r0 && b_o0 && l > 0) begin
          fa = fs_q[(l+P-1)%P][W-1];
          if (fa > fb) ok = 1'b0; else clr[(l+P-1)%P][1] = 1'b1;
        end
        // NE
        if (!b_r0 && !b_ol) begin
          fa = fs_q[l][1];
          if (fa > fb) ok = 1'b0; else clr[l][W-1] = 1'b1;
        end
        if (!b_r0 && b_ol && l < P - 1) begin
          fa = f0s_q[(l+1)%P];
          if (fa > fb) ok = 1'b0; else clr[(l+1)%P][DL-1] = 1'b1;
        end
        // W
        if (!b_o0) begin
          fa = fs_q[l][W-1];
          if (fa > fb) ok = 1'b0; else clr[l][1] = 1'b1;
        end
        // E: the neighbour comes after the node in raster order
        if (b_ol && l < P - 1) begin
          fa = fs_q[(l+1)%P][1];
          if (fb > fa) clr[(l+1)%P][W-1] = 1'b1; else ok = 1'b0;
        end
      end
      cnew[l] = b_arr && ok;
      emit[l] = cd_q[l][DL];
    end
  end

  // peak list
  logic [31:0]      pl_v_q;
  logic [4:0]       pl_r_q [32];
  logic [5:0]       pl_c_q [32];
  logic [7:0]       pl_l_q [32];
  logic [5:0]       npk_q;

  wire [SW-1:0] en_step = sb - SW'(DL);      // step of the emitted nodes
  wire [4:0]    en_row  = 5'(en_step / W);
  wire [5:0]    en_off  = 6'(en_step % W);
  wire          en_act  = b_run && (sb >= SW'(DL));

  // ---------------------------------------------------------------------------
  // seam merge
  logic [4:0]  sm_row;
  logic [2:0]  sm_ph;
  logic [7:0]  sa_cur [P], sb_cur [P], sa_prv [P], sb_prv [P];
  logic [NPAIR-1:0] sm_mask;
  logic        sm_pairs;       // pairs of the row being issued
  logic        sm_last;        // last row's pairs issued, pipeline draining
  logic [1:0]  sm_drain;

  // selected pair, registered with each lane's local indices of its labels
  // (stage S0) before the lookups
  logic        s0_v;
  int          s0_s;
  logic [IW-1:0] s0_ia [P], s0_ib [P];
  logic        p_v;
  logic [7:0]  p_a, p_b;
  int          p_s;
  logic [NPAIR-1:0] p_bit;

  always_comb begin
    p_v = 1'b0; p_a = '0; p_b = '0; p_s = 0; p_bit = '0;
    for (int i = NPAIR - 1; i >= 0; i--)
      if (sm_mask[i] && sm_pairs) begin
        p_v = 1'b1;
        p_s = i / 3;
        p_bit = '0;
        p_bit[i] = 1'b1;
        case (i % 3)
          0: begin p_a = sa_cur[i/3]; p_b = sb_cur[i/3]; end
          1: begin p_a = sa_prv[i/3]; p_b = sb_cur[i/3]; end
          default: begin p_a = sa_cur[i/3]; p_b = sb_prv[i/3]; end
        endcase
      end
  end

  // Seam merge pipeline. S0 registers the pair, S1 looks a pair's two labels up, S2 compares the
  // roots and picks winner and loser, S3 rewrites every entry equal to the
  // loser. Bypass: a lookup in S1 (cycle n) misses the merge S3 writes in
  // that cycle (pair n-2), so S1 maps a root equal to S3's loser to its
  // winner; in S2 (cycle n+1) the merge of pair n-1 is in S3, and S2 maps the
  // same way. Every earlier merge is in the table, so each pair sees all the
  // merges before it, exactly as one merge a cycle in order.
  logic       s1_v;
  logic [7:0] s1_ra, s1_rb;
  logic       m3_v;
  logic [7:0] m3_l, m3_w;
  logic [7:0] s1_ra_n, s1_rb_n, s2_ra, s2_rb;
  logic [7:0] ra0_dbg, rb0_dbg;  // table lookups before the bypass

  always_comb begin
    logic [7:0] ra0, rb0;
    ra0 = lk_out[0][0];
    rb0 = lk_out[0][1];
    for (int l = 0; l < P; l++) begin
      if (s0_s == l) ra0 = lk_out[l][0];
      if (s0_s + 1 == l) rb0 = lk_out[l][1];
    end
    ra0_dbg = ra0;
    rb0_dbg = rb0;
    s1_ra_n = (m3_v && ra0 == m3_l) ? m3_w : ra0;
    s1_rb_n = (m3_v && rb0 == m3_l) ? m3_w : rb0;
    s2_ra   = (m3_v && s1_ra == m3_l) ? m3_w : s1_ra;
    s2_rb   = (m3_v && s1_rb == m3_l) ? m3_w : s1_rb;
  end

  // ---------------------------------------------------------------------------
  // relabel
  logic [8:0]  rl_rd;        // next word to read
  logic [8:0]  rl_wr;        // words written
  logic        rl_ph;
  logic [1:0]  rl_pend;      // reads in flight
  logic [7:0]  rl_a1, rl_a2;
  logic        wb_v;
  logic [7:0]  wb_addr;
  logic [63:0] wb_data;
  logic [63:0] rl_fin;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0] x;
      x = rd_q[8*m +: 8];
      rl_fin[8*m +: 8] = x;
      if (x != 8'd0 && x != 8'd255)
        rl_fin[8*m +: 8] = lk_out[m / BPL][m % BPL];
    end
  end

  // lookup indices of every mode
  always_comb begin
    for (int l = 0; l < P; l++)
      for (int j = 0; j < NLOOK; j++) lk_idx[l][j] = '0;
    case (state)
      S_LABEL:
        for (int l = 0; l < P; l++) begin
          lk_idx[l][0] = x1_b[l];
          lk_idx[l][1] = x2_b[l];
        end
      S_SEAM:
        for (int l = 0; l < P; l++) begin
          lk_idx[l][0] = s0_ia[l];
          lk_idx[l][1] = s0_ib[l];
        end
      S_RELABEL:
        for (int m = 0; m < 8; m++)
          lk_idx[m / BPL][m % BPL] = IW'(rd_q[8*m +: 8] - base_of(m / BPL));
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // internal SRAM access
  logic        wr_v;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data, wr_mask;

  always_comb begin
    in_en = 1'b0; in_we = 1'b0; in_addr = '0; in_wdata = '0; in_wmask = '0;
    case (state)
      S_LABEL: begin
        in_en = wr_v; in_we = 1'b1; in_addr = wr_addr;
        in_wdata = wr_data; in_wmask = wr_mask;
      end
      S_SEAM: begin
        in_en = (sm_ph == 3'd0 || sm_ph == 3'd1) && !sm_last;
        in_addr = {sm_row, (sm_ph == 3'd0) ? 3'd0 : 3'd7};
      end
      S_RELABEL: begin
        if (!rl_ph) begin
          in_en = !rl_rd[8];
          in_addr = rl_rd[7:0];
        end else begin
          in_en = wb_v; in_we = 1'b1; in_addr = wb_addr;
          in_wdata = wb_data; in_wmask = '1;
        end
      end
      default: ;
    endcase
  end

  assign fr_en   = rs_act;
  assign fr_addr = {rs_row, 3'(rs_off % 8)};

  // ---------------------------------------------------------------------------
  // peak count
  logic [5:0] pc_i;
  wire        pc_run = (state == S_PEAKS) && (pc_i < npk_q);
  assign pk_valid = pc_run && (pl_l_q[pc_i[4:0]] != LABEL_UNLABELED);
  assign pk_label = pl_l_q[pc_i[4:0]];

  // ---------------------------------------------------------------------------
  // sequential
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done  <= 1'b0;
      rs <= '0; sa <= '0; sb <= '0; a_run <= 1'b0; b_run <= 1'b0; go_d <= '0;
      b_arr_q <= 1'b0; b_r0_q <= 1'b0; b_o0_q <= 1'b0; b_ol_q <= 1'b0;
      for (int i = 1; i <= NCODE; i++) eq_q[i] <= 8'(i);
      eq_q[0] <= '0;
      for (int l = 0; l < P; l++) begin
        fa_q[l] <= '0; fga_q[l] <= 1'b0; pka_q[l] <= 1'b0;
        nxt_q[l] <= '0;
        fop_q[l] <= '0; f0s_q[l] <= '0;
        for (int j = 0; j <= W; j++) begin lbv_q[l][j] <= 1'b0; lbi_q[l][j] <= '0; end
        for (int j = 0; j < W; j++) fs_q[l][j] <= '0;
        for (int j = 0; j <= DL; j++) cd_q[l][j] <= 1'b0;
        sa_cur[l] <= '0; sb_cur[l] <= '0; sa_prv[l] <= '0; sb_prv[l] <= '0;
      end
      unl_q <= '0; exh_q <= 1'b0; ovf_q <= 1'b0;
      pl_v_q <= '0; npk_q <= '0;
      for (int i = 0; i < 32; i++) begin pl_r_q[i] <= '0; pl_c_q[i] <= '0; pl_l_q[i] <= '0; end
      wr_v <= 1'b0; wr_addr <= '0; wr_data <= '0; wr_mask <= '0;
      sm_row <= '0; sm_ph <= '0; sm_mask <= '0; sm_pairs <= 1'b0; sm_last <= 1'b0; sm_drain <= '0;
      s0_v <= 1'b0; s0_s <= 0;
      for (int l = 0; l < P; l++) begin s0_ia[l] <= '0; s0_ib[l] <= '0; end
      s1_v <= 1'b0; s1_ra <= '0; s1_rb <= '0; m3_v <= 1'b0; m3_l <= '0; m3_w <= '0;
      rl_rd <= '0; rl_wr <= '0; rl_ph <= 1'b0; rl_pend <= '0; rl_a1 <= '0; rl_a2 <= '0;
      wb_v <= 1'b0; wb_addr <= '0; wb_data <= '0;
      pc_i <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        // -------------------------------------------------------------------
        S_IDLE: if (start) begin
          state <= S_LABEL;
          rs <= '0; sa <= '0; sb <= '0; a_run <= 1'b0; b_run <= 1'b0; go_d <= 3'b001;
          for (int i = 1; i <= NCODE; i++) eq_q[i] <= 8'(i);
          for (int l = 0; l < P; l++) begin
            nxt_q[l] <= '0;
            for (int j = 0; j <= DL; j++) cd_q[l][j] <= 1'b0;
          end
          unl_q <= '0; exh_q <= 1'b0; ovf_q <= 1'b0;
          pl_v_q <= '0; npk_q <= '0;
          wr_v <= 1'b0;
        end
        // -------------------------------------------------------------------
        S_LABEL: begin
          // reads
          if (rs_act) rs <= rs + 1'b1;
          go_d <= {go_d[1:0], 1'b0};
          if (go_d[1]) a_run <= 1'b1;
          if (go_d[2]) b_run <= 1'b1;
          // stage A
          if (a_run) begin
            sa <= sa + 1'b1;
            b_arr_q <= (sa < SW'(STEPS));
            b_r0_q  <= (sa < SW'(W));
            b_o0_q  <= (sa_off == 8'd0);
            b_ol_q  <= (sa_off == 8'(W - 1));
            for (int l = 0; l < P; l++) begin
              logic [14:0] f;
              f = fr_data[16 * (WB * l + (int'(sa_off) / 8) % WB) +: 15];
              fa_q[l]  <= f;
              fga_q[l] <= (f >= cfg.fg_threshold);
              pka_q[l] <= (f >= cfg.fg_threshold) && (f >= cfg.peak_threshold);
            end
          end
          // stage B
          wr_v <= 1'b0;
          if (b_run) begin
            sb <= sb + 1'b1;
            if (b_arr) begin
              logic [7:0] cnt;
              cnt = unl_q;
              wr_v <= 1'b1;
              wr_addr <= {b_row[4:0], 3'(b_off % 8)};
              wr_mask <= '0;
              for (int l = 0; l < P; l++) begin
                int m;
                m = WB * l + (int'(b_off) / 8) % WB;
                wr_data[8*m +: 8] <= lab_b[l];
                wr_mask[8*m +: 8] <= 8'hFF;
                if (new_b[l]) nxt_q[l] <= nxt_q[l] + 1'b1;
                if (unl_b[l]) begin
                  exh_q <= 1'b1;
                  if (cnt != 8'hFF) cnt = cnt + 1'b1;
                end
                for (int j = W; j > 0; j--) begin
                  lbv_q[l][j] <= lbv_q[l][j-1];
                  lbi_q[l][j] <= lbi_q[l][j-1];
                end
                lbv_q[l][0] <= lv_b[l];
                lbi_q[l][0] <= li_b[l];
                // filtered values
                for (int j = 0; j < W - 1; j++) fs_q[l][j] <= fs_q[l][j+1];
                fs_q[l][W-1] <= fa_q[l];
                fop_q[l] <= fs_q[l][0];
                if (b_off == 0) f0s_q[l] <= fs_q[l][0];
              end
              unl_q <= cnt;
            end
            // candidate delay line
            for (int l = 0; l < P; l++) begin
              cd_q[l][1] <= cnew[l];
              for (int j = 1; j < DL; j++) cd_q[l][j+1] <= cd_q[l][j] & ~clr[l][j];
            end
            // peaks leave the line in step order, lanes in order
            if (en_act) begin
              logic [5:0] n;
              n = npk_q;
              for (int l = 0; l < P; l++)
                if (emit[l]) begin
                  if (n < 6'd32) begin
                    pl_v_q[n[4:0]] <= 1'b1;
                    pl_r_q[n[4:0]] <= en_row;
                    pl_c_q[n[4:0]] <= 6'(W * l) + en_off;
                    n = n + 1'b1;
                  end else begin
                    ovf_q <= 1'b1;
                  end
                end
              npk_q <= n;
            end
            if (sb == SW'(STEPS + DL - 1)) begin
              state <= S_SEAM;
              b_run <= 1'b0; a_run <= 1'b0;
              sm_row <= '0; sm_ph <= '0; sm_pairs <= 1'b0; sm_last <= 1'b0; sm_drain <= '0;
              s0_v <= 1'b0; s1_v <= 1'b0; m3_v <= 1'b0;
              for (int l = 0; l < P; l++) begin
                sa_cur[l] <= '0; sb_cur[l] <= '0; sa_prv[l] <= '0; sb_prv[l] <= '0;
              end
            end
          end
          // merges of the label pass, each lane in its own range
          for (int l = 0; l < P; l++)
            for (int i = 0; i < NC; i++)
              if (mg_b[l] && eq_q[l * NC + 1 + i] == los_b[l])
                eq_q[l * NC + 1 + i] <= win_b[l];
        end
        // -------------------------------------------------------------------
        S_SEAM: begin
          // row reads: word (r,0) in phase 0, word (r,7) in phase 1
          if (!sm_last) begin
            case (sm_ph)
              3'd0, 3'd1: sm_ph <= sm_ph + 1'b1;
              3'd2: begin
                for (int s = 0; s < P - 1; s++) sb_cur[s] <= rd_q[8 * (W * (s + 1) / 8) +: 8];
                sm_ph <= 3'd3;
              end
              3'd3: begin
                for (int s = 0; s < P - 1; s++) sa_cur[s] <= rd_q[8 * (W * (s + 1) / 8 - 1) +: 8];
                sm_ph <= 3'd4;
              end
              3'd4: begin
                for (int s = 0; s < P - 1; s++) begin
                  sm_mask[3*s]   <= (sa_cur[s] != 0 && sa_cur[s] != 255 && sb_cur[s] != 0 && sb_cur[s] != 255);
                  sm_mask[3*s+1] <= (sa_prv[s] != 0 && sa_prv[s] != 255 && sb_cur[s] != 0 && sb_cur[s] != 255);
                  sm_mask[3*s+2] <= (sa_cur[s] != 0 && sa_cur[s] != 255 && sb_prv[s] != 0 && sb_prv[s] != 255);
                end
                sm_pairs <= 1'b1;
                sm_ph <= 3'd5;
              end
              default: begin
                if (p_v) begin
                  sm_mask <= sm_mask & ~p_bit;
                end else begin
                  sm_pairs <= 1'b0;
                  for (int s = 0; s < P - 1; s++) begin
                    sa_prv[s] <= sa_cur[s];
                    sb_prv[s] <= sb_cur[s];
                  end
                  sm_ph <= 3'd0;
                  sm_row <= sm_row + 1'b1;
                  if (sm_row == 5'd31) sm_last <= 1'b1;
                end
              end
            endcase
          end else begin
            sm_drain <= sm_drain + 1'b1;
            if (sm_drain == 2'd3) begin
              state <= S_RELABEL;
              rl_rd <= '0; rl_wr <= '0; rl_ph <= 1'b0; rl_pend <= '0; wb_v <= 1'b0;
            end
          end
          // S0
          s0_v <= p_v;
          s0_s <= p_s;
          for (int l = 0; l < P; l++) begin
            s0_ia[l] <= IW'(p_a - base_of(l));
            s0_ib[l] <= IW'(p_b - base_of(l));
          end
          // S1
          s1_v  <= s0_v;
          s1_ra <= s1_ra_n;
          s1_rb <= s1_rb_n;
          // S2
          m3_v <= s1_v && (s2_ra != s2_rb);
          m3_w <= (s2_ra < s2_rb) ? s2_ra : s2_rb;
          m3_l <= (s2_ra < s2_rb) ? s2_rb : s2_ra;
          // S3: every entry equal to the loser takes the winner
          if (m3_v)
            for (int i = 1; i <= NCODE; i++)
              if (eq_q[i] == m3_l) eq_q[i] <= m3_w;
        end
        // -------------------------------------------------------------------
        S_RELABEL: begin
          rl_ph <= !rl_ph;
          rl_pend <= {rl_pend[0], 1'b0};
          rl_a2 <= rl_a1;
          if (!rl_ph && !rl_rd[8]) begin
            rl_rd <= rl_rd + 1'b1;
            rl_pend[0] <= 1'b1;
            rl_a1 <= rl_rd[7:0];
          end
          if (rl_pend[1]) begin
            wb_v <= 1'b1;
            wb_addr <= rl_a2;
            wb_data <= rl_fin;
          end
          if (rl_ph && wb_v) begin
            wb_v <= 1'b0;
            rl_wr <= rl_wr + 1'b1;
            for (int i = 0; i < 32; i++)
              if (pl_v_q[i] && {pl_r_q[i], pl_c_q[i][2:0]} == wb_addr)
                pl_l_q[i] <= wb_data[8 * pl_c_q[i][5:3] +: 8];
            if (rl_wr == 9'd255) begin
              state <= S_PEAKS;
              pc_i <= '0;
            end
          end
        end
        // -------------------------------------------------------------------
        S_PEAKS: begin
          if (!pc_run) begin
            state <= S_DONE;
          end else if (!pk_valid || pk_ready) begin
            pc_i <= pc_i + 1'b1;
          end
        end
        // -------------------------------------------------------------------
        default: begin
          state <= S_IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // outputs
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      peak_valid[i] = pl_v_q[i];
      peak_row[i]   = pl_r_q[i];
      peak_col[i]   = pl_c_q[i];
      peak_label[i] = pl_l_q[i];
    end
    code_free = '0;
    for (int l = 0; l < P; l++)
      for (int i = 0; i < NC; i++)
        code_free[l * NC + 1 + i] = !((IW+1)'(i) < nxt_q[l] && eq_q[l * NC + 1 + i] == 8'(l * NC + 1 + i));
    for (int c = NCODE + 1; c < 255; c++) code_free[c] = 1'b1;
  end

  assign exhausted     = exh_q;
  assign peak_overflow = ovf_q;
  assign unlabeled     = unl_q;

endmodule
