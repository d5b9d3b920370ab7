// Carrier offset estimator. Every frame captures the first 256 valid beats
// at the NCO stage as a window, and early in the next frame a complete window
// of the running period goes to the spectrum engine and into the period sums
// of d. Every complete window also adds its a to the acquisition check,
// which spans 2^N windows. After the last window of a period the CORDIC and
// the loop filter turn the last complete check, the d sum and the spectrum
// peak into the estimates, and in loop mode freq takes the update at the
// frame start after that. A manual word or a restart drops every period in
// flight.

module cfo_estimator #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            beat_valid,
  output logic [7:0]      est_en,
  output logic [23:0]     freq,
  input  logic [8*32-1:0] est_p,
  input  logic [8*48-1:0] est_d,
  input  logic            mode,
  input  logic [23:0]     freq_manual,
  input  logic            freq_manual_write,
  input  logic [1:0]      kp,
  input  logic [2:0]      ki,
  input  logic            ki_en,
  input  logic [2:0]      accum_m,
  input  logic [2:0]      check_n,
  input  logic            restart,
  output logic [23:0]     est_acquire,
  output logic [23:0]     est_coarse,
  output logic [23:0]     est_fine,
  output logic [31:0]     peak_power,
  output logic [7:0]      peak_bin,
  output logic [1:0]      stage,
  output logic            manual_pending,
  output logic [15:0]     update_count,
  output logic [31:0]     frames,
  output logic [31:0]     discards,
  output logic [31:0]     integrator
);

  // Frame cycles of the window's processing in the next frame. The lag sum
  // of a window is complete from cycle 11 and is taken then, because the
  // next window may start over it in cycle 12. The tiles' d sums are read
  // one a cycle from cycle 31, the engine is started in cycle 16.
  localparam logic [10:0] LAG_CYCLE = 11'd11;
  localparam logic [10:0] START_CYCLE = 11'd15;
  localparam logic [10:0] TILE_FIRST_CYCLE = 11'd31;
  localparam logic [10:0] TILE_LAST_CYCLE = 11'd38;
  localparam logic [10:0] DIFFERENTIAL_CYCLE = 11'd40;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // frames and windows
  logic [10:0] frame_cycle;
  logic        frame_parity;
  logic        frame_end;
  logic        window_complete;
  logic        entry_load;
  logic        entry_beat;
  logic        entry_frame_end;

  cfo_est_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .frame_cycle     (frame_cycle),
    .frame_parity    (frame_parity),
    .frame_end       (frame_end),
    .window_complete (window_complete),
    .est_en          (est_en),
    .entry_load      (entry_load),
    .entry_beat      (entry_beat),
    .entry_frame_end (entry_frame_end)
  );

  // capture writer and lag-1 products
  logic               write_enable;
  logic               write_sram;
  logic [7:0]         write_address;
  logic [63:0]        write_data;
  logic signed [31:0] lag_sum_i;
  logic signed [31:0] lag_sum_q;

  cfo_est_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_parity    (frame_parity),
    .entry_load      (entry_load),
    .entry_beat      (entry_beat),
    .entry_frame_end (entry_frame_end),
    .est_p           (est_p),
    .write_enable    (write_enable),
    .write_sram      (write_sram),
    .write_address   (write_address),
    .write_data      (write_data),
    .lag_sum_i       (lag_sum_i),
    .lag_sum_q       (lag_sum_q)
  );

  // Frame start. A manual word wins over a loop update due at the same
  // edge. The window that ends at the edge joins the running period only if
  // neither a word nor a restart lands with it. MODE is read at the edge
  // that ends a period's last window: in manual mode the next period starts
  // there, in loop mode with the update.
  logic       period_open;
  logic       period_restart;
  logic [6:0] period_count;
  logic [2:0] period_m;
  logic       period_full;
  logic       update_ready;
  logic       manual_apply;
  logic       loop_apply;
  logic       window_join;
  logic       period_start;
  logic       abort;
  logic [1:0] stage_now;
  logic       step_large;
  logic       check_block;
  logic       window_check;
  logic [7:0] check_count;
  logic [7:0] check_last;
  logic       check_end;
  logic       check_ready;
  logic       period_checked;
  logic       period_acquiring;
  logic       period_update;

  // A period in stage NONE or ACQUIRE that ends without a complete check is
  // held: it gives no update, so the next period follows at once, as in
  // manual mode.
  always_comb begin
    manual_apply = frame_end && (manual_pending || freq_manual_write);
    loop_apply = frame_end && update_ready && !restart && !manual_apply;
    period_full = period_count == 7'((8'd1 << period_m) - 8'd1);
    window_join = window_complete && period_open && !restart && !manual_apply;
    step_large = stage_now == 2'd1 || stage_now == 2'd2;
    check_block = restart || period_restart || manual_apply || (loop_apply && step_large);
    window_check = window_complete && !check_block;
    check_end = window_check && check_count == (check_count == 8'd0 ? 8'((9'd1 << check_n) - 9'd1) : check_last);
    period_checked = check_ready || check_end;
    period_acquiring = stage_now == 2'd0 || stage_now == 2'd1;
    period_update = mode && !(period_acquiring && !period_checked);
    period_start = restart || period_restart || manual_apply || loop_apply || (window_join && period_full && !period_update);
    abort = restart || manual_apply;
  end

  // Acquisition check. It starts again at reset, a restart, a manual word
  // and an ACQUIRE or COARSE update, and the window that ends at that edge
  // is left out. Windows in flight to a TRACK update count, because such a
  // step moves the angle of a by less than one unit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_count <= '0;
      check_last <= '0;
      check_ready <= 1'b0;
    end else if (frame_end) begin
      if (check_block) begin
        check_count <= '0;
        check_ready <= 1'b0;
      end else begin
        if (window_check && check_count == 8'd0) begin
          check_last <= 8'((9'd1 << check_n) - 9'd1);
        end
        if (check_end) begin
          check_count <= '0;
        end else if (window_check) begin
          check_count <= check_count + 8'd1;
        end
        if (window_join && period_full) begin
          check_ready <= 1'b0;
        end else if (check_end) begin
          check_ready <= 1'b1;
        end
      end
    end else if (restart) begin
      check_count <= '0;
      check_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_open <= 1'b1;
      period_restart <= 1'b0;
      period_count <= '0;
      period_m <= '0;
    end else if (frame_end) begin
      period_restart <= 1'b0;
      if (period_start) begin
        period_open <= 1'b1;
        period_count <= '0;
        period_m <= accum_m;
      end else if (window_join && period_full) begin
        period_open <= 1'b0;
      end else if (window_join) begin
        period_count <= period_count + 7'd1;
      end
    end else if (restart) begin
      period_open <= 1'b0;
      period_restart <= 1'b1;
    end
  end

  // the window in processing during the next frame
  logic       window_use;
  logic       window_check_use;
  logic       window_first;
  logic       window_last;
  logic [2:0] window_m;
  logic       window_update;
  logic       window_checked;
  logic       window_acquiring;
  logic       window_check_first;
  logic       window_check_end;
  logic       window_sram;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_use <= 1'b0;
      window_check_use <= 1'b0;
    end else if (frame_end) begin
      window_use <= window_join;
      window_check_use <= window_check;
    end else if (restart) begin
      window_use <= 1'b0;
      window_check_use <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      window_first <= period_count == 7'd0;
      window_last <= period_full;
      window_m <= period_m;
      window_update <= period_update;
      window_checked <= period_checked;
      window_acquiring <= period_acquiring;
      window_check_first <= check_count == 8'd0;
      window_check_end <= check_end;
      window_sram <= frame_parity;
    end
  end

  // spectrum engine start, frame cycle 16
  logic       spectrum_start;
  logic       spectrum_first;
  logic       spectrum_last;
  logic [2:0] spectrum_m;
  logic       engine_sram;
  logic       window_start;

  always_comb begin
    window_start = window_use && frame_cycle == START_CYCLE && !restart;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spectrum_start <= 1'b0;
    end else begin
      spectrum_start <= window_start;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      spectrum_first <= window_first;
      spectrum_last <= window_last;
      spectrum_m <= window_m;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_sram <= 1'b0;
    end else if (window_start) begin
      engine_sram <= window_sram;
    end
  end

  // capture SRAMs, one written while the engine reads the other
  logic        capture_read;
  logic [7:0]  capture_address;
  logic [63:0] capture_data;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][63:0] sram_read_data;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (write_sram == s[0]) begin
        sram_enable[s] = write_enable;
        sram_write[s] = 1'b1;
        sram_address[s] = write_address;
      end else begin
        sram_enable[s] = capture_read && engine_sram == s[0];
        sram_write[s] = 1'b0;
        sram_address[s] = capture_address;
      end
    end
    capture_data = engine_sram ? sram_read_data[1] : sram_read_data[0];
  end

  cfo_sram_256x64 u_cap0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (write_data),
    .read_data  (sram_read_data[0])
  );

  cfo_sram_256x64 u_cap1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (write_data),
    .read_data  (sram_read_data[1])
  );

  // spectrum engine
  logic               spectrum_busy;
  logic               peak_valid;
  logic [7:0]         spectrum_peak_bin;
  logic [31:0]        spectrum_peak_power;
  logic signed [9:0]  peak_fraction;

  cfo_spectrum u_spectrum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (spectrum_start),
    .accum_m         (spectrum_m),
    .period_first    (spectrum_first),
    .period_last     (spectrum_last),
    .abort           (abort),
    .capture_read    (capture_read),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .busy            (spectrum_busy),
    .peak_valid      (peak_valid),
    .peak_bin        (spectrum_peak_bin),
    .peak_power      (spectrum_peak_power),
    .peak_fraction   (peak_fraction)
  );

  // The engine reads only while busy, and only the SRAM that the writer
  // has left.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!capture_read || (spectrum_busy && write_sram != engine_sram));
    end
  end

  // window sums into the check and period sums
  logic               tile_load;
  logic               tile_add;
  logic               lag_add;
  logic               differential_add;
  logic signed [31:0] check_done_i;
  logic signed [31:0] check_done_q;
  logic signed [31:0] differential_period_i;
  logic signed [31:0] differential_period_q;

  always_comb begin
    lag_add = window_check_use && frame_cycle == LAG_CYCLE;
    tile_load = window_use && frame_cycle >= TILE_FIRST_CYCLE && frame_cycle <= TILE_LAST_CYCLE;
    tile_add = window_use && frame_cycle > TILE_FIRST_CYCLE && frame_cycle <= TILE_LAST_CYCLE + 11'd1;
    differential_add = window_use && frame_cycle == DIFFERENTIAL_CYCLE;
  end

  cfo_est_sums u_sums (
    .clk                   (clk),
    .scan_en               (scan_en),
    .est_d                 (est_d),
    .tile_load             (tile_load),
    .tile                  (frame_cycle[2:0] + 3'd1),
    .tile_add              (tile_add),
    .tile_first            (frame_cycle[2:0] == 3'd0),
    .lag_add               (lag_add),
    .differential_add      (differential_add),
    .period_first          (window_first),
    .period_m              (window_m),
    .check_first           (window_check_first),
    .check_end             (window_check_end),
    .lag_window_i          (lag_sum_i),
    .lag_window_q          (lag_sum_q),
    .check_done_i          (check_done_i),
    .check_done_q          (check_done_q),
    .differential_period_i (differential_period_i),
    .differential_period_q (differential_period_q)
  );

  // Angles of the last complete check and the period's d sum, then the loop
  // filter. Both are read by the CORDIC before they can change, and the
  // angles stay until the loop filter has used them.
  typedef enum logic [2:0] {
    ANGLE_IDLE,
    ANGLE_ACQUIRE,
    ANGLE_FINE,
    ANGLE_HOLD,
    ANGLE_FILTER
  } angle_state_t;

  angle_state_t       angle_state;
  logic               sums_ready;
  logic               sums_update;
  logic               sums_checked;
  logic               sums_acquiring;
  logic               angles_update;
  logic               angles_checked;
  logic               angles_acquiring;
  logic               peak_ready;
  logic               cordic_start;
  logic               cordic_done;
  logic signed [31:0] cordic_x;
  logic signed [31:0] cordic_y;
  logic signed [15:0] cordic_angle;
  logic signed [15:0] acquire_angle;
  logic               filter_start;
  logic               filter_done;

  always_comb begin
    cordic_start = (angle_state == ANGLE_IDLE && sums_ready) || (angle_state == ANGLE_ACQUIRE && cordic_done);
    cordic_x = angle_state == ANGLE_IDLE ? check_done_i : differential_period_i;
    cordic_y = angle_state == ANGLE_IDLE ? check_done_q : differential_period_q;
    filter_start = angle_state == ANGLE_HOLD && peak_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      sums_ready <= 1'b0;
    end else if (differential_add && window_last) begin
      sums_ready <= 1'b1;
    end else if (angle_state == ANGLE_ACQUIRE && cordic_done) begin
      sums_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (differential_add && window_last) begin
      sums_update <= window_update;
      sums_checked <= window_checked;
      sums_acquiring <= window_acquiring;
    end
  end

  // A period's sums are taken by the CORDIC before the next period starts
  // adding or the next check ends, and its peak by the loop filter before
  // the next peak arrives.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(differential_add && window_first && sums_ready));
      assert (!(lag_add && window_check_end && sums_ready));
      assert (!(peak_valid && peak_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      angle_state <= ANGLE_IDLE;
    end else begin
      case (angle_state)
        ANGLE_IDLE: begin
          if (sums_ready) begin
            angle_state <= ANGLE_ACQUIRE;
          end
        end
        ANGLE_ACQUIRE: begin
          if (cordic_done) begin
            angle_state <= ANGLE_FINE;
          end
        end
        ANGLE_FINE: begin
          if (cordic_done) begin
            angle_state <= ANGLE_HOLD;
          end
        end
        ANGLE_HOLD: begin
          if (peak_ready) begin
            angle_state <= ANGLE_FILTER;
          end
        end
        ANGLE_FILTER: begin
          if (filter_done) begin
            angle_state <= ANGLE_IDLE;
          end
        end
        default: begin
          angle_state <= ANGLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (angle_state == ANGLE_IDLE && sums_ready) begin
      angles_update <= sums_update;
      angles_checked <= sums_checked;
      angles_acquiring <= sums_acquiring;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_state == ANGLE_ACQUIRE && cordic_done) begin
      acquire_angle <= cordic_angle;
    end
  end

  cfo_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .cancel  (abort),
    .x_in    (cordic_x),
    .y_in    (cordic_y),
    .done    (cordic_done),
    .angle   (cordic_angle)
  );

  // peak of the period
  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      peak_ready <= 1'b0;
    end else if (peak_valid) begin
      peak_ready <= 1'b1;
    end else if (filter_start) begin
      peak_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      peak_power <= '0;
      peak_bin <= '0;
    end else if (peak_valid && !abort) begin
      peak_power <= spectrum_peak_power;
      peak_bin <= spectrum_peak_bin;
    end
  end

  // loop filter
  logic [23:0] proportional;

  cfo_loop_filter #(
    .LANES (LANES)
  ) u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .peak_valid    (peak_valid),
    .peak_bin      (spectrum_peak_bin),
    .peak_fraction (peak_fraction),
    .start         (filter_start),
    .acquire_angle (acquire_angle),
    .fine_angle    (cordic_angle),
    .update        (angles_update),
    .checked       (angles_checked),
    .acquiring     (angles_acquiring),
    .kp            (kp),
    .ki            (ki),
    .ki_en         (ki_en),
    .abort         (abort),
    .restart       (restart),
    .done          (filter_done),
    .est_acquire   (est_acquire),
    .est_coarse    (est_coarse),
    .est_fine      (est_fine),
    .stage         (stage_now),
    .proportional  (proportional),
    .integrator    (integrator)
  );

  always_comb begin
    stage = stage_now;
  end

  // A due update leaves at the next frame start, applied or dropped.
  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      update_ready <= 1'b0;
    end else if (filter_done && angles_update) begin
      update_ready <= 1'b1;
    end else if (frame_end) begin
      update_ready <= 1'b0;
    end
  end

  // freq and the manual word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freq <= '0;
    end else if (manual_apply) begin
      freq <= freq_manual;
    end else if (loop_apply) begin
      freq <= freq + proportional + integrator[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      manual_pending <= 1'b0;
    end else if (frame_end) begin
      manual_pending <= 1'b0;
    end else if (freq_manual_write) begin
      manual_pending <= 1'b1;
    end
  end

  // STATUS update count, loop updates only, cleared with the estimates
  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      update_count <= '0;
    end else if (loop_apply) begin
      update_count <= update_count + 16'd1;
    end
  end

  // Frame and discard counters. A frame is counted at the end of its first
  // cycle, so FRAMES reads g + 1 in frame g from its cycle 1 on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames <= '0;
    end else if (frame_cycle == 11'd0) begin
      frames <= frames + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discards <= '0;
    end else if (frame_end && !window_complete) begin
      discards <= discards + 32'd1;
    end
  end

endmodule
