module ttp_frame_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dlt_valid,
  input  logic [63:0]  dlt_data,
  input  logic         dlt_sof,
  input  logic         dlt_eof,
  input  logic [11:0]  dlt_frame,
  input  logic         dlt_abort,

  output logic         frame_ready,
  output logic         frame_buffer,
  output logic [11:0]  frame_number,
  input  logic         frame_take,
  input  logic         frame_release,

  input  logic         dr_en,
  input  logic [7:0]   dr_addr,
  input  logic         dr_buffer,
  output logic [127:0] dr_data,

  output logic         drop_event
);

  typedef enum logic [1:0] {
    BUFFER_FREE    = 2'd0,
    BUFFER_WRITING = 2'd1,
    BUFFER_FULL    = 2'd2,
    BUFFER_TAKEN   = 2'd3
  } buffer_state_t;

  typedef enum logic [1:0] {
    FRAME_IDLE    = 2'd0,
    FRAME_WRITE   = 2'd1,
    FRAME_DISCARD = 2'd2
  } frame_state_t;

  // input registers
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_sof_q;
  logic        in_eof_q;
  logic [11:0] in_frame_q;
  logic        in_abort_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
      in_eof_q <= 1'b0;
      in_frame_q <= '0;
      in_abort_q <= 1'b0;
    end else begin
      in_valid_q <= dlt_valid;
      in_sof_q <= dlt_sof;
      in_eof_q <= dlt_eof;
      in_frame_q <= dlt_frame;
      in_abort_q <= dlt_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
    end else if (dlt_valid) begin
      in_data_q <= dlt_data;
    end
  end

  // frame and buffer state
  buffer_state_t [1:0] buffer_state_q;
  buffer_state_t [1:0] buffer_state_d;
  logic [1:0][11:0]    buffer_number_q;
  logic                oldest_q;
  logic                oldest_d;
  logic                taken_q;
  frame_state_t        frame_state_q;
  frame_state_t        frame_state_d;
  logic                write_buffer_q;
  logic                write_buffer_d;
  logic [8:0]          beat_q;
  logic [8:0]          beat_d;
  logic [1:0]          drops;

  logic       flush_start;
  logic       flush_last;
  logic       flush_active_q;
  logic       flush_done;
  logic       flush_complete_q;
  logic       flush_buffer_q;
  logic [4:0] flush_row_q;
  logic [2:0] flush_word_q;

  logic       store_beat;
  logic [4:0] beat_row;
  logic [3:0] beat_group;
  logic       sof_free_0;
  logic       sof_free_1;

  assign flush_done = flush_active_q && (flush_word_q == 3'd7);

  always_comb begin
    buffer_state_d = buffer_state_q;
    oldest_d = oldest_q;
    frame_state_d = frame_state_q;
    write_buffer_d = write_buffer_q;
    beat_d = beat_q;
    drops = 2'd0;
    store_beat = 1'b0;
    flush_start = 1'b0;
    flush_last = 1'b0;
    sof_free_0 = 1'b0;
    sof_free_1 = 1'b0;

    // a finished flush of the last row fills its buffer
    if (flush_done && flush_complete_q) begin
      buffer_state_d[flush_buffer_q] = BUFFER_FULL;
      oldest_d = (buffer_state_q[~flush_buffer_q] == BUFFER_FULL) ? ~flush_buffer_q : flush_buffer_q;
    end

    // sequencer handshake
    if (frame_take && frame_ready) begin
      buffer_state_d[frame_buffer] = BUFFER_TAKEN;
    end
    if (frame_release && (buffer_state_q[taken_q] == BUFFER_TAKEN)) begin
      buffer_state_d[taken_q] = BUFFER_FREE;
    end

    // abort of the handed frame
    if (in_abort_q) begin
      if (frame_state_q == FRAME_WRITE) begin
        buffer_state_d[write_buffer_q] = BUFFER_FREE;
        drops = drops + 2'd1;
      end
      frame_state_d = FRAME_IDLE;
    end

    if (in_valid_q) begin
      if (in_sof_q) begin
        // a frame still being written without an abort is dropped here
        if ((frame_state_q == FRAME_WRITE) && !in_abort_q) begin
          buffer_state_d[write_buffer_q] = BUFFER_FREE;
          drops = drops + 2'd1;
        end
        sof_free_0 = (buffer_state_d[0] == BUFFER_FREE);
        sof_free_1 = (buffer_state_d[1] == BUFFER_FREE);
        beat_d = 9'd1;
        if (sof_free_0 || sof_free_1) begin
          frame_state_d = FRAME_WRITE;
          write_buffer_d = !sof_free_0;
          buffer_state_d[!sof_free_0] = BUFFER_WRITING;
          store_beat = 1'b1;
        end else begin
          frame_state_d = FRAME_DISCARD;
          drops = drops + 2'd1;
        end
      end else if (frame_state_q == FRAME_WRITE && !in_abort_q) begin
        beat_d = beat_q + 9'd1;
        store_beat = 1'b1;
        if (in_eof_q) begin
          frame_state_d = FRAME_IDLE;
          if (beat_q != 9'd511) begin
            buffer_state_d[write_buffer_q] = BUFFER_FREE;
            drops = drops + 2'd1;
          end
        end
      end else if (frame_state_q == FRAME_DISCARD && in_eof_q) begin
        frame_state_d = FRAME_IDLE;
      end
    end

    if (store_beat) begin
      flush_start = (beat_group == 4'd15);
      flush_last = in_eof_q && (beat_q == 9'd511);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state_q <= {BUFFER_FREE, BUFFER_FREE};
      buffer_number_q <= '0;
      oldest_q <= 1'b0;
      taken_q <= 1'b0;
      frame_state_q <= FRAME_IDLE;
      write_buffer_q <= 1'b0;
      beat_q <= '0;
    end else begin
      buffer_state_q <= buffer_state_d;
      oldest_q <= oldest_d;
      frame_state_q <= frame_state_d;
      write_buffer_q <= write_buffer_d;
      beat_q <= beat_d;
      if (frame_take && frame_ready) begin
        taken_q <= frame_buffer;
      end
      if (in_valid_q && in_sof_q && (frame_state_d == FRAME_WRITE)) begin
        buffer_number_q[write_buffer_d] <= in_frame_q;
      end
    end
  end

  // drop events, one pulse a frame
  logic [1:0] drop_pending_q;
  logic [2:0] drop_total;

  assign drop_total = {1'b0, drop_pending_q} + {1'b0, drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending_q <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= (drop_total != 3'd0);
      drop_pending_q <= (drop_total != 3'd0) ? 2'(drop_total - 3'd1) : 2'd0;
    end
  end

  // handshake outputs
  logic [1:0] buffer_full;

  assign buffer_full[0] = (buffer_state_q[0] == BUFFER_FULL);
  assign buffer_full[1] = (buffer_state_q[1] == BUFFER_FULL);
  assign frame_ready = |buffer_full;
  assign frame_buffer = (&buffer_full) ? oldest_q : buffer_full[1];
  assign frame_number = buffer_number_q[frame_buffer];

  // row buffer
  // node m of word k holds column 8m + k. Column group 0 has one copy per row
  // parity, because the next row's first two beats land while the flush of the
  // previous row still reads it.
  logic [1:0][7:0][15:0] first_q;
  logic [7:1][7:0][15:0] rest_q;

  assign beat_row = in_sof_q ? 5'd0 : beat_q[8:4];
  assign beat_group = in_sof_q ? 4'd0 : beat_q[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      rest_q <= '0;
    end else if (store_beat) begin
      for (int i = 0; i < 4; i++) begin
        if (beat_group[3:1] == 3'd0) begin
          first_q[beat_row[0]][{beat_group[0], 2'(i)}] <= in_data_q[16*i +: 16];
        end
        for (int m = 1; m < 8; m++) begin
          if (beat_group[3:1] == 3'(m)) begin
            rest_q[m][{beat_group[0], 2'(i)}] <= in_data_q[16*i +: 16];
          end
        end
      end
    end
  end

  // row flush, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active_q <= 1'b0;
      flush_complete_q <= 1'b0;
      flush_buffer_q <= 1'b0;
      flush_row_q <= '0;
      flush_word_q <= '0;
    end else if (flush_start) begin
      flush_active_q <= 1'b1;
      flush_complete_q <= flush_last;
      flush_buffer_q <= write_buffer_d;
      flush_row_q <= beat_row;
      flush_word_q <= '0;
    end else if (flush_active_q) begin
      flush_word_q <= flush_word_q + 3'd1;
      if (flush_done) begin
        flush_active_q <= 1'b0;
        flush_complete_q <= 1'b0;
      end
    end
  end

  logic [127:0] flush_data;

  always_comb begin
    flush_data[15:0] = first_q[flush_row_q[0]][flush_word_q];
    for (int m = 1; m < 8; m++) begin
      flush_data[16*m +: 16] = rest_q[m][flush_word_q];
    end
  end

  // delta frame buffers
  logic [1:0]       read_issue_q;
  logic [1:0][3:0][31:0] sram_rdata;
  logic [1:0][3:0][31:0] read_q;
  logic             read_buffer_q;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = flush_active_q && (flush_buffer_q == 1'(b));
    assign read_here = dr_en && (dr_buffer == 1'(b)) && !write_here;
    assign address = write_here ? {flush_row_q, flush_word_q} : dr_addr;

    for (genvar j = 0; j < 4; j++) begin : g_bank
      ttp_sram_1p u_sram (
        .clk   (clk),
        .en    (write_here | read_here),
        .we    (write_here),
        .addr  (address),
        .wdata (flush_data[32*j +: 32]),
        .wmask ('1),
        .rdata (sram_rdata[b][j])
      );
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issue_q[b] <= 1'b0;
      end else begin
        read_issue_q[b] <= read_here;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q[b] <= '0;
      end else if (read_issue_q[b]) begin
        read_q[b] <= sram_rdata[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_q <= 1'b0;
    end else if (|read_issue_q) begin
      read_buffer_q <= read_issue_q[1];
    end
  end

  assign dr_data = read_q[read_buffer_q];

  // beats arrive at most every second cycle, which the row flush relies on
  assert property (@(posedge clk) disable iff (!rst_n) in_valid_q |=> !in_valid_q);
  assert property (@(posedge clk) disable iff (!rst_n) !(dr_en && flush_active_q && (dr_buffer == flush_buffer_q)));

endmodule
