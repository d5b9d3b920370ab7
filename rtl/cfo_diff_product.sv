// Beat-spaced differential product d = p(n) * conj(p(n-1)) / 2^17 and its
// window sum. Stage 11 keeps the power of the last window beat and forms d,
// stage 12 adds d when the beat and the previous valid beat are both in the
// window and restarts the sums at the first beat, and the sums are copied
// to the output when the window ends.

module cfo_diff_product (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [11:10] window,
  input  logic         paired,
  input  logic         window_end,
  input  logic [31:0]  power,
  output logic [47:0]  sums
);

  logic product_clk;
  logic sum_clk;
  logic end_clk;

  cfo_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (window[10]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  cfo_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (window[11]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  cfo_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (window_end),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  // products, edge 11
  logic signed [15:0] power_i;
  logic signed [15:0] power_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [15:0] difference_i;
  logic signed [15:0] difference_q;

  always_comb begin
    power_i = power[15:0];
    power_q = power[31:16];
  end

  always_ff @(posedge product_clk) begin
    previous_i <= power_i;
    previous_q <= power_q;
    difference_i <= 16'((33'(power_i) * 33'(previous_i) + 33'(power_q) * 33'(previous_q)) >>> 17);
    difference_q <= 16'((33'(power_q) * 33'(previous_i) - 33'(power_i) * 33'(previous_q)) >>> 17);
  end

  // window sums, edge 12
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;

  always_ff @(posedge sum_clk) begin
    if (paired) begin
      sum_i <= sum_i + 24'(difference_i);
      sum_q <= sum_q + 24'(difference_q);
    end else begin
      sum_i <= '0;
      sum_q <= '0;
    end
  end

  // window result
  always_ff @(posedge end_clk) begin
    sums <= {sum_q, sum_i};
  end

endmodule
