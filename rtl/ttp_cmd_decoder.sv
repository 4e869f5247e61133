module ttp_cmd_decoder
  import ttp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_last,

  output logic        reg_write,
  output logic [7:0]  reg_write_addr,
  output logic [31:0] reg_write_data,
  output logic [7:0]  reg_read_addr,
  input  logic [31:0] reg_read_data,
  output logic        packet_error,

  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  output logic        rsp_last,
  input  logic        rsp_ready
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  // command input registers
  logic        in_valid_q;
  logic        in_ready_q;
  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        cmd_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_data_q  <= '0;
      in_last_q  <= 1'b0;
    end else begin
      in_valid_q <= cmd_valid;
      in_ready_q <= cmd_ready_q;
      in_data_q  <= cmd_data;
      in_last_q  <= cmd_last;
    end
  end

  // word queue with two words of skid room
  logic [32:0] queue_q [4];
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic [2:0]  queue_count_q;
  logic [2:0]  queue_count_next;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;

  assign push = in_valid_q & in_ready_q;
  assign head_valid = (queue_count_q != 3'd0);
  assign head_data = queue_q[queue_read_q][31:0];
  assign head_last = queue_q[queue_read_q][32];
  assign queue_count_next = queue_count_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue_q[i] <= '0;
      end
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
      cmd_ready_q   <= 1'b0;
    end else begin
      if (push) begin
        queue_q[queue_write_q] <= {in_last_q, in_data_q};
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_next;
      cmd_ready_q   <= (queue_count_next <= 3'd2);
    end
  end

  assign cmd_ready = cmd_ready_q;

  // packet parser
  typedef enum logic [1:0] {
    HEADER,
    WRITE,
    READ,
    DISCARD
  } state_t;

  state_t      state_q;
  logic [7:0]  address_q;
  logic [7:0]  remaining_q;
  logic        discard_after_q;
  logic [7:0]  opcode;
  logic [7:0]  count;
  logic        response_load;
  logic        rsp_valid_q;
  logic [63:0] rsp_data_q;
  logic        rsp_last_q;

  assign opcode = head_data[31:24];
  assign count = head_data[7:0];
  assign pop = head_valid & (state_q != READ);
  assign response_load = (state_q == READ) & (~rsp_valid_q | rsp_ready);

  always_comb begin
    packet_error = 1'b0;
    if (head_valid) begin
      case (state_q)
        HEADER: begin
          case (opcode)
            OPCODE_WRITE: packet_error = head_last ? (count != 8'd0) : (count == 8'd0);
            OPCODE_READ:  packet_error = ~head_last;
            default:      packet_error = 1'b1;
          endcase
        end
        WRITE: begin
          packet_error = head_last ? (remaining_q != 8'd1) : (remaining_q == 8'd1);
        end
        default: begin
          packet_error = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= HEADER;
      address_q       <= '0;
      remaining_q     <= '0;
      discard_after_q <= 1'b0;
    end else begin
      case (state_q)
        HEADER: begin
          if (head_valid) begin
            address_q       <= head_data[23:16];
            remaining_q     <= count;
            discard_after_q <= ~head_last;
            if (opcode == OPCODE_WRITE && count != 8'd0 && !head_last) begin
              state_q <= WRITE;
            end else if (opcode == OPCODE_READ && count != 8'd0) begin
              state_q <= READ;
            end else if (!head_last) begin
              state_q <= DISCARD;
            end
          end
        end
        WRITE: begin
          if (head_valid) begin
            address_q   <= address_q + 8'd1;
            remaining_q <= remaining_q - 8'd1;
            if (head_last) begin
              state_q <= HEADER;
            end else if (remaining_q == 8'd1) begin
              state_q <= DISCARD;
            end
          end
        end
        READ: begin
          if (response_load) begin
            address_q   <= address_q + 8'd1;
            remaining_q <= remaining_q - 8'd1;
            if (remaining_q == 8'd1) begin
              state_q <= discard_after_q ? DISCARD : HEADER;
            end
          end
        end
        default: begin
          if (head_valid && head_last) begin
            state_q <= HEADER;
          end
        end
      endcase
    end
  end

  // register access
  assign reg_write = head_valid & (state_q == WRITE);
  assign reg_write_addr = address_q;
  assign reg_write_data = head_data;
  assign reg_read_addr = address_q;

  // read responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q  <= '0;
      rsp_last_q  <= 1'b0;
    end else if (response_load) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q  <= {BEAT_READ, 4'h0, address_q, 16'h0, reg_read_data};
      rsp_last_q  <= (remaining_q == 8'd1);
    end else if (rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;
  assign rsp_last = rsp_last_q;

endmodule
