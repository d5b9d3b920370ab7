// Fourth power of the estimator sample z = I + jQ. Stage 8 forms
// a = I*I - Q*Q and c = I*Q (b = 2c), stage 9 the products a*a, c*c and a*c,
// and stage 10 the power p = {p_Q, p_I} = z^4 / 2^15. Each stage is clocked
// only when a window beat enters it, so the registers hold between windows,
// and the sample is held at zero outside the beats.

module cfo_fourth_power (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [9:7]  window,
  input  logic [15:0] sample,
  output logic [31:0] power
);

  logic [10:8] stage_clk;

  for (genvar edge_index = 8; edge_index <= 10; edge_index++) begin : g_gate
    cfo_clock_gate u_gate (
      .clk       (clk),
      .enable    (window[edge_index - 1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[edge_index])
    );
  end

  // a and c = b / 2, edge 8
  // The sample changes every cycle, so it is held at zero between window
  // beats to keep the squares still while their registers are gated off.
  // The net is kept, since synthesis otherwise folds the hold into a reset
  // of the square registers and the squares switch again.
  (* keep *) logic [15:0] held_sample;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [15:0] square_real;
  logic signed [15:0] square_imaginary;

  always_comb begin
    held_sample = window[7] ? sample : 16'h0000;
    sample_i = held_sample[7:0];
    sample_q = held_sample[15:8];
  end

  always_ff @(posedge stage_clk[8]) begin
    square_real <= sample_i * sample_i - sample_q * sample_q;
    square_imaginary <= sample_i * sample_q;
  end

  // products, edge 9
  // p_I keeps a*a - b*b from 2^15 up, so only those bits of a*a and of
  // b*b = 4*c*c are registered, with the borrow out of the bits below.
  logic [28:0]        real_full;
  logic [28:0]        imaginary_full;
  logic [13:0]        real_product;
  logic [15:0]        imaginary_product;
  logic               borrow;
  logic signed [15:0] mixed_product;

  always_comb begin
    real_full = square_real * square_real;
    imaginary_full = square_imaginary * square_imaginary;
  end

  always_ff @(posedge stage_clk[9]) begin
    real_product <= real_full[28:15];
    imaginary_product <= imaginary_full[28:13];
    borrow <= real_full[14:0] < {imaginary_full[12:0], 2'b00};
    mixed_product <= 16'((29'(square_real) * 29'(square_imaginary)) >>> 13);
  end

  // power, edge 10
  // p_I = (a*a - b*b) >>> 15 lies in -32768..8192 and p_Q = (2*a*b) >>> 15 in
  // -32768..32767 for every 8-bit sample, so the saturation to 16 bits never
  // acts and is left out.
  always_ff @(posedge stage_clk[10]) begin
    power[31:16] <= mixed_product;
    power[15:0] <= 16'(real_product) - imaginary_product - 16'(borrow);
  end

endmodule
