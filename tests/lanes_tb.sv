// The macro at LANES = 6 and the estimator's lane of each tile, one run per +test=NAME

`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 6
);

  localparam int SYMBOLS = 8 * LANES;
  localparam int BUS = 16 * SYMBOLS;
  localparam int FRAME = 2048;
  localparam int WINDOW = 256;
  localparam int LATENCY = 9;
  localparam int AMPLITUDE = 100;

  // reset low for 16 edges, so r = 17, and frame 0 starts in cycle r + 2
  localparam int RESET_EDGES = 16;
  localparam int FIRST_HIGH_EDGE = RESET_EDGES + 1;
  localparam int FIRST_TAKEN_EDGE = FIRST_HIGH_EDGE + 3;
  localparam int FRAME_ZERO_CYCLE = FIRST_HIGH_EDGE + 2;

  localparam int READ_FRAME_CYCLE = 1700;
  localparam int FIRST_READ_FRAME = 2;
  localparam int LAST_READ_FRAME = 4;

  // register map
  localparam int REG_ACCUM = 8'h04;
  localparam int REG_EST_ACQUIRE = 8'h06;
  localparam int REG_PEAK_POWER = 8'h09;
  localparam int REG_STATUS = 8'h0A;
  localparam int REG_FRAMES = 8'h0B;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  localparam int STAGE_ACQUIRE = 1;
  localparam int STAGE_TRACK = 3;
  localparam int ACQUIRE_ENTER = 1 << 15;

  localparam real PI = 3.14159265358979323846;

  // clock
  logic clk = 1'b0;
  real period_ns = 0.941;

  initial begin
    int total_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(total_ps / 2) / 1000.0;
    low_ns = real'(total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // design
  logic            rst_n = 1'b0;
  logic            in_valid = 1'b0;
  logic [BUS-1:0]  in_data = '0;
  logic            pkt_in_valid = 1'b0;
  logic            pkt_in_first = 1'b0;
  logic            pkt_in_last = 1'b0;
  logic [31:0]     pkt_in_data = '0;
  wire             out_valid;
  wire [BUS-1:0]   out_data;
  wire             pkt_out_valid;
  wire             pkt_out_first;
  wire             pkt_out_last;
  wire [31:0]      pkt_out_data;
  wire [15:0]      scan_out;

  alpheratz_cfo #(
    .LANES (LANES)
  ) dut (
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

  string test_name = "uniform";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = FRAME_ZERO_CYCLE + (LAST_READ_FRAME + 1) * FRAME;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Expected values from the plan's arithmetic
  // ------------------------------------------------------------------

  // symbol k is lit with (AMPLITUDE, 0) when its bit is set
  logic [SYMBOLS-1:0] lit;

  function automatic int quarter(int index);
    return $rtoi($floor(256.0 * $sin(PI / 2.0 * (real'(index) + 0.5) / 256.0) + 0.5));
  endfunction

  function automatic int round_saturate(int value);
    int whole;
    int remainder;
    whole = value >>> 8;
    remainder = value & 255;
    if (remainder > 128 || (remainder == 128 && (whole & 1) != 0)) whole++;
    if (whole > 127) whole = 127;
    if (whole < -128) whole = -128;
    return whole;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // freq stays 0, so every lane phase is 0: quadrant 0, index 0
  function automatic logic [15:0] derotated(logic [15:0] symbol);
    int i_in;
    int q_in;
    int sine;
    int cosine;
    i_in = int'(signed'(symbol[7:0]));
    q_in = int'(signed'(symbol[15:8]));
    sine = quarter(0);
    cosine = quarter(255);
    return {8'(round_saturate(q_in * cosine - i_in * sine)), 8'(round_saturate(i_in * cosine + q_in * sine))};
  endfunction

  function automatic logic [15:0] input_symbol(int k);
    return lit[k] ? {8'd0, 8'(AMPLITUDE)} : 16'h0000;
  endfunction

  function automatic void fourth_power(logic [15:0] symbol, output int p_i, output int p_q);
    longint i_out;
    longint q_out;
    longint a;
    longint b;
    i_out = longint'(signed'(symbol[7:0]));
    q_out = longint'(signed'(symbol[15:8]));
    a = i_out * i_out - q_out * q_out;
    b = 2 * i_out * q_out;
    p_i = saturate16((a * a - b * b) >>> 15);
    p_q = saturate16((2 * a * b) >>> 15);
  endfunction

  // vectoring CORDIC, 2^16 to a turn, rotating down while y >= 0
  function automatic int cordic_angle(longint x, longint y);
    longint next_x;
    int step;
    int theta;
    theta = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      theta = 1 << 15;
    end
    for (int i = 0; i < 16; i++) begin
      step = $rtoi($floor(65536.0 * $atan(1.0 / real'(longint'(1) << i)) / (2.0 * PI) + 0.5));
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        theta += step;
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        theta -= step;
      end
      x = next_x;
    end
    theta = theta & 16'hFFFF;
    return (theta >= 32768) ? theta - 65536 : theta;
  endfunction

  int expected_peak_power;
  int expected_acquire;
  int expected_stage;

  // Every window beat is the same, so each tile's p and the capture words
  // X = (p0 + p1 + p2 + p3) >>> 2 and Y are constants. Bin 0 of the FFT takes
  // only the (u + v) >>> 1 halves, so it is the Hann-weighted window averaged
  // pairwise, and its power at M = 0 is the peak, because the Hann window puts
  // a quarter of it in bins 1 and 255 and nothing elsewhere. At N = 0 the check
  // is the window's lag-1 sum >>> 6. Below 2^15 the loop goes to TRACK, since
  // bin 0 gives a coarse alias near 0. At 2^15 or more it stays in ACQUIRE,
  // because manual mode never changes freq.
  function automatic void expected_values();
    int p_i [8];
    int p_q [8];
    longint capture [4];
    longint point [WINDOW];
    longint bin [4];
    longint power;
    longint lag_i;
    longint lag_q;
    int lane;
    int hann;

    for (int t = 0; t < 8; t++) begin
      lane = (t % 2 == 0) ? LANES - 1 : 0;
      fourth_power(derotated(input_symbol(t * LANES + lane)), p_i[t], p_q[t]);
    end

    capture[0] = longint'(p_i[0] + p_i[1] + p_i[2] + p_i[3]) >>> 2;
    capture[1] = longint'(p_q[0] + p_q[1] + p_q[2] + p_q[3]) >>> 2;
    capture[2] = longint'(p_i[4] + p_i[5] + p_i[6] + p_i[7]) >>> 2;
    capture[3] = longint'(p_q[4] + p_q[5] + p_q[6] + p_q[7]) >>> 2;

    power = 0;
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < WINDOW; n++) begin
        hann = $rtoi($floor(32768.0 * 0.5 * (1.0 - $cos(2.0 * PI * real'(n) / 256.0)) + 0.5));
        point[n] = (capture[c] * hann) >>> 15;
      end
      for (int span = WINDOW / 2; span >= 1; span /= 2) begin
        for (int k = 0; k < span; k++) point[k] = (point[k] + point[k + span]) >>> 1;
      end
      bin[c] = point[0];
      power += bin[c] * bin[c];
    end
    expected_peak_power = int'(power >> 1);

    lag_i = 0;
    lag_q = 0;
    for (int i = 0; i < 4; i++) begin
      lag_i += longint'(p_i[2*i+1] >>> 6) * longint'(p_i[2*i] >>> 6) + longint'(p_q[2*i+1] >>> 6) * longint'(p_q[2*i] >>> 6);
      lag_q += longint'(p_q[2*i+1] >>> 6) * longint'(p_i[2*i] >>> 6) - longint'(p_i[2*i+1] >>> 6) * longint'(p_q[2*i] >>> 6);
    end
    expected_acquire = 64 * cordic_angle((lag_i * WINDOW) >>> 6, (lag_q * WINDOW) >>> 6);
    expected_stage = (expected_acquire >= ACQUIRE_ENTER || expected_acquire <= -ACQUIRE_ENTER) ? STAGE_ACQUIRE : STAGE_TRACK;

    $display("expected: p (%0d, %0d) on even tiles, (%0d, %0d) on odd, bin 0 X (%0d, %0d) Y (%0d, %0d), PEAK_POWER %0d, EST_ACQUIRE %0d, stage %0d",
             p_i[0], p_q[0], p_i[1], p_q[1], bin[0], bin[1], bin[2], bin[3], expected_peak_power, expected_acquire, expected_stage);
  endfunction

  // ------------------------------------------------------------------
  // Drivers: inputs change at the falling edge, for the next edge
  // ------------------------------------------------------------------

  always @(posedge clk) cycle <= cycle + 1;

  logic [BUS-1:0] beat;
  logic [34:0] packet_queue [$];

  always @(negedge clk) begin
    logic [34:0] word;
    rst_n <= cycle >= RESET_EDGES;
    in_valid <= cycle + 1 >= FIRST_TAKEN_EDGE;
    in_data <= beat;
    if (cycle + 1 >= FIRST_TAKEN_EDGE && packet_queue.size() > 0) begin
      word = packet_queue.pop_front();
      pkt_in_valid <= word[34];
      pkt_in_first <= word[33];
      pkt_in_last <= word[32];
      pkt_in_data <= word[31:0];
    end else begin
      pkt_in_valid <= 1'b0;
      pkt_in_first <= 1'b0;
      pkt_in_last <= 1'b0;
      pkt_in_data <= '0;
    end
  end

  task automatic send_packet(int opcode, int address, int tag, logic [31:0] data);
    packet_queue.push_back({3'b110, 4'(opcode), 4'h0, 8'(address), 16'(tag)});
    packet_queue.push_back({3'b101, data});
  endtask

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  // output stream: out_valid 9 cycles after in_valid, and every symbol
  // derotated by phase 0
  logic [BUS-1:0] expected_beat;
  longint beats_checked = 0;
  longint stream_errors = 0;

  // the first few mismatches are reported, the rest only counted
  function automatic void stream_fail(string message);
    stream_errors++;
    if (stream_errors <= 4) fail(message);
    else errors++;
  endfunction

  always @(posedge clk) begin
    bit valid_expected;
    if (cycle >= RESET_EDGES) begin
      valid_expected = cycle >= FIRST_TAKEN_EDGE - 1 + LATENCY;
      if (out_valid !== valid_expected) begin
        stream_fail($sformatf("out_valid %b, expected %b", out_valid, valid_expected));
      end else if (valid_expected) begin
        beats_checked++;
        if (out_data !== expected_beat) begin
          for (int k = 0; k < SYMBOLS; k++) begin
            if (out_data[16*k +: 16] !== expected_beat[16*k +: 16]) begin
              stream_fail($sformatf("symbol %0d (tile %0d lane %0d): out 0x%04h, expected 0x%04h", k, k / LANES, k % LANES,
                                    out_data[16*k +: 16], expected_beat[16*k +: 16]));
              break;
            end
          end
        end
      end
    end
  end

  // responses of the reads that the copy took, which leave with hop count 15
  logic [31:0] response_value [int];
  int response_tag = -1;

  always @(posedge clk) begin
    if (cycle >= FIRST_TAKEN_EDGE && pkt_out_valid === 1'b1) begin
      if (pkt_out_first) begin
        response_tag = (pkt_out_data[31:24] == {4'(OP_READ), 4'hF}) ? int'(pkt_out_data[15:0]) : -1;
      end else if (pkt_out_last && response_tag >= 0) begin
        response_value[response_tag] = pkt_out_data;
        response_tag = -1;
      end
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // the next cycle is frame cycle `target` of frame `frame`; at a rising
  // edge, cycle still holds the number of the cycle that the edge ends
  task automatic wait_frame_cycle(int frame, int target);
    longint due;
    due = FRAME_ZERO_CYCLE + longint'(frame) * FRAME + target;
    if (cycle >= due) fail($sformatf("bench schedule: frame %0d cycle %0d already passed", frame, target));
    while (cycle < due - 1) @(posedge clk);
  endtask

  task automatic read_estimates(int frame);
    int addresses [4];
    int waited;
    bit answered;
    logic [31:0] frames;
    logic [31:0] peak_power;
    logic [31:0] acquire;
    logic [31:0] status;
    addresses = '{REG_PEAK_POWER, REG_EST_ACQUIRE, REG_STATUS, REG_FRAMES};
    wait_frame_cycle(frame, READ_FRAME_CYCLE);
    foreach (addresses[i]) send_packet(OP_READ, addresses[i], (frame << 8) | addresses[i], '0);

    answered = 1'b1;
    foreach (addresses[i]) begin
      waited = 0;
      while (!response_value.exists((frame << 8) | addresses[i]) && waited < 64) begin
        @(posedge clk);
        waited++;
      end
      if (!response_value.exists((frame << 8) | addresses[i])) begin
        fail($sformatf("frame %0d: no response to the read of 0x%02h", frame, addresses[i]));
        answered = 1'b0;
      end
    end
    if (!answered) return;

    peak_power = response_value[(frame << 8) | REG_PEAK_POWER];
    acquire = response_value[(frame << 8) | REG_EST_ACQUIRE];
    status = response_value[(frame << 8) | REG_STATUS];
    frames = response_value[(frame << 8) | REG_FRAMES];
    $display("frame %0d: PEAK_POWER %0d, EST_ACQUIRE %0d, STATUS 0x%08h, FRAMES %0d",
             frame, peak_power, int'(acquire), status, frames);

    // frame 0 reads 1, so the reads landed in the frame that was meant
    if (frames !== 32'(frame + 1)) fail($sformatf("frame %0d: FRAMES %0d, expected %0d", frame, frames, frame + 1));
    if (peak_power !== 32'(expected_peak_power)) begin
      fail($sformatf("frame %0d: PEAK_POWER %0d, expected %0d", frame, peak_power, expected_peak_power));
    end
    if (acquire !== 32'(expected_acquire)) begin
      fail($sformatf("frame %0d: EST_ACQUIRE %0d, expected %0d", frame, int'(acquire), expected_acquire));
    end
    if (status[9:8] !== 2'(expected_stage)) begin
      fail($sformatf("frame %0d: STATUS stage %0d, expected %0d", frame, status[9:8], expected_stage));
    end
    if (status[7:0] !== 8'd0) fail($sformatf("frame %0d: STATUS peak bin %0d, expected 0", frame, status[7:0]));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "uniform": lit = '1;
      "last_lane": begin
        lit = '0;
        for (int t = 0; t < 8; t += 2) lit[t * LANES + LANES - 1] = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
    for (int k = 0; k < SYMBOLS; k++) begin
      beat[16*k +: 16] = input_symbol(k);
      expected_beat[16*k +: 16] = derotated(input_symbol(k));
    end
    expected_values();
    if (expected_peak_power == 0) fail("bench: the lit symbols give no expected power");

    // M = 0 and N = 0, so every complete window is a period and a check
    send_packet(OP_WRITE, REG_ACCUM, REG_ACCUM, 32'h0000_0000);

    for (int frame = FIRST_READ_FRAME; frame <= LAST_READ_FRAME; frame++) read_estimates(frame);

    if (beats_checked == 0) fail("no output beat was checked");
    $display("run %s at LANES = %0d: %0d beats checked, %0d cycles", test_name, LANES, beats_checked, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d check%s failed", errors, errors == 1 ? "" : "s");
    $finish;
  end

endmodule
