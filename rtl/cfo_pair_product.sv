// Lag-1 products p(2i+1) * conj(p(2i)) of the four tile pairs on the top ten
// bits of each fourth power. Edge 12 registers the sixteen component
// products and edge 13 sums them into the two parts, each stage clocked only
// by a window beat.

module cfo_pair_product (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [13:12]       load,
  input  logic [8*32-1:0]    power,
  output logic signed [22:0] sum_i,
  output logic signed [22:0] sum_q
);

  logic [13:12] stage_clk;

  for (genvar edge_index = 12; edge_index <= 13; edge_index++) begin : g_gate
    cfo_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[edge_index]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[edge_index])
    );
  end

  // Top ten bits of each power, p' = p >>> 6. Elements of a packed array
  // read as unsigned, so every use below casts them back to signed.
  logic [7:0][9:0] reduced_i;
  logic [7:0][9:0] reduced_q;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      reduced_i[t] = power[32*t+6 +: 10];
      reduced_q[t] = power[32*t+22 +: 10];
    end
  end

  // products of the components, edge 12
  logic [3:0][19:0] product_ii;
  logic [3:0][19:0] product_qq;
  logic [3:0][19:0] product_qi;
  logic [3:0][19:0] product_iq;

  always_ff @(posedge stage_clk[12]) begin
    for (int i = 0; i < 4; i++) begin
      product_ii[i] <= 20'(signed'(reduced_i[2*i+1])) * 20'(signed'(reduced_i[2*i]));
      product_qq[i] <= 20'(signed'(reduced_q[2*i+1])) * 20'(signed'(reduced_q[2*i]));
      product_qi[i] <= 20'(signed'(reduced_q[2*i+1])) * 20'(signed'(reduced_i[2*i]));
      product_iq[i] <= 20'(signed'(reduced_i[2*i+1])) * 20'(signed'(reduced_q[2*i]));
    end
  end

  // sums over the pairs, edge 13
  logic signed [22:0] total_i;
  logic signed [22:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int i = 0; i < 4; i++) begin
      total_i = total_i + 23'(signed'(product_ii[i])) + 23'(signed'(product_qq[i]));
      total_q = total_q + 23'(signed'(product_qi[i])) - 23'(signed'(product_iq[i]));
    end
  end

  always_ff @(posedge stage_clk[13]) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
