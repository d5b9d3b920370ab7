// Derotator tile. The control pins are registered once and broadcast to the
// lanes, which rotate their symbols by tile_phase + j * freq. One lane's
// result goes to the fourth-power unit and the differential-product sum,
// which are clocked only by the beats of the capture window, carried here
// as tags alongside the data.

module cfo_tile #(
  parameter int LANES = cfo_config::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [16*LANES-1:0] in_data,
  input  logic                in_valid,
  input  logic [23:0]         tile_phase,
  input  logic [23:0]         freq,
  input  logic                est_en,
  input  logic                est_last,
  output logic [16*LANES-1:0] out_data,
  output logic [31:0]         est_p,
  output logic [47:0]         est_d,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  // reset and control pins, edge 3
  logic        reset_n;
  logic        beat_valid;
  logic        window_open;
  logic        estimate_last;
  logic [23:0] phase;
  logic [23:0] frequency;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    phase <= tile_phase;
    frequency <= freq;
    estimate_last <= est_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      window_open <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      window_open <= est_en;
    end
  end

  // window tags
  // A beat is paired when an earlier valid beat arrived since est_en rose,
  // so the first beat of a window restarts the sums instead of adding.
  logic         window_started;
  logic [11:4]  window_beat;
  logic [11:4]  window_paired;
  logic [12:4]  window_open_tag;
  logic         window_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_started <= 1'b0;
      window_beat <= '0;
      window_paired <= '0;
      window_open_tag <= '0;
    end else begin
      window_started <= window_open & (window_started | beat_valid);
      window_beat <= {window_beat[10:4], beat_valid & window_open};
      window_paired <= {window_paired[10:4], beat_valid & window_open & window_started};
      window_open_tag <= {window_open_tag[11:4], window_open};
    end
  end

  always_comb begin
    window_end = window_open_tag[12] & ~window_open_tag[11];
  end

  // symbol slot pointer and gates
  // The lanes move in lockstep, so one pointer and two gates serve them all.
  // The pointer rests on slot 0 in reset.
  logic [1:0] slot_pointer;
  logic [1:0] slot_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_pointer <= 2'b01;
    end else begin
      slot_pointer <= {slot_pointer[0], slot_pointer[1]};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    cfo_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_pointer[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );
  end

  // lanes
  logic [LANES-1:0][15:0] lane_result;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cfo_lane #(
      .INDEX (j)
    ) u_lane (
      .clk         (clk),
      .slot_clk    (slot_clk),
      .slot_select (slot_pointer),
      .in_data     (in_data[16*j +: 16]),
      .tile_phase  (phase),
      .freq        (frequency),
      .result      (lane_result[j]),
      .out_data    (out_data[16*j +: 16])
    );
  end

  // estimator sample, fourth power and differential product
  logic [15:0] sample;

  always_comb begin
    sample = estimate_last ? lane_result[LANES-1] : lane_result[0];
  end

  cfo_fourth_power u_fourth_power (
    .clk     (clk),
    .scan_en (scan_en),
    .window  (window_beat[9:7]),
    .sample  (sample),
    .power   (est_p)
  );

  cfo_diff_product u_diff_product (
    .clk        (clk),
    .scan_en    (scan_en),
    .window     (window_beat[11:10]),
    .paired     (window_paired[11]),
    .window_end (window_end),
    .power      (est_p),
    .sums       (est_d)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
