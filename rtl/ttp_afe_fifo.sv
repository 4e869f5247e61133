module ttp_afe_fifo (
  input  logic        clk_afe,
  input  logic        afe_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        afe_valid,
  output logic        afe_ready,
  input  logic [63:0] afe_data,
  input  logic        afe_sof,
  input  logic        afe_eof,

  output logic        rd_valid,
  input  logic        rd_take,
  output logic [63:0] rd_data,
  output logic        rd_sof,
  output logic        rd_eof,
  output logic        flush
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // afe input registers
  logic        in_valid_q;
  logic        in_ready_q;
  logic [63:0] in_data_q;
  logic        in_sof_q;
  logic        in_eof_q;
  logic        afe_ready_q;

  always_ff @(posedge clk_afe or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_data_q  <= '0;
      in_sof_q   <= 1'b0;
      in_eof_q   <= 1'b0;
    end else begin
      in_valid_q <= afe_valid;
      in_ready_q <= afe_ready_q;
      in_data_q  <= afe_data;
      in_sof_q   <= afe_sof;
      in_eof_q   <= afe_eof;
    end
  end

  // write side
  logic             write;
  logic [3:0]       wr_ptr_q;
  logic [3:0]       wr_gray_q;
  logic [3:0]       wr_ptr_next;
  logic [65:0]      entry_q [DEPTH];
  logic [3:0]       rd_gray_q;
  logic [3:0]       rd_gray_afe;
  logic [3:0]       rd_ptr_afe;
  logic [3:0]       used;
  logic             read_up_q;
  logic             read_up_afe;

  assign write = in_valid_q & in_ready_q;
  assign wr_ptr_next = wr_ptr_q + 4'd1;

  always_ff @(posedge clk_afe or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= to_gray(wr_ptr_next);
    end
  end

  // no reset on the words: clk_core keeps reading them for up to two edges after the write side
  // enters reset, until the flush stops the reads, so they must hold the beats that were sent.
  always_ff @(posedge clk_afe) begin
    if (write) begin
      entry_q[wr_ptr_q[2:0]] <= {in_eof_q, in_sof_q, in_data_q};
    end
  end

  ttp_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (clk_afe),
    .rst_n (afe_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_afe)
  );

  ttp_sync #(.WIDTH(1)) u_read_up_sync (
    .clk   (clk_afe),
    .rst_n (afe_rst_n),
    .d     (read_up_q),
    .q     (read_up_afe)
  );

  assign rd_ptr_afe = from_gray(rd_gray_afe);
  assign used = wr_ptr_q - rd_ptr_afe;

  // ready needs three free entries: the input register, this edge's beat and the next one
  always_ff @(posedge clk_afe or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      afe_ready_q <= 1'b0;
    end else begin
      afe_ready_q <= read_up_afe & (used <= 4'(DEPTH - 3));
    end
  end

  assign afe_ready = afe_ready_q;

  // write side reset as a flush on clk_core
  logic write_up;

  ttp_sync #(.WIDTH(1)) u_flush_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (afe_rst_n),
    .q     (write_up)
  );

  assign flush = ~write_up;

  // write pointer takes a third stage, so a flush always stops reads first
  logic [3:0] wr_gray_meta;
  logic [3:0] wr_gray_core_q;

  ttp_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_meta)
  );

  // read side
  logic [3:0] rd_ptr_q;
  logic [3:0] rd_ptr_next;
  logic [65:0] head;

  assign rd_ptr_next = rd_ptr_q + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_gray_core_q <= '0;
      rd_ptr_q       <= '0;
      rd_gray_q      <= '0;
      read_up_q      <= 1'b0;
    end else begin
      wr_gray_core_q <= wr_gray_meta;
      read_up_q      <= write_up;
      if (flush) begin
        rd_ptr_q  <= '0;
        rd_gray_q <= '0;
      end else if (rd_take && rd_valid) begin
        rd_ptr_q  <= rd_ptr_next;
        rd_gray_q <= to_gray(rd_ptr_next);
      end
    end
  end

  assign rd_valid = write_up & (rd_gray_q != wr_gray_core_q);
  assign head = entry_q[rd_ptr_q[2:0]];
  assign rd_data = head[63:0];
  assign rd_sof = head[64];
  assign rd_eof = head[65];

endmodule
