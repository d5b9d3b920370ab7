// One derotator lane. The symbol is delayed while the lane phase
// tile_phase + INDEX * freq is formed and its top ten bits address the
// quarter-wave table. The four products of the complex multiply are summed
// in pairs, divided by 256 with rounding half to even and saturated to 8 bits.

module cfo_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic [15:0] in_data,
  input  logic [23:0] tile_phase,
  input  logic [23:0] freq,
  output logic [15:0] result,
  output logic [15:0] out_data
);

  localparam logic [23:0] MULTIPLE = 24'(INDEX);

  // symbol delay, edges 2 to 5
  logic [15:0] symbol_input;
  logic [5:3][15:0] symbol_delay;

  always_ff @(posedge clk) begin
    symbol_input <= in_data;
    symbol_delay[3] <= symbol_input;
    symbol_delay[4] <= symbol_delay[3];
    symbol_delay[5] <= symbol_delay[4];
  end

  // lane phase, edge 4
  logic [9:0] table_phase;

  always_ff @(posedge clk) begin
    table_phase <= 10'((tile_phase + freq * MULTIPLE) >> 14);
  end

  // sine and cosine, edge 5
  logic signed [9:0] sine;
  logic signed [9:0] cosine;
  logic signed [9:0] sine_table;
  logic signed [9:0] cosine_table;

  cfo_sincos_table u_table (
    .phase  (table_phase),
    .sine   (sine_table),
    .cosine (cosine_table)
  );

  always_ff @(posedge clk) begin
    sine <= sine_table;
    cosine <= cosine_table;
  end

  // sums of products, edge 6
  // Each rotated part is registered as one sum of two products, which
  // synthesis builds as a single adder tree, so the lane keeps 36 product
  // registers in place of 68.
  logic signed [7:0]  symbol_i;
  logic signed [7:0]  symbol_q;
  logic signed [16:0] i_cosine;
  logic signed [16:0] q_sine;
  logic signed [16:0] q_cosine;
  logic signed [16:0] i_sine;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  always_comb begin
    symbol_i = symbol_delay[5][7:0];
    symbol_q = symbol_delay[5][15:8];
    i_cosine = symbol_i * cosine;
    q_sine = symbol_q * sine;
    q_cosine = symbol_q * cosine;
    i_sine = symbol_i * sine;
  end

  always_ff @(posedge clk) begin
    rotated_i <= 18'(i_cosine) + 18'(q_sine);
    rotated_q <= 18'(q_cosine) - 18'(i_sine);
  end

  // rounding and saturation, edge 7
  function automatic logic [7:0] round_saturate(input logic signed [17:0] sum);
    logic signed [9:0] whole;
    logic [7:0]        fraction;
    logic              round_up;
    logic signed [9:0] rounded;
    logic [7:0]        value;
    whole = sum[17:8];
    fraction = sum[7:0];
    round_up = (fraction > 8'd128) | ((fraction == 8'd128) & whole[0]);
    rounded = whole + 10'(round_up);
    if (rounded > 10'sd127) begin
      value = 8'h7f;
    end else if (rounded < -10'sd128) begin
      value = 8'h80;
    end else begin
      value = rounded[7:0];
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    result <= {round_saturate(rotated_q), round_saturate(rotated_i)};
  end

  // output register, edge 8
  always_ff @(posedge clk) begin
    out_data <= result;
  end

endmodule
