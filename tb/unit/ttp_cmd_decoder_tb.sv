`timescale 1ns/1ps

module ttp_cmd_decoder_tb;

  import ttp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data = '0;
  logic        cmd_last = 1'b0;
  logic        reg_write;
  logic [7:0]  reg_write_addr;
  logic [31:0] reg_write_data;
  logic [7:0]  reg_read_addr;
  logic [31:0] reg_read_data;
  logic        packet_error;
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        rsp_last;
  logic        rsp_ready = 1'b0;
  trk_cfg_t    trk_cfg;
  ingest_cfg_t ingest_cfg;

  ttp_cmd_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .reg_write      (reg_write),
    .reg_write_addr (reg_write_addr),
    .reg_write_data (reg_write_data),
    .reg_read_addr  (reg_read_addr),
    .reg_read_data  (reg_read_data),
    .packet_error   (packet_error),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_ready      (rsp_ready)
  );

  ttp_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data),
    .asleep          (1'b1),
    .trk_busy        (1'b0),
    .pm_idle         (1'b0),
    .pm_wake         (1'b0),
    .baselines_valid (1'b0),
    .sof_taken       (1'b0),
    .frames_handed   (32'd0),
    .frames_done     (32'd0),
    .drop_event      (1'b0),
    .packet_error    (packet_error),
    .trk_cfg         (trk_cfg),
    .ingest_cfg      (ingest_cfg)
  );

  int errors = 0;

  // register map as interface.rst gives it
  logic [31:0] model [256];
  logic [31:0] mask [256];
  int          model_errors;

  task automatic model_reset();
    for (int i = 0; i < 256; i++) begin
      model[i] = '0;
      mask[i] = '0;
    end
    model[8'h00] = 32'h5454_5001;
    model[8'h01] = 32'h0000_0001;
    mask[8'h02] = 32'hffff_ffff;
    model[8'h03] = 32'd200;
    mask[8'h03] = 32'h0000_7fff;
    model[8'h04] = 32'h10;
    mask[8'h04] = 32'h0000_00ff;
    model[8'h05] = 32'd4;
    mask[8'h05] = 32'h0000_000f;
    model[8'h06] = 32'd100;
    mask[8'h06] = 32'h0000_ffff;
    model[8'h07] = 32'h4124;
    mask[8'h07] = 32'h0000_ffff;
    model[8'h08] = 32'd100;
    mask[8'h08] = 32'h0000_7fff;
    model[8'h09] = 32'd200;
    mask[8'h09] = 32'h0000_7fff;
    model[8'h0a] = 32'd64;
    mask[8'h0a] = 32'h0007_ffff;
    model[8'h0b] = 32'd768;
    mask[8'h0b] = 32'h0000_ffff;
    model[8'h0c] = 32'h4000_6000;
    model[8'h0d] = 32'h3000_5000;
    model[8'h0e] = 32'h2400_4800;
    model[8'h0f] = 32'h2000_4000;
    model[8'h10] = 32'h1c00_3c00;
    model[8'h11] = 32'h1800_3800;
    model[8'h12] = 32'h1400_3400;
    model[8'h13] = 32'h1000_3000;
    for (int i = 8'h0c; i <= 8'h13; i++) begin
      mask[i] = 32'hffff_ffff;
    end
    model_errors = 0;
  endtask

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address == 8'h24) begin
      return 32'(model_errors);
    end
    return model[address];
  endfunction

  // words to send and response beats expected, in order
  logic [32:0] words [$];
  logic [64:0] responses [$];

  task automatic add_word(input logic [31:0] data, input logic last);
    words.push_back({last, data});
  endtask

  // write of n words; short cuts cmd_last early, extra adds words beyond n
  task automatic write_packet(input logic [7:0] address, input int count, input int sent);
    logic [31:0] data;
    add_word({8'h01, address, 8'h5a, 8'(count)}, sent == 0);
    for (int i = 0; i < sent; i++) begin
      data = $urandom();
      add_word(data, i == sent - 1);
      if (i < count) begin
        model[8'(address + i)] = (model[8'(address + i)] & ~mask[8'(address + i)]) | (data & mask[8'(address + i)]);
      end
    end
    if (sent != count) begin
      model_errors++;
    end
  endtask

  // read of n words; extra adds words after the header
  task automatic read_packet(input logic [7:0] address, input int count, input int extra);
    add_word({8'h02, address, 8'h00, 8'(count)}, extra == 0);
    for (int i = 0; i < count; i++) begin
      responses.push_back({i == count - 1, BEAT_READ, 4'h0, 8'(address + i), 16'h0, model_read(8'(address + i))});
    end
    for (int i = 0; i < extra; i++) begin
      add_word($urandom(), i == extra - 1);
    end
    if (extra != 0) begin
      model_errors++;
    end
  endtask

  task automatic unknown_packet(input int length);
    add_word({8'h7e, 24'h123456}, length == 1);
    for (int i = 1; i < length; i++) begin
      add_word($urandom(), i == length - 1);
    end
    model_errors++;
  endtask

  function automatic logic [7:0] pick_address();
    int choice;
    choice = $urandom_range(9);
    if (choice < 6) begin
      return 8'($urandom_range(8'h13, 8'h02));
    end else if (choice < 8) begin
      return 8'($urandom_range(8'h24, 8'h1e));
    end
    return 8'($urandom());
  endfunction

  // random packet mix, with the expected effects kept in the model
  task automatic random_packets(input int count);
    int kind;
    int length;
    for (int p = 0; p < count; p++) begin
      kind = $urandom_range(9);
      length = $urandom_range(4, 1);
      case (kind)
        0, 1, 2: write_packet(pick_address(), length, length);
        3:       write_packet(pick_address(), length, $urandom_range(1, 0) ? length - 1 : length + 2);
        4, 5, 6: read_packet(pick_address(), length, 0);
        7:       read_packet(8'($urandom_range(8'h10, 8'h00)), length, $urandom_range(2, 1));
        8:       unknown_packet(length);
        default: begin
          if ($urandom_range(1, 0)) begin
            write_packet(pick_address(), 0, 0);
          end else begin
            read_packet(pick_address(), 0, 0);
          end
        end
      endcase
    end
  endtask

  // command sender, honouring cmd_ready
  int send_percent = 100;
  int ready_percent = 100;
  int received = 0;
  logic sending = 1'b0;

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      void'(words.pop_front());
    end
    if (!rst_n) begin
      cmd_valid <= (words.size() > 0);
      cmd_data <= words[0][31:0];
      cmd_last <= words[0][32];
    end else if (!cmd_valid || cmd_ready) begin
      if (sending && words.size() > 0 && $urandom_range(99) < send_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= words[0][31:0];
        cmd_last <= words[0][32];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // response checker with random backpressure
  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      if (responses.size() == 0) begin
        $display("ERROR: response %h with none expected", rsp_data);
        errors++;
      end else begin
        logic [64:0] want;
        want = responses.pop_front();
        if ({rsp_last, rsp_data} !== want) begin
          $display("ERROR: response %h last %b, expected %h last %b", rsp_data, rsp_last, want[63:0], want[64]);
          errors++;
        end
      end
      received++;
    end
    rsp_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst_n && cmd_ready) begin
      $display("ERROR: cmd_ready high in reset");
      errors++;
    end
  end

  task automatic drain();
    int guard;
    guard = 0;
    while ((words.size() != 0 || responses.size() != 0) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (words.size() != 0 || responses.size() != 0) begin
      $display("ERROR: stuck with %0d words and %0d responses left", words.size(), responses.size());
      errors++;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    model_reset();

    // a packet waits from the first cycle after reset
    read_packet(8'h00, 3, 0);
    sending = 1'b1;
    #20.1;
    rst_n = 1'b1;
    drain();

    // defaults, then writes and read-back of every register
    read_packet(8'h00, 8'h25, 0);
    random_packets(10);
    drain();

    // free flow
    random_packets(300);
    drain();

    // backpressure on reports
    ready_percent = 15;
    random_packets(200);
    drain();

    // gaps on commands, bursts on reports
    ready_percent = 70;
    send_percent = 40;
    random_packets(200);
    drain();

    // reset in mid-packet: the partial packet and every register are dropped
    send_percent = 100;
    ready_percent = 100;
    write_packet(8'h02, 200, 200);
    repeat (40) @(posedge clk);
    #1.1;
    rst_n = 1'b0;
    words.delete();
    responses.delete();
    model_reset();
    read_packet(8'h02, 2, 0);
    #13.0;
    rst_n = 1'b1;
    drain();
    random_packets(100);
    read_packet(8'h24, 1, 0);
    drain();

    $display("responses %0d, errors %0d", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
