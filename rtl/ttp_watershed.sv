// ttp_watershed: splits every final label L whose record has peaks >= 2, in
// increasing L (doc/specification.rst, Watershed).
//
// For such an L the second and later listed peaks of L take the smallest free
// codes (code_free minus the codes given this frame) and are written into the
// label frame. Then sweeps over L's bounding box, alternating in direction,
// set each labeled node to the current label of its successor, until a sweep
// changes nothing.
//
// A sweep works a word (eight nodes of one row, eight columns apart, never
// neighbours) at a time, and passes over a row again (word columns the other
// way) while the pass changed a label in it, with a window of the 3 x 3 words around it (rows
// r-1..r+1, word columns k-1..k+1) that slides one word column a step. Every
// labeled node of the word (label not 0, not 255) is processed, with the
// neighbours whose label is not 0 or 255: the labeled neighbours of a node
// are all in its component, so L's nodes see exactly the nodes of L, and the
// nodes of other components in the box are already at their fixed point
// (split and converged, or one label) and do not change.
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
  // from the labeler
  input  logic [31:0]      peak_valid,
  input  logic [31:0][4:0] peak_row,
  input  logic [31:0][5:0] peak_col,
  input  logic [31:0][7:0] peak_label,
  input  logic [255:0]     code_free
);

  typedef enum logic [3:0] {
    S_IDLE, S_SCAN, S_REC, S_CODES, S_ROW, S_LOAD, S_CALC, S_WRITE, S_NEXT, S_DONE
  } state_t;
  state_t state;

  // frame state
  logic [7:0]   lab_q;       // label L being looked at
  logic [255:0] cf_q;        // free codes at start
  logic [255:0] given_q;     // codes given this frame
  logic         split_q, exh_q;

  // the label's record
  logic [4:0]   rmin_q, rmax_q;
  logic [5:0]   cmin_q, cmax_q;
  logic [1:0]   rec_wait;

  // codes
  logic [4:0]   pi_q;        // peak list index
  logic         first_q;     // first peak of L not seen yet
  logic         anycode_q;   // a code was given to L

  // sweep
  logic         bwd_q;       // backward sweep
  logic         chg_q;       // this sweep changed a label
  logic         rchg_q;      // this pass over the row changed a label
  logic         rdir_q;      // word columns of the row in decreasing order
  logic [4:0]   row_q;       // current row
  logic [2:0]   kc_q;        // current word column
  logic [3:0]   kn_q;        // word columns left in this row, this one included
  logic [3:0]   nk_q;        // word columns of a row
  logic [2:0]   kf_q;        // first word column of a forward row
  logic         k0_q, k7_q;  // kc_q is 0, 7 (registered in S_LOAD for S_CALC)

  // window: [column slot 0..2 = k-1, k, k+1][row 0..2 = r-1, r, r+1]
  logic [63:0]  wl_q [3][3];
  logic [127:0] wf_q [3][3];

  // column loads: reads issued and in flight
  logic [1:0]   ld_slot_lo, ld_slot_hi;   // slots to load
  logic [3:0]   ld_i;                     // next read, slot-major
  logic [3:0]   ld_n;                     // reads to issue
  logic [3:0]   ld_got;                   // reads captured
  logic         p1_v, p2_v;
  logic [1:0]   p1_s, p2_s, p1_r, p2_r;
  logic         p1_z, p2_z;               // row outside the panel: zero

  // ---------------------------------------------------------------------------
  // lowest free code
  logic [255:0] avail;
  logic [7:0]   code_n;
  logic         code_v;
  always_comb begin
    avail = cf_q & ~given_q;
    code_v = |avail;
    code_n = '0;
    for (int c = 255; c >= 0; c--) if (avail[c]) code_n = 8'(c);
  end

  // is L in the peak list
  logic inlist;
  always_comb begin
    inlist = 1'b0;
    for (int i = 0; i < 32; i++) if (peak_valid[i] && peak_label[i] == lab_q) inlist = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // successor of each node of the centre word
  logic        bv [8];
  logic [14:0] bf [8];
  logic [7:0]  bl [8];
  logic [7:0]  cl [8];
  logic [14:0] cfv [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic        nv [8];
      logic [14:0] nf [8];
      logic [7:0]  nl [8];
      logic        v01, v23, v45, v67, v03, v47;
      logic [14:0] f01, f23, f45, f67, f03, f47;
      logic [7:0]  l01, l23, l45, l67, l03, l47;
      for (int d = 0; d < 8; d++) begin
        int rr, cs, mm;
        // NW, N, NE, W, E, SW, S, SE
        rr = (d < 3) ? 0 : (d < 5) ? 1 : 2;
        cs = (d == 0 || d == 3 || d == 5) ? 0 : (d == 1 || d == 6) ? 1 : 2;
        mm = m;
        if (cs == 0 && k0_q) mm = m - 1;
        if (cs == 2 && k7_q) mm = m + 1;
        if (mm < 0 || mm > 7) begin
          nl[d] = 8'd0;
          nf[d] = 15'd0;
        end else begin
          nl[d] = wl_q[cs][rr][8*mm +: 8];
          nf[d] = wf_q[cs][rr][16*mm +: 15];
        end
        nv[d] = (nl[d] != 8'd0) && (nl[d] != 8'd255);
      end
      // largest f, of equal values the first in the order
      {v01, f01, l01} = (nv[1] && (!nv[0] || nf[1] > nf[0])) ? {nv[1], nf[1], nl[1]} : {nv[0], nf[0], nl[0]};
      {v23, f23, l23} = (nv[3] && (!nv[2] || nf[3] > nf[2])) ? {nv[3], nf[3], nl[3]} : {nv[2], nf[2], nl[2]};
      {v45, f45, l45} = (nv[5] && (!nv[4] || nf[5] > nf[4])) ? {nv[5], nf[5], nl[5]} : {nv[4], nf[4], nl[4]};
      {v67, f67, l67} = (nv[7] && (!nv[6] || nf[7] > nf[6])) ? {nv[7], nf[7], nl[7]} : {nv[6], nf[6], nl[6]};
      {v03, f03, l03} = (v23 && (!v01 || f23 > f01)) ? {v23, f23, l23} : {v01, f01, l01};
      {v47, f47, l47} = (v67 && (!v45 || f67 > f45)) ? {v67, f67, l67} : {v45, f45, l45};
      {bv[m], bf[m], bl[m]} = (v47 && (!v03 || f47 > f03)) ? {v47, f47, l47} : {v03, f03, l03};
      cl[m]  = wl_q[1][1][8*m +: 8];
      cfv[m] = wf_q[1][1][16*m +: 15];
    end
  end

  // registered successor, then the new labels
  logic        sv_q [8];
  logic [14:0] sf_q [8];
  logic [7:0]  sl_q [8];
  logic [63:0] nw_lab;
  logic [7:0]  nw_chg;
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0] c;
      c = wl_q[1][1][8*m +: 8];
      nw_lab[8*m +: 8] = c;
      if (c != 8'd0 && c != 8'd255 && sv_q[m] && sf_q[m] > wf_q[1][1][16*m +: 15])
        nw_lab[8*m +: 8] = sl_q[m];
      nw_chg[m] = (nw_lab[8*m +: 8] != c);
    end
  end

  // ---------------------------------------------------------------------------
  // read requests of a column load
  wire [1:0] ld_s   = ld_slot_lo + 2'(ld_i / 3);
  wire [1:0] ld_r   = 2'(ld_i % 3);
  wire [5:0] ld_row = {1'b0, row_q} + 6'(ld_r) - 6'd1;   // r-1, r, r+1
  wire       ld_out = ld_row[5] || ld_row > 6'd31;
  wire [2:0] ld_k   = kc_q + 3'(ld_s) - 3'd1;            // k-1, k, k+1
  wire       ld_iss = (state == S_LOAD) && (ld_i < ld_n);

  // ---------------------------------------------------------------------------
  always_comb begin
    rec_en = 1'b0;
    rec_addr = '0;
    lr_en = 1'b0; lr_we = 1'b0; lr_addr = '0; lr_wdata = '0; lr_wmask = '0;
    fr_en = 1'b0; fr_addr = '0;
    case (state)
      S_SCAN: begin
        rec_en = inlist && (lab_q != 8'd255);
        rec_addr = rec_en ? lab_q : 8'd0;
      end
      S_CODES:
        if (peak_valid[pi_q] && peak_label[pi_q] == lab_q && !first_q && code_v) begin
          lr_en = 1'b1; lr_we = 1'b1;
          lr_addr = {peak_row[pi_q], peak_col[pi_q][2:0]};
          lr_wdata = {8{code_n}};
          lr_wmask = 64'hFF << (8 * peak_col[pi_q][5:3]);
        end
      S_LOAD:
        if (ld_iss && !ld_out) begin
          lr_en = 1'b1; lr_addr = {ld_row[4:0], ld_k};
          fr_en = 1'b1; fr_addr = {ld_row[4:0], ld_k};
        end
      S_WRITE:
        if (|nw_chg) begin
          lr_en = 1'b1; lr_we = 1'b1; lr_addr = {row_q, kc_q};
          lr_wdata = nw_lab;
          for (int m = 0; m < 8; m++) lr_wmask[8*m +: 8] = {8{nw_chg[m]}};
        end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      lab_q <= '0; cf_q <= '0; given_q <= '0; split_q <= 1'b0; exh_q <= 1'b0;
      rmin_q <= '0; rmax_q <= '0; cmin_q <= '0; cmax_q <= '0; rec_wait <= '0;
      pi_q <= '0; first_q <= 1'b0; anycode_q <= 1'b0;
      bwd_q <= 1'b0; chg_q <= 1'b0; rchg_q <= 1'b0; rdir_q <= 1'b0; row_q <= '0; kc_q <= '0; k0_q <= 1'b0; k7_q <= 1'b0; kn_q <= '0; nk_q <= '0; kf_q <= '0;
      for (int s = 0; s < 3; s++)
        for (int r = 0; r < 3; r++) begin wl_q[s][r] <= '0; wf_q[s][r] <= '0; end
      ld_slot_lo <= '0; ld_slot_hi <= '0; ld_i <= '0; ld_n <= '0; ld_got <= '0;
      p1_v <= 1'b0; p2_v <= 1'b0; p1_s <= '0; p2_s <= '0; p1_r <= '0; p2_r <= '0;
      p1_z <= 1'b0; p2_z <= 1'b0;
      for (int m = 0; m < 8; m++) begin sv_q[m] <= 1'b0; sf_q[m] <= '0; sl_q[m] <= '0; end
    end else begin
      done <= 1'b0;
      // column load pipeline: request, SRAM, registered data
      p1_v <= ld_iss; p1_s <= ld_s; p1_r <= ld_r; p1_z <= ld_out;
      p2_v <= p1_v;   p2_s <= p1_s; p2_r <= p1_r; p2_z <= p1_z;
      if (p2_v) begin
        wl_q[p2_s][p2_r] <= p2_z ? 64'd0 : lr_data;
        wf_q[p2_s][p2_r] <= p2_z ? 128'd0 : fr_data;
      end
      case (state)
        S_IDLE: if (start) begin
          state <= S_SCAN;
          lab_q <= 8'd1;
          cf_q <= code_free;
          given_q <= '0;
          split_q <= 1'b0;
          exh_q <= 1'b0;
        end
        // -------------------------------------------------------------------
        S_SCAN: begin
          if (lab_q == 8'd255) begin
            state <= S_DONE;
          end else if (inlist) begin
            state <= S_REC;
            rec_wait <= '0;
          end else begin
            lab_q <= lab_q + 1'b1;
          end
        end
        S_REC: begin
          rec_wait <= rec_wait + 1'b1;
          if (rec_wait == 2'd1) begin
            rmin_q <= rec_data.row_min; rmax_q <= rec_data.row_max;
            cmin_q <= rec_data.col_min; cmax_q <= rec_data.col_max;
            if (rec_data.peaks >= 2'd2) begin
              state <= S_CODES;
              pi_q <= '0; first_q <= 1'b1; anycode_q <= 1'b0;
            end else begin
              state <= S_SCAN;
              lab_q <= lab_q + 1'b1;
            end
          end
        end
        // -------------------------------------------------------------------
        S_CODES: begin
          if (peak_valid[pi_q] && peak_label[pi_q] == lab_q) begin
            if (first_q) begin
              first_q <= 1'b0;
            end else if (code_v) begin
              given_q[code_n] <= 1'b1;
              split_q <= 1'b1;
              anycode_q <= 1'b1;
            end else begin
              exh_q <= 1'b1;
            end
          end
          pi_q <= pi_q + 1'b1;
          if (pi_q == 5'd31) begin
            if (anycode_q || (peak_valid[31] && peak_label[31] == lab_q && !first_q && code_v)) begin
              logic [6:0] w;
              w = 7'(cmax_q) - 7'(cmin_q) + 7'd1;
              state <= S_ROW;
              bwd_q <= 1'b0;
              chg_q <= 1'b0;
              rdir_q <= 1'b0;
              row_q <= rmin_q;
              nk_q <= (w >= 7'd8) ? 4'd8 : 4'(w);
              kf_q <= (w >= 7'd8) ? 3'd0 : cmin_q[2:0];
            end else begin
              state <= S_SCAN;
              lab_q <= lab_q + 1'b1;
            end
          end
        end
        // -------------------------------------------------------------------
        // start of a row: load all three word columns
        S_ROW: begin
          kc_q <= rdir_q ? 3'(kf_q + 3'(nk_q) - 3'd1) : kf_q;
          rchg_q <= 1'b0;
          kn_q <= nk_q;
          state <= S_LOAD;
          ld_slot_lo <= 2'd0; ld_i <= '0; ld_n <= 4'd9; ld_got <= '0;
        end
        S_LOAD: begin
          if (ld_iss) ld_i <= ld_i + 1'b1;
          k0_q <= (kc_q == 3'd0);
          k7_q <= (kc_q == 3'd7);
          if (p2_v) ld_got <= ld_got + 1'b1;
          if (p2_v && ld_got + 1'b1 == ld_n) state <= S_CALC;
        end
        S_CALC: begin
          for (int m = 0; m < 8; m++) begin
            sv_q[m] <= bv[m]; sf_q[m] <= bf[m]; sl_q[m] <= bl[m];
          end
          state <= S_WRITE;
        end
        S_WRITE: begin
          // the write (if any) is issued in this cycle
          wl_q[1][1] <= nw_lab;
          if (|nw_chg) begin
            chg_q <= 1'b1;
            rchg_q <= 1'b1;
            split_q <= 1'b1;
          end
          state <= S_NEXT;
        end
        S_NEXT: begin
          if (kn_q != 4'd1) begin
            // slide one word column and load the new edge column
            kn_q <= kn_q - 1'b1;
            if (!rdir_q) begin
              kc_q <= kc_q + 1'b1;
              for (int r = 0; r < 3; r++) begin
                wl_q[0][r] <= wl_q[1][r]; wf_q[0][r] <= wf_q[1][r];
                wl_q[1][r] <= wl_q[2][r]; wf_q[1][r] <= wf_q[2][r];
              end
              ld_slot_lo <= 2'd2;
            end else begin
              kc_q <= kc_q - 1'b1;
              for (int r = 0; r < 3; r++) begin
                wl_q[2][r] <= wl_q[1][r]; wf_q[2][r] <= wf_q[1][r];
                wl_q[1][r] <= wl_q[0][r]; wf_q[1][r] <= wf_q[0][r];
              end
              ld_slot_lo <= 2'd0;
            end
            ld_i <= '0; ld_n <= 4'd3; ld_got <= '0;
            state <= S_LOAD;
          end else if (rchg_q) begin
            // the row changed: pass over it again, word columns the other
            // way, so that a chain along the row crosses its word groups
            // without waiting for whole sweeps
            rdir_q <= !rdir_q;
            state <= S_ROW;
          end else if (bwd_q ? (row_q != rmin_q) : (row_q != rmax_q)) begin
            row_q <= bwd_q ? row_q - 1'b1 : row_q + 1'b1;
            rdir_q <= bwd_q;
            state <= S_ROW;
          end else if (chg_q) begin
            // another sweep, the other way
            bwd_q <= !bwd_q;
            rdir_q <= !bwd_q;
            chg_q <= 1'b0;
            row_q <= bwd_q ? rmin_q : rmax_q;
            state <= S_ROW;
          end else begin
            state <= S_SCAN;
            lab_q <= lab_q + 1'b1;
          end
        end
        default: begin
          state <= S_IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign split     = split_q;
  assign exhausted = exh_q;

endmodule
