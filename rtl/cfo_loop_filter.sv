// Loop filter: estimates, alias choice, stage and the proportional-integral
// step of one period. The coarse estimate is formed when the peak arrives,
// then moved by whole aliases, one a cycle, to the alias nearest the
// acquisition estimate of a period with a complete check, or nearest 0. The
// next cycle chooses the stage and error and writes the estimate registers,
// and the last one updates the integrator and the proportional step that
// freq takes at the next frame start.

module cfo_loop_filter #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               peak_valid,
  input  logic [7:0]         peak_bin,
  input  logic signed [9:0]  peak_fraction,
  input  logic               start,
  input  logic signed [15:0] acquire_angle,
  input  logic signed [15:0] fine_angle,
  input  logic               update,
  input  logic               checked,
  input  logic               acquiring,
  input  logic [1:0]         kp,
  input  logic [2:0]         ki,
  input  logic               ki_en,
  input  logic               abort,
  input  logic               restart,
  output logic               done,
  output logic [23:0]        est_acquire,
  output logic [23:0]        est_coarse,
  output logic [23:0]        est_fine,
  output logic [1:0]         stage,
  output logic [23:0]        proportional,
  output logic [31:0]        integrator
);

  localparam int K_C = (2 ** 12 * 8 + LANES / 2) / LANES;
  localparam int K_F = (2 ** 12 * 16 + LANES / 2) / LANES;
  localparam int ALIAS = (2 ** 20 + LANES / 2) / LANES;

  localparam logic [1:0] STAGE_ACQUIRE = 2'd1;
  localparam logic [1:0] STAGE_COARSE = 2'd2;
  localparam logic [1:0] STAGE_TRACK = 2'd3;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // sequence
  logic searching;
  logic deciding;
  logic stepping;
  logic settled;

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      searching <= 1'b0;
      deciding <= 1'b0;
      stepping <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= stepping;
      stepping <= deciding;
      deciding <= settled;
      if (start) begin
        searching <= 1'b1;
      end else if (settled) begin
        searching <= 1'b0;
      end
    end
  end

  logic filter_clk;

  cfo_clock_gate u_gate (
    .clk       (clk),
    .enable    (peak_valid || searching || deciding || stepping || abort || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // estimates in frequency-word units
  logic signed [21:0] acquisition;
  logic signed [31:0] fine_product;
  logic signed [23:0] fine;
  logic signed [17:0] bin_offset;
  logic signed [31:0] coarse_product;
  logic signed [23:0] coarse;

  always_comb begin
    acquisition = {acquire_angle, 6'd0};
    fine_product = 32'(fine_angle) * 32'(K_F);
    fine = 24'(fine_product >>> 12);
    bin_offset = 18'(signed'({peak_bin, 9'd0})) + 18'(peak_fraction);
    coarse_product = 32'(bin_offset) * 32'(K_C);
    coarse = 24'(coarse_product >>> 12);
  end

  // alias search
  logic signed [21:0] reference;
  logic signed [23:0] candidate;
  logic signed [25:0] distance;
  logic               step_up;
  logic               step_down;

  always_comb begin
    reference = checked ? acquisition : 22'sd0;
    distance = 26'(reference) - 26'(candidate);
    step_up = 2 * distance > 26'(ALIAS);
    step_down = 2 * distance <= -26'(ALIAS);
    settled = searching && !step_up && !step_down;
  end

  always_ff @(posedge filter_clk) begin
    if (peak_valid) begin
      candidate <= coarse;
    end else if (searching && step_up) begin
      candidate <= candidate + 24'(ALIAS);
    end else if (searching && step_down) begin
      candidate <= candidate - 24'(ALIAS);
    end
  end

  // Stage and error. Leaving COARSE or TRACK takes twice the acquisition
  // error that entering them allows, so that the noise of a check does not
  // throw a locked loop back, while a lock one alias off still shows.
  // Without a check only the fine estimate is used, because one alias off
  // the spectrum's peak is noise and a COARSE step would start the check
  // again.
  logic acquire_enter;
  logic acquire_leave;
  logic acquire_large;
  logic coarse_large;
  logic hold;

  always_comb begin
    acquire_enter = acquisition >= 22'sd32768 || acquisition <= -22'sd32768;
    acquire_leave = acquisition >= 22'sd65536 || acquisition <= -22'sd65536;
    acquire_large = checked && (acquiring ? acquire_enter : acquire_leave);
    coarse_large = checked && (candidate >= 24'sd2048 || candidate <= -24'sd2048);
    hold = acquiring && !checked;
  end

  // estimate registers
  always_ff @(posedge filter_clk) begin
    if (!reset_n || restart) begin
      est_acquire <= '0;
      est_coarse <= '0;
      est_fine <= '0;
    end else if (deciding && !abort) begin
      if (checked) begin
        est_acquire <= 24'(acquisition);
      end
      est_coarse <= candidate;
      est_fine <= fine;
    end
  end

  // A manual word starts acquisition again, and a held period keeps the stage.
  always_ff @(posedge filter_clk) begin
    if (!reset_n || abort) begin
      stage <= '0;
    end else if (deciding && !hold) begin
      if (acquire_large) begin
        stage <= STAGE_ACQUIRE;
      end else if (coarse_large) begin
        stage <= STAGE_COARSE;
      end else begin
        stage <= STAGE_TRACK;
      end
    end
  end

  // The gains are taken with the error, so the step sees one setting and
  // the shift does not follow a path from the register file.
  logic signed [23:0] error;
  logic [1:0]         error_kp;
  logic [2:0]         error_ki;
  logic               error_ki_en;

  always_ff @(posedge filter_clk) begin
    if (deciding) begin
      error_kp <= kp;
      error_ki <= ki;
      error_ki_en <= ki_en;
      if (acquire_large) begin
        error <= 24'(acquisition);
      end else if (coarse_large) begin
        error <= candidate;
      end else begin
        error <= fine;
      end
    end
  end

  // proportional-integral step
  logic               track;
  logic signed [31:0] increment;

  always_comb begin
    track = stage == STAGE_TRACK;
    increment = (32'(error) <<< 8) >>> error_ki;
  end

  always_ff @(posedge filter_clk) begin
    if (stepping) begin
      proportional <= track ? 24'(error >>> error_kp) : error;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!reset_n || abort) begin
      integrator <= '0;
    end else if (stepping && update) begin
      integrator <= track && error_ki_en ? integrator + increment : '0;
    end
  end

endmodule
