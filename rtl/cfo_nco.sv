// Numerically controlled oscillator and the band registers that drive the
// tiles' control pins. The base phase advances by S/2 * freq on every valid
// beat, and each tile gets its own copy of the start phase of its lane 0, of
// freq and of the beat's valid. Tiles t and t + 4 carry the same symbol
// positions of the two polarizations, so their start phases are equal.

module cfo_nco #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [23:0]       freq,
  output logic [7:0][23:0]  tile_phase,
  output logic [7:0][23:0]  tile_freq,
  output logic [7:0]        tile_valid
);

  localparam int S = 8 * LANES;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // base phase
  logic [23:0] phase;
  logic [23:0] phase_step;

  always_comb begin
    phase_step = freq * 24'(S / 2);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (in_valid) begin
      phase <= phase + phase_step;
    end
  end

  // start phase of each tile position within a polarization
  logic [3:0][23:0] start_phase;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      start_phase[k] = phase + freq * 24'(k * LANES);
    end
  end

  // band registers, one set per tile
  // The phase and freq copies carry no reset because their sources are
  // reset, so they hold 0 from the second edge in reset on.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      tile_phase[t] <= start_phase[t % 4];
      tile_freq[t] <= freq;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= {8{in_valid}};
    end
  end

endmodule
