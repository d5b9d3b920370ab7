// Capture writer and lag-1 product sum of the window beats. The tiles' fourth
// powers of a window beat enter at edge 11, their polarization sums are
// written to the capture SRAM of the beat's frame at its index in the window
// from edge 12, and the pair products are summed over the window at edge 14.
// The sum of a window's last beat stays until the next window's first beat,
// which is never before frame cycle 12 of the next frame.

module cfo_est_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_parity,
  input  logic               entry_load,
  input  logic               entry_beat,
  input  logic               entry_frame_end,
  input  logic [8*32-1:0]    est_p,
  output logic               write_enable,
  output logic               write_sram,
  output logic [7:0]         write_address,
  output logic [63:0]        write_data,
  output logic signed [31:0] lag_sum_i,
  output logic signed [31:0] lag_sum_q
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // beats by the edge that registers them
  logic [13:12] beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= '0;
    end else begin
      beat <= {beat[12], entry_beat};
    end
  end

  // fourth powers, edge 11
  logic            entry_clk;
  logic [8*32-1:0] power;

  cfo_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    power <= est_p;
  end

  // Index in the window. The entry stage is between two windows in frame
  // cycle 9, when it holds the NCO stage's frame cycle 2047, which is never
  // a window beat.
  logic [7:0] beat_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
      write_sram <= 1'b0;
    end else if (entry_frame_end) begin
      beat_index <= '0;
      write_sram <= frame_parity;
    end else if (entry_beat) begin
      beat_index <= beat_index + 8'd1;
    end
  end

  // polarization sums
  logic signed [17:0] sum_x_i;
  logic signed [17:0] sum_x_q;
  logic signed [17:0] sum_y_i;
  logic signed [17:0] sum_y_q;

  always_comb begin
    sum_x_i = '0;
    sum_x_q = '0;
    sum_y_i = '0;
    sum_y_q = '0;
    for (int t = 0; t < 4; t++) begin
      sum_x_i = sum_x_i + 18'(signed'(power[32*t +: 16]));
      sum_x_q = sum_x_q + 18'(signed'(power[32*t+16 +: 16]));
      sum_y_i = sum_y_i + 18'(signed'(power[32*(t+4) +: 16]));
      sum_y_q = sum_y_q + 18'(signed'(power[32*(t+4)+16 +: 16]));
    end
  end

  // capture write, edge 12
  logic write_clk;

  cfo_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (entry_beat),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_comb begin
    write_enable = beat[12];
  end

  always_ff @(posedge write_clk) begin
    write_address <= beat_index;
    write_data <= {sum_y_q[17:2], sum_y_i[17:2], sum_x_q[17:2], sum_x_i[17:2]};
  end

  // lag-1 products, edges 12 and 13
  logic signed [22:0] pair_sum_i;
  logic signed [22:0] pair_sum_q;

  cfo_pair_product u_pair (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ({beat[12], entry_beat}),
    .power   (power),
    .sum_i   (pair_sum_i),
    .sum_q   (pair_sum_q)
  );

  // first beat of the window, beside the products
  logic [13:12] first_beat;

  always_ff @(posedge clk) begin
    first_beat <= {first_beat[12], beat_index == 8'd0};
  end

  // window sum, edge 14
  logic sum_clk;

  cfo_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (beat[13]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    lag_sum_i <= (first_beat[13] ? 32'sd0 : lag_sum_i) + 32'(pair_sum_i);
    lag_sum_q <= (first_beat[13] ? 32'sd0 : lag_sum_q) + 32'(pair_sum_q);
  end

endmodule
