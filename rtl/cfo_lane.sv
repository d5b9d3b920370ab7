// One derotator lane. The symbol waits in one of two slots while the lane
// phase tile_phase + INDEX * freq is formed and its top ten bits address the
// quarter-wave table. The four products of the complex multiply are summed
// in pairs, divided by 256 with rounding half to even and saturated to 8 bits.

module cfo_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic [1:0]  slot_clk,
  input  logic [1:0]  slot_select,
  input  logic [15:0] in_data,
  input  logic [23:0] tile_phase,
  input  logic [23:0] freq,
  output logic [15:0] result,
  output logic [15:0] out_data
);

  localparam logic [23:0] MULTIPLE = 24'(INDEX);

  // port register, edge 2
  logic [15:0] symbol_input;

  always_ff @(posedge clk) begin
    symbol_input <= in_data;
  end

  // symbol slots, edge 3
  // The tile clocks one slot an edge, in turn, so a slot keeps its symbol
  // for two edges.
  logic [1:0][15:0] symbol_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge slot_clk[slot]) begin
      symbol_slot[slot] <= symbol_input;
    end
  end

  // slot read, edge 5
  // The selected slot is the one written at this same edge, so the register
  // takes the symbol that the slot got two edges before.
  logic [15:0] symbol_read;

  always_ff @(posedge clk) begin
    symbol_read <= slot_select[0] ? symbol_slot[0] : symbol_slot[1];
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
  // Each rotated part is one sum of two products, which synthesis builds as
  // a single adder tree. Only the whole part and the rounding decision are
  // registered, since the fraction matters only for rounding.
  logic signed [7:0]  symbol_i;
  logic signed [7:0]  symbol_q;
  logic signed [16:0] i_cosine;
  logic signed [16:0] q_sine;
  logic signed [16:0] q_cosine;
  logic signed [16:0] i_sine;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [9:0]  rotated_i;
  logic signed [9:0]  rotated_q;
  logic               round_i;
  logic               round_q;

  // half to even: up above one half, and at one half when the whole part is odd
  function automatic logic round_up(input logic [8:0] low);
    return low[7] & (low[8] | (low[6:0] != 7'd0));
  endfunction

  always_comb begin
    symbol_i = symbol_read[7:0];
    symbol_q = symbol_read[15:8];
    i_cosine = symbol_i * cosine;
    q_sine = symbol_q * sine;
    q_cosine = symbol_q * cosine;
    i_sine = symbol_i * sine;
    sum_i = 18'(i_cosine) + 18'(q_sine);
    sum_q = 18'(q_cosine) - 18'(i_sine);
  end

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[17:8];
    rotated_q <= sum_q[17:8];
    round_i <= round_up(sum_i[8:0]);
    round_q <= round_up(sum_q[8:0]);
  end

  // rounding and saturation, edge 7
  function automatic logic [7:0] saturate(input logic signed [9:0] whole, input logic round);
    logic signed [9:0] rounded;
    rounded = whole + 10'(round);
    if (rounded > 10'sd127) begin
      return 8'h7f;
    end else if (rounded < -10'sd128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    result <= {saturate(rotated_q, round_q), saturate(rotated_i, round_i)};
  end

  // output register, edge 8
  always_ff @(posedge clk) begin
    out_data <= result;
  end

endmodule
