// Window sum of the tiles' beat-spaced products, one tile a cycle, and the
// period sums of the lag-1 and beat-spaced products, each window shifted by M

module cfo_est_sums (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [8*48-1:0]    est_d,
  input  logic               tile_load,
  input  logic [2:0]         tile,
  input  logic               tile_add,
  input  logic               tile_first,
  input  logic               lag_add,
  input  logic               differential_add,
  input  logic               period_first,
  input  logic [2:0]         period_m,
  input  logic signed [31:0] lag_window_i,
  input  logic signed [31:0] lag_window_q,
  output logic signed [31:0] lag_period_i,
  output logic signed [31:0] lag_period_q,
  output logic signed [31:0] differential_period_i,
  output logic signed [31:0] differential_period_q
);

  logic entry_clk;
  logic window_clk;
  logic lag_clk;
  logic differential_clk;

  cfo_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (tile_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  cfo_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (tile_add),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  cfo_clock_gate u_lag_gate (
    .clk       (clk),
    .enable    (lag_add),
    .scan_en   (scan_en),
    .gated_clk (lag_clk)
  );

  cfo_clock_gate u_differential_gate (
    .clk       (clk),
    .enable    (differential_add),
    .scan_en   (scan_en),
    .gated_clk (differential_clk)
  );

  // one tile's window sum of d a cycle, registered on entry
  logic signed [23:0] tile_i;
  logic signed [23:0] tile_q;

  always_ff @(posedge entry_clk) begin
    tile_i <= est_d[48*tile +: 24];
    tile_q <= est_d[48*tile+24 +: 24];
  end

  // sum over the tiles
  logic signed [31:0] differential_window_i;
  logic signed [31:0] differential_window_q;

  always_ff @(posedge window_clk) begin
    differential_window_i <= (tile_first ? 32'sd0 : differential_window_i) + 32'(tile_i);
    differential_window_q <= (tile_first ? 32'sd0 : differential_window_q) + 32'(tile_q);
  end

  // period sums
  always_ff @(posedge lag_clk) begin
    lag_period_i <= (period_first ? 32'sd0 : lag_period_i) + (lag_window_i >>> period_m);
    lag_period_q <= (period_first ? 32'sd0 : lag_period_q) + (lag_window_q >>> period_m);
  end

  always_ff @(posedge differential_clk) begin
    differential_period_i <= (period_first ? 32'sd0 : differential_period_i) + (differential_window_i >>> period_m);
    differential_period_q <= (period_first ? 32'sd0 : differential_period_q) + (differential_window_q >>> period_m);
  end

endmodule
