// Frame counter and capture window at the NCO stage. The window is the first
// 256 valid beats in frame cycles 0 to 2046, and its tag follows each window
// beat to the cycle in which the tiles present the beat's fourth power.

module cfo_est_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic [10:0] frame_cycle,
  output logic        frame_parity,
  output logic        frame_end,
  output logic        window_complete,
  output logic [7:0]  est_en,
  output logic        entry_load,
  output logic        entry_beat,
  output logic        entry_frame_end
);

  // A beat at the NCO stage in frame cycle 2047 reaches the est_p entry
  // register in frame cycle 9 of the next frame.
  localparam int ENTRY_DELAY = 10;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // frame counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_cycle <= '0;
      frame_parity <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 11'd1;
      frame_parity <= frame_parity ^ frame_end;
    end
  end

  always_comb begin
    frame_end = frame_cycle == 11'd2047;
    entry_frame_end = frame_cycle == 11'(ENTRY_DELAY - 1);
  end

  // window count and tag
  logic [8:0] window_count;
  logic       window_open;
  logic       window_beat;

  always_comb begin
    window_complete = window_count[8];
    window_open = !frame_end && !window_count[8];
    window_beat = beat_valid && window_open;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_count <= '0;
    end else if (frame_end) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 9'(window_beat);
    end
  end

  // one tag register per tile, edge 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      est_en <= '0;
    end else begin
      est_en <= {8{window_open}};
    end
  end

  // window beats by the edge that registers them, up to the entry register
  logic [11:2] window_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_tag <= '0;
    end else begin
      window_tag <= {window_tag[10:2], window_beat};
    end
  end

  always_comb begin
    entry_load = window_tag[10];
    entry_beat = window_tag[11];
  end

endmodule
