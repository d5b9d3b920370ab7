// Spectrum engine of the estimator. A started window is read from the
// capture SRAM through the Hann window into two FFT banks (even and odd
// points), transformed in place in four passes of two radix-2 stages, and its
// bin powers are written or added into the power SRAM. After the last window
// of a period the peak search reads the powers back and interpolates the peak.

module cfo_spectrum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [2:0]        accum_m,
  input  logic              period_first,
  input  logic              period_last,
  input  logic              abort,
  output logic              capture_read,
  output logic [7:0]        capture_address,
  input  logic [63:0]       capture_data,
  output logic              busy,
  output logic              peak_valid,
  output logic [7:0]        peak_bin,
  output logic [31:0]       peak_power,
  output logic signed [9:0] peak_fraction
);

  // reset and clock gate
  logic reset_n;
  logic clock_enable;
  logic engine_clk;
  logic peak_busy;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_comb begin
    clock_enable = !reset_n || start || abort || busy || peak_busy || peak_valid;
  end

  cfo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Steps, each counted from 0 to its last count. A pass reads its 256
  // points at counts 0 to 255 and writes the last one back at 266 or 267,
  // before the next pass reads. The accumulation reads a bin every other
  // cycle and writes its power six cycles after the read.
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_FFT,
    STEP_ACCUMULATE
  } step_type;

  localparam logic [9:0] LOAD_END = 10'd260;
  localparam logic [9:0] PASS_END = 10'd267;
  localparam logic [9:0] ACCUMULATE_END = 10'd516;

  step_type   step;
  logic [1:0] pass;
  logic [9:0] count;
  logic       first_window;
  logic       last_window;
  logic [3:0] power_shift;
  logic       last_pass;
  logic       peak_start;

  always_ff @(posedge engine_clk) begin
    if (!reset_n || abort) begin
      step <= STEP_IDLE;
      pass <= '0;
      count <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_LOAD;
          end
        end
        STEP_LOAD: begin
          if (count == LOAD_END) begin
            step <= STEP_FFT;
            count <= '0;
          end else begin
            count <= count + 10'd1;
          end
        end
        STEP_FFT: begin
          if (count == PASS_END) begin
            if (last_pass) begin
              step <= STEP_ACCUMULATE;
            end
            pass <= pass + 2'd1;
            count <= '0;
          end else begin
            count <= count + 10'd1;
          end
        end
        default: begin
          if (count == ACCUMULATE_END) begin
            step <= STEP_IDLE;
            count <= '0;
          end else begin
            count <= count + 10'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    if (step == STEP_IDLE && start) begin
      first_window <= period_first;
      last_window <= period_last;
      power_shift <= 4'(accum_m) + 4'd1;
    end
  end

  always_comb begin
    busy = step != STEP_IDLE;
    last_pass = pass == 2'd3;
    peak_start = step == STEP_ACCUMULATE && count == ACCUMULATE_END && last_window;
  end

  // capture SRAM reads, one word a cycle at load counts 0 to 255
  always_comb begin
    capture_read = step == STEP_LOAD && count[9:8] == 2'd0;
    capture_address = count[7:0];
  end

  // Point n of a pass in group g and role r (0 to 3 for offsets 0, h/2, h
  // and 3h/2): the two role bits sit between the block and the offset k.
  function automatic logic [7:0] place(input logic [1:0] pass_index, input logic [5:0] group,
                                       input logic [1:0] role);
    case (pass_index)
      2'd0: place = {role, group};
      2'd1: place = {group[5:4], role, group[3:0]};
      2'd2: place = {group[5:2], role, group[1:0]};
      default: place = {group, role};
    endcase
  endfunction

  // twiddle step k << s of group g, so that e is m, m + 64 or 2m
  function automatic logic [5:0] twiddle_step(input logic [1:0] pass_index,
                                              input logic [5:0] group);
    case (pass_index)
      2'd0: twiddle_step = group;
      2'd1: twiddle_step = {group[3:0], 2'd0};
      2'd2: twiddle_step = {group[1:0], 4'd0};
      default: twiddle_step = '0;
    endcase
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bit_reverse[bit_index] = value[7 - bit_index];
    end
  endfunction

  // FFT bank reads. A group's points are read in the order p0, p2, p1, p3,
  // from one bank in passes 0 to 2 (groups alternate banks) and two from each
  // bank in the last pass. The accumulation reads point bitrev8(k) for bin k.
  logic       read_active;
  logic [7:0] read_point;

  always_comb begin
    if (step == STEP_ACCUMULATE) begin
      read_active = !count[9] && !count[0];
      read_point = bit_reverse(count[8:1]);
    end else begin
      read_active = step == STEP_FFT && count[9:8] == 2'd0;
      read_point = place(pass, count[7:2], {count[0], count[1]});
    end
  end

  // FFT bank writes. The window load writes point n at count n + 5. A pass
  // writes a group's results 12 cycles after its first read (q0 to q3 in
  // order), or 11 in the last pass (q0, q1, q3, q2) so that each bank is
  // written only in cycles it is not read.
  logic [9:0] write_count;
  logic [1:0] write_slot;
  logic       write_active;
  logic [7:0] write_point;

  always_comb begin
    if (step == STEP_LOAD) begin
      write_count = count - 10'd5;
    end else if (last_pass) begin
      write_count = count - 10'd11;
    end else begin
      write_count = count - 10'd12;
    end
    write_slot = write_count[1:0];
    write_active = (step == STEP_LOAD || step == STEP_FFT) && write_count[9:8] == 2'd0;
    if (step == STEP_LOAD) begin
      write_point = write_count[7:0];
    end else if (last_pass) begin
      write_point = place(pass, write_count[7:2], {write_slot[1], write_slot[1] ^ write_slot[0]});
    end else begin
      write_point = place(pass, write_count[7:2], write_slot);
    end
  end

  // FFT banks: bank 0 holds the even points, bank 1 the odd ones
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0][6:0]  bank_address;
  logic [63:0]      bank_write_data;
  logic [1:0][63:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_comb begin
      bank_read[bank] = read_active && read_point[0] == bank[0];
      bank_write[bank] = write_active && write_point[0] == bank[0];
      if (bank_write[bank]) begin
        bank_address[bank] = write_point[7:1];
      end else begin
        bank_address[bank] = read_point[7:1];
      end
    end
  end

  cfo_sram_128x64 u_fft0 (
    .clk        (engine_clk),
    .scan_en    (scan_en),
    .enable     (bank_read[0] || bank_write[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  cfo_sram_128x64 u_fft1 (
    .clk        (engine_clk),
    .scan_en    (scan_en),
    .enable     (bank_read[1] || bank_write[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  // A read point arrives two cycles after its read, from the bank it was read
  // from, and the one before it is kept for the first-stage butterflies.
  logic [1:0]  read_bank_delay;
  logic [63:0] arriving_point;
  logic [63:0] previous_point;

  always_ff @(posedge engine_clk) begin
    read_bank_delay <= {read_bank_delay[0], read_point[0]};
    previous_point <= arriving_point;
  end

  always_comb begin
    arriving_point = read_bank_delay[1] ? bank_data[1] : bank_data[0];
  end

  // Butterfly schedule of group g (its points arrive at counts 4g+2 to
  // 4g+5), one butterfly a cycle:
  //   4g+3   stage s   on p0, p2   e = m          result at 4g+6
  //   4g+5   stage s   on p1, p3   e = m + 64     result at 4g+8
  //   4g+8   stage s+1 on p0', p1' e = 2m         result at 4g+11
  //   4g+10  stage s+1 on p2', p3' e = 2m         result at 4g+13
  // The results pass through two delay registers, from which the second
  // stage takes p0' and p3' and the banks take q0 to q3. Only p2' waits
  // longer, in its own register.
  logic [63:0]  unit_upper;
  logic [63:0]  unit_lower;
  logic [63:0]  unit_top;
  logic [63:0]  unit_bottom;
  logic [32:0]  unit_power;
  logic [127:0] result_delay;
  logic [127:0] result_second_delay;
  logic [63:0]  held_bottom;

  always_ff @(posedge engine_clk) begin
    result_delay <= {unit_top, unit_bottom};
    result_second_delay <= result_delay;
    if (count[1:0] == 2'd2) begin
      held_bottom <= unit_bottom;
    end
  end

  always_comb begin
    case (count[1:0])
      2'd0: begin
        unit_upper = result_second_delay[127:64];
        unit_lower = unit_top;
      end
      2'd2: begin
        unit_upper = held_bottom;
        unit_lower = result_second_delay[63:0];
      end
      default: begin
        unit_upper = previous_point;
        unit_lower = arriving_point;
      end
    endcase
  end

  // results to the banks: q0 to q3 one and two cycles after the unit, or in
  // the last pass q0 and q3 as they leave it and q1 and q2 a cycle later
  always_comb begin
    if (step == STEP_LOAD) begin
      bank_write_data = unit_bottom;
    end else if (!last_pass) begin
      bank_write_data = write_slot[0] ? result_second_delay[63:0] : result_delay[127:64];
    end else begin
      case (write_slot)
        2'd0: bank_write_data = unit_top;
        2'd1: bank_write_data = result_delay[63:0];
        2'd2: bank_write_data = unit_bottom;
        default: bank_write_data = result_delay[127:64];
      endcase
    end
  end

  // Twiddle exponent of the next cycle's butterfly: each count names the
  // group one cycle ahead of the schedule above.
  logic [5:0] next_group;
  logic [5:0] next_step;
  logic [6:0] next_exponent;
  logic [6:0] exponent;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_comb begin
    case (count[1:0])
      2'd2: next_group = count[7:2];
      2'd1: next_group = count[7:2] - 6'd2;
      default: next_group = count[7:2] - 6'd1;
    endcase
    next_step = twiddle_step(pass, next_group);
    case (count[1:0])
      2'd2: next_exponent = {1'b0, next_step};
      2'd0: next_exponent = {1'b1, next_step};
      default: next_exponent = {next_step, 1'b0};
    endcase
  end

  always_ff @(posedge engine_clk) begin
    exponent <= next_exponent;
  end

  cfo_twiddle_table u_twiddle (
    .exponent (exponent),
    .cosine   (cosine),
    .sine     (sine)
  );

  // Hann weight of the word that arrives next cycle (read at count - 1)
  logic [7:0]  window_point;
  logic [15:0] weight;

  always_ff @(posedge engine_clk) begin
    window_point <= 8'(count - 10'd1);
  end

  cfo_hann_table u_hann (
    .point  (window_point),
    .weight (weight)
  );

  cfo_fft_butterfly u_butterfly (
    .clk         (engine_clk),
    .window_mode (step == STEP_LOAD),
    .square_mode (step == STEP_ACCUMULATE),
    .upper       (unit_upper),
    .lower       (unit_lower),
    .sample      (step == STEP_LOAD ? capture_data : arriving_point),
    .cosine      (cosine),
    .sine        (sine),
    .weight      (weight),
    .top         (unit_top),
    .bottom      (unit_bottom),
    .power       (unit_power)
  );

  // Power accumulation of bin k: point read at 2k, its sum of squares at
  // 2k+5 together with the old power read at 2k+3, new power written at 2k+6.
  logic [31:0] bin_power;
  logic [32:0] power_sum;
  logic [31:0] new_power;
  logic [31:0] power_data;
  logic        accumulate_read;
  logic        accumulate_write;
  logic        peak_read;
  logic [7:0]  peak_address;
  logic        power_enable;
  logic        power_write;
  logic [7:0]  power_address;

  always_comb begin
    bin_power = 32'(unit_power >> power_shift);
    power_sum = 33'(power_data) + 33'(bin_power);
  end

  always_ff @(posedge engine_clk) begin
    if (first_window) begin
      new_power <= bin_power;
    end else if (power_sum[32]) begin
      new_power <= '1;
    end else begin
      new_power <= power_sum[31:0];
    end
  end

  always_comb begin
    accumulate_read = step == STEP_ACCUMULATE && count[0] && count >= 10'd3 && count <= 10'd513
                      && !first_window;
    accumulate_write = step == STEP_ACCUMULATE && !count[0] && count >= 10'd6;
    if (peak_busy) begin
      power_enable = peak_read;
      power_write = 1'b0;
      power_address = peak_address;
    end else begin
      power_enable = accumulate_read || accumulate_write;
      power_write = accumulate_write;
      power_address = accumulate_write ? 8'(count[8:1] - 9'd3) : 8'(count[8:1] - 9'd1);
    end
  end

  cfo_sram_256x32 u_pow (
    .clk        (engine_clk),
    .scan_en    (scan_en),
    .enable     (power_enable),
    .write      (power_write),
    .address    (power_address),
    .write_data (new_power),
    .read_data  (power_data)
  );

  cfo_peak_search u_peak_search (
    .clk           (engine_clk),
    .rst_n         (reset_n),
    .start         (peak_start),
    .cancel        (abort),
    .busy          (peak_busy),
    .power_read    (peak_read),
    .power_address (peak_address),
    .power_data    (power_data),
    .peak_valid    (peak_valid),
    .peak_bin      (peak_bin),
    .peak_power    (peak_power),
    .peak_fraction (peak_fraction)
  );

  // The estimator starts a window only while the engine is idle, and the
  // peak search ends long before the next window's accumulation.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(start && busy));
      assert (!(step == STEP_ACCUMULATE && peak_busy));
      assert (!(bank_read[0] && bank_write[0]) && !(bank_read[1] && bank_write[1]));
    end
  end

endmodule
