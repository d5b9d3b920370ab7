// Window sum of the tiles' beat-spaced products, one tile a cycle, the
// period sum of the beat-spaced products, each window shifted by M, and the
// acquisition check's sum of the lag-1 products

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
  input  logic               check_first,
  input  logic               check_end,
  input  logic signed [31:0] lag_window_i,
  input  logic signed [31:0] lag_window_q,
  output logic signed [31:0] check_done_i,
  output logic signed [31:0] check_done_q,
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

  // Sum over the tiles. It starts from half an LSB for each of the 8 x 255
  // products, which the tiles' floor in d takes off on average.
  localparam logic signed [31:0] DIFFERENTIAL_BIAS = 32'sd1020;

  logic signed [31:0] differential_window_i;
  logic signed [31:0] differential_window_q;

  always_ff @(posedge window_clk) begin
    differential_window_i <= (tile_first ? DIFFERENTIAL_BIAS : differential_window_i) + 32'(tile_i);
    differential_window_q <= (tile_first ? DIFFERENTIAL_BIAS : differential_window_q) + 32'(tile_q);
  end

  // check sum, and its value when the check ends
  logic signed [31:0] check_i;
  logic signed [31:0] check_q;
  logic signed [31:0] check_next_i;
  logic signed [31:0] check_next_q;

  always_comb begin
    check_next_i = (check_first ? 32'sd0 : check_i) + (lag_window_i >>> 6);
    check_next_q = (check_first ? 32'sd0 : check_q) + (lag_window_q >>> 6);
  end

  always_ff @(posedge lag_clk) begin
    check_i <= check_next_i;
    check_q <= check_next_q;
    if (check_end) begin
      check_done_i <= check_next_i;
      check_done_q <= check_next_q;
    end
  end

  always_ff @(posedge differential_clk) begin
    differential_period_i <= (period_first ? 32'sd0 : differential_period_i) + (differential_window_i >>> period_m);
    differential_period_q <= (period_first ? 32'sd0 : differential_period_q) + (differential_window_q >>> period_m);
  end

endmodule
