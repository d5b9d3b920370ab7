// Self-checking testbench of the alpheratz_cfo macro, one run per +test=NAME

`timescale 1ns/1ps

module alpheratz_cfo_tb;

  localparam int SYMBOLS = 64;
  localparam int HALF = SYMBOLS / 2;
  localparam int BUS = 16 * SYMBOLS;
  localparam int FRAME = 2048;
  localparam int WINDOW = 256;
  localparam int LATENCY = 9;
  localparam int RING = 8192;
  localparam int FRAMES_KEPT = 4096;

  // register map
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_FREQ_MANUAL = 8'h02;
  localparam int REG_GAINS = 8'h03;
  localparam int REG_ACCUM = 8'h04;
  localparam int REG_FREQ = 8'h05;
  localparam int REG_EST_ACQUIRE = 8'h06;
  localparam int REG_EST_COARSE = 8'h07;
  localparam int REG_EST_FINE = 8'h08;
  localparam int REG_PEAK_POWER = 8'h09;
  localparam int REG_STATUS = 8'h0A;
  localparam int REG_FRAMES = 8'h0B;
  localparam int REG_DISCARDS = 8'h0C;
  localparam int REG_PKT_ERRORS = 8'h0D;
  localparam int REG_PKT_CAUSE = 8'h0E;
  localparam int REG_INTEGRATOR = 8'h0F;

  localparam logic [31:0] ID_VALUE = 32'hCF0A_0108;
  localparam logic [31:0] GAINS_RESET = 32'h0000_0141;
  localparam logic [31:0] GAINS_MASK = 32'h0000_0173;
  localparam logic [31:0] ACCUM_RESET = 32'h0000_0060;
  localparam logic [31:0] ACCUM_MASK = 32'h0000_0077;
  localparam logic [31:0] CASE_TAG = 32'hCF0A_0002;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  // estimate allowances against the true residual, in frequency-word units:
  // a few CORDIC steps of the acquisition angle (64 units each), two bins of
  // the coarse spectrum (512 units each) and 128 steps of the fine angle
  localparam int ACQUIRE_ALLOWANCE = 2048;
  localparam int COARSE_ALLOWANCE = 1024;
  localparam int FINE_ALLOWANCE = 256;
  // settled word against the offset after acquisition: half a spectrum bin
  localparam int SETTLE_ALLOWANCE = 256;
  // 16-QAM at M = 0 settles within 2,615 units in the model over 30 seeds, far inside the 2^17 alias
  localparam int QAM16_SETTLE_ALLOWANCE = 4096;

  // loop filter
  localparam int ALIAS = 1 << 17;
  localparam int ACQUIRE_ENTER = 1 << 15;
  localparam int ACQUIRE_LEAVE = 1 << 16;
  localparam int COARSE_LIMIT = 1 << 11;
  localparam int STAGE_NONE = 0;
  localparam int STAGE_ACQUIRE = 1;
  localparam int STAGE_COARSE = 2;
  localparam int STAGE_TRACK = 3;
  localparam int K_F = 8192;
  // start value of the window sum of d, in each component
  localparam int DIFFERENTIAL_BIAS = 1020;

  // traffic kinds
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_SIGNAL = 2;
  localparam int TRAFFIC_QUEUE = 3;

  // read expectations
  localparam int READ_EXACT = 0;
  localparam int READ_UNKNOWN = 1;
  localparam int READ_LEARN_FREQ = 2;
  localparam int READ_FRAMES = 3;

  // clock
  logic clk = 1'b0;
  real period_ns = 0.941;
  real high_ns;
  real low_ns;

  initial begin
    int total_ps;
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

  // run bookkeeping
  string test_name = "workload";
  int seed = 1;
  bit trace_reads = 1'b0;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Reference arithmetic
  // ------------------------------------------------------------------

  int quarter [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      quarter[i] = $rtoi($floor(256.0 * $sin(3.14159265358979323846 / 2.0 * (real'(i) + 0.5) / 256.0) + 0.5));
    end
  end

  function automatic void sine_cosine(input logic [23:0] phase, output int sine, output int cosine);
    logic [1:0] quadrant;
    int index;
    quadrant = phase[23:22];
    index = int'(phase[21:14]);
    case (quadrant)
      2'd0: begin sine = quarter[index];        cosine = quarter[255 - index]; end
      2'd1: begin sine = quarter[255 - index];  cosine = -quarter[index];      end
      2'd2: begin sine = -quarter[index];       cosine = -quarter[255 - index]; end
      default: begin sine = -quarter[255 - index]; cosine = quarter[index];    end
    endcase
  endfunction

  // divide by 256, round half to even, saturate to 8 bits
  function automatic int round_saturate(int value);
    int floor_part;
    int remainder;
    floor_part = value >>> 8;
    remainder = value & 255;
    if (remainder > 128 || (remainder == 128 && (floor_part & 1) != 0)) floor_part++;
    if (floor_part > 127) floor_part = 127;
    if (floor_part < -128) floor_part = -128;
    return floor_part;
  endfunction

  function automatic logic [15:0] rotate_symbol(input logic [15:0] symbol, input logic [23:0] lane_phase);
    int sine;
    int cosine;
    int i_in;
    int q_in;
    int x;
    int y;
    logic [7:0] i_out;
    logic [7:0] q_out;
    i_in = int'(signed'(symbol[7:0]));
    q_in = int'(signed'(symbol[15:8]));
    sine_cosine(lane_phase, sine, cosine);
    x = i_in * cosine + q_in * sine;
    y = q_in * cosine - i_in * sine;
    i_out = 8'(round_saturate(x));
    q_out = 8'(round_saturate(y));
    return {q_out, i_out};
  endfunction

  function automatic logic [BUS-1:0] derotate_beat(input logic [BUS-1:0] data, input logic [23:0] phase,
                                                   input logic [23:0] freq);
    logic [BUS-1:0] result;
    logic [23:0] lane_phase;
    for (int k = 0; k < SYMBOLS; k++) begin
      lane_phase = phase + 24'(k % HALF) * freq;
      result[16*k +: 16] = rotate_symbol(data[16*k +: 16], lane_phase);
    end
    return result;
  endfunction

  // 16-QAM instead of QPSK, and the offset from a given beat on
  bit          signal_qam16 = 1'b0;
  longint      signal_step_beat = 64'h7FFF_FFFF_FFFF_FFFF;
  logic [23:0] signal_step_offset = 24'd0;

  // estimator test signal: QPSK of amplitude 90, or 16-QAM at 30 and 90, turned by offset*tau
  function automatic logic [BUS-1:0] signal_beat(input longint beat, input logic [23:0] offset,
                                                 input logic [31:0] signal_seed);
    logic [BUS-1:0] result;
    logic [63:0] wide;
    logic [31:0] hash;
    logic [63:0] tau;
    logic [23:0] psi;
    int amplitude_i;
    int amplitude_q;
    int sine;
    int cosine;
    for (int m = 0; m < SYMBOLS; m++) begin
      wide = 64'(beat * 64 + m) * 64'd2654435761 + 64'(signal_seed);
      hash = wide[31:0];
      hash = hash ^ (hash >> 15);
      wide = 64'(hash) * 64'd2246822519;
      hash = wide[31:0];
      hash = hash ^ (hash >> 13);
      amplitude_i = signal_qam16 && hash[2] ? 30 : 90;
      amplitude_q = signal_qam16 && hash[3] ? 30 : 90;
      amplitude_i = hash[0] ? -amplitude_i : amplitude_i;
      amplitude_q = hash[1] ? -amplitude_q : amplitude_q;
      tau = 64'(beat * HALF + (m % HALF));
      wide = (beat >= signal_step_beat ? {{40{signal_step_offset[23]}}, signal_step_offset} : {{40{offset[23]}}, offset}) * tau;
      psi = wide[23:0] + ((m >= HALF) ? 24'h40_0000 : 24'h0);
      sine_cosine(psi, sine, cosine);
      result[16*m +: 8] = 8'(round_saturate(amplitude_i * cosine - amplitude_q * sine));
      result[16*m + 8 +: 8] = 8'(round_saturate(amplitude_q * cosine + amplitude_i * sine));
    end
    return result;
  endfunction

  function automatic logic [BUS-1:0] random_beat();
    logic [BUS-1:0] result;
    for (int w = 0; w < BUS / 32; w++) result[32*w +: 32] = $urandom;
    return result;
  endfunction

  function automatic int wrap_signed(longint value, int bits);
    longint span;
    longint shifted;
    span = longint'(1) << bits;
    shifted = (value + (span >> 1)) % span;
    if (shifted < 0) shifted += span;
    return int'(shifted - (span >> 1));
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // vectoring CORDIC, 2^16 to a turn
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
      step = $rtoi($floor(65536.0 * $atan(1.0 / real'(longint'(1) << i)) / (2.0 * 3.14159265358979323846) + 0.5));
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
    return wrap_signed(theta, 16);
  endfunction

  function automatic logic [31:0] header_word(int opcode, int hop, int address, int tag);
    return {4'(opcode), 4'(hop), 8'(address), 16'(tag)};
  endfunction

  // ------------------------------------------------------------------
  // Cycle count and reset history
  // ------------------------------------------------------------------

  // cycle n lies between edges n and n+1; a posedge process sees the number
  // of the cycle that the edge ends
  always @(posedge clk) cycle <= cycle + 1;

  bit rst_level [64];

  function automatic bit rst_at(longint at_cycle);
    if (at_cycle < 0) return 1'b0;
    return rst_level[at_cycle & 63];
  endfunction

  // The design's assertions hold in states that a reset leads to, and a
  // random start is none until the reset has reached every register: the
  // pin register, two tree levels and the register itself. They are held
  // off from time 0 until rst_n has been sampled low at four edges in a row.
  bit assertions_on = 1'b0;

  initial begin
    int low_edges;
    $assertoff;
    low_edges = 0;
    while (low_edges < 4) begin
      @(posedge clk);
      low_edges = (rst_n === 1'b0) ? low_edges + 1 : 0;
    end
    @(negedge clk);
    $asserton;
    assertions_on = 1'b1;
  end

  // ------------------------------------------------------------------
  // Drivers: inputs change at the falling edge
  // ------------------------------------------------------------------

  int traffic_kind = TRAFFIC_IDLE;
  int traffic_density = 1000;
  logic [23:0] signal_offset = 24'd0;
  logic [31:0] signal_seed = 32'd1;
  longint signal_beats = 0;
  logic [BUS:0] beat_queue [$];
  logic [34:0] packet_queue [$];

  // The sequencer sets reset_level at a rising edge and rst_n follows at the
  // falling edge. Written by the sequencer at the rising edge itself, rst_n
  // reached the design's registers at that same edge in Verilator, one edge
  // early.
  logic reset_level = 1'b0;

  always @(negedge clk) rst_n <= reset_level;

  always @(negedge clk) begin
    bit taken;
    bit valid;
    logic [BUS:0] queued;
    taken = rst_at(cycle - 3);
    if (!taken) signal_beats = 0;
    case (traffic_kind)
      TRAFFIC_RANDOM: begin
        valid = ($urandom % 1000) < traffic_density;
        in_valid <= valid;
        in_data <= random_beat();
      end
      TRAFFIC_SIGNAL: begin
        valid = ($urandom % 1000) < traffic_density;
        if (valid && taken) begin
          in_valid <= 1'b1;
          in_data <= signal_beat(signal_beats, signal_offset, signal_seed);
          signal_beats++;
        end else begin
          in_valid <= valid;
          in_data <= {SYMBOLS/2{$urandom}};
        end
      end
      TRAFFIC_QUEUE: begin
        if (beat_queue.size() > 0) begin
          queued = beat_queue.pop_front();
          in_valid <= queued[BUS];
          in_data <= queued[BUS-1:0];
        end else begin
          in_valid <= 1'b0;
          in_data <= {SYMBOLS/2{$urandom}};
        end
      end
      default: begin
        in_valid <= 1'b0;
        in_data <= {SYMBOLS/2{$urandom}};
      end
    endcase
  end

  always @(negedge clk) begin
    logic [34:0] word;
    if (packet_queue.size() > 0) begin
      word = packet_queue.pop_front();
      pkt_in_valid <= word[34];
      pkt_in_first <= word[33];
      pkt_in_last <= word[32];
      pkt_in_data <= word[31:0];
    end else begin
      word = {3'b0, $urandom};
      pkt_in_valid <= 1'b0;
      pkt_in_first <= word[0];
      pkt_in_last <= word[1];
      pkt_in_data <= $urandom;
    end
  end

  // ------------------------------------------------------------------
  // Model of one copy: frame counter, registers, windows, packet node
  // ------------------------------------------------------------------

  bit model_live = 1'b0;
  longint live_from = 0;
  bit previous_in_reset = 1'b0;
  int epoch = 0;
  int frame_cycle = 0;
  int frame = 0;

  bit mode;
  logic [23:0] freq_manual;
  logic [31:0] gains;
  logic [31:0] accum;
  logic [23:0] freq;
  bit freq_known;
  bit manual_pending;
  longint pending_changed;
  bit pending_unsure;
  bit loop_armed;
  bit estimates_quiet;
  int first_complete_frame;
  int complete_windows;
  bit window_active;
  bit window_restarted;
  int window_beats;
  int discards_low;
  int discards_high;
  int discards_previous_low;
  longint discards_changed;
  int frames_offset;
  int malformed;
  int dropped;
  int cause;
  logic [31:0] errors_history [4];
  logic [31:0] cause_history [4];

  logic [23:0] frame_freq [2][FRAMES_KEPT];
  bit frame_freq_known [2][FRAMES_KEPT];

  // how each window ended, for the loop audit
  localparam int WINDOW_INCOMPLETE = 0;
  localparam int WINDOW_COMPLETE = 1;
  localparam int WINDOW_LEFT_OUT = 2;
  int window_state [2][FRAMES_KEPT];

  // write waiting for its edge
  bit write_scheduled = 1'b0;
  longint write_edge;
  int write_address;
  logic [31:0] write_data;

  // packet node framing
  bit in_frame;
  int frame_words;
  bit packet_taken;
  int packet_opcode;
  int packet_address;
  int packet_tag;

  // beat ring
  logic [BUS-1:0] ring_in [RING];
  logic [BUS-1:0] ring_out [RING];
  logic [23:0] ring_phase [RING];
  logic [23:0] ring_freq [RING];
  int ring_epoch [RING];
  int ring_frame [RING];
  longint ring_presented [RING];
  bit ring_phased [RING];
  bit ring_seen [RING];
  bit ring_lost [RING];
  longint beats_taken = 0;
  longint phase_pointer = 0;
  longint check_pointer = 0;
  logic [23:0] phase_state = 24'd0;
  int phase_epoch = -1;
  longint cycle_beat [32];
  longint cycle_beat_at [32];

  // counts for the report
  longint beats_checked = 0;
  longint beats_lost = 0;
  longint words_checked = 0;
  longint reads_checked = 0;

  // symbol coverage of the arithmetic run
  int tie_even [SYMBOLS];
  int tie_odd [SYMBOLS];
  int input_min [SYMBOLS];
  int saturate_high [SYMBOLS];
  int saturate_low [SYMBOLS];

  // expected packet output, by cycle
  typedef struct {
    longint for_cycle;
    bit valid;
    bit first;
    bit last;
    logic [31:0] data;
    bit is_read;
    int kind;
    int address;
    int tag;
    int alternatives;
    logic [31:0] alternative [4];
    logic [31:0] mask;
    int read_epoch;
    int read_frame;
    int read_frame_cycle;
  } packet_expect_t;

  packet_expect_t packet_expect [4];

  // responses of reads taken by the copy
  logic [31:0] response_value [65536];
  bit response_seen [65536];
  int next_tag = 1;

  // state exported to the sequencer, for the cycle just ended
  int seen_frame = 0;
  int seen_frame_cycle = 0;

  // output figures
  longint out_symbols = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint presented_queue [$];
  int latency_low = 1000;
  int latency_high = -1;
  longint gaps_seen = 0;

  function automatic void reset_model();
    mode = 1'b0;
    freq_manual = '0;
    gains = GAINS_RESET;
    accum = ACCUM_RESET;
    freq = '0;
    freq_known = 1'b1;
    manual_pending = 1'b0;
    pending_unsure = 1'b0;
    loop_armed = 1'b0;
    estimates_quiet = 1'b1;
    first_complete_frame = -1;
    complete_windows = 0;
    window_active = 1'b1;
    window_restarted = 1'b0;
    window_beats = 0;
    discards_low = 0;
    discards_high = 0;
    discards_previous_low = 0;
    discards_changed = -100;
    frames_offset = -1;
    malformed = 0;
    dropped = 0;
    cause = 0;
    for (int i = 0; i < 4; i++) begin
      errors_history[i] = '0;
      cause_history[i] = '0;
    end
    write_scheduled = 1'b0;
    in_frame = 1'b0;
    frame_words = 0;
    packet_taken = 1'b0;
    frame_cycle = 0;
    frame = 0;
    for (int i = 0; i < FRAMES_KEPT; i++) begin
      frame_freq_known[epoch & 1][i] = 1'b0;
      window_state[epoch & 1][i] = WINDOW_INCOMPLETE;
    end
    frame_freq[epoch & 1][0] = '0;
    frame_freq_known[epoch & 1][0] = 1'b1;
  endfunction

  function automatic void restart_estimator();
    estimates_quiet = 1'b1;
    first_complete_frame = -1;
    complete_windows = 0;
    window_active = 1'b0;
    window_restarted = 1'b1;
    if (manual_pending) pending_unsure = 1'b1;
    // a restart at the frame start also leaves out the window that ends there
    if (frame_cycle == 0 && frame > 0) window_state[epoch & 1][(frame - 1) % FRAMES_KEPT] = WINDOW_LEFT_OUT;
  endfunction

  function automatic void start_frame(longint at_edge);
    // close the window of the frame that ended
    if (window_active && window_beats < WINDOW) begin
      discards_previous_low = discards_low;
      discards_low++;
      discards_high++;
      discards_changed = at_edge;
    end else if (window_restarted && window_beats < WINDOW) begin
      discards_previous_low = discards_low;
      discards_high++;
      discards_changed = at_edge;
    end else if (window_active) begin
      complete_windows++;
      if (first_complete_frame < 0) first_complete_frame = frame - 1;
    end
    if (window_restarted || manual_pending) begin
      window_state[epoch & 1][(frame - 1) % FRAMES_KEPT] = WINDOW_LEFT_OUT;
    end else if (window_active && window_beats >= WINDOW) begin
      window_state[epoch & 1][(frame - 1) % FRAMES_KEPT] = WINDOW_COMPLETE;
    end else begin
      window_state[epoch & 1][(frame - 1) % FRAMES_KEPT] = WINDOW_INCOMPLETE;
    end
    window_active = 1'b1;
    window_restarted = 1'b0;
    window_beats = 0;

    if (estimates_quiet && first_complete_frame >= 0 && frame >= first_complete_frame + 2) estimates_quiet = 1'b0;

    // word for the new frame
    if (manual_pending) begin
      freq = freq_manual;
      freq_known = 1'b1;
      manual_pending = 1'b0;
      pending_unsure = 1'b0;
      pending_changed = at_edge;
    end else if (loop_armed && complete_windows > 0) begin
      freq_known = 1'b0;
    end
    frame_freq[epoch & 1][frame % FRAMES_KEPT] = freq;
    frame_freq_known[epoch & 1][frame % FRAMES_KEPT] = freq_known;
  endfunction

  function automatic void apply_write(longint at_edge, int address, logic [31:0] data);
    case (address)
      REG_CONTROL: begin
        mode = data[0];
        if (data[0]) loop_armed = 1'b1;
        if (data[1]) restart_estimator();
      end
      REG_FREQ_MANUAL: begin
        if (frame_cycle >= FRAME - 4 || frame_cycle <= 2) begin
          fail($sformatf("bench schedule: FREQ_MANUAL write lands at frame cycle %0d", frame_cycle));
        end
        freq_manual = data[23:0];
        manual_pending = 1'b1;
        pending_changed = at_edge;
      end
      REG_GAINS: gains = data & GAINS_MASK;
      REG_ACCUM: accum = data & ACCUM_MASK;
      default: fail($sformatf("model: write to 0x%02h applied", address));
    endcase
  endfunction

  function automatic bit writable(int address);
    return address == REG_CONTROL || address == REG_FREQ_MANUAL || address == REG_GAINS || address == REG_ACCUM;
  endfunction

  function automatic void count_malformed(int new_cause);
    if (malformed < 65535) malformed++;
    cause = new_cause;
  endfunction

  // judge a taken packet when its frame ends
  function automatic void close_packet(int end_cause, int length, longint last_edge);
    int found;
    if (!packet_taken) return;
    found = end_cause;
    if (found == 0 && length != 2) found = 3;
    if (found == 0 && packet_opcode != OP_READ && packet_opcode != OP_WRITE) found = 4;
    if (found == 0 && (packet_address > REG_INTEGRATOR || (packet_opcode == OP_WRITE && !writable(packet_address)))) found = 5;
    if (found != 0) begin
      count_malformed(found);
    end else if (packet_opcode == OP_WRITE) begin
      write_scheduled = 1'b1;
      write_edge = last_edge + 1;
      write_address = packet_address;
    end
    packet_taken = 1'b0;
  endfunction

  function automatic void add_alternative(ref packet_expect_t entry, input logic [31:0] value);
    if (entry.alternatives < 4) begin
      entry.alternative[entry.alternatives] = value;
      entry.alternatives++;
    end
  endfunction

  // what a read of the address returns in the current cycle
  function automatic void read_expectation(ref packet_expect_t entry, input int address, input longint at_edge);
    entry.is_read = 1'b1;
    entry.kind = READ_EXACT;
    entry.address = address;
    entry.alternatives = 0;
    entry.mask = 32'hFFFF_FFFF;
    entry.read_epoch = epoch;
    entry.read_frame = frame;
    entry.read_frame_cycle = frame_cycle;
    case (address)
      REG_ID: add_alternative(entry, ID_VALUE);
      REG_CONTROL: add_alternative(entry, {31'b0, mode});
      REG_FREQ_MANUAL: add_alternative(entry, {8'b0, freq_manual});
      REG_GAINS: add_alternative(entry, gains);
      REG_ACCUM: add_alternative(entry, accum);
      REG_FREQ: begin
        if (freq_known) add_alternative(entry, {8'b0, freq});
        else entry.kind = READ_LEARN_FREQ;
      end
      REG_EST_ACQUIRE, REG_EST_COARSE, REG_EST_FINE, REG_PEAK_POWER, REG_INTEGRATOR: begin
        if (estimates_quiet) add_alternative(entry, '0);
        else entry.kind = READ_UNKNOWN;
      end
      REG_STATUS: begin
        if (!estimates_quiet) entry.mask = 32'h0000_0400;
        add_alternative(entry, {21'b0, manual_pending, 10'b0});
        if (pending_unsure || at_edge - pending_changed <= 3) add_alternative(entry, {21'b0, !manual_pending, 10'b0});
      end
      REG_FRAMES: entry.kind = READ_FRAMES;
      REG_DISCARDS: begin
        for (int value = discards_low; value <= discards_high && value < discards_low + 2; value++) add_alternative(entry, value);
        if (at_edge - discards_changed <= 8) add_alternative(entry, discards_previous_low);
      end
      REG_PKT_ERRORS: for (int i = 0; i < 4; i++) add_alternative(entry, errors_history[i]);
      REG_PKT_CAUSE: for (int i = 0; i < 4; i++) add_alternative(entry, cause_history[i]);
      default: add_alternative(entry, '0);
    endcase
  endfunction

  function automatic void judge_read(packet_expect_t entry, logic [31:0] value);
    bit matched;
    int expected_frames;
    reads_checked++;
    if (trace_reads) begin
      $display("read 0x%02h = 0x%08h in frame %0d cycle %0d", entry.address, value, entry.read_frame, entry.read_frame_cycle);
    end
    case (entry.kind)
      READ_UNKNOWN: ;
      READ_LEARN_FREQ: begin
        if (value[31:24] !== 8'h00) fail($sformatf("FREQ read 0x%08h has bits above 23", value));
        if (entry.read_epoch == epoch) begin
          frame_freq[epoch & 1][entry.read_frame % FRAMES_KEPT] = value[23:0];
          frame_freq_known[epoch & 1][entry.read_frame % FRAMES_KEPT] = 1'b1;
          if (entry.read_frame == frame && !freq_known) begin
            freq = value[23:0];
            freq_known = 1'b1;
          end
        end
      end
      READ_FRAMES: begin
        matched = 1'b0;
        for (int offset = 0; offset <= 1; offset++) begin
          if (frames_offset >= 0 && offset != frames_offset) continue;
          expected_frames = entry.read_frame + offset;
          if (value === 32'(expected_frames)) begin
            matched = 1'b1;
            if (frames_offset < 0 && entry.read_frame_cycle > 3 && entry.read_epoch == epoch) frames_offset = offset;
          end
          if (entry.read_frame_cycle <= 3 && value === 32'(expected_frames - 1)) matched = 1'b1;
        end
        if (!matched) fail($sformatf("FRAMES read 0x%08h in frame %0d, frame cycle %0d", value, entry.read_frame, entry.read_frame_cycle));
      end
      default: begin
        matched = 1'b0;
        for (int i = 0; i < entry.alternatives; i++) begin
          if ((value & entry.mask) === (entry.alternative[i] & entry.mask)) matched = 1'b1;
        end
        if (!matched) begin
          fail($sformatf("read of register 0x%02h (tag 0x%04h) gave 0x%08h, expected 0x%08h (mask 0x%08h%s), frame %0d cycle %0d",
                         entry.address, entry.tag, value, entry.alternative[0], entry.mask,
                         entry.alternatives > 1 ? $sformatf(", or %0d others", entry.alternatives - 1) : "",
                         entry.read_frame, entry.read_frame_cycle));
        end
      end
    endcase
  endfunction

  // events at an edge: reset, frame start, a write
  function automatic void advance_edge(longint at_edge);
    bit in_reset;
    // rst_n is sampled from the first edge on; before that the state is unknown
    in_reset = at_edge >= 4 && !rst_at(at_edge - 4);
    if (in_reset) begin
      if (!previous_in_reset && model_live) epoch++;
      if (!model_live) live_from = at_edge;
      model_live = 1'b1;
      reset_model();
    end else if (model_live) begin
      frame_cycle++;
      if (frame_cycle == FRAME) begin
        frame_cycle = 0;
        frame++;
        start_frame(at_edge);
      end
      if (write_scheduled && write_edge == at_edge) begin
        write_scheduled = 1'b0;
        apply_write(at_edge, write_address, write_data);
      end
    end
    previous_in_reset = in_reset;
    for (int i = 3; i > 0; i--) begin
      errors_history[i] = errors_history[i-1];
      cause_history[i] = cause_history[i-1];
    end
    errors_history[0] = {16'(dropped), 16'(malformed)};
    cause_history[0] = 32'(cause);
  endfunction

  // the word sampled at this edge, and the word it becomes two cycles on
  function automatic void packet_input(longint at_edge);
    packet_expect_t entry;
    bit taken;
    bit sent;
    logic [31:0] word;
    int hop;
    entry.for_cycle = at_edge + 1;
    entry.valid = 1'b0;
    entry.first = 1'b0;
    entry.last = 1'b0;
    entry.data = '0;
    entry.is_read = 1'b0;
    entry.kind = READ_EXACT;
    entry.alternatives = 0;
    entry.mask = '1;
    entry.tag = 0;
    entry.address = 0;
    taken = model_live && rst_at(at_edge - 4);
    sent = rst_at(at_edge - 3);
    word = pkt_in_data;
    if (taken) begin
      if (pkt_in_valid !== 1'b1) begin
        if (in_frame) close_packet(1, frame_words, at_edge);
        in_frame = 1'b0;
      end else if (pkt_in_first) begin
        if (in_frame) close_packet(2, frame_words, at_edge);
        in_frame = 1'b1;
        frame_words = 1;
        hop = int'(word[27:24]);
        packet_taken = (hop == 0);
        packet_opcode = int'(word[31:28]);
        packet_address = int'(word[23:16]);
        packet_tag = int'(word[15:0]);
        entry.valid = 1'b1;
        entry.first = 1'b1;
        entry.last = pkt_in_last;
        entry.data = {word[31:28], (hop == 0) ? 4'hF : 4'(hop - 1), word[23:0]};
        entry.tag = int'(word[15:0]);
        if (pkt_in_last) begin
          in_frame = 1'b0;
          close_packet(0, 1, at_edge);
        end
      end else if (in_frame) begin
        frame_words++;
        entry.valid = 1'b1;
        entry.last = pkt_in_last;
        entry.data = word;
        if (packet_taken && frame_words == 2) begin
          if (packet_opcode == OP_WRITE) write_data = word;
          if (packet_opcode == OP_READ) begin
            read_expectation(entry, packet_address, at_edge);
            entry.tag = packet_tag;
          end
        end
        if (pkt_in_last) begin
          in_frame = 1'b0;
          close_packet(0, frame_words, at_edge);
        end
      end else begin
        if (dropped < 65535) dropped++;
      end
    end
    if (!sent) entry.valid = 1'b0;
    packet_expect[(at_edge + 1) & 3] = entry;
  endfunction

  bit response_ready;
  int response_tag;

  function automatic void packet_output(longint at_cycle);
    packet_expect_t entry;
    response_ready = 1'b0;
    entry = packet_expect[at_cycle & 3];
    if (!model_live || at_cycle < live_from || entry.for_cycle != at_cycle) return;
    words_checked++;
    if (pkt_out_valid !== entry.valid) begin
      fail($sformatf("pkt_out_valid %b, expected %b", pkt_out_valid, entry.valid));
      return;
    end
    if (!entry.valid) return;
    if (pkt_out_first !== entry.first || pkt_out_last !== entry.last) begin
      fail($sformatf("pkt_out_first/last %b%b, expected %b%b", pkt_out_first, pkt_out_last, entry.first, entry.last));
    end
    if (entry.is_read) begin
      if ($isunknown(pkt_out_data)) fail($sformatf("read of 0x%02h returned unknown bits", entry.address));
      judge_read(entry, pkt_out_data);
      response_ready = 1'b1;
      response_tag = entry.tag;
    end else if (pkt_out_data !== entry.data) begin
      fail($sformatf("pkt_out_data 0x%08h, expected 0x%08h", pkt_out_data, entry.data));
    end
  endfunction

  // beat sampled at this edge
  function automatic void beat_input(longint at_edge);
    longint presented;
    longint slot;
    presented = at_edge - 1;
    cycle_beat[presented & 31] = -1;
    cycle_beat_at[presented & 31] = presented;
    if (!model_live || !rst_at(at_edge - 4)) return;
    if (in_valid === 1'bx) fail("in_valid unknown");
    if (in_valid !== 1'b1) return;
    if (beats_taken - check_pointer >= RING) begin
      fail("bench: beat ring full, outputs not resolved");
      return;
    end
    slot = beats_taken % RING;
    ring_in[slot] = in_data;
    ring_epoch[slot] = epoch;
    ring_frame[slot] = frame;
    ring_presented[slot] = presented;
    ring_phased[slot] = 1'b0;
    ring_seen[slot] = 1'b0;
    ring_lost[slot] = 1'b0;
    cycle_beat[presented & 31] = beats_taken;
    beats_taken++;
    if (window_active && frame_cycle <= FRAME - 2 && window_beats < WINDOW) window_beats++;
  endfunction

  function automatic void beat_output(longint at_cycle);
    longint presented;
    longint beat_number;
    longint slot;
    bit alive;
    presented = at_cycle - LATENCY;
    beat_number = -1;
    if (presented >= 0 && cycle_beat_at[presented & 31] == presented) beat_number = cycle_beat[presented & 31];
    alive = beat_number >= 0;
    for (longint c = presented - 3; c <= presented + 5; c++) if (!rst_at(c)) alive = 1'b0;
    if (beat_number >= 0) begin
      slot = beat_number % RING;
      if (!alive) begin
        ring_lost[slot] = 1'b1;
        beats_lost++;
      end
    end
    if (!model_live || at_cycle < live_from) return;
    if (out_valid !== alive) begin
      fail($sformatf("out_valid %b, expected %b (beat presented in cycle %0d)", out_valid, alive, presented));
      if (beat_number >= 0 && alive) ring_lost[beat_number % RING] = 1'b1;
      return;
    end
    if (alive) begin
      slot = beat_number % RING;
      ring_out[slot] = out_data;
      ring_seen[slot] = 1'b1;
      out_symbols += SYMBOLS;
      if (first_out_cycle < 0) first_out_cycle = at_cycle;
      else if (at_cycle != last_out_cycle + 1) gaps_seen++;
      last_out_cycle = at_cycle;
    end
  endfunction

  // phases of beats whose word is known, in order
  function automatic void phase_beats();
    longint slot;
    int beat_frame;
    while (phase_pointer < beats_taken) begin
      slot = phase_pointer % RING;
      if (ring_epoch[slot] != phase_epoch) begin
        phase_epoch = ring_epoch[slot];
        phase_state = '0;
      end
      if (ring_epoch[slot] < epoch - 1) begin
        fail("bench: beat of an old reset epoch left without a word");
        ring_lost[slot] = 1'b1;
        ring_phased[slot] = 1'b1;
        phase_pointer++;
        continue;
      end
      beat_frame = ring_frame[slot] % FRAMES_KEPT;
      if (!frame_freq_known[ring_epoch[slot] & 1][beat_frame]) break;
      ring_freq[slot] = frame_freq[ring_epoch[slot] & 1][beat_frame];
      ring_phase[slot] = phase_state;
      phase_state = phase_state + 24'(HALF) * ring_freq[slot];
      ring_phased[slot] = 1'b1;
      phase_pointer++;
    end
  endfunction

  function automatic void compare_beat(longint slot);
    logic [BUS-1:0] expected;
    logic [23:0] lane_phase;
    int reported;
    int x;
    int i_in;
    int q_in;
    int sine;
    int cosine;
    expected = derotate_beat(ring_in[slot], ring_phase[slot], ring_freq[slot]);
    beats_checked++;
    if (ring_out[slot] !== expected) begin
      reported = 0;
      for (int k = 0; k < SYMBOLS && reported < 4; k++) begin
        if (ring_out[slot][16*k +: 16] !== expected[16*k +: 16]) begin
          fail($sformatf("beat presented in cycle %0d, symbol %0d (tile %0d lane %0d): out 0x%04h, expected 0x%04h (in 0x%04h, phase 0x%06h, freq 0x%06h)",
                         ring_presented[slot], k, k / 8, k % 8, ring_out[slot][16*k +: 16], expected[16*k +: 16],
                         ring_in[slot][16*k +: 16], ring_phase[slot], ring_freq[slot]));
          reported++;
        end
      end
    end
    if (test_name == "arithmetic") begin
      for (int k = 0; k < SYMBOLS; k++) begin
        lane_phase = ring_phase[slot] + 24'(k % HALF) * ring_freq[slot];
        sine_cosine(lane_phase, sine, cosine);
        i_in = int'(signed'(ring_in[slot][16*k +: 8]));
        q_in = int'(signed'(ring_in[slot][16*k + 8 +: 8]));
        if (i_in == -128 || q_in == -128) input_min[k]++;
        for (int part = 0; part < 2; part++) begin
          x = (part == 0) ? i_in * cosine + q_in * sine : q_in * cosine - i_in * sine;
          if ((x & 255) == 128) begin
            if (((x >>> 8) & 1) == 0) tie_even[k]++;
            else tie_odd[k]++;
          end
          if (x >= 32640) saturate_high[k]++;
          if (x < -32896) saturate_low[k]++;
        end
      end
    end
  endfunction

  function automatic void retire_beats();
    longint slot;
    while (check_pointer < phase_pointer) begin
      slot = check_pointer % RING;
      if (ring_lost[slot]) begin
        check_pointer++;
      end else if (ring_seen[slot]) begin
        compare_beat(slot);
        check_pointer++;
      end else begin
        break;
      end
    end
  endfunction

  // figures: latency of each beat, in order
  always @(posedge clk) begin
    int latency;
    if (model_live && rst_at(cycle - 3) && in_valid === 1'b1) presented_queue.push_back(cycle);
    if (model_live && !rst_at(cycle - 3)) presented_queue.delete();
    if (model_live && out_valid === 1'b1 && presented_queue.size() > 0) begin
      latency = int'(cycle - presented_queue.pop_front());
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
    end
  end

  always @(posedge clk) begin
    longint edge_number;
    rst_level[cycle & 63] = rst_n;
    edge_number = cycle + 1;
    advance_edge(edge_number);
    beat_input(edge_number);
    beat_output(cycle);
    packet_output(cycle);
    if (response_ready) begin
      response_value[response_tag] <= pkt_out_data;
      response_seen[response_tag] <= 1'b1;
    end
    packet_input(edge_number);
    phase_beats();
    retire_beats();
    seen_frame <= frame;
    seen_frame_cycle <= frame_cycle;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer tasks; they act at the rising edge, so a word pushed
  // now is presented in the next cycle
  // ------------------------------------------------------------------

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic push_word(bit valid, bit first, bit last, logic [31:0] data);
    packet_queue.push_back({valid, first, last, data});
  endtask

  task automatic push_gap(int count = 1);
    repeat (count) packet_queue.push_back({3'b000, $urandom});
  endtask

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag == 65535) ? 1 : next_tag + 1;
    response_seen[tag] = 1'b0;
    return tag;
  endfunction

  task automatic write_register(int address, logic [31:0] data, int hop = 0);
    push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, address, take_tag()));
    push_word(1'b1, 1'b0, 1'b1, data);
  endtask

  task automatic send_read(int address, output int tag, input int hop = 0);
    tag = take_tag();
    push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, hop, address, tag));
    push_word(1'b1, 1'b0, 1'b1, $urandom);
  endtask

  task automatic await_response(int tag, output logic [31:0] value);
    int waited;
    waited = 0;
    while (!response_seen[tag]) begin
      tick();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no response to the read with tag 0x%04h", tag));
        value = 'x;
        return;
      end
    end
    value = response_value[tag];
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    int tag;
    send_read(address, tag);
    await_response(tag, value);
  endtask

  task automatic drain_packets();
    while (packet_queue.size() > 0) tick();
    tick(4);
  endtask

  // the next cycle will be frame cycle `target` of frame `target_frame`
  task automatic wait_frame_cycle(int target_frame, int target);
    int before_frame;
    int before_cycle;
    before_frame = (target == 0) ? target_frame - 1 : target_frame;
    before_cycle = (target == 0) ? FRAME - 1 : target - 1;
    forever begin
      if (seen_frame == before_frame && seen_frame_cycle == before_cycle) break;
      if (seen_frame > before_frame || (seen_frame == before_frame && seen_frame_cycle > before_cycle)) begin
        fail($sformatf("bench schedule: frame %0d cycle %0d already passed", target_frame, target));
        break;
      end
      tick();
    end
  endtask

  // rst_n low for `length` sampled edges from the next cycle on
  task automatic pulse_reset(int length = 16);
    reset_level = 1'b0;
    tick(length);
    reset_level = 1'b1;
  endtask

  // after pulse_reset: wait until the next cycle is the first that is taken
  task automatic await_first_access();
    tick(3);
  endtask

  task automatic start_reset(int length = 20);
    reset_level = 1'b0;
    tick(length);
    reset_level = 1'b1;
    await_first_access();
  endtask

  // ------------------------------------------------------------------
  // Estimator observations at frame cycle 1536
  // ------------------------------------------------------------------

  typedef struct {
    logic [31:0] freq;
    logic [31:0] status;
    logic [31:0] acquire;
    logic [31:0] coarse;
    logic [31:0] fine;
    logic [31:0] peak;
    logic [31:0] integrator;
  } record_t;

  record_t records [$];

  // seven reads whose values are sampled from frame cycle 1536 on
  task automatic observe_frame(int target_frame, output record_t record);
    int tags [7];
    int addresses [7];
    logic [31:0] values [7];
    addresses = '{REG_FREQ, REG_STATUS, REG_EST_ACQUIRE, REG_EST_COARSE, REG_EST_FINE, REG_PEAK_POWER, REG_INTEGRATOR};
    wait_frame_cycle(target_frame, 1534);
    for (int i = 0; i < 7; i++) send_read(addresses[i], tags[i]);
    for (int i = 0; i < 7; i++) await_response(tags[i], values[i]);
    record.freq = values[0];
    record.status = values[1];
    record.acquire = values[2];
    record.coarse = values[3];
    record.fine = values[4];
    record.peak = values[5];
    record.integrator = values[6];
  endtask

  function automatic bit acquiring_stage(record_t record);
    return record.status[9:8] == 2'(STAGE_NONE) || record.status[9:8] == 2'(STAGE_ACQUIRE);
  endfunction

  // A period without a complete check holds the stage while acquiring and
  // tracks otherwise. After a check, ACQUIRE takes twice the error from
  // COARSE or TRACK that it takes while acquiring.
  function automatic int expected_stage(record_t record, bit checked, bit acquiring, int stage_before);
    if (!checked) return acquiring ? stage_before : STAGE_TRACK;
    if (abs_int(int'(record.acquire)) >= (acquiring ? ACQUIRE_ENTER : ACQUIRE_LEAVE)) return STAGE_ACQUIRE;
    if (abs_int(int'(record.coarse)) >= COARSE_LIMIT) return STAGE_COARSE;
    return STAGE_TRACK;
  endfunction

  // EST_COARSE lies on an alias of the peak bin, the one nearest EST_ACQUIRE
  // after a complete check and nearest 0 otherwise, the lower one on a tie
  function automatic void check_alias(string where, record_t record, bit checked);
    int signed_bin;
    longint reference;
    longint distance;
    signed_bin = record.status[7] ? int'(record.status[7:0]) - 256 : int'(record.status[7:0]);
    if (abs_int(wrap_signed(longint'(int'(record.coarse)) - 512 * signed_bin, 17)) > 256) begin
      fail($sformatf("%s: EST_COARSE %0d is no alias of peak bin %0d", where, int'(record.coarse), record.status[7:0]));
    end
    reference = checked ? longint'(int'(record.acquire)) : 0;
    distance = reference - longint'(int'(record.coarse));
    if (2 * distance <= -ALIAS || 2 * distance > ALIAS) begin
      fail($sformatf("%s: EST_COARSE %0d is not the alias nearest %0d%s", where, int'(record.coarse), reference,
                     checked ? " (EST_ACQUIRE)" : ", as a period without a complete check takes"));
    end
  endfunction

  // estimates of one period against the residual offset that the
  // derotated signal carries, with the check and stage the period ended with
  function automatic void check_estimates(string where, record_t record, int residual, bit checked, bit acquiring,
                                          record_t previous);
    int acquire_expected;
    int coarse_expected;
    int fine_expected;
    int bin_expected;
    int bin_distance;
    int stage;
    if (checked) begin
      acquire_expected = wrap_signed(residual, 22);
      if (abs_int(int'(record.acquire) - acquire_expected) > ACQUIRE_ALLOWANCE) begin
        fail($sformatf("%s: EST_ACQUIRE %0d, residual %0d", where, int'(record.acquire), residual));
      end
      coarse_expected = residual;
      if (abs_int(residual) < (1 << 21) - 4 * ACQUIRE_ALLOWANCE && abs_int(int'(record.coarse) - coarse_expected) > COARSE_ALLOWANCE) begin
        fail($sformatf("%s: EST_COARSE %0d, residual %0d", where, int'(record.coarse), residual));
      end
    end else begin
      if (record.acquire != previous.acquire) begin
        fail($sformatf("%s: EST_ACQUIRE %0d changed from %0d without a complete check", where, int'(record.acquire),
                       int'(previous.acquire)));
      end
      coarse_expected = wrap_signed(residual, 17);
      if (abs_int(coarse_expected) < (1 << 16) - 2 * COARSE_ALLOWANCE && abs_int(int'(record.coarse) - coarse_expected) > COARSE_ALLOWANCE) begin
        fail($sformatf("%s: EST_COARSE %0d, residual %0d (alias nearest 0 expected about %0d)", where, int'(record.coarse),
                       residual, coarse_expected));
      end
    end
    check_alias(where, record, checked);
    fine_expected = wrap_signed(residual, 17);
    if (abs_int(fine_expected) < (1 << 16) - 2 * FINE_ALLOWANCE && abs_int(int'(record.fine) - fine_expected) > FINE_ALLOWANCE) begin
      fail($sformatf("%s: EST_FINE %0d, residual %0d (expected about %0d)", where, int'(record.fine), residual, fine_expected));
    end
    bin_expected = wrap_signed((residual + 256) >>> 9, 8) & 255;
    bin_distance = abs_int(wrap_signed(int'(record.status[7:0]) - bin_expected, 8));
    if (bin_distance > 1) begin
      fail($sformatf("%s: peak bin %0d, expected %0d for residual %0d", where, record.status[7:0], bin_expected, residual));
    end
    stage = expected_stage(record, checked, acquiring, int'(previous.status[9:8]));
    if (int'(record.status[9:8]) != stage) begin
      fail($sformatf("%s: stage %0d, expected %0d from EST_ACQUIRE %0d and EST_COARSE %0d (%s, %s)", where,
                     record.status[9:8], stage, int'(record.acquire), int'(record.coarse),
                     checked ? "checked" : "no complete check", acquiring ? "acquiring" : "from COARSE or TRACK"));
    end
    if (record.peak == 0 || record.peak[31]) begin
      fail($sformatf("%s: PEAK_POWER 0x%08h", where, record.peak));
    end
  endfunction

  function automatic void check_quiet(string where, record_t record);
    if (record.status[9:0] != 0 || record.status[31:16] != 0 || record.acquire != 0 || record.coarse != 0 ||
        record.fine != 0 || record.peak != 0 || record.integrator != 0) begin
      fail($sformatf("%s: estimator registers not clear: STATUS 0x%08h, EST 0x%08h 0x%08h 0x%08h, PEAK 0x%08h, INTEGRATOR 0x%08h",
                     where, record.status, record.acquire, record.coarse, record.fine, record.peak, record.integrator));
    end
  endfunction

  // an update applied at frame f follows the loop filter from the estimates
  // of the period, the word of frame f-1 and the integrator of the last update
  function automatic void check_update(string where, record_t previous, record_t current, logic [31:0] gain_word,
                                       longint integrator_before);
    int kp;
    int ki;
    int stage;
    int error_word;
    longint integrator_expected;
    logic [23:0] freq_expected;
    kp = int'(gain_word[1:0]);
    ki = int'(gain_word[6:4]);
    stage = int'(current.status[9:8]);
    case (stage)
      1: error_word = int'(current.acquire);
      2: error_word = int'(current.coarse);
      3: error_word = int'(current.fine);
      default: begin
        fail($sformatf("%s: update applied with stage 0", where));
        error_word = 0;
      end
    endcase
    if (stage == 3) begin
      integrator_expected = gain_word[8] ? integrator_before + ((longint'(error_word) <<< 8) >>> ki) : 0;
      freq_expected = previous.freq[23:0] + 24'(error_word >>> kp) + 24'(integrator_expected >>> 8);
    end else begin
      integrator_expected = 0;
      freq_expected = previous.freq[23:0] + 24'(error_word);
    end
    if (int'(current.integrator) != int'(integrator_expected)) begin
      fail($sformatf("%s: INTEGRATOR %0d, loop filter gives %0d", where, int'(current.integrator), integrator_expected));
    end
    if (current.freq[23:0] != freq_expected) begin
      fail($sformatf("%s: FREQ 0x%06h, loop filter gives 0x%06h (stage %0d, error %0d)", where, current.freq[23:0],
                     freq_expected, stage, error_word));
    end
  endfunction

  // In manual mode a decision makes no update, so the integrator keeps its
  // value whichever stage the decision gives.
  function automatic void check_manual_decision(string where, record_t previous, record_t current);
    if (current.integrator != previous.integrator) begin
      fail($sformatf("%s: INTEGRATOR %0d changed from %0d at a decision in manual mode", where,
                     int'(current.integrator), int'(previous.integrator)));
    end
  endfunction

  // decisions due, by frame, with the check and stage their periods ended with
  bit decision_due [FRAMES_KEPT];
  bit decision_checked [FRAMES_KEPT];
  bit decision_acquiring [FRAMES_KEPT];

  // The records of a run from a reset or a restart in frame 0, in which M and
  // N stay fixed. The audit follows the check and the periods window by
  // window, then checks each decision and update it predicts, and that
  // nothing changes in between.
  task automatic audit_loop(string name, int m, int n, bit loop_mode, logic [31:0] gain_word);
    int check_count;
    int check_length;
    bit check_ready;
    bit check_end;
    bit period_open;
    int period_count;
    int update_frame;
    int stage;
    int state;
    int updates;
    bit checked;
    bit held;
    longint integrator_before;
    int decisions;
    int held_decisions;
    int applied [4];
    string where;
    string changed;
    if (records.size() > FRAMES_KEPT - 2) fail($sformatf("audit %s: %0d records, more than the bench keeps", name, records.size()));
    for (int f = 0; f < FRAMES_KEPT; f++) decision_due[f] = 1'b0;
    check_count = 0;
    check_length = 1 << n;
    check_ready = 1'b0;
    period_open = 1'b1;
    period_count = 0;
    update_frame = -1;
    integrator_before = 0;
    decisions = 0;
    held_decisions = 0;
    applied = '{0, 0, 0, 0};

    for (int f = 0; f < records.size() && f < FRAMES_KEPT - 2; f++) begin
      where = $sformatf("%s frame %0d", name, f);
      stage = int'(records[f].status[9:8]);

      // a decision, or no change in the estimate registers
      if (decision_due[f]) begin
        checked = decision_checked[f];
        held = decision_acquiring[f] && !checked;
        decisions++;
        if (held) held_decisions++;
        if (stage != expected_stage(records[f], checked, decision_acquiring[f], int'(records[f-1].status[9:8]))) begin
          fail($sformatf("%s: stage %0d, EST_ACQUIRE %0d, EST_COARSE %0d, from stage %0d, in a period %s", where, stage,
                         int'(records[f].acquire), int'(records[f].coarse), records[f-1].status[9:8],
                         held ? "held for want of a check" : checked ? "with a complete check" : "tracking without a check"));
        end
        if (!checked && records[f].acquire != records[f-1].acquire) begin
          fail($sformatf("%s: EST_ACQUIRE %0d changed from %0d without a complete check", where,
                         int'(records[f].acquire), int'(records[f-1].acquire)));
        end
        if ((held || !loop_mode) && records[f].integrator != records[f-1].integrator) begin
          fail($sformatf("%s: INTEGRATOR %0d changed from %0d in a period with no update", where,
                         int'(records[f].integrator), int'(records[f-1].integrator)));
        end
        if (records[f].peak == 0) fail($sformatf("%s: PEAK_POWER 0 at a decision", where));
        check_alias(where, records[f], checked);
        if (loop_mode && !held) update_frame = f + 1;
      end else if (f > 0) begin
        changed = "";
        if (records[f].status[9:0] != records[f-1].status[9:0]) changed = {changed, " STATUS"};
        if (records[f].acquire != records[f-1].acquire) changed = {changed, " EST_ACQUIRE"};
        if (records[f].coarse != records[f-1].coarse) changed = {changed, " EST_COARSE"};
        if (records[f].fine != records[f-1].fine) changed = {changed, " EST_FINE"};
        if (records[f].peak != records[f-1].peak) changed = {changed, " PEAK_POWER"};
        if (records[f].integrator != records[f-1].integrator) changed = {changed, " INTEGRATOR"};
        if (changed != "") fail($sformatf("%s:%s changed with no decision due", where, changed));
      end

      // an update, or the same word
      if (f > 0) begin
        updates = int'(records[f].status[31:16]) - int'(records[f-1].status[31:16]);
        if (update_frame == f) begin
          if (updates != 1) fail($sformatf("%s: %0d updates applied, one due", where, updates));
          check_update(where, records[f-1], records[f], gain_word, integrator_before);
          integrator_before = int'(records[f].integrator);
          applied[stage]++;
        end else begin
          if (updates != 0) fail($sformatf("%s: %0d updates applied, none due", where, updates));
          if (records[f].freq != records[f-1].freq) fail($sformatf("%s: FREQ changed without an update", where));
        end
      end

      // the frame start that ends window f
      state = window_state[epoch & 1][f];
      if (state == WINDOW_LEFT_OUT && f > 0) begin
        fail($sformatf("audit %s: window %0d left out by a restart or a manual word, which the audit does not follow", name, f));
      end
      if (state == WINDOW_LEFT_OUT || (update_frame == f + 1 && (stage == STAGE_ACQUIRE || stage == STAGE_COARSE))) begin
        check_count = 0;
        check_ready = 1'b0;
      end else if (state == WINDOW_COMPLETE) begin
        if (check_count == 0) check_length = 1 << n;
        check_count++;
        check_end = check_count == check_length;
        if (check_end) check_count = 0;
        if (period_open && update_frame != f + 1 && period_count + 1 == (1 << m)) begin
          checked = check_ready || check_end;
          held = acquiring_stage(records[f]) && !checked;
          decision_due[f + 2] = 1'b1;
          decision_checked[f + 2] = checked;
          decision_acquiring[f + 2] = acquiring_stage(records[f]);
          check_ready = 1'b0;
          period_count = 0;
          if (loop_mode && !held) period_open = 1'b0;
        end else begin
          if (period_open && update_frame != f + 1) period_count++;
          if (check_end) check_ready = 1'b1;
        end
      end
      if (update_frame == f + 1) begin
        period_open = 1'b1;
        period_count = 0;
      end
    end

    $display("audit %s: %0d decisions, %0d held; updates ACQUIRE %0d, COARSE %0d, TRACK %0d", name, decisions,
             held_decisions, applied[STAGE_ACQUIRE], applied[STAGE_COARSE], applied[STAGE_TRACK]);
    if (decisions == 0 || (loop_mode && applied[STAGE_ACQUIRE] + applied[STAGE_COARSE] + applied[STAGE_TRACK] == 0)) begin
      fail($sformatf("audit %s: no decision or update to check", name));
    end
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic finish_run();
    traffic_kind = TRAFFIC_IDLE;
    drain_packets();
    tick(LATENCY + 8);
    if (check_pointer != beats_taken) begin
      fail($sformatf("%0d beats left unchecked (no known word for their frame)", beats_taken - check_pointer));
    end
    if (!assertions_on) fail("the design's assertions were never switched on");
    $display("run %s: %0d beats checked, %0d lost to reset, %0d packet cycles and %0d reads checked, %0d cycles, %0.1f us",
             test_name, beats_checked, beats_lost, words_checked, reads_checked, cycle, $realtime / 1000.0);
    if (errors == 0 && beats_checked + words_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  endtask

  task automatic run_workload();
    record_t record;
    record_t history [8];
    logic [23:0] offset;
    logic [23:0] manual;
    logic [31:0] value;
    int residual;
    offset = 24'd200000;
    manual = 24'd180000;
    watchdog_cycles = 9 * FRAME + 2000;
    traffic_kind = TRAFFIC_SIGNAL;
    traffic_density = 1000;
    signal_offset = offset;
    signal_seed = 32'd11;
    // From window 4 on the residual is 50000, which is between the two
    // ACQUIRE thresholds, and the stage is COARSE by then. The first beat
    // of window 4 is beat 4 * FRAME - 1.
    signal_step_beat = 4 * FRAME - 1;
    signal_step_offset = manual + 24'd50000;
    start_reset();
    // a check of one window, so that every period has one
    write_register(REG_ACCUM, 32'h0000_0000);
    write_register(REG_FREQ_MANUAL, {8'hA5, manual});
    for (int f = 0; f < 8; f++) begin
      wait_frame_cycle(f, 600);
      read_register(REG_FREQ, value);
      read_register(REG_STATUS, value);
      read_register(REG_FRAMES, value);
      read_register(REG_DISCARDS, value);
      observe_frame(f, record);
      history[f] = record;
      // decision of window f - 2
      residual = f - 2 < 4 ? int'(signed'(offset - manual)) : 50000;
      if (f >= 3) begin
        check_estimates($sformatf("frame %0d", f), record, residual, 1'b1, acquiring_stage(history[f-2]), history[f-1]);
        check_manual_decision($sformatf("frame %0d", f), history[f-1], record);
      end
    end
    if (history[4].status[9:8] != 2'(STAGE_COARSE) || abs_int(int'(history[6].acquire)) < ACQUIRE_ENTER ||
        abs_int(int'(history[6].acquire)) >= ACQUIRE_LEAVE) begin
      fail($sformatf("bench: window 4 ended in stage %0d with EST_ACQUIRE %0d, which does not test the wider threshold",
                     history[4].status[9:8], int'(history[6].acquire)));
    end
    wait_frame_cycle(8, 0);
    traffic_kind = TRAFFIC_IDLE;
    tick(LATENCY + 4);
    if (gaps_seen != 0 || first_out_cycle < 0) fail("workload output was not continuous");
    if (latency_low != LATENCY || latency_high != LATENCY) begin
      fail($sformatf("latency from %0d to %0d cycles", latency_low, latency_high));
    end
    $display("FIGURE symbols_per_cycle %0d", out_symbols / (last_out_cycle - first_out_cycle + 1));
    $display("FIGURE latency_cycles %0d", latency_high);
    if (out_symbols % (last_out_cycle - first_out_cycle + 1) != 0 || out_symbols / (last_out_cycle - first_out_cycle + 1) != SYMBOLS) begin
      fail($sformatf("%0d symbols in %0d cycles", out_symbols, last_out_cycle - first_out_cycle + 1));
    end
    finish_run();
  endtask

  // random valid pattern, random packets of every kind around it
  task automatic run_gaps();
    int densities [8];
    int tag;
    int address;
    logic [31:0] value;
    densities = '{1000, 500, 90, 950, 200, 30, 700, 120};
    watchdog_cycles = 10 * FRAME;
    traffic_kind = TRAFFIC_RANDOM;
    start_reset();
    for (int f = 0; f < 6; f++) begin
      if (f > 0) wait_frame_cycle(f, 0);
      traffic_density = densities[(f + seed) % 8];
      for (int step = 0; step < 12; step++) begin
        wait_frame_cycle(f, 100 + step * 150 + ($urandom % 40));
        address = $urandom % 20;
        case ($urandom % 6)
          0: if (seen_frame_cycle > 10 && seen_frame_cycle < FRAME - 40) write_register(REG_FREQ_MANUAL, $urandom);
          1: write_register(REG_GAINS, $urandom);
          2: write_register(REG_ACCUM, $urandom);
          3: begin
            send_read(address, tag, $urandom % 3);
            push_gap($urandom % 3);
          end
          default: send_read(address, tag);
        endcase
        if (seed > 1 && ($urandom % 3) == 0) begin
          // a stray word, then a packet with a gap in it
          push_word(1'b1, 1'b0, $urandom % 2, $urandom);
          push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, 0, $urandom % 16, take_tag()));
          push_gap();
          push_word(1'b1, 1'b0, 1'b1, $urandom);
        end
      end
      wait_frame_cycle(f, 1900);
      read_register(REG_DISCARDS, value);
      read_register(REG_FRAMES, value);
      read_register(REG_PKT_ERRORS, value);
      read_register(REG_FREQ, value);
    end

    // the 256th beat at frame cycle 2046 completes a window, at 2047 it
    // does not; a beat presented in frame cycle n is counted at n + 1
    wait_frame_cycle(6, 0);
    traffic_kind = TRAFFIC_QUEUE;
    for (int last = FRAME - 3; last <= FRAME - 2; last++) begin
      for (int n = 0; n < FRAME; n++) begin
        beat_queue.push_back({n < WINDOW - 1 || n == last, random_beat()});
      end
    end
    for (int f = 6; f < 9; f++) begin
      wait_frame_cycle(f, 1000);
      read_register(REG_DISCARDS, value);
    end
    finish_run();
  endtask

  // every register: reset values, writes, read-only writes, hop counts
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [4];
    int writable_addresses [4];
    int tag;
    patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    writable_addresses = '{REG_CONTROL, REG_FREQ_MANUAL, REG_GAINS, REG_ACCUM};
    watchdog_cycles = 6 * FRAME;
    // sparse beats keep every window incomplete, so no estimate is formed
    traffic_kind = TRAFFIC_RANDOM;
    traffic_density = 30;
    start_reset();

    // reset values, back to back from the first cycle
    for (int address = 0; address < 16; address++) begin
      send_read(address, tag);
    end
    drain_packets();

    // write and read back
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (writable_addresses[i] == REG_FREQ_MANUAL && (seen_frame_cycle > FRAME - 60 || seen_frame_cycle < 4)) tick(80);
        write_register(writable_addresses[i], patterns[p] ^ (32'h0000_0002 & {32{writable_addresses[i] == REG_CONTROL}}));
        read_register(writable_addresses[i], value);
      end
    end
    write_register(REG_CONTROL, 32'h0000_0003);
    write_register(REG_CONTROL, 32'h0000_0000);
    read_register(REG_CONTROL, value);

    // read-only and unknown addresses ignore writes
    for (int address = 0; address < 16; address++) begin
      if (address == REG_CONTROL || address == REG_FREQ_MANUAL || address == REG_GAINS || address == REG_ACCUM) continue;
      write_register(address, 32'hFFFF_FFFF);
      read_register(address, value);
      read_register(REG_PKT_CAUSE, value);
    end
    for (int i = 0; i < 4; i++) begin
      write_register(8'h10 + 8'($urandom % 240), $urandom);
      read_register(8'h10 + 8'($urandom % 240), value);
      read_register(REG_PKT_ERRORS, value);
    end

    // hop counts: taken at 0, passed on at 1, 3 and 15
    foreach (patterns[p]) begin
      int hops [4];
      hops = '{0, 1, 3, 15};
      for (int h = 0; h < 4; h++) begin
        if (seen_frame_cycle > FRAME - 60 || seen_frame_cycle < 4) tick(80);
        write_register(REG_FREQ_MANUAL, 32'h0012_3400 + 32'(16 * p + h), hops[h]);
        write_register(REG_GAINS, 32'(h * 16 + p), hops[h]);
        send_read(REG_GAINS, tag, hops[h]);
        send_read(REG_FREQ_MANUAL, tag, hops[h]);
        send_read(REG_ID, tag, hops[h]);
        drain_packets();
      end
    end

    // back-to-back and spaced packets across frame boundaries
    for (int i = 0; i < 40; i++) begin
      send_read($urandom % 16, tag);
      if ($urandom % 2) push_gap($urandom % 4);
      if (i % 8 == 0) tick($urandom % 300);
    end
    for (int f = 0; f < 2; f++) begin
      read_register(REG_FRAMES, value);
      read_register(REG_DISCARDS, value);
      tick(FRAME / 2);
    end
    finish_run();
  endtask

  // every malformed form, each followed by a good packet
  task automatic run_malformed();
    logic [31:0] value;
    int tag;
    watchdog_cycles = 140000;
    traffic_kind = TRAFFIC_RANDOM;
    traffic_density = 20;
    start_reset();

    for (int hop = 0; hop < 2; hop++) begin
      // no first: lone words outside a frame
      push_word(1'b1, 1'b0, 1'b0, $urandom);
      push_word(1'b1, 1'b0, 1'b1, $urandom);
      write_register(REG_GAINS, 32'h0000_0031, hop);
      read_register(REG_PKT_ERRORS, value);

      // no last: a new first before the last word
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, REG_ACCUM, take_tag()));
      write_register(REG_ACCUM, 32'h0000_0005, hop);
      read_register(REG_ACCUM, value);
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, hop, REG_GAINS, take_tag()));
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, REG_GAINS, take_tag()));
      push_word(1'b1, 1'b0, 1'b1, 32'h0000_0012);
      read_register(REG_GAINS, value);
      read_register(REG_PKT_CAUSE, value);
      // the new first word is a one-word packet: two malformed, cause 3 last
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, REG_GAINS, take_tag()));
      push_word(1'b1, 1'b1, 1'b1, header_word(OP_READ, hop, REG_GAINS, take_tag()));
      read_register(REG_PKT_CAUSE, value);
      read_register(REG_PKT_ERRORS, value);

      // gap inside the packet
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, REG_GAINS, take_tag()));
      push_gap();
      push_word(1'b1, 1'b0, 1'b1, 32'h0000_0100);
      write_register(REG_ACCUM, 32'h0000_0002, hop);
      read_register(REG_GAINS, value);
      read_register(REG_PKT_CAUSE, value);
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, hop, REG_ID, take_tag()));
      push_word(1'b1, 1'b0, 1'b0, 32'h1234_5678);
      push_gap(2);
      push_word(1'b1, 1'b0, 1'b1, 32'h1234_5678);
      read_register(REG_PKT_ERRORS, value);

      // wrong length: one word, then three
      push_word(1'b1, 1'b1, 1'b1, header_word(OP_WRITE, hop, REG_ACCUM, take_tag()));
      write_register(REG_GAINS, 32'h0000_0060, hop);
      read_register(REG_PKT_CAUSE, value);
      push_word(1'b1, 1'b1, 1'b1, header_word(OP_READ, hop, REG_ID, take_tag()));
      read_register(REG_PKT_CAUSE, value);
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, REG_ACCUM, take_tag()));
      push_word(1'b1, 1'b0, 1'b0, 32'h0000_0007);
      push_word(1'b1, 1'b0, 1'b1, 32'h0000_0006);
      read_register(REG_ACCUM, value);
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, hop, REG_GAINS, take_tag()));
      push_word(1'b1, 1'b0, 1'b0, 32'hDEAD_BEEF);
      push_word(1'b1, 1'b0, 1'b0, 32'hDEAD_BEEF);
      push_word(1'b1, 1'b0, 1'b1, 32'hDEAD_BEEF);
      read_register(REG_PKT_CAUSE, value);
      read_register(REG_PKT_ERRORS, value);

      // unknown opcodes
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode == OP_READ || opcode == OP_WRITE) continue;
        push_word(1'b1, 1'b1, 1'b0, header_word(opcode, hop, REG_GAINS, take_tag()));
        push_word(1'b1, 1'b0, 1'b1, 32'h0000_0003);
        if (opcode % 4 == 0) read_register(REG_PKT_CAUSE, value);
      end
      read_register(REG_GAINS, value);

      // unknown address and read-only register
      write_register(8'h40, 32'h0000_0001, hop);
      read_register(REG_PKT_CAUSE, value);
      send_read(8'hFF, tag, hop);
      write_register(REG_FREQ, 32'h0000_0001, hop);
      write_register(REG_GAINS, 32'h0000_0172, hop);
      read_register(REG_GAINS, value);
      read_register(REG_FREQ, value);
      read_register(REG_PKT_CAUSE, value);

      // several faults: the lowest cause is kept
      push_word(1'b1, 1'b1, 1'b0, header_word(7, hop, 8'h99, take_tag()));
      push_word(1'b1, 1'b0, 1'b0, 32'h0);
      push_word(1'b1, 1'b0, 1'b1, 32'h0);
      read_register(REG_PKT_CAUSE, value);
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, hop, REG_ID, take_tag()));
      push_gap();
      read_register(REG_PKT_CAUSE, value);
      push_word(1'b1, 1'b1, 1'b0, header_word(9, hop, 8'h77, take_tag()));
      push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, hop, REG_GAINS, take_tag()));
      push_word(1'b1, 1'b0, 1'b1, 32'h0);
      read_register(REG_PKT_CAUSE, value);
      read_register(REG_PKT_ERRORS, value);
      drain_packets();
      tick(20);
    end

    // both counts stop at 65535
    for (int n = 0; n < 65600; n++) push_word(1'b1, 1'b0, n % 2, n);
    drain_packets();
    read_register(REG_PKT_ERRORS, value);
    for (int n = 0; n < 65600; n++) push_word(1'b1, 1'b1, 1'b1, header_word(OP_READ, 0, REG_ID, n));
    drain_packets();
    read_register(REG_PKT_ERRORS, value);
    if (value != 32'hFFFF_FFFF) fail($sformatf("PKT_ERRORS 0x%08h after 65600 dropped words and malformed packets", value));
    finish_run();
  endtask

  // FREQ_MANUAL in the middle of a window, and against a loop update
  task automatic run_manual_write();
    record_t record;
    record_t previous_record;
    logic [23:0] offset;
    logic [23:0] first_word;
    logic [23:0] second_word;
    logic [31:0] value;
    int tag;
    offset = 24'd300000;
    first_word = offset - 24'd1000;
    second_word = offset + 24'd1500;
    watchdog_cycles = 29 * FRAME;
    traffic_kind = TRAFFIC_SIGNAL;
    traffic_density = 1000;
    signal_offset = offset;
    signal_seed = 32'd21;
    start_reset();
    // M = 1, with a check of one window
    write_register(REG_ACCUM, 32'h0000_0001);
    write_register(REG_CONTROL, 32'h0000_0002);

    // manual mode, M = 1: windows 1 and 2 would end a period in frame 4;
    // the write in window 2 restarts it at frame 3
    for (int f = 0; f < 2; f++) begin
      observe_frame(f, record);
      check_quiet($sformatf("frame %0d", f), record);
    end
    wait_frame_cycle(2, 100);
    write_register(REG_FREQ_MANUAL, 32'h00AB_CDEF);
    tick(40);
    write_register(REG_FREQ_MANUAL, {8'h00, first_word});
    read_register(REG_STATUS, value);
    if (!value[10]) fail("STATUS does not show the manual word pending");
    observe_frame(2, record);
    check_quiet("frame 2", record);
    // FREQ sampled two cycles before the frame start and in its first cycle
    wait_frame_cycle(2, FRAME - 4);
    send_read(REG_FREQ, tag);
    send_read(REG_FREQ, tag);
    for (int f = 3; f < 7; f++) begin
      previous_record = record;
      observe_frame(f, record);
      if (f < 6) begin
        check_quiet($sformatf("frame %0d, period restarted by the write", f), record);
      end else begin
        check_estimates($sformatf("frame %0d", f), record, int'(signed'(offset - first_word)), 1'b1, 1'b1, previous_record);
        check_manual_decision($sformatf("frame %0d", f), previous_record, record);
      end
    end

    // loop mode from frame 7: windows 7 and 8 give the update at frame 11,
    // windows 11 and 12 the one due at frame 15, where a manual word meets it
    wait_frame_cycle(6, 1700);
    write_register(REG_CONTROL, 32'h0000_0003);
    records.delete();
    for (int f = 7; f < 28; f++) begin
      observe_frame(f, record);
      records.push_back(record);
      case (f)
        // the manual word restarts the period: windows 15 and 16
        14: begin
          wait_frame_cycle(14, 1800);
          write_register(REG_FREQ_MANUAL, {8'h00, second_word});
        end
        // M = 0 from the next period on; windows 15 and 16 keep M = 1
        16: begin
          wait_frame_cycle(16, 1600);
          write_register(REG_ACCUM, 32'd0);
        end
        // gains while window 19 is processed, read when its update is formed
        20: begin
          wait_frame_cycle(20, 1600);
          write_register(REG_GAINS, 32'h0000_0120);
        end
        // manual mode during the period of window 23; the period of window 22
        // read MODE at the frame start of frame 23 and still updates at 25
        23: begin
          wait_frame_cycle(23, 1600);
          write_register(REG_CONTROL, 32'h0000_0000);
        end
        default: ;
      endcase
    end

    // records[0] is frame 7
    for (int f = 8; f < 28; f++) begin
      int updates;
      updates = int'(records[f-7].status[31:16]) - int'(records[f-8].status[31:16]);
      case (f)
        11, 19, 22, 25: begin
          if (updates != 1) fail($sformatf("frame %0d: STATUS counts %0d updates, one due", f, updates));
        end
        15: begin
          if (records[f-7].freq[23:0] != second_word) fail($sformatf("frame 15: FREQ 0x%06h, manual word 0x%06h", records[f-7].freq[23:0], second_word));
          if (updates != 0) fail($sformatf("frame 15: STATUS counts %0d updates where the loop update was dropped for the manual word", updates));
        end
        default: begin
          if (updates != 0) fail($sformatf("frame %0d: STATUS counts %0d updates, none due", f, updates));
          if (records[f-7].freq != records[f-8].freq) fail($sformatf("frame %0d: FREQ changed from 0x%06h to 0x%06h without an update", f,
                                                                      records[f-8].freq, records[f-7].freq));
        end
      endcase
    end
    check_update("frame 11", records[3], records[4], GAINS_RESET, 0);
    if (records[4].status[9:8] != 3) fail("frame 11: TRACK expected for a residual of 1000");
    for (int f = 15; f < 18; f++) begin
      if (records[f-7].integrator != 0) fail($sformatf("frame %0d: INTEGRATOR %0d after the manual word", f, int'(records[f-7].integrator)));
    end

    // the manual word starts acquisition again and leaves the estimates
    if (records[7].status[9:8] == 2'(STAGE_NONE)) fail("bench: frame 14 shows no stage for the manual word to clear");
    for (int f = 15; f < 18; f++) begin
      if (records[f-7].status[9:8] != 2'(STAGE_NONE)) begin
        fail($sformatf("frame %0d: stage %0d after the manual word of frame 15, 0 expected", f, records[f-7].status[9:8]));
      end
      if (records[f-7].status[7:0] != records[7].status[7:0] || records[f-7].acquire != records[7].acquire ||
          records[f-7].coarse != records[7].coarse || records[f-7].fine != records[7].fine || records[f-7].peak != records[7].peak) begin
        fail($sformatf("frame %0d: the manual word changed the estimates of frame 14", f));
      end
    end
    check_update("frame 19", records[11], records[12], GAINS_RESET, 0);
    check_estimates("frame 19", records[12], int'(signed'(offset - second_word)), 1'b1, acquiring_stage(records[9]), records[10]);
    check_update("frame 22", records[14], records[15], 32'h0000_0120, int'(records[12].integrator));
    check_update("frame 25", records[17], records[18], 32'h0000_0120, int'(records[15].integrator));

    // the first decision in manual mode, from TRACK
    if (records[19].status[9:8] != 2'(STAGE_TRACK) || (records[20].fine == records[19].fine && records[20].peak == records[19].peak)) begin
      fail("bench: frame 27 shows no decision from TRACK for the integrator to hold");
    end
    check_manual_decision("frame 27", records[19], records[20]);
    finish_run();
  endtask

  // expected-value cases of the reference model
  // a case from the model's file; the last case of a run ends it
  task automatic run_case(string name, int default_frames, bit last = 1'b1);
    logic [31:0] words [0:4095];
    int file;
    bit have_file;
    int frames;
    logic [23:0] offset;
    logic [31:0] gain_word;
    int period;
    int mode_word;
    record_t record;
    int settled;
    logic [23:0] final_offset;
    int allowance;
    int residual;
    int step_frame;
    int left_frame;
    file = $fopen({"tests/cases/", name, ".mem"}, "r");
    have_file = file != 0;
    if (have_file) begin
      $fclose(file);
      for (int i = 0; i < 4096; i++) words[i] = 'x;
      $readmemh({"tests/cases/", name, ".mem"}, words);
      if (words[0] !== CASE_TAG) fail($sformatf("tests/cases/%s.mem: format tag 0x%08h", name, words[0]));
    end else begin
      fail($sformatf("tests/cases/%s.mem is missing; the run checks the settled word only", name));
      words[1] = 32'd493448;
      words[2] = ACCUM_RESET;
      words[3] = GAINS_RESET;
      words[4] = 32'd1;
      words[5] = 32'd1;
      words[6] = 32'(default_frames);
      words[7] = 32'd0;
      words[8] = 32'hFFFF_FFFF;
      words[9] = 32'd0;
    end
    offset = words[1][23:0];
    period = 1 << words[2][2:0];
    gain_word = words[3];
    mode_word = int'(words[4][0]);
    frames = int'(words[6]);
    watchdog_cycles = cycle + longint'(frames + 3) * FRAME;
    traffic_kind = TRAFFIC_SIGNAL;
    traffic_density = 1000;
    signal_offset = offset;
    signal_seed = words[5];
    signal_qam16 = words[7][0];
    signal_step_beat = words[8] == 32'hFFFF_FFFF ? 64'h7FFF_FFFF_FFFF_FFFF : longint'(words[8]);
    signal_step_offset = words[9][23:0];
    start_reset();
    write_register(REG_ACCUM, words[2]);
    write_register(REG_GAINS, words[3]);
    write_register(REG_CONTROL, {30'b0, 1'b1, words[4][0]});
    records.delete();
    for (int f = 0; f < frames; f++) begin
      observe_frame(f, record);
      records.push_back(record);
      if (have_file) begin
        logic [31:0] expected [8];
        logic [31:0] seen [8];
        string names [8];
        names = '{"frame", "FREQ", "STATUS", "EST_ACQUIRE", "EST_COARSE", "EST_FINE", "PEAK_POWER", "INTEGRATOR"};
        seen = '{32'(f), record.freq, record.status, record.acquire, record.coarse, record.fine, record.peak, record.integrator};
        for (int i = 0; i < 8; i++) begin
          expected[i] = words[10 + 8 * f + i];
          if (seen[i] !== expected[i]) begin
            fail($sformatf("%s frame %0d: %s 0x%08h, reference model 0x%08h", name, f, names[i], seen[i], expected[i]));
          end
        end
      end
      if (f <= period + 1) check_quiet($sformatf("%s frame %0d", name, f), record);
    end
    audit_loop(name, int'(words[2][2:0]), int'(words[2][6:4]), mode_word == 1, gain_word);

    // first decision against the offset, QPSK only
    if (!signal_qam16) begin
      if (frames <= period + 2 || !decision_due[period + 2]) begin
        fail($sformatf("%s: no decision at frame %0d to check against the offset", name, period + 2));
      end else begin
        check_estimates($sformatf("%s frame %0d", name, period + 2), records[period + 2], int'(signed'(offset)),
                        decision_checked[period + 2], decision_acquiring[period + 2], records[period + 1]);
      end
    end

    final_offset = words[8] == 32'hFFFF_FFFF ? offset : signal_step_offset;
    allowance = signal_qam16 ? QAM16_SETTLE_ALLOWANCE : SETTLE_ALLOWANCE;
    if (mode_word == 1) begin
      // The step is one alias, which neither the spectrum nor d can see, so
      // the loop tracks the old offset when it comes. A check must then take
      // it from TRACK or COARSE to ACQUIRE.
      if (words[8] != 32'hFFFF_FFFF) begin
        step_frame = int'(signal_step_beat / FRAME);
        residual = step_frame < frames ? wrap_signed(int'(offset) - int'(records[step_frame].freq[23:0]), 24) : 0;
        if (step_frame >= frames || records[step_frame].status[9:8] != 2'(STAGE_TRACK) || abs_int(residual) > allowance) begin
          fail($sformatf("%s: not tracking the offset 0x%06h when the step comes in frame %0d", name, offset, step_frame));
        end
        left_frame = -1;
        for (int f = step_frame + 1; f < frames && left_frame < 0; f++) begin
          if (decision_due[f] && !decision_acquiring[f] && records[f].status[9:8] == 2'(STAGE_ACQUIRE) &&
              abs_int(int'(records[f].acquire)) >= ACQUIRE_LEAVE) left_frame = f;
        end
        if (left_frame < 0) begin
          fail($sformatf("%s: no decision after the step in frame %0d goes from COARSE or TRACK to ACQUIRE with |EST_ACQUIRE| >= %0d",
                         name, step_frame, ACQUIRE_LEAVE));
        end else begin
          $display("%s: residual %0d when the step comes in frame %0d; ACQUIRE from stage %0d in frame %0d with EST_ACQUIRE %0d",
                   name, residual, step_frame, records[left_frame-1].status[9:8], left_frame, int'(records[left_frame].acquire));
        end
      end

      // settled: the last three frames in TRACK near the final offset
      settled = 0;
      for (int f = frames - 3; f < frames; f++) begin
        residual = wrap_signed(int'(final_offset) - int'(records[f].freq[23:0]), 24);
        if (records[f].status[9:8] == 2'(STAGE_TRACK) && abs_int(residual) <= allowance) settled++;
      end
      $display("%s: final residual %0d, allowance %0d", name, wrap_signed(int'(final_offset) - int'(records[frames-1].freq[23:0]), 24),
               allowance);
      if (settled != 3) begin
        fail($sformatf("%s: FREQ 0x%06h has not settled within %0d of the offset 0x%06h", name, records[frames-1].freq[23:0],
                       allowance, final_offset));
      end
    end else begin
      for (int f = 0; f < frames; f++) begin
        if (records[f].freq != 0 || records[f].status[31:16] != 0) fail($sformatf("%s frame %0d: manual mode changed FREQ", name, f));
      end
    end
    if (last) finish_run();
  endtask

  // rounding ties, -128 and saturation on every lane
  task automatic run_arithmetic();
    logic [23:0] words [4];
    logic [BUS-1:0] beat;
    record_t record;
    int coarse_expected;
    int acquire_expected;
    int fine_expected;
    int stage_expected;
    int i_value;
    int q_value;
    int choice;
    words = '{24'h000000, 24'h080400, 24'h0007C0, 24'hF80C00};
    watchdog_cycles = 9 * FRAME;
    traffic_kind = TRAFFIC_QUEUE;
    start_reset();
    // a check of one window, so that the zero window has its own
    write_register(REG_ACCUM, 32'h0000_0000);
    for (int step = 0; step < 4; step++) begin
      wait_frame_cycle(step, 200);
      write_register(REG_FREQ_MANUAL, {8'h00, words[step]});
      wait_frame_cycle(step + 1, 0);
      for (int n = 0; n < 1600; n++) begin
        for (int k = 0; k < SYMBOLS; k++) begin
          choice = $urandom % 8;
          case (choice)
            0: begin i_value = -128; q_value = -128; end
            1: begin i_value = 127;  q_value = 127;  end
            2: begin i_value = -128; q_value = 127;  end
            3: begin i_value = 127;  q_value = -128; end
            4: begin i_value = int'($urandom % 256) - 128; q_value = ($urandom % 2) ? 64 : -64; end
            5: begin i_value = ($urandom % 2) ? 64 : -64; q_value = int'($urandom % 256) - 128; end
            default: begin i_value = int'($urandom % 256) - 128; q_value = int'($urandom % 256) - 128; end
          endcase
          beat[16*k +: 16] = {8'(q_value), 8'(i_value)};
        end
        beat_queue.push_back({($urandom % 8) != 0, beat});
      end
    end
    while (beat_queue.size() > 0) tick();

    // Window 5 of zero symbols has a flat spectrum with its peak at bin 0 and
    // no power, a check sum of 0, and a d sum of the start value alone. The
    // manual word of frame 4 leaves it acquiring.
    wait_frame_cycle(5, 0);
    for (int n = 0; n < 400; n++) beat_queue.push_back({1'b1, {BUS{1'b0}}});
    observe_frame(7, record);
    acquire_expected = 64 * cordic_angle(0, 0);
    fine_expected = (cordic_angle(DIFFERENTIAL_BIAS, DIFFERENTIAL_BIAS) * K_F) >>> 12;
    coarse_expected = wrap_signed((longint'(acquire_expected) + (1 << 16) - 1) >>> 17 << 17, 24);
    stage_expected = expected_stage(record, 1'b1, 1'b1, STAGE_NONE);
    if (record.peak != 0 || record.status[7:0] != 0 || int'(record.acquire) != acquire_expected ||
        int'(record.fine) != fine_expected || int'(record.coarse) != coarse_expected ||
        int'(record.status[9:8]) != stage_expected) begin
      fail($sformatf("zero window: PEAK_POWER %0d, STATUS 0x%08h, EST_ACQUIRE %0d, EST_FINE %0d, EST_COARSE %0d (expected 0, stage %0d, %0d, %0d, %0d)",
                     record.peak, record.status, int'(record.acquire), int'(record.fine), int'(record.coarse),
                     stage_expected, acquire_expected, fine_expected, coarse_expected));
    end
    tick(40);
    for (int k = 0; k < SYMBOLS; k++) begin
      if (tie_even[k] == 0 || tie_odd[k] == 0 || input_min[k] == 0 || saturate_high[k] == 0 || saturate_low[k] == 0) begin
        fail($sformatf("symbol %0d: ties %0d even %0d odd, -128 inputs %0d, saturations %0d high %0d low", k,
                       tie_even[k], tie_odd[k], input_min[k], saturate_high[k], saturate_low[k]));
      end
    end
    finish_run();
  endtask

  function automatic logic [31:0] map_reset_value(int address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_GAINS: return GAINS_RESET;
      REG_ACCUM: return ACCUM_RESET;
      default: return '0;
    endcase
  endfunction

  // the sixteen registers, read back to back
  task automatic read_map(output logic [31:0] values [16]);
    int tags [16];
    for (int address = 0; address < 16; address++) send_read(address, tags[address]);
    for (int address = 0; address < 16; address++) await_response(tags[address], values[address]);
  endtask

  // The first beat or packet word taken after a reset is the one sampled at
  // edge r + RELEASE_EDGES, where edge r is the first to sample rst_n high.
  localparam int RELEASE_EDGES = 3;

  // The last ignored and the first accepted cycle after a reset, on both
  // ports. Both trials put a beat in each. Trial 0 puts a write header in
  // the last ignored cycle and its data word in the first accepted one,
  // trial 1 a stray word in the last ignored cycle and a read header in the
  // first accepted one.
  task automatic check_release();
    localparam int SAMPLES = RELEASE_EDGES + LATENCY;
    localparam int LAST_IGNORED = RELEASE_EDGES - 2;
    localparam int FIRST_TAKEN = RELEASE_EDGES - 1;
    logic [BUS-1:0] ignored_beat;
    logic [BUS-1:0] taken_beat;
    bit beat_valid [SAMPLES];
    logic [BUS-1:0] beat_data [SAMPLES];
    bit word_valid [SAMPLES];
    bit word_first [SAMPLES];
    logic [31:0] word_data [SAMPLES];
    logic [31:0] value;
    int tag;
    traffic_kind = TRAFFIC_QUEUE;
    drain_packets();
    while (beat_queue.size() > 0) tick();
    tick(LATENCY + 2);
    for (int trial = 0; trial < 2; trial++) begin
      ignored_beat = random_beat();
      taken_beat = random_beat();
      pulse_reset();

      // at edge r: a word queued now is presented in cycle r + k for k = 0, 1, ..
      tick();
      if (rst_n !== 1'b1) fail("bench: rst_n is not high at the edge after pulse_reset");
      for (int k = 0; k <= FIRST_TAKEN; k++) begin
        beat_queue.push_back({k >= LAST_IGNORED, k == LAST_IGNORED ? ignored_beat : k == FIRST_TAKEN ? taken_beat : random_beat()});
      end
      push_gap(LAST_IGNORED);
      if (trial == 0) begin
        push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, 0, REG_GAINS, take_tag()));
        push_word(1'b1, 1'b0, 1'b1, 32'h0000_0052);
      end else begin
        tag = take_tag();
        push_word(1'b1, 1'b0, 1'b1, $urandom);
        push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, 0, REG_ACCUM, tag));
        push_word(1'b1, 1'b0, 1'b1, $urandom);
      end

      // outputs in cycles r to r + SAMPLES - 1
      for (int k = 0; k < SAMPLES; k++) begin
        @(negedge clk);
        beat_valid[k] = out_valid === 1'b1;
        beat_data[k] = out_data;
        word_valid[k] = pkt_out_valid === 1'b1;
        word_first[k] = pkt_out_first === 1'b1;
        word_data[k] = pkt_out_data;
      end

      // data port
      if (beat_valid[LAST_IGNORED + LATENCY]) begin
        fail($sformatf("release: the beat sampled at edge r + %0d, the last one before the first accepted edge, gave out_valid",
                       LAST_IGNORED + 1));
      end
      if (!beat_valid[FIRST_TAKEN + LATENCY] || beat_data[FIRST_TAKEN + LATENCY] !== derotate_beat(taken_beat, 24'd0, 24'd0)) begin
        fail($sformatf("release: the beat sampled at edge r + %0d, the first accepted edge, was not delivered %0d cycles later",
                       FIRST_TAKEN + 1, LATENCY));
      end

      // packet port
      if (trial == 0) begin
        if (word_valid[LAST_IGNORED + 2] || word_valid[FIRST_TAKEN + 2]) begin
          fail($sformatf("release: a write header sampled at edge r + %0d, or its data word, was passed on", LAST_IGNORED + 1));
        end
        read_register(REG_PKT_ERRORS, value);
        if (value !== 32'h0001_0000) begin
          fail($sformatf("release: PKT_ERRORS 0x%08h after a header at edge r + %0d, one dropped word expected", value,
                         LAST_IGNORED + 1));
        end
        read_register(REG_GAINS, value);
        if (value !== GAINS_RESET) fail($sformatf("release: GAINS 0x%08h, the write whose header came before the first accepted edge was applied", value));
      end else begin
        if (!word_valid[FIRST_TAKEN + 2] || !word_first[FIRST_TAKEN + 2] ||
            word_data[FIRST_TAKEN + 2] !== header_word(OP_READ, 15, REG_ACCUM, tag)) begin
          fail($sformatf("release: the read header sampled at edge r + %0d, the first accepted edge, was not taken", FIRST_TAKEN + 1));
        end
        if (!word_valid[FIRST_TAKEN + 3] || word_data[FIRST_TAKEN + 3] !== ACCUM_RESET) begin
          fail($sformatf("release: the read of ACCUM with its header at edge r + %0d returned 0x%08h, reset value 0x%08h",
                         FIRST_TAKEN + 1, word_data[FIRST_TAKEN + 3], ACCUM_RESET));
        end
        read_register(REG_PKT_ERRORS, value);
        if (value !== 32'h0000_0000) begin
          fail($sformatf("release: PKT_ERRORS 0x%08h after a stray word at edge r + %0d and a read from edge r + %0d, 0 expected",
                         value, LAST_IGNORED + 1, FIRST_TAKEN + 1));
        end
      end
    end
  endtask

  // rst_n alone: mid-traffic, each cycle of a packet, mid-FFT, and after
  // every register has left its reset value
  task automatic run_reset();
    localparam int LOOP_FRAMES = 12;
    record_t record;
    logic [31:0] value;
    logic [31:0] values [16];
    int last_frame;
    int tag;
    watchdog_cycles = 24 * FRAME;
    traffic_kind = TRAFFIC_RANDOM;
    traffic_density = 1000;
    start_reset();
    write_register(REG_GAINS, 32'h0000_0073);
    write_register(REG_FREQ_MANUAL, 32'h0001_2345);
    tick(300);

    // mid-traffic, with a beat and a packet word in the first cycle after
    for (int length = 16; length <= 17; length++) begin
      pulse_reset(length);
      await_first_access();
      send_read(REG_GAINS, tag);
      tick(30);
      traffic_density = 600;
    end

    // the last ignored and the first accepted cycle of both ports
    check_release();
    traffic_kind = TRAFFIC_RANDOM;

    // in each cycle of a packet: rst_n falls from four cycles before the
    // header to six after it
    traffic_density = 1000;
    for (int offset = -4; offset <= 6; offset++) begin
      drain_packets();
      write_register(REG_GAINS, 32'h0000_0170 + 32'(offset & 3));
      tick(6);
      if (offset < 0) begin
        reset_level = 1'b0;
        tick(-offset);
        if (offset % 2 == 0) send_read(REG_FREQ_MANUAL, tag);
        else write_register(REG_ACCUM, 32'h0000_0003);
        tick(16 + offset);
        reset_level = 1'b1;
      end else begin
        if (offset % 2 == 0) send_read(REG_FREQ_MANUAL, tag);
        else write_register(REG_ACCUM, 32'h0000_0003);
        tick(offset);
        pulse_reset();
      end
      await_first_access();
      if (offset % 2 == 0) begin
        // a word that is not a first word is dropped
        push_word(1'b1, 1'b0, 1'b1, $urandom);
        send_read(REG_PKT_ERRORS, tag);
      end else begin
        write_register(REG_ACCUM, 32'(offset & 7));
        read_register(REG_ACCUM, value);
      end
      tick(25);
      read_register(REG_GAINS, value);
    end

    // mid-FFT: window 0 of the test signal is in the FFT during frame 1
    traffic_kind = TRAFFIC_SIGNAL;
    traffic_density = 1000;
    signal_offset = 24'd20000;
    signal_seed = 32'd31;
    pulse_reset();
    await_first_access();
    wait_frame_cycle(1, 700);

    // Loop mode with M = 0 and a check of two windows. Window 0 is held for
    // want of a check, and window 1 completes it and takes the loop to
    // COARSE. The offset moves by 5000 from window 2 on. Window 3 ends at
    // the COARSE update and is left out of the check, so the period of
    // window 4 tracks without one, while a check that took window 3 would
    // show windows 2 and 3 in EST_ACQUIRE.
    signal_step_beat = 2 * FRAME - 1;
    signal_step_offset = 24'd25000;
    pulse_reset();
    await_first_access();
    send_read(REG_EST_ACQUIRE, tag);
    write_register(REG_ACCUM, 32'h0000_0010);
    write_register(REG_CONTROL, 32'h0000_0001);
    records.delete();
    for (int f = 0; f < 4; f++) begin
      observe_frame(f, record);
      records.push_back(record);
      if (f < 2) check_quiet($sformatf("frame %0d after the reset", f), record);
      else check_estimates($sformatf("frame %0d after the reset", f), record, 20000, f == 3, 1'b1, records[f-1]);
    end
    if (record.status[9:8] != 2'(STAGE_COARSE)) fail($sformatf("bench: frame 3 after the reset in stage %0d, COARSE expected", record.status[9:8]));

    // loop mode until the estimates, the peak and the integrator are all set
    last_frame = 3;
    while (last_frame < LOOP_FRAMES && !(record.acquire != 0 && record.coarse != 0 && record.fine != 0 &&
                                         record.peak != 0 && record.integrator != 0)) begin
      last_frame++;
      observe_frame(last_frame, record);
      records.push_back(record);
    end
    audit_loop("reset", 0, 1, 1'b1, GAINS_RESET);
    signal_step_beat = 64'h7FFF_FFFF_FFFF_FFFF;

    // Sparse beats leave the next two windows incomplete, so no period ends
    // and the estimates hold. Every other register is then moved off its
    // reset value, with a manual word still pending at the reset.
    traffic_density = 50;
    wait_frame_cycle(last_frame + 1, 1000);
    read_register(REG_FREQ, value);
    wait_frame_cycle(last_frame + 2, 300);
    write_register(REG_GAINS, 32'h0000_0052);
    write_register(REG_ACCUM, 32'h0000_0005);
    write_register(REG_FREQ_MANUAL, 32'h0004_5678);
    push_word(1'b1, 1'b0, 1'b1, $urandom);
    push_word(1'b1, 1'b1, 1'b0, header_word(9, 0, REG_GAINS, take_tag()));
    push_word(1'b1, 1'b0, 1'b1, 32'h0000_0000);
    read_map(values);
    for (int address = 0; address < 16; address++) begin
      if (address != REG_ID && values[address] == map_reset_value(address)) begin
        fail($sformatf("register 0x%02h holds its reset value 0x%08h before the reset (frame %0d)", address,
                       values[address], last_frame + 2));
      end
    end

    // A reset alone must bring back every reset value. FRAMES already
    // counts frame 0, which starts in the first cycle after the reset.
    pulse_reset();
    await_first_access();
    read_map(values);
    for (int address = 0; address < 16; address++) begin
      if (address == REG_FRAMES ? values[address] > 1 : values[address] != map_reset_value(address)) begin
        fail($sformatf("register 0x%02h reads 0x%08h in the first cycles after a reset, reset value 0x%08h", address,
                       values[address], map_reset_value(address)));
      end
    end
    observe_frame(0, record);
    check_quiet("frame 0 after a reset that followed estimates", record);
    finish_run();
  endtask

  // CONTROL.RESTART alone and with rst_n
  task automatic run_restart();
    record_t record;
    record_t previous_record;
    logic [31:0] value;
    int tag;
    watchdog_cycles = 23 * FRAME;
    traffic_kind = TRAFFIC_SIGNAL;
    traffic_density = 1000;
    signal_offset = 24'd120000;
    signal_seed = 32'd41;
    // a sparse frame 0 leaves an incomplete window, and stray words count
    // in PKT_ERRORS, so that the restarts have counters to keep
    traffic_density = 50;
    start_reset();
    // a check of one window, so that every period after a restart has one
    write_register(REG_ACCUM, 32'h0000_0000);
    write_register(REG_GAINS, 32'h0000_0052);
    write_register(REG_FREQ_MANUAL, 32'd170000);
    push_word(1'b1, 1'b0, 1'b1, 32'h0);
    push_word(1'b1, 1'b1, 1'b1, header_word(OP_READ, 0, REG_ID, take_tag()));
    // Windows from frame 1 on carry a residual of -50000, which a period
    // after a restart must take as ACQUIRE.
    observe_frame(0, record);
    wait_frame_cycle(1, 0);
    traffic_density = 1000;
    observe_frame(1, record);
    observe_frame(2, record);
    previous_record = record;
    observe_frame(3, record);
    check_estimates("frame 3", record, -50000, 1'b1, 1'b1, previous_record);
    check_manual_decision("frame 3", previous_record, record);

    // in the FFT of window 3: the estimates clear at once, window 5 is
    // the first after it
    wait_frame_cycle(4, 700);
    write_register(REG_CONTROL, 32'h0000_0002);
    read_register(REG_EST_ACQUIRE, value);
    read_register(REG_FREQ, value);
    read_register(REG_GAINS, value);
    read_register(REG_FREQ_MANUAL, value);
    read_register(REG_FRAMES, value);
    read_register(REG_DISCARDS, value);
    read_register(REG_PKT_ERRORS, value);
    read_register(REG_PKT_CAUSE, value);
    read_register(REG_ACCUM, value);
    read_register(REG_CONTROL, value);
    if (value != 0) fail("CONTROL.RESTART reads 1");
    for (int f = 4; f < 8; f++) begin
      previous_record = record;
      observe_frame(f, record);
      if (f < 7) begin
        check_quiet($sformatf("frame %0d, restart in the FFT", f), record);
      end else begin
        check_estimates("frame 7", record, -50000, 1'b1, 1'b1, previous_record);
        check_manual_decision("frame 7", previous_record, record);
      end
    end

    // in the capture of window 8: window 9 is the first after it
    wait_frame_cycle(8, 120);
    write_register(REG_CONTROL, 32'h0000_0002);
    for (int f = 8; f < 12; f++) begin
      previous_record = record;
      observe_frame(f, record);
      if (f < 11) begin
        check_quiet($sformatf("frame %0d, restart in the window", f), record);
      end else begin
        check_estimates("frame 11", record, -50000, 1'b1, 1'b1, previous_record);
        check_manual_decision("frame 11", previous_record, record);
      end
    end

    // applied in the cycle of the frame start of frame 12: window 13 is
    // the first
    wait_frame_cycle(11, FRAME - 3);
    write_register(REG_CONTROL, 32'h0000_0002);
    for (int f = 12; f < 16; f++) begin
      previous_record = record;
      observe_frame(f, record);
      if (f < 15) begin
        check_quiet($sformatf("frame %0d, restart at the frame start", f), record);
      end else begin
        check_estimates("frame 15", record, -50000, 1'b1, 1'b1, previous_record);
        check_manual_decision("frame 15", previous_record, record);
      end
    end

    // both together: the restart falls on the first edge in reset, then
    // one comes in the first cycle after the reset
    reset_level = 1'b0;
    tick(1);
    write_register(REG_CONTROL, 32'h0000_0003);
    tick(15);
    reset_level = 1'b1;
    await_first_access();
    // the reset alone clears the estimates that frame 15 left
    for (int address = REG_EST_ACQUIRE; address <= REG_STATUS; address++) send_read(address, tag);
    send_read(REG_INTEGRATOR, tag);
    write_register(REG_CONTROL, 32'h0000_0002);
    write_register(REG_ACCUM, 32'h0000_0000);
    read_register(REG_GAINS, value);
    for (int f = 0; f < 4; f++) begin
      previous_record = record;
      observe_frame(f, record);
      if (f < 3) begin
        check_quiet($sformatf("frame %0d after reset and restart", f), record);
      end else begin
        check_estimates($sformatf("frame %0d after reset and restart", f), record, 120000, 1'b1, 1'b1, previous_record);
        check_manual_decision($sformatf("frame %0d after reset and restart", f), previous_record, record);
      end
    end
    finish_run();
  endtask

  initial begin
    for (int i = 0; i < 32; i++) cycle_beat_at[i] = -1;
    for (int i = 0; i < 4; i++) packet_expect[i].for_cycle = -1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_reads = $test$plusargs("trace_reads");
    void'($urandom(seed));
    for (int k = 0; k < SYMBOLS; k++) begin
      tie_even[k] = 0;
      tie_odd[k] = 0;
      input_min[k] = 0;
      saturate_high[k] = 0;
      saturate_low[k] = 0;
    end
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "registers": run_registers();
      "malformed": run_malformed();
      "manual_write": run_manual_write();
      "acquire": begin
        run_case("acquire", 140, 1'b0);
        run_case("false_lock", 280);
      end
      "track": run_case("track_m2", 26);
      "period_m7": run_case("manual_m7", 131);
      "arithmetic": run_arithmetic();
      "reset": run_reset();
      "restart": run_restart();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
