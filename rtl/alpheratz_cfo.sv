// Alpheratz-CFO top. The west strip registers the symbol stream at the pins
// and feeds the eight tiles directly, the band's NCO drives every tile's
// phase, freq and valid pins, and the east strip registers the tiles' results
// at the pins, nine edges after the west strip. The estimator closes the loop
// on freq from the tiles' fourth powers, and the packet node gives access to
// its configuration and status.

module alpheratz_cfo #(
  parameter int LANES = cfo_config::LANES,
  parameter int S = 8 * LANES
) (
  input  logic            clk,
  input  logic            rst_n,

  // symbol stream
  input  logic            in_valid,
  input  logic [16*S-1:0] in_data,
  output logic            out_valid,
  output logic [16*S-1:0] out_data,

  // packet chain
  input  logic            pkt_in_valid,
  input  logic            pkt_in_first,
  input  logic            pkt_in_last,
  input  logic [31:0]     pkt_in_data,
  output logic            pkt_out_valid,
  output logic            pkt_out_first,
  output logic            pkt_out_last,
  output logic [31:0]     pkt_out_data,

  // scan
  input  logic            scan_en,
  input  logic [15:0]     scan_in,
  output logic [15:0]     scan_out
);

  localparam int TILE_BITS = 16 * LANES;

  // The tiles are built at cfo_config::LANES, since their instances carry no
  // parameter override. Another LANES here would leave them at that width.
  if (LANES != cfo_config::LANES) begin : g_lanes_check
    $fatal(1, "alpheratz_cfo: LANES is %0d, but the tiles take cfo_config::LANES = %0d (set CFO_LANES)",
           LANES, cfo_config::LANES);
  end

  // reset tree
  logic [7:0] tile_rst_n;
  logic       nco_rst_n;
  logic       estimator_rst_n;
  logic       packet_rst_n;
  logic       register_rst_n;
  logic       stream_rst_n;

  cfo_reset_tree u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_rst_n      (tile_rst_n),
    .nco_rst_n       (nco_rst_n),
    .estimator_rst_n (estimator_rst_n),
    .packet_rst_n    (packet_rst_n),
    .register_rst_n  (register_rst_n),
    .stream_rst_n    (stream_rst_n)
  );

  logic stream_reset_n;

  always_ff @(posedge clk) begin
    stream_reset_n <= stream_rst_n;
  end

  // west strip and valid, edge 1
  logic [16*S-1:0] in_data_q;
  logic            in_valid_q;

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  // valid pipeline, edges 2 to 9
  logic [8:2] valid_stage;
  logic       out_valid_q;

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      valid_stage <= '0;
      out_valid_q <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[7:2], in_valid_q};
      out_valid_q <= valid_stage[8];
    end
  end

  always_comb begin
    out_valid = out_valid_q;
  end

  // NCO and band registers, edge 2
  logic [23:0]      freq;
  logic [7:0][23:0] tile_phase;
  logic [7:0][23:0] tile_freq;
  logic [7:0]       tile_valid;

  cfo_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk        (clk),
    .rst_n      (nco_rst_n),
    .in_valid   (in_valid_q),
    .freq       (freq),
    .tile_phase (tile_phase),
    .tile_freq  (tile_freq),
    .tile_valid (tile_valid)
  );

  // tiles
  logic [16*S-1:0] tile_out_data;
  logic [7:0]      est_en;
  logic [8*32-1:0] est_p;
  logic [8*48-1:0] est_d;

  cfo_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .in_data    (in_data_q[0*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[0]),
    .tile_phase (tile_phase[0]),
    .freq       (tile_freq[0]),
    .est_en     (est_en[0]),
    .est_last   (1'b1),
    .out_data   (tile_out_data[0*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[0*32 +: 32]),
    .est_d      (est_d[0*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  cfo_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .in_data    (in_data_q[1*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[1]),
    .tile_phase (tile_phase[1]),
    .freq       (tile_freq[1]),
    .est_en     (est_en[1]),
    .est_last   (1'b0),
    .out_data   (tile_out_data[1*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[1*32 +: 32]),
    .est_d      (est_d[1*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  cfo_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .in_data    (in_data_q[2*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[2]),
    .tile_phase (tile_phase[2]),
    .freq       (tile_freq[2]),
    .est_en     (est_en[2]),
    .est_last   (1'b1),
    .out_data   (tile_out_data[2*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[2*32 +: 32]),
    .est_d      (est_d[2*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  cfo_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .in_data    (in_data_q[3*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[3]),
    .tile_phase (tile_phase[3]),
    .freq       (tile_freq[3]),
    .est_en     (est_en[3]),
    .est_last   (1'b0),
    .out_data   (tile_out_data[3*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[3*32 +: 32]),
    .est_d      (est_d[3*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  cfo_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .in_data    (in_data_q[4*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[4]),
    .tile_phase (tile_phase[4]),
    .freq       (tile_freq[4]),
    .est_en     (est_en[4]),
    .est_last   (1'b1),
    .out_data   (tile_out_data[4*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[4*32 +: 32]),
    .est_d      (est_d[4*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  cfo_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .in_data    (in_data_q[5*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[5]),
    .tile_phase (tile_phase[5]),
    .freq       (tile_freq[5]),
    .est_en     (est_en[5]),
    .est_last   (1'b0),
    .out_data   (tile_out_data[5*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[5*32 +: 32]),
    .est_d      (est_d[5*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  cfo_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .in_data    (in_data_q[6*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[6]),
    .tile_phase (tile_phase[6]),
    .freq       (tile_freq[6]),
    .est_en     (est_en[6]),
    .est_last   (1'b1),
    .out_data   (tile_out_data[6*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[6*32 +: 32]),
    .est_d      (est_d[6*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  cfo_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .in_data    (in_data_q[7*TILE_BITS +: TILE_BITS]),
    .in_valid   (tile_valid[7]),
    .tile_phase (tile_phase[7]),
    .freq       (tile_freq[7]),
    .est_en     (est_en[7]),
    .est_last   (1'b0),
    .out_data   (tile_out_data[7*TILE_BITS +: TILE_BITS]),
    .est_p      (est_p[7*32 +: 32]),
    .est_d      (est_d[7*48 +: 48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // east strip, edge 9
  logic [16*S-1:0] out_data_q;

  always_ff @(posedge clk) begin
    out_data_q <= tile_out_data;
  end

  always_comb begin
    out_data = out_data_q;
  end

  // estimator
  logic        mode;
  logic [23:0] freq_manual;
  logic        freq_manual_write;
  logic [1:0]  kp;
  logic [2:0]  ki;
  logic        ki_en;
  logic [2:0]  accum_m;
  logic [2:0]  check_n;
  logic        restart;
  logic [23:0] est_acquire;
  logic [23:0] est_coarse;
  logic [23:0] est_fine;
  logic [31:0] peak_power;
  logic [7:0]  peak_bin;
  logic [1:0]  stage;
  logic        manual_pending;
  logic [15:0] update_count;
  logic [31:0] frames;
  logic [31:0] discards;
  logic [31:0] integrator;

  cfo_estimator #(
    .LANES (LANES)
  ) u_est (
    .clk               (clk),
    .rst_n             (estimator_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (in_valid_q),
    .est_en            (est_en),
    .freq              (freq),
    .est_p             (est_p),
    .est_d             (est_d),
    .mode              (mode),
    .freq_manual       (freq_manual),
    .freq_manual_write (freq_manual_write),
    .kp                (kp),
    .ki                (ki),
    .ki_en             (ki_en),
    .accum_m           (accum_m),
    .check_n           (check_n),
    .restart           (restart),
    .est_acquire       (est_acquire),
    .est_coarse        (est_coarse),
    .est_fine          (est_fine),
    .peak_power        (peak_power),
    .peak_bin          (peak_bin),
    .stage             (stage),
    .manual_pending    (manual_pending),
    .update_count      (update_count),
    .frames            (frames),
    .discards          (discards),
    .integrator        (integrator)
  );

  // packet node and registers
  logic [7:0]  header_address;
  logic        header_known;
  logic        header_writable;
  logic [7:0]  register_address;
  logic        write_enable;
  logic [23:0] write_data;
  logic [31:0] read_data;
  logic [15:0] malformed_count;
  logic [15:0] dropped_count;
  logic [2:0]  malformed_cause;

  cfo_packet_node u_packet (
    .clk              (clk),
    .rst_n            (packet_rst_n),
    .pkt_in_valid     (pkt_in_valid),
    .pkt_in_first     (pkt_in_first),
    .pkt_in_last      (pkt_in_last),
    .pkt_in_data      (pkt_in_data),
    .pkt_out_valid    (pkt_out_valid),
    .pkt_out_first    (pkt_out_first),
    .pkt_out_last     (pkt_out_last),
    .pkt_out_data     (pkt_out_data),
    .header_address   (header_address),
    .header_known     (header_known),
    .header_writable  (header_writable),
    .address          (register_address),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .read_data        (read_data),
    .malformed_count  (malformed_count),
    .dropped_count    (dropped_count),
    .malformed_cause  (malformed_cause)
  );

  cfo_regfile #(
    .LANES (LANES)
  ) u_registers (
    .clk               (clk),
    .rst_n             (register_rst_n),
    .header_address    (header_address),
    .header_known      (header_known),
    .header_writable   (header_writable),
    .address           (register_address),
    .write_enable      (write_enable),
    .write_data        (write_data),
    .read_data         (read_data),
    .malformed_count   (malformed_count),
    .dropped_count     (dropped_count),
    .malformed_cause   (malformed_cause),
    .mode              (mode),
    .freq_manual       (freq_manual),
    .freq_manual_write (freq_manual_write),
    .kp                (kp),
    .ki                (ki),
    .ki_en             (ki_en),
    .accum_m           (accum_m),
    .check_n           (check_n),
    .restart           (restart),
    .freq              (freq),
    .est_acquire       (est_acquire),
    .est_coarse        (est_coarse),
    .est_fine          (est_fine),
    .peak_power        (peak_power),
    .peak_bin          (peak_bin),
    .stage             (stage),
    .manual_pending    (manual_pending),
    .update_count      (update_count),
    .frames            (frames),
    .discards          (discards),
    .integrator        (integrator)
  );

endmodule
