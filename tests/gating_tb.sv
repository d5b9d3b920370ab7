// Clock gate enables of the macro against the specification's schedule

`timescale 1ns/1ps

module gating_tb;

  alpheratz_cfo_tb u_bench ();

  localparam int GATES = 81;
  localparam int SCHEDULES = 9;
  localparam int FRAME = 2048;
  localparam int WINDOW = 256;
  // est_d is updated within 16 cycles after a window ends (interface, tile ports)
  localparam int D_SETTLE = 16;
  // the spectrum engine starts at frame cycle 16 of the frame after a complete window
  localparam int START_CYCLE = 16;
  // the peak search overlaps only the next frame's load and FFT, which end about cycle 1,370
  localparam int PEAK_LIMIT_CYCLE = 1370;
  // the window load reads its 256 words from the capture SRAM in the 256 cycles after the start
  localparam int LOAD_READS = 256;
  // a lane's symbol waits in one of this many slots, written in turn
  localparam int SLOTS = 2;
  // A completed engine run accesses each FFT bank 1,280 times: 128 writes in
  // the load, 128 reads and 128 writes in each of the four passes and 128
  // reads in the power accumulation.
  localparam int BANK_ACCESSES = 1280;
  // messages printed per gate before only the count goes on
  localparam int REPORTS = 5;

  // what the schedule gives a gate
  typedef enum int {
    BEAT,        // a window beat at the gate's stage edge
    WINDOW_END,  // the edges within 16 after a window ends: the tile's d sums to est_d
    D_READ,      // the frame after a complete window, while est_d holds that window
    CHECK_ADD,   // the frame after a complete window, while its sum of a is final
    SPECTRUM,    // from the engine's start until it is idle again
    CORDIC,      // from the CORDIC's start until its done
    LOOP,        // the peak's arrival, and from the filter's start until its done
    CAPTURE,     // the capture SRAM's writes at edge 13 of its frame's beats, and the load's reads
    SLOT         // every other edge, in turn from slot 0 after the last reset edge
  } schedule_t;

  // the gates

  logic [GATES-1:0] enable;
  logic [GATES-1:0] gated;
  string            gate_name [GATES];
  schedule_t        gate_schedule [GATES];
  int               gate_stage [GATES];
  int               gate_limit [GATES];
  bit               stuck_found = 1'b0;
  // ce_in of the SRAM behind each SRAM clock gate, and its accesses in one engine run (0: no bound)
  logic [GATES-1:0] access;
  logic [GATES-1:0] access_mask = '0;
  int               run_bound [GATES] = '{default: 0};

  // Stage edges count as in the plan's pipeline, edge 2 being the band that
  // registers est_en. The output symbol is formed at edge 7 and est_p leaves
  // the tile from edge 10 (interface), so the fourth power's three stages are
  // edges 8 to 10. est_p holds a beat for one cycle when beats follow each
  // other, so the top's entry and the tile's product take it at edge 11; the
  // sums after them are the later stages of the same beat (d at 12, the
  // capture write and pair products at 12 and 13, the window sum of a at 14).
  //
  // index, path below the macro, schedule, stage edge, most enabled edges in one frame (0: no bound).
  // The negative runs name a gate with +stuck=PATH, whose enable is then forced high.
  `define GATE(I, PATH, SCHEDULE, STAGE, LIMIT) \
    assign enable[I] = u_bench.dut.PATH.enable; \
    assign gated[I] = u_bench.dut.PATH.gated_clk; \
    initial begin \
      string stuck; \
      gate_name[I] = `"PATH`"; \
      gate_schedule[I] = SCHEDULE; \
      gate_stage[I] = STAGE; \
      gate_limit[I] = LIMIT; \
      if ($value$plusargs("stuck=%s", stuck) && stuck == `"PATH`") begin \
        stuck_found = 1'b1; \
        $display("gating: the enable of %s is forced high", stuck); \
        force u_bench.dut.PATH.enable = 1'b1; \
      end \
    end

  // An SRAM's clock gate must be enabled exactly at the edges at which its
  // macro sees ce_in high, and only within the schedule of its unit. For a
  // capture SRAM the stage edge field holds the SRAM's number.
  `define SRAM_GATE(I, WRAPPER, SCHEDULE, SRAM, RUN) \
    `GATE(I, WRAPPER.u_clock_gate, SCHEDULE, SRAM, 0) \
    assign access[I] = u_bench.dut.WRAPPER.u_ram.ce_in; \
    initial begin \
      access_mask[I] = 1'b1; \
      run_bound[I] = RUN; \
    end

  // For a symbol slot the stage edge field holds the slot's number.
  `define TILE_GATES(BASE, TILE) \
    `GATE(BASE + 0, TILE.u_fourth_power.g_gate[8].u_gate, BEAT, 8, 0) \
    `GATE(BASE + 1, TILE.u_fourth_power.g_gate[9].u_gate, BEAT, 9, 0) \
    `GATE(BASE + 2, TILE.u_fourth_power.g_gate[10].u_gate, BEAT, 10, 0) \
    `GATE(BASE + 3, TILE.u_diff_product.u_product_gate, BEAT, 11, 0) \
    `GATE(BASE + 4, TILE.u_diff_product.u_sum_gate, BEAT, 12, 0) \
    `GATE(BASE + 5, TILE.u_diff_product.u_end_gate, WINDOW_END, 0, 0) \
    `GATE(BASE + 6, TILE.g_slot[0].u_gate, SLOT, 0, 0) \
    `GATE(BASE + 7, TILE.g_slot[1].u_gate, SLOT, 1, 0)

  // estimator
  `GATE(0, u_est.u_capture.u_entry_gate, BEAT, 11, 0)
  `GATE(1, u_est.u_capture.u_write_gate, BEAT, 12, 0)
  `GATE(2, u_est.u_capture.u_pair.g_gate[12].u_gate, BEAT, 12, 0)
  `GATE(3, u_est.u_capture.u_pair.g_gate[13].u_gate, BEAT, 13, 0)
  `GATE(4, u_est.u_capture.u_sum_gate, BEAT, 14, 0)
  `GATE(5, u_est.u_sums.u_entry_gate, D_READ, 0, 8)
  `GATE(6, u_est.u_sums.u_window_gate, D_READ, 0, 8)
  `GATE(7, u_est.u_sums.u_lag_gate, CHECK_ADD, 0, 1)
  `GATE(8, u_est.u_sums.u_differential_gate, D_READ, 0, 1)
  `GATE(9, u_est.u_spectrum.u_clock_gate, SPECTRUM, 0, 0)
  `GATE(10, u_est.u_cordic.u_gate, CORDIC, 0, 0)
  `GATE(11, u_est.u_loop.u_gate, LOOP, 0, 0)
  // SRAMs
  `SRAM_GATE(76, u_est.u_cap0, CAPTURE, 0, 0)
  `SRAM_GATE(77, u_est.u_cap1, CAPTURE, 1, 0)
  `SRAM_GATE(78, u_est.u_spectrum.u_fft0, SPECTRUM, 0, BANK_ACCESSES)
  `SRAM_GATE(79, u_est.u_spectrum.u_fft1, SPECTRUM, 0, BANK_ACCESSES)
  `SRAM_GATE(80, u_est.u_spectrum.u_pow, SPECTRUM, 0, 0)
  // tiles
  `TILE_GATES(12, u_tile0)
  `TILE_GATES(20, u_tile1)
  `TILE_GATES(28, u_tile2)
  `TILE_GATES(36, u_tile3)
  `TILE_GATES(44, u_tile4)
  `TILE_GATES(52, u_tile5)
  `TILE_GATES(60, u_tile6)
  `TILE_GATES(68, u_tile7)

  // observed signals: the macro's pins and the units' handshakes

  wire clk = u_bench.clk;
  wire pin_rst_n = u_bench.rst_n;
  wire pin_in_valid = u_bench.in_valid;

  wire spectrum_start = u_bench.dut.u_est.u_spectrum.start;
  wire spectrum_last = u_bench.dut.u_est.u_spectrum.period_last;
  wire spectrum_busy = u_bench.dut.u_est.u_spectrum.busy;
  wire spectrum_peak = u_bench.dut.u_est.u_spectrum.peak_valid;
  wire spectrum_abort = u_bench.dut.u_est.u_spectrum.abort;
  wire cordic_start = u_bench.dut.u_est.u_cordic.start;
  wire cordic_done = u_bench.dut.u_est.u_cordic.done;
  wire cordic_cancel = u_bench.dut.u_est.u_cordic.cancel;
  wire loop_peak = u_bench.dut.u_est.u_loop.peak_valid;
  wire loop_start = u_bench.dut.u_est.u_loop.start;
  wire loop_done = u_bench.dut.u_est.u_loop.done;
  wire loop_abort = u_bench.dut.u_est.u_loop.abort;
  // compared with the frame counter of the model below, not used by it
  wire [10:0] design_frame_cycle = u_bench.dut.u_est.frame_cycle;

  // schedule model, from the pins

  // rst_n and in_valid as sampled at the last four edges, [1] the latest
  logic [4:1] rst_seen = '1;
  logic [4:1] valid_seen = '0;
  int         low_run = 0;
  bit         judging = 1'b0;
  bit         edge_judged = 1'b0;   // the latest edge was judged

  int     frame_cycle = 0;       // frame cycle of the cycle that the edge ends
  longint frame_number = 0;      // frames since the last reset
  int     window_beats = 0;      // window beats so far in this frame
  bit     band_en = 1'b0;        // est_en in the band, registered at edge 2
  bit     previous_complete = 1'b0;
  bit     ended_this_frame = 1'b0;
  longint end_age = 1 << 30;     // edges since est_en last fell in the band
  // window beats by the edge that registered them, from edge 2 (the band) on
  logic [13:2] tag = '0;
  logic [13:2] tag_first = '0;
  logic [13:2] tag_last = '0;
  // the parity of the frame of each tagged beat, which names its capture SRAM
  logic [13:2] tag_parity = '0;
  longint last_beat_frame = -1;
  // the window sum of a is final, and for which frame's window
  bit     lag_final = 1'b0;
  longint lag_frame = -1;

  // spectrum engine: the run from a start, then the peak search of a period's last window
  bit     engine_run = 1'b0;
  bit     engine_last = 1'b0;
  longint engine_frame = 0;
  longint engine_age = 0;        // edges since the engine's start
  bit     peak_run = 1'b0;
  longint peak_frame = 0;
  bit     cordic_run = 1'b0;
  bit     loop_run = 1'b0;
  // the symbol slot that the tiles write at this edge
  int     slot_turn = 0;

  // figures
  longint edges = 0;
  longint cycle = 0;
  longint frames_seen = 0;
  longint complete_windows = 0;
  longint beats_seen = 0;
  longint engine_starts = 0;
  longint cordic_starts = 0;
  longint loop_starts = 0;
  longint aborts = 0;
  longint reset_edges = 0;
  int     errors = 0;
  longint enabled [GATES];       // edges with the enable high
  longint outside [GATES];       // of those, edges outside the schedule
  longint other_only [GATES];    // of those, edges given only by a reset or an abort
  longint in_frame [GATES];
  int     first_cycle [GATES];   // frame cycles of the enabled edges, for the gates with a bound a frame
  int     last_cycle [GATES];
  longint accesses [GATES];      // edges with ce_in high at an SRAM
  longint run_accesses [GATES];  // and in the engine's current run
  longint runs_counted = 0;
  longint work_of_schedule [SCHEDULES];  // edges on which the schedule gives work, by schedule
  longint work_of_stage [15];    // and by stage edge for the window beats
  longint work_of_slot [SLOTS];  // and by slot for the symbol slots

  // gates by schedule and by stage edge, filled at the first edge
  bit                 masks_ready = 1'b0;
  logic [GATES-1:0]   schedule_mask [SCHEDULES];
  logic [GATES-1:0]   stage_mask [15];
  logic [GATES-1:0]   limit_mask;
  logic [GATES-1:0]   expect_high = '0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      enabled[g] = 0;
      outside[g] = 0;
      other_only[g] = 0;
      in_frame[g] = 0;
      first_cycle[g] = FRAME;
      last_cycle[g] = -1;
      accesses[g] = 0;
      run_accesses[g] = 0;
    end
    for (int c = 0; c < SCHEDULES; c++) work_of_schedule[c] = 0;
    for (int k = 0; k < 15; k++) work_of_stage[k] = 0;
    for (int k = 0; k < SLOTS; k++) work_of_slot[k] = 0;
  end

  function automatic void fail(string message);
    errors++;
    $error("gating: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void outside_schedule(int g, string why);
    outside[g]++;
    if (outside[g] <= REPORTS) begin
      fail($sformatf("%s enabled outside its schedule (frame %0d, frame cycle %0d): %s",
                     gate_name[g], frame_number, frame_cycle, why));
    end
  endfunction

  function automatic string schedule_text(int g);
    case (gate_schedule[g])
      BEAT: return $sformatf("no window beat at edge %0d", gate_stage[g]);
      WINDOW_END: return "more than 16 edges after the last window end";
      D_READ: return "not in the frame after a complete window while est_d holds it";
      CHECK_ADD: return "not in the frame after a complete window while its sum of a is final";
      SPECTRUM: return "the engine is not between its start at frame cycle 16 and its return to idle";
      CORDIC: return "the CORDIC is not between its start and its done";
      CAPTURE: return $sformatf("no write of a beat of an %s frame at edge 13, and no window load from SRAM %0d",
                                gate_stage[g] == 0 ? "even" : "odd", gate_stage[g]);
      SLOT: return $sformatf("the tiles write slot %0d at this edge, not slot %0d", slot_turn, gate_stage[g]);
      default: return "no peak, and the loop filter is not between its start and its done";
    endcase
  endfunction

  // index of the lowest set bit
  function automatic int lowest(logic [GATES-1:0] bits);
    logic [127:0] word;
    word = 128'(bits);
    return $clog2(word & (~word + 128'd1));
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit nco_valid;
    bit en;
    bit beat;
    bit fell;
    bit frame_end;
    bit start_ok;
    bit work_of [SCHEDULES];
    bit other_of [SCHEDULES];
    bit load_read;
    logic [GATES-1:0] work;
    logic [GATES-1:0] other;
    logic [GATES-1:0] high;
    logic [GATES-1:0] bits;
    int g;

    if (!masks_ready) begin
      masks_ready = 1'b1;
      limit_mask = '0;
      for (int c = 0; c < SCHEDULES; c++) schedule_mask[c] = '0;
      for (int k = 0; k < 15; k++) stage_mask[k] = '0;
      for (int i = 0; i < GATES; i++) begin
        if (gate_schedule[i] == BEAT) stage_mask[gate_stage[i]][i] = 1'b1;
        else schedule_mask[gate_schedule[i]][i] = 1'b1;
        if (gate_limit[i] > 0) limit_mask[i] = 1'b1;
      end
    end

    cycle++;
    edge_judged = judging;
    // A register updated at this edge is in reset when rst_n was sampled low
    // three edges before, and a beat sampled at the last edge is taken when
    // rst_n was high three edges before that one.
    in_reset = !rst_seen[3];
    nco_valid = valid_seen[1] && rst_seen[4];
    // est_en from frame cycle 0 up to the cycle of the 256th valid beat, never in cycle 2047
    en = frame_cycle != FRAME - 1 && window_beats < WINDOW;
    beat = !in_reset && nco_valid && en;
    frame_end = !in_reset && frame_cycle == FRAME - 1;

    // A run ends at the first edge at which the unit shows busy low or done
    // high: the engine's load, FFT and accumulation end with busy, and then
    // the peak search of a period's last window runs until the peak is given.
    if (engine_run && spectrum_busy !== 1'b1) begin
      engine_run = 1'b0;
      if (edge_judged) begin
        runs_counted++;
        for (int i = 0; i < GATES; i++) begin
          if (run_bound[i] > 0 && run_accesses[i] != run_bound[i]) begin
            outside[i]++;
            fail($sformatf("%s: %0d accesses in the engine run of frame %0d, where a run gives %0d", gate_name[i],
                           run_accesses[i], engine_frame, run_bound[i]));
          end
        end
      end
      if (engine_last) begin
        peak_run = 1'b1;
        peak_frame = engine_frame;
      end
    end
    if (cordic_done === 1'b1) cordic_run = 1'b0;
    if (loop_done === 1'b1) loop_run = 1'b0;

    // the schedule of this edge, from the state before it
    start_ok = previous_complete && frame_cycle == START_CYCLE;
    work_of[BEAT] = 1'b0;
    work_of[WINDOW_END] = end_age < D_SETTLE;
    work_of[D_READ] = previous_complete && !ended_this_frame && end_age >= D_SETTLE;
    work_of[CHECK_ADD] = previous_complete && lag_final && lag_frame == frame_number - 1;
    work_of[SPECTRUM] = (spectrum_start === 1'b1 && start_ok) ||
                        (engine_run && frame_number == engine_frame) ||
                        (peak_run && (frame_number == peak_frame ||
                                      (frame_number == peak_frame + 1 && frame_cycle < PEAK_LIMIT_CYCLE)));
    work_of[CORDIC] = cordic_start === 1'b1 || cordic_run;
    work_of[LOOP] = loop_peak === 1'b1 || loop_start === 1'b1 || loop_run;
    work_of[CAPTURE] = 1'b0;
    work_of[SLOT] = 1'b0;
    load_read = engine_run && engine_age < LOAD_READS;
    // a reset or an abort (a restart, or a manual word at a frame start) clears the engine and the loop filter
    other_of[BEAT] = 1'b0;
    other_of[WINDOW_END] = 1'b0;
    other_of[D_READ] = 1'b0;
    other_of[CHECK_ADD] = 1'b0;
    other_of[SPECTRUM] = in_reset || spectrum_abort === 1'b1;
    other_of[CORDIC] = 1'b0;
    other_of[LOOP] = in_reset || loop_abort === 1'b1;
    other_of[CAPTURE] = 1'b0;
    other_of[SLOT] = 1'b0;
    work = '0;
    other = '0;
    for (int c = 0; c < SCHEDULES; c++) begin
      if (work_of[c]) work |= schedule_mask[c];
      if (other_of[c]) other |= schedule_mask[c];
    end
    for (int k = 3; k < 15; k++) begin
      if (tag[k - 1]) work |= stage_mask[k];
    end
    // the load reads the SRAM that the frame before the engine's wrote
    for (int i = 0; i < GATES; i++) begin
      if (gate_schedule[i] == CAPTURE) begin
        if (tag[12] && tag_parity[12] == gate_stage[i][0]) work[i] = 1'b1;
        if (load_read && engine_frame[0] != gate_stage[i][0]) work[i] = 1'b1;
      end
      if (gate_schedule[i] == SLOT && gate_stage[i] == slot_turn) work[i] = 1'b1;
    end

    if (judging) begin
      edges++;
      if (in_reset) reset_edges++;
      if (design_frame_cycle !== 11'(frame_cycle)) begin
        fail($sformatf("the design's frame counter reads %0d where the reset rule gives %0d",
                       design_frame_cycle, frame_cycle));
      end
      if (spectrum_start === 1'b1) begin
        engine_starts++;
        if (!start_ok) begin
          fail($sformatf("spectrum engine started at frame cycle %0d, %s a complete window", frame_cycle,
                         previous_complete ? "after" : "not after"));
        end
      end
      if (cordic_start === 1'b1) cordic_starts++;
      if (loop_start === 1'b1) loop_starts++;
      if (spectrum_abort === 1'b1) aborts++;
      for (int c = 0; c < SCHEDULES; c++) if (work_of[c]) work_of_schedule[c]++;
      if (tag[12] || load_read) work_of_schedule[CAPTURE]++;
      work_of_schedule[SLOT]++;
      work_of_slot[slot_turn]++;
      for (int k = 3; k < 15; k++) if (tag[k - 1]) work_of_stage[k]++;

      if ($isunknown(enable)) begin
        for (g = 0; g < GATES; g++) begin
          if ($isunknown(enable[g])) begin
            outside[g]++;
            fail($sformatf("%s has an unknown enable", gate_name[g]));
          end
        end
      end
      high = enable;
      for (int i = 0; i < GATES; i++) high[i] = enable[i] === 1'b1;
      expect_high = high;
      // enabled edges, counted on the set bits only
      bits = high;
      while (bits != '0) begin
        g = lowest(bits);
        bits[g] = 1'b0;
        enabled[g]++;
      end
      // outside the schedule
      bits = high & ~work & ~other;
      while (bits != '0) begin
        g = lowest(bits);
        bits[g] = 1'b0;
        outside_schedule(g, schedule_text(g));
      end
      bits = high & ~work & other;
      while (bits != '0) begin
        g = lowest(bits);
        bits[g] = 1'b0;
        other_only[g]++;
      end
      // an SRAM's gate against its accesses
      for (int i = 0; i < GATES; i++) begin
        if (access_mask[i]) begin
          if (access[i] === 1'b1) begin
            accesses[i]++;
            run_accesses[i]++;
          end
          if (high[i] && access[i] !== 1'b1) begin
            outside_schedule(i, "enabled at an edge without an access");
          end else if (!high[i] && access[i] === 1'b1) begin
            outside[i]++;
            fail($sformatf("%s not enabled at an edge with an access", gate_name[i]));
          end
        end
      end
      // the most enabled edges that a frame gives a gate
      bits = high & limit_mask;
      while (bits != '0) begin
        g = lowest(bits);
        bits[g] = 1'b0;
        in_frame[g]++;
        if (frame_cycle < first_cycle[g]) first_cycle[g] = frame_cycle;
        if (frame_cycle > last_cycle[g]) last_cycle[g] = frame_cycle;
        if (in_frame[g] == gate_limit[g] + 1) begin
          outside_schedule(g, $sformatf("more than %0d enabled edges in one frame", gate_limit[g]));
        end
      end
    end

    // state after this edge
    slot_turn = in_reset ? 0 : (slot_turn + 1) % SLOTS;
    fell = band_en && !(en && !in_reset);
    band_en = en && !in_reset;
    if (fell) begin
      end_age = 0;
    end else if (end_age < (1 << 30)) begin
      end_age++;
    end
    if (in_reset) begin
      tag = '0;
      tag_first = '0;
      tag_last = '0;
      tag_parity = '0;
    end else begin
      if (tag_last[13]) begin
        lag_final = 1'b1;
        lag_frame = last_beat_frame;
      end else if (tag_first[13]) begin
        lag_final = 1'b0;
      end
      tag = {tag[12:2], beat};
      tag_first = {tag_first[12:2], beat && window_beats == 0};
      tag_last = {tag_last[12:2], beat && window_beats == WINDOW - 1};
      tag_parity = {tag_parity[12:2], frame_number[0]};
      if (beat && window_beats == WINDOW - 1) last_beat_frame = frame_number;
    end

    // spectrum engine, CORDIC and loop filter runs after this edge
    if (peak_run && spectrum_peak === 1'b1) peak_run = 1'b0;
    engine_age++;
    if (spectrum_start === 1'b1 && start_ok) begin
      engine_run = 1'b1;
      engine_last = spectrum_last === 1'b1;
      engine_frame = frame_number;
      engine_age = 0;
      for (int i = 0; i < GATES; i++) run_accesses[i] = 0;
    end
    if (cordic_start === 1'b1) cordic_run = 1'b1;
    if (loop_start === 1'b1) loop_run = 1'b1;
    if (in_reset || spectrum_abort === 1'b1) begin
      engine_run = 1'b0;
      peak_run = 1'b0;
    end
    if (in_reset || cordic_cancel === 1'b1) cordic_run = 1'b0;
    if (in_reset || loop_abort === 1'b1) loop_run = 1'b0;

    // frame and window
    if (in_reset) begin
      frame_cycle = 0;
      frame_number = 0;
      window_beats = 0;
      previous_complete = 1'b0;
      ended_this_frame = 1'b0;
      lag_final = 1'b0;
      for (int i = 0; i < GATES; i++) in_frame[i] = 0;
    end else begin
      if (beat) begin
        window_beats++;
        if (judging) beats_seen++;
      end
      if (frame_end) begin
        previous_complete = window_beats == WINDOW;
        if (judging) begin
          frames_seen++;
          if (previous_complete) complete_windows++;
        end
        window_beats = 0;
        frame_cycle = 0;
        frame_number++;
        ended_this_frame = 1'b0;
        for (int i = 0; i < GATES; i++) in_frame[i] = 0;
      end else begin
        frame_cycle++;
        if (fell) ended_this_frame = 1'b1;
      end
    end

    // judged from the fifth edge of the first reset, when it has reached every register
    low_run = pin_rst_n === 1'b0 ? low_run + 1 : 0;
    if (low_run >= 4) judging <= 1'b1;
    rst_seen = {rst_seen[3:1], pin_rst_n === 1'b1};
    valid_seen = {valid_seen[3:1], pin_in_valid === 1'b1};
  end

  // each gated clock pulses on exactly the edges at which its enable was high
  always @(posedge clk) begin
    logic [GATES-1:0] pulsed;
    #0.1;
    if (edge_judged) begin
      pulsed = gated;
      if (pulsed !== expect_high) begin
        for (int g = 0; g < GATES; g++) begin
          if (pulsed[g] !== expect_high[g]) begin
            outside[g]++;
            fail($sformatf("%s: gated clock %b after an edge with the enable %b", gate_name[g], pulsed[g],
                           expect_high[g]));
          end
        end
      end
    end
  end

  // report

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  final begin
    string stuck;
    int missing;
    int failing;
    longint outside_edges;
    longint work_edges [GATES];
    longint enabled_work [GATES];
    missing = 0;
    failing = 0;
    outside_edges = 0;
    $display("gating: %0d edges judged, %0d in reset, %0d frames, %0d complete windows, %0d window beats,",
             edges, reset_edges, frames_seen, complete_windows, beats_seen);
    $display("gating: %0d engine starts, %0d CORDIC starts, %0d loop filter starts, %0d aborts",
             engine_starts, cordic_starts, loop_starts, aborts);
    $display("gating: %0d completed engine runs with the FFT banks' accesses counted", runs_counted);
    $display("gating: %s  enabled     edges  fraction      work  outside", pad("gate", 42));
    for (int g = 0; g < GATES; g++) begin
      case (gate_schedule[g])
        BEAT: work_edges[g] = work_of_stage[gate_stage[g]];
        SLOT: work_edges[g] = work_of_slot[gate_stage[g]];
        default: work_edges[g] = work_of_schedule[gate_schedule[g]];
      endcase
      enabled_work[g] = enabled[g] - outside[g] - other_only[g];
      $display("gating: %s %9d %9d %8.3f%% %9d %8d", pad(gate_name[g], 42), enabled[g], edges,
               edges > 0 ? 100.0 * real'(enabled[g]) / real'(edges) : 0.0, work_edges[g], outside[g]);
    end
    for (int g = 0; g < GATES; g++) begin
      if (access_mask[g]) begin
        $display("gating: %s %0d accesses, %0d enabled edges", gate_name[g], accesses[g], enabled[g]);
      end
    end
    for (int g = 0; g < GATES; g++) begin
      if (gate_limit[g] > 0 && last_cycle[g] >= 0) begin
        $display("gating: %s enabled at frame cycles %0d to %0d", gate_name[g], first_cycle[g], last_cycle[g]);
      end
    end
    for (int g = 0; g < GATES; g++) begin
      if (outside[g] > 0) begin
        failing++;
        outside_edges += outside[g];
        $error("gating: %s enabled on %0d edges outside its schedule in all", gate_name[g], outside[g]);
      end
      if (work_edges[g] == 0) begin
        missing++;
        $error("gating: the run gave %s no work", gate_name[g]);
      end else if (enabled_work[g] <= 0) begin
        missing++;
        $error("gating: %s was never enabled for its work", gate_name[g]);
      end
      if (access_mask[g] && accesses[g] == 0) begin
        missing++;
        $error("gating: the SRAM behind %s was never accessed", gate_name[g]);
      end
    end
    if ($value$plusargs("stuck=%s", stuck) && !stuck_found) begin
      missing++;
      $error("gating: no gate is named %s", stuck);
    end
    if (runs_counted == 0) begin
      missing++;
      $error("gating: no engine run was completed");
    end
    if (edges == 0) begin
      missing++;
      $error("gating: no edge was judged");
    end
    if (u_bench.beats_checked + u_bench.words_checked == 0) begin
      missing++;
      $error("gating: the bench checked no beat or packet word");
    end
    if (errors == 0 && failing == 0 && missing == 0 && u_bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: gating: %0d gate%s outside the schedule on %0d edges, %0d without work or enable, %0d errors, %0d bench mismatches",
               failing, failing == 1 ? "" : "s", outside_edges, missing, errors, u_bench.errors);
    end
  end

endmodule
