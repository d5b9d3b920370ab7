// Four-state run from an unknown start: control outputs known once reset has acted

`timescale 1ns/1ps

module xprop_tb;

  localparam int BUS = 1024;
  localparam int FRAME = 2048;

  logic clk = 1'b0;
  real period_ns = 0.941;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  logic            rst_n = 1'b0;
  logic            in_valid = 1'b0;
  logic [BUS-1:0]  in_data = 'x;
  logic            pkt_in_valid = 1'b0;
  logic            pkt_in_first = 1'b0;
  logic            pkt_in_last = 1'b0;
  logic [31:0]     pkt_in_data = 'x;
  wire             out_valid;
  wire [BUS-1:0]   out_data;
  wire             pkt_out_valid;
  wire             pkt_out_first;
  wire             pkt_out_last;
  wire [31:0]      pkt_out_data;
  wire [15:0]      scan_out;

  alpheratz_cfo dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_first  (pkt_in_first),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_first (pkt_out_first),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  longint checked = 0;
  bit checking = 1'b0;
  always @(posedge clk) cycle <= cycle + 1;

  // rst_n is low from the first edge, so every register is in reset from
  // the fourth edge on
  always @(posedge clk) begin
    if (cycle >= 4) checking <= 1'b1;
    if (checking) begin
      checked++;
      if ($isunknown({out_valid, pkt_out_valid})) begin
        errors++;
        $error("cycle %0d: out_valid %b, pkt_out_valid %b", cycle, out_valid, pkt_out_valid);
      end else begin
        if (pkt_out_valid && $isunknown({pkt_out_first, pkt_out_last, pkt_out_data})) begin
          errors++;
          $error("cycle %0d: packet word %b%b 0x%08h has unknown bits", cycle, pkt_out_first, pkt_out_last, pkt_out_data);
        end
        if (out_valid && $isunknown(out_data)) begin
          errors++;
          $error("cycle %0d: valid beat with unknown bits", cycle);
        end
      end
    end
  end

  // unknown data whenever a beat or word is not valid
  task automatic beat(bit valid);
    @(negedge clk);
    in_valid <= valid;
    if (valid) for (int w = 0; w < BUS / 32; w++) in_data[32*w +: 32] <= $urandom;
    else in_data <= 'x;
  endtask

  logic [34:0] words [$];

  always @(negedge clk) begin
    logic [34:0] word;
    if (words.size() > 0) begin
      word = words.pop_front();
      pkt_in_valid <= word[34];
      pkt_in_first <= word[33];
      pkt_in_last <= word[32];
      pkt_in_data <= word[34] ? word[31:0] : 32'bx;
    end else begin
      pkt_in_valid <= 1'b0;
      pkt_in_first <= 1'b0;
      pkt_in_last <= 1'b0;
      pkt_in_data <= 'x;
    end
  end

  task automatic packet(int opcode, int address, logic [31:0] data);
    words.push_back({3'b110, 4'(opcode), 4'h0, 8'(address), 16'(address)});
    words.push_back({3'b101, data});
  endtask

  initial begin
    repeat (16) beat(1'b0);
    rst_n <= 1'b1;
    // full rate through three frames, with every register read twice
    packet(2, 8'h04, 32'h0000_0000);
    packet(2, 8'h02, 32'h0001_0000);
    for (int n = 0; n < 3 * FRAME; n++) begin
      beat(n % 97 != 0);
      if (n % 500 == 0) for (int address = 0; address < 16; address++) packet(1, address, 32'h0);
      if (n == 1000) begin
        // stray words and a packet cut by a gap
        words.push_back({3'b100, 32'h0});
        words.push_back({3'b110, 32'h1003_0000});
        words.push_back({3'b000, 32'h0});
        words.push_back({3'b101, 32'h0});
      end
    end
    repeat (8 * FRAME / 10) beat(1'b0);
    for (int address = 0; address < 16; address++) packet(1, address, 32'h0);
    repeat (60) beat(1'b0);
    $display("xprop: %0d cycles checked", checked);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d cycles with unknown outputs", errors);
    $finish;
  end

endmodule
