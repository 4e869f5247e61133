module ttp_ingest
  import ttp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  output logic        fifo_take,
  input  logic [63:0] fifo_data,
  input  logic        fifo_sof,
  input  logic        fifo_eof,
  input  logic        fifo_flush,

  input  ingest_cfg_t cfg_live,

  input  logic        hand_enable,
  input  logic        asleep,
  input  logic        wake_clear,
  output logic        frame_handed,
  output logic        sof_taken,
  output logic        baselines_valid,
  output logic        pm_wake,
  output logic        pm_idle,

  output logic        dlt_valid,
  output logic [63:0] dlt_data,
  output logic        dlt_sof,
  output logic        dlt_eof,
  output logic [11:0] dlt_frame,
  output logic        dlt_abort,
  output logic        dlt_active
);

  localparam int STAGES = 8;
  localparam logic [8:0] LAST_BEAT = 9'd511;

  typedef struct packed {
    logic beat;
    logic send;
    logic sof;
    logic last;
    logic abort_frame;
    logic load;
  } tag_t;

  // pipeline tags, stage 1 (read request) to stage 8 (write back)
  tag_t tag_q [1:STAGES];
  logic pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int i = 1; i < STAGES; i++) begin
      pipe_busy = pipe_busy | tag_q[i].beat | tag_q[i].abort_frame;
    end
  end

  // frame state
  logic        phase_q;
  logic        in_frame_q;
  logic        handed_q;
  logic        load_q;
  logic [8:0]  index_q;
  logic [11:0] frame_number_q;
  logic        baselines_valid_q;
  ingest_cfg_t cfg_q;

  // take decision
  logic [8:0] index_next;
  logic       take;
  logic       start;
  logic       abort_marker;
  logic       hand_new;
  tag_t       tag_new;

  assign index_next = index_q + 9'd1;
  assign hand_new = baselines_valid_q & hand_enable & ~fifo_eof;

  always_comb begin
    take = 1'b0;
    start = 1'b0;
    abort_marker = 1'b0;
    tag_new = '0;
    if (fifo_flush) begin
      abort_marker = in_frame_q & handed_q;
    end else if (!phase_q && fifo_valid) begin
      if (fifo_sof) begin
        // an open handed frame is aborted in a slot of its own, and a new frame waits for an empty pipeline
        if (in_frame_q && handed_q) begin
          abort_marker = 1'b1;
        end else if (!pipe_busy) begin
          take = 1'b1;
          start = 1'b1;
          tag_new.beat = 1'b1;
          tag_new.sof = 1'b1;
          tag_new.load = ~baselines_valid_q;
          tag_new.send = hand_new;
        end
      end else if (!in_frame_q) begin
        take = 1'b1;
      end else begin
        take = 1'b1;
        tag_new.beat = 1'b1;
        tag_new.load = load_q;
        if (fifo_eof && index_next == LAST_BEAT) begin
          tag_new.send = handed_q;
          tag_new.last = 1'b1;
        end else if (fifo_eof || index_next == LAST_BEAT) begin
          tag_new.abort_frame = handed_q;
        end else begin
          tag_new.send = handed_q;
        end
      end
    end
    if (abort_marker) begin
      tag_new.abort_frame = 1'b1;
    end
  end

  assign fifo_take = take;
  assign sof_taken = start;
  assign frame_handed = start & hand_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q           <= 1'b0;
      in_frame_q        <= 1'b0;
      handed_q          <= 1'b0;
      load_q            <= 1'b0;
      index_q           <= '0;
      frame_number_q    <= '0;
      baselines_valid_q <= 1'b0;
      cfg_q             <= '0;
    end else begin
      phase_q <= ~phase_q;
      if (fifo_flush || abort_marker) begin
        in_frame_q <= 1'b0;
        handed_q   <= 1'b0;
      end else if (start) begin
        in_frame_q     <= ~fifo_eof;
        handed_q       <= hand_new;
        load_q         <= ~baselines_valid_q;
        index_q        <= '0;
        frame_number_q <= frame_number_q + 12'd1;
        cfg_q          <= cfg_live;
      end else if (tag_new.beat) begin
        index_q <= index_next;
        if (fifo_eof || index_next == LAST_BEAT) begin
          in_frame_q <= 1'b0;
          handed_q   <= 1'b0;
        end
        if (tag_new.last) begin
          baselines_valid_q <= 1'b1;
        end
      end
    end
  end

  assign baselines_valid = baselines_valid_q;

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= STAGES; i++) begin
        tag_q[i] <= '0;
      end
    end else begin
      tag_q[1] <= tag_new;
      for (int i = 2; i <= STAGES; i++) begin
        tag_q[i] <= tag_q[i-1];
      end
    end
  end

  // stage 1: read request
  logic [63:0] raw1_q;
  logic [8:0]  index1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw1_q   <= '0;
      index1_q <= '0;
    end else if (take) begin
      raw1_q   <= fifo_data;
      index1_q <= start ? 9'd0 : index_next;
    end
  end

  // stage 2: sram access
  logic [63:0] raw2_q;
  logic [8:0]  index2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw2_q   <= '0;
      index2_q <= '0;
    end else if (tag_q[1].beat) begin
      raw2_q   <= raw1_q;
      index2_q <= index1_q;
    end
  end

  // baseline banks, two per beat, plain raster order
  logic [7:0]  write_addr_q;
  logic        write_pair_q;
  logic [63:0] write_data_q;
  logic [31:0] read_data [4];
  logic [31:0] read_data_q [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic PAIR = 1'(bank / 2);
    localparam int HALF = bank % 2;

    logic bank_write;
    logic bank_read;

    assign bank_write = tag_q[8].beat & (write_pair_q == PAIR);
    assign bank_read = tag_q[1].beat & (index1_q[0] == PAIR);

    ttp_sram_1p u_sram (
      .clk   (clk),
      .en    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_write ? write_addr_q : index1_q[8:1]),
      .wdata (write_data_q[32*HALF +: 32]),
      .wmask ('1),
      .rdata (read_data[bank])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_data_q[bank] <= '0;
      end
    end else if (tag_q[2].beat) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_data_q[bank] <= read_data[bank];
      end
    end
  end

  // stage 3: difference
  // The bank pair of the beat is kept once for each node, so the baseline select has few loads.
  logic [63:0] raw3_q;
  logic [8:0]  index3_q;
  logic [3:0]  pair3_q;
  logic [63:0] base3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw3_q   <= '0;
      index3_q <= '0;
      pair3_q  <= '0;
    end else if (tag_q[2].beat) begin
      raw3_q   <= raw2_q;
      index3_q <= index2_q;
      pair3_q  <= {4{index2_q[0]}};
    end
  end

  for (genvar node = 0; node < 4; node++) begin : g_base
    localparam int BANK = node / 2;
    localparam int HALF = node % 2;

    assign base3[16*node +: 16] = pair3_q[node] ? read_data_q[BANK + 2][16*HALF +: 16] : read_data_q[BANK][16*HALF +: 16];
  end

  logic signed [16:0] diff4_q [4];
  logic [15:0]        base4_q [4];
  logic [15:0]        raw4_q [4];
  logic [8:0]         index4_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index4_q <= '0;
      for (int node = 0; node < 4; node++) begin
        diff4_q[node] <= '0;
        base4_q[node] <= '0;
        raw4_q[node]  <= '0;
      end
    end else if (tag_q[3].beat) begin
      index4_q <= index3_q;
      for (int node = 0; node < 4; node++) begin
        diff4_q[node] <= $signed({1'b0, raw3_q[16*node +: 16]}) - $signed({1'b0, base3[16*node +: 16]});
        base4_q[node] <= base3[16*node +: 16];
        raw4_q[node]  <= raw3_q[16*node +: 16];
      end
    end
  end

  // stage 4: gain partial products reduced to carry-save form, baseline step shift
  function automatic logic [51:0] full_add(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum;
    logic [24:0] carry;
    sum = a ^ b ^ c;
    carry = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {carry, 1'b0, sum};
  endfunction

  logic [25:0]        product_sum5_q [4];
  logic [25:0]        product_carry5_q [4];
  logic signed [16:0] step5_q [4];
  logic [15:0]        base5_q [4];
  logic [15:0]        raw5_q [4];
  logic [8:0]         index5_q;
  logic [25:0]        rows [4][8];
  logic [25:0]        level1 [4][6];
  logic [25:0]        level2 [4][4];
  logic [25:0]        level3 [4][3];
  logic [25:0]        level4 [4][2];

  always_comb begin
    for (int node = 0; node < 4; node++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[node][bit_index] = cfg_q.delta_gain[bit_index] ? (26'(diff4_q[node]) << bit_index) : 26'd0;
      end
      {level1[node][1], level1[node][0]} = full_add(rows[node][0], rows[node][1], rows[node][2]);
      {level1[node][3], level1[node][2]} = full_add(rows[node][3], rows[node][4], rows[node][5]);
      level1[node][4] = rows[node][6];
      level1[node][5] = rows[node][7];
      {level2[node][1], level2[node][0]} = full_add(level1[node][0], level1[node][1], level1[node][2]);
      {level2[node][3], level2[node][2]} = full_add(level1[node][3], level1[node][4], level1[node][5]);
      {level3[node][1], level3[node][0]} = full_add(level2[node][0], level2[node][1], level2[node][2]);
      level3[node][2] = level2[node][3];
      {level4[node][1], level4[node][0]} = full_add(level3[node][0], level3[node][1], level3[node][2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index5_q <= '0;
      for (int node = 0; node < 4; node++) begin
        product_sum5_q[node]   <= '0;
        product_carry5_q[node] <= '0;
        step5_q[node]          <= '0;
        base5_q[node]          <= '0;
        raw5_q[node]           <= '0;
      end
    end else if (tag_q[4].beat) begin
      index5_q <= index4_q;
      for (int node = 0; node < 4; node++) begin
        product_sum5_q[node]   <= level4[node][0];
        product_carry5_q[node] <= level4[node][1];
        step5_q[node]          <= diff4_q[node] >>> cfg_q.baseline_shift;
        base5_q[node]          <= base4_q[node];
        raw5_q[node]           <= raw4_q[node];
      end
    end
  end

  // stage 5: low half of the product and stepped baseline
  // The carry-save product is added in two halves, the low 13 bits here and the high 13 bits with the
  // low half's carry in stage 6, because the whole 26-bit add does not fit into stage 5.
  logic [13:0]        product_low6_q [4];
  logic [12:0]        product_sum_high6_q [4];
  logic [12:0]        product_carry_high6_q [4];
  logic [15:0]        keep6_q [4];
  logic [15:0]        move6_q [4];
  logic [8:0]         index6_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index6_q <= '0;
      for (int node = 0; node < 4; node++) begin
        product_low6_q[node]        <= '0;
        product_sum_high6_q[node]   <= '0;
        product_carry_high6_q[node] <= '0;
        keep6_q[node]    <= '0;
        move6_q[node]    <= '0;
      end
    end else if (tag_q[5].beat) begin
      index6_q <= index5_q;
      for (int node = 0; node < 4; node++) begin
        product_low6_q[node]        <= {1'b0, product_sum5_q[node][12:0]} + {1'b0, product_carry5_q[node][12:0]};
        product_sum_high6_q[node]   <= product_sum5_q[node][25:13];
        product_carry_high6_q[node] <= product_carry5_q[node][25:13];
        keep6_q[node]    <= base5_q[node];
        if (tag_q[5].load) begin
          move6_q[node] <= raw5_q[node];
        end else begin
          move6_q[node] <= base5_q[node] + 16'(step5_q[node]);
        end
      end
    end
  end

  // stage 6: high half of the product, saturate and touch
  logic signed [25:0] product6 [4];
  logic signed [21:0] scaled [4];
  logic signed [15:0] delta [4];
  logic [3:0]         touched;

  always_comb begin
    for (int node = 0; node < 4; node++) begin
      product6[node] = {product_sum_high6_q[node] + product_carry_high6_q[node] + 13'(product_low6_q[node][13]),
                        product_low6_q[node][12:0]};
      scaled[node] = 22'(product6[node] >>> 4);
      if (scaled[node] > 22'sd32767) begin
        delta[node] = 16'sh7fff;
      end else if (scaled[node] < -22'sd32768) begin
        delta[node] = 16'sh8000;
      end else begin
        delta[node] = scaled[node][15:0];
      end
      // no saturated delta is above the largest threshold, so it flags no node even where the
      // scaled value, taken before saturation, is above it.
      touched[node] = ~tag_q[6].load & (scaled[node] > $signed({7'd0, cfg_q.touch_threshold}))
                      & ~(&cfg_q.touch_threshold);
    end
  end

  logic [63:0] delta7_q;
  logic [3:0]  touched7_q;
  logic [63:0] keep7_q;
  logic [63:0] move7_q;
  logic [8:0]  index7_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta7_q   <= '0;
      touched7_q <= '0;
      keep7_q    <= '0;
      move7_q    <= '0;
      index7_q   <= '0;
    end else if (tag_q[6].beat) begin
      for (int node = 0; node < 4; node++) begin
        delta7_q[16*node +: 16] <= delta[node];
        keep7_q[16*node +: 16]  <= keep6_q[node];
        move7_q[16*node +: 16]  <= move6_q[node];
      end
      touched7_q <= touched;
      index7_q   <= index6_q;
    end
  end

  // stage 7: a touched node keeps its baseline
  logic [63:0] delta8_q;
  logic [3:0]  touched8_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta8_q     <= '0;
      touched8_q   <= '0;
      write_data_q <= '0;
      write_addr_q <= '0;
      write_pair_q <= 1'b0;
    end else if (tag_q[7].beat) begin
      for (int node = 0; node < 4; node++) begin
        write_data_q[16*node +: 16] <= touched7_q[node] ? keep7_q[16*node +: 16] : move7_q[16*node +: 16];
      end
      delta8_q     <= delta7_q;
      touched8_q   <= touched7_q;
      write_addr_q <= index7_q[8:1];
      write_pair_q <= index7_q[0];
    end
  end

  // stage 8: write back and delta stream
  assign dlt_valid = tag_q[8].send;
  assign dlt_data = delta8_q;
  assign dlt_sof = tag_q[8].sof;
  assign dlt_eof = tag_q[8].last;
  assign dlt_frame = frame_number_q;
  assign dlt_abort = tag_q[8].abort_frame;

  // a beat or abort to the frame writer in this cycle or the next
  assign dlt_active = tag_q[7].send | tag_q[7].abort_frame | tag_q[8].send | tag_q[8].abort_frame;

  // touch, wake and idle at the end of a frame
  logic        frame_touch_q;
  logic        touch_so_far;
  logic [15:0] idle_count_q;
  logic [15:0] idle_next_q;
  logic        pm_wake_q;
  logic        pm_idle_q;
  logic        frame_end;

  assign touch_so_far = (frame_touch_q & ~tag_q[8].sof) | (|touched8_q);
  assign frame_end = tag_q[8].beat & tag_q[8].last & ~tag_q[8].load;

  // The next idle count is kept ready in a register. Frame ends are at least a frame apart, so it has
  // always followed the count when it is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_next_q <= 16'd1;
    end else begin
      idle_next_q <= (idle_count_q == 16'hffff) ? idle_count_q : idle_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_touch_q <= 1'b0;
      idle_count_q  <= '0;
      pm_wake_q     <= 1'b0;
      pm_idle_q     <= 1'b0;
    end else begin
      if (tag_q[8].beat) begin
        frame_touch_q <= touch_so_far;
      end
      if (frame_end) begin
        if (touch_so_far) begin
          idle_count_q <= '0;
          pm_idle_q    <= 1'b0;
        end else begin
          idle_count_q <= idle_next_q;
          if (idle_next_q >= cfg_q.idle_frames) begin
            pm_idle_q <= 1'b1;
          end
        end
      end
      if (wake_clear) begin
        pm_wake_q <= 1'b0;
      end else if (frame_end && touch_so_far && asleep) begin
        pm_wake_q <= 1'b1;
      end
    end
  end

  assign pm_wake = pm_wake_q;
  assign pm_idle = pm_idle_q;

  assert property (@(posedge clk) disable iff (!rst_n)
                   frame_end |-> (idle_next_q == ((idle_count_q == 16'hffff) ? idle_count_q : idle_count_q + 16'd1)));

endmodule
