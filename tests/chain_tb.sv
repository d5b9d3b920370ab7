// Four copies of alpheratz_cfo on one packet chain, each written and read through it

`timescale 1ns/1ps

module chain_tb;

  localparam int COPIES = 4;
  localparam int BUS = 1024;
  localparam int HOP_LATENCY = 2;

  localparam int REG_ID = 0;
  localparam int REG_FREQ_MANUAL = 2;
  localparam int REG_GAINS = 3;
  localparam int REG_ACCUM = 4;
  localparam int REG_PKT_ERRORS = 13;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  logic clk = 1'b0;
  real period_ns = 0.941;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic [BUS-1:0] idle_data = '0;

  // chain[c] enters copy c; chain[COPIES] leaves the last copy
  logic        chain_valid [COPIES+1];
  logic        chain_first [COPIES+1];
  logic        chain_last [COPIES+1];
  logic [31:0] chain_data [COPIES+1];

  logic            in_valid [COPIES];
  logic [BUS-1:0]  out_data [COPIES];
  logic            out_valid [COPIES];
  logic [15:0]     scan_out [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : copy
    alpheratz_cfo u_cfo (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (1'b0),
      .in_data       (idle_data),
      .out_valid     (out_valid[c]),
      .out_data      (out_data[c]),
      .pkt_in_valid  (chain_valid[c]),
      .pkt_in_first  (chain_first[c]),
      .pkt_in_last   (chain_last[c]),
      .pkt_in_data   (chain_data[c]),
      .pkt_out_valid (chain_valid[c+1]),
      .pkt_out_first (chain_first[c+1]),
      .pkt_out_last  (chain_last[c+1]),
      .pkt_out_data  (chain_data[c+1]),
      .scan_en       (1'b0),
      .scan_in       (16'h0000),
      .scan_out      (scan_out[c])
    );
  end

  int errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // expected words at the north end of the last copy
  typedef struct {
    longint at_cycle;
    bit first;
    bit last;
    logic [31:0] data;
  } word_t;

  word_t expected [$];
  longint checked = 0;
  bit checking = 1'b0;

  // registers of every copy as the chain should leave them
  logic [31:0] copy_register [COPIES][16];

  always @(posedge clk) begin
    word_t head;
    bit due;
    due = expected.size() > 0 && expected[0].at_cycle == cycle;
    if (checking) begin
      if (chain_valid[COPIES] !== due) begin
        fail($sformatf("last copy pkt_out_valid %b, expected %b", chain_valid[COPIES], due));
      end
      if (due) begin
        head = expected.pop_front();
        checked++;
        if (chain_first[COPIES] !== head.first || chain_last[COPIES] !== head.last || chain_data[COPIES] !== head.data) begin
          fail($sformatf("last copy gave %b%b 0x%08h, expected %b%b 0x%08h", chain_first[COPIES], chain_last[COPIES],
                         chain_data[COPIES], head.first, head.last, head.data));
        end
      end
    end
    if (expected.size() > 0 && expected[0].at_cycle < cycle) begin
      fail("expected word never left the chain");
      void'(expected.pop_front());
    end
  end

  logic [34:0] send_queue [$];

  always @(negedge clk) begin
    logic [34:0] word;
    if (send_queue.size() > 0) begin
      word = send_queue.pop_front();
      chain_valid[0] <= word[34];
      chain_first[0] <= word[33];
      chain_last[0] <= word[32];
      chain_data[0] <= word[31:0];
    end else begin
      chain_valid[0] <= 1'b0;
      chain_first[0] <= 1'b0;
      chain_last[0] <= 1'b0;
      chain_data[0] <= $urandom;
    end
  end

  // hop count after every copy: the taking copy sends 15
  function automatic int hop_out(int hop);
    int result;
    result = hop;
    for (int c = 0; c < COPIES; c++) result = (result == 0) ? 15 : result - 1;
    return result;
  endfunction

  function automatic logic [31:0] readable(int address, logic [31:0] value);
    case (address)
      REG_FREQ_MANUAL: return {8'h00, value[23:0]};
      REG_GAINS: return value & 32'h0000_0173;
      REG_ACCUM: return value & 32'h0000_0077;
      default: return value;
    endcase
  endfunction

  int tag = 1;
  longint next_slot = 0;

  // a packet for copy `hop`; words queued now are presented from the next
  // cycle on, and leave the last copy 2 cycles per copy later
  task automatic send_packet(int opcode, int hop, int address, logic [31:0] data);
    logic [31:0] header;
    word_t word;
    longint start;
    int taker;
    header = {4'(opcode), 4'(hop), 8'(address), 16'(tag)};
    tag++;
    start = cycle + 1 + send_queue.size();
    send_queue.push_back({3'b110, header});
    send_queue.push_back({3'b101, data});
    taker = (hop < COPIES) ? hop : -1;
    word.at_cycle = start + COPIES * HOP_LATENCY;
    word.first = 1'b1;
    word.last = 1'b0;
    word.data = {header[31:28], 4'(hop_out(hop)), header[23:0]};
    expected.push_back(word);
    word.at_cycle = start + 1 + COPIES * HOP_LATENCY;
    word.first = 1'b0;
    word.last = 1'b1;
    word.data = data;
    if (taker >= 0 && opcode == OP_READ) word.data = copy_register[taker][address];
    if (taker >= 0 && opcode == OP_WRITE) copy_register[taker][address] = readable(address, data);
    expected.push_back(word);
  endtask

  task automatic settle();
    while (send_queue.size() > 0 || expected.size() > 0) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int addresses [3];
    logic [31:0] value;
    addresses = '{REG_FREQ_MANUAL, REG_GAINS, REG_ACCUM};
    for (int c = 0; c < COPIES; c++) begin
      for (int a = 0; a < 16; a++) copy_register[c][a] = '0;
      copy_register[c][REG_ID] = 32'hCF0A_0108;
      copy_register[c][REG_GAINS] = 32'h0000_0141;
      copy_register[c][REG_ACCUM] = 32'h0000_0060;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;

    // reset values of every copy
    for (int c = 0; c < COPIES; c++) begin
      send_packet(OP_READ, c, REG_ID, $urandom);
      send_packet(OP_READ, c, REG_GAINS, $urandom);
      send_packet(OP_READ, c, REG_ACCUM, $urandom);
    end
    settle();

    // a write to one copy, then every copy read back
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < COPIES; c++) begin
        for (int a = 0; a < 3; a++) begin
          value = $urandom;
          send_packet(OP_WRITE, c, addresses[a], value);
        end
        settle();
        for (int other = 0; other < COPIES; other++) begin
          for (int a = 0; a < 3; a++) send_packet(OP_READ, other, addresses[a], $urandom);
        end
        settle();
      end
    end

    // hop counts past the last copy go through untouched, and nothing lands
    for (int hop = COPIES; hop < 16; hop++) begin
      send_packet(OP_WRITE, hop, REG_GAINS, 32'h0000_0000);
      send_packet(OP_READ, hop, REG_GAINS, 32'h1234_0000 + 32'(hop));
    end
    settle();
    for (int c = 0; c < COPIES; c++) begin
      send_packet(OP_READ, c, REG_GAINS, $urandom);
      send_packet(OP_READ, c, REG_PKT_ERRORS, $urandom);
    end
    settle();

    $display("chain: %0d words checked at the last copy, %0d cycles", checked, cycle);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #(period_ns * 20000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
