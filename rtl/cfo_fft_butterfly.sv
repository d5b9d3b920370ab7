// Arithmetic unit of the spectrum engine, three register stages deep. For
// the FFT it takes one radix-2 butterfly of a whole point (X and Y) per cycle:
// stage 1 registers the half sum and half difference, stage 2 the eight
// products of the difference and the twiddle, stage 3 the shifted and
// saturated sums. The same multipliers apply the Hann weight to a captured
// word and form the four squares of a bin.

module cfo_fft_butterfly (
  input  logic               clk,
  input  logic               window_mode,
  input  logic               square_mode,
  input  logic [63:0]        upper,
  input  logic [63:0]        lower,
  input  logic [63:0]        sample,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic [15:0]        weight,
  output logic [63:0]        top,
  output logic [63:0]        bottom,
  output logic [32:0]        power
);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // stage 1: half sum and half difference
  logic [63:0] half_sum;
  logic [63:0] half_difference;

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [15:0] upper_value;
    logic signed [15:0] lower_value;

    always_comb begin
      upper_value = upper[16 * component +: 16];
      lower_value = lower[16 * component +: 16];
      half_sum[16 * component +: 16] = 16'((17'(upper_value) + 17'(lower_value)) >>> 1);
      half_difference[16 * component +: 16] = 16'((17'(upper_value) - 17'(lower_value)) >>> 1);
    end
  end

  logic [63:0] factor;
  logic [63:0] first_sum;
  logic [63:0] second_sum;
  logic        first_narrow;
  logic        second_narrow;

  always_ff @(posedge clk) begin
    first_sum <= half_sum;
    second_sum <= first_sum;
    top <= second_sum;
    first_narrow <= window_mode && !weight[15];
    second_narrow <= first_narrow;
    if (window_mode | square_mode) begin
      factor <= sample;
    end else begin
      factor <= half_difference;
    end
  end

  // Each polarization multiplies its part of the factor by a cosine and a
  // sine operand: the twiddle in the FFT, the Hann weight and zero for the
  // window, and the sample's own I and Q for the squares, which then sum in
  // the real part. The weight 32768 (n = 128) is applied as 16384 with the
  // FFT's shift, which gives the same product, so the operand keeps 16 bits.
  logic [1:0][31:0] square_pair;

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    logic signed [15:0] factor_cosine;
    logic signed [15:0] factor_sine;
    logic signed [15:0] factor_i;
    logic signed [15:0] factor_q;
    logic signed [31:0] i_cosine;
    logic signed [31:0] q_sine;
    logic signed [31:0] q_cosine;
    logic signed [31:0] i_sine;
    logic signed [32:0] product_real;
    logic signed [32:0] product_imaginary;
    logic signed [18:0] shifted_real;
    logic signed [18:0] shifted_imaginary;

    always_ff @(posedge clk) begin
      if (square_mode) begin
        factor_cosine <= sample[32 * polarization +: 16];
        factor_sine <= sample[32 * polarization + 16 +: 16];
      end else if (window_mode && weight[15]) begin
        factor_cosine <= 16'sd16384;
        factor_sine <= '0;
      end else if (window_mode) begin
        factor_cosine <= weight;
        factor_sine <= '0;
      end else begin
        factor_cosine <= cosine;
        factor_sine <= sine;
      end
    end

    // stage 2: products
    always_comb begin
      factor_i = factor[32 * polarization +: 16];
      factor_q = factor[32 * polarization + 16 +: 16];
    end

    always_ff @(posedge clk) begin
      i_cosine <= 32'(factor_i) * 32'(factor_cosine);
      q_sine <= 32'(factor_q) * 32'(factor_sine);
      q_cosine <= 32'(factor_q) * 32'(factor_cosine);
      i_sine <= 32'(factor_i) * 32'(factor_sine);
    end

    // stage 3: t * (C - jS) shifted by 14 (15 for the window) and saturated
    always_comb begin
      product_real = 33'(i_cosine) + 33'(q_sine);
      product_imaginary = 33'(q_cosine) - 33'(i_sine);
      if (second_narrow) begin
        shifted_real = 19'(product_real >>> 15);
        shifted_imaginary = 19'(product_imaginary >>> 15);
      end else begin
        shifted_real = 19'(product_real >>> 14);
        shifted_imaginary = 19'(product_imaginary >>> 14);
      end
      square_pair[polarization] = 32'(product_real);
    end

    always_ff @(posedge clk) begin
      bottom[32 * polarization +: 32] <= {saturate(shifted_imaginary), saturate(shifted_real)};
    end
  end

  // In square mode the real parts are |X|^2 and |Y|^2, each below 2^31.
  always_ff @(posedge clk) begin
    power <= 33'(square_pair[0]) + 33'(square_pair[1]);
  end

endmodule
