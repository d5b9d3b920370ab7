// Configuration and status registers reached by the packet node

module cfo_regfile #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // packet node access
  input  logic [7:0]  header_address,
  output logic        header_known,
  output logic        header_writable,
  input  logic [7:0]  address,
  input  logic        write_enable,
  input  logic [23:0] write_data,
  output logic [31:0] read_data,

  // packet errors
  input  logic [15:0] malformed_count,
  input  logic [15:0] dropped_count,
  input  logic [2:0]  malformed_cause,

  // estimator configuration
  output logic        mode,
  output logic [23:0] freq_manual,
  output logic        freq_manual_write,
  output logic [1:0]  kp,
  output logic [2:0]  ki,
  output logic        ki_en,
  output logic [2:0]  accum_m,
  output logic [2:0]  check_n,
  output logic        restart,

  // estimator status
  input  logic [23:0] freq,
  input  logic [23:0] est_acquire,
  input  logic [23:0] est_coarse,
  input  logic [23:0] est_fine,
  input  logic [31:0] peak_power,
  input  logic [7:0]  peak_bin,
  input  logic [1:0]  stage,
  input  logic        manual_pending,
  input  logic [15:0] update_count,
  input  logic [31:0] frames,
  input  logic [31:0] discards,
  input  logic [31:0] integrator
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_FREQ_MANUAL = 8'h02;
  localparam logic [7:0] ADDRESS_GAINS = 8'h03;
  localparam logic [7:0] ADDRESS_ACCUM = 8'h04;
  localparam logic [7:0] ADDRESS_FREQ = 8'h05;
  localparam logic [7:0] ADDRESS_EST_ACQUIRE = 8'h06;
  localparam logic [7:0] ADDRESS_EST_COARSE = 8'h07;
  localparam logic [7:0] ADDRESS_EST_FINE = 8'h08;
  localparam logic [7:0] ADDRESS_PEAK_POWER = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0A;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h0B;
  localparam logic [7:0] ADDRESS_DISCARDS = 8'h0C;
  localparam logic [7:0] ADDRESS_PKT_ERRORS = 8'h0D;
  localparam logic [7:0] ADDRESS_PKT_CAUSE = 8'h0E;
  localparam logic [7:0] ADDRESS_INTEGRATOR = 8'h0F;

  // revision in tie cells, so that a metal change can raise it
  logic [7:0] revision;
  logic [31:0] id;

  cfo_revision #(
    .REVISION (8'h01)
  ) u_revision (
    .revision (revision)
  );

  assign id = {16'hCF0A, revision, 8'(LANES)};

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // address decode of an arriving header
  always_comb begin
    header_known = header_address <= ADDRESS_INTEGRATOR;
    header_writable = header_address >= ADDRESS_CONTROL && header_address <= ADDRESS_ACCUM;
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= 1'b0;
      freq_manual <= '0;
      kp <= 2'd1;
      ki <= 3'd4;
      ki_en <= 1'b1;
      accum_m <= '0;
      check_n <= 3'd6;
    end else if (write_enable) begin
      case (address)
        ADDRESS_CONTROL: begin
          mode <= write_data[0];
        end
        ADDRESS_FREQ_MANUAL: begin
          freq_manual <= write_data[23:0];
        end
        ADDRESS_GAINS: begin
          kp <= write_data[1:0];
          ki <= write_data[6:4];
          ki_en <= write_data[8];
        end
        ADDRESS_ACCUM: begin
          accum_m <= write_data[2:0];
          check_n <= write_data[6:4];
        end
        default: begin
        end
      endcase
    end
  end

  // Both pulses are high in the cycle after the write, when freq_manual
  // already holds the new word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart <= 1'b0;
      freq_manual_write <= 1'b0;
    end else begin
      restart <= write_enable & (address == ADDRESS_CONTROL) & write_data[1];
      freq_manual_write <= write_enable & (address == ADDRESS_FREQ_MANUAL);
    end
  end

  // read
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = id;
      ADDRESS_CONTROL: read_data = {31'd0, mode};
      ADDRESS_FREQ_MANUAL: read_data = {8'd0, freq_manual};
      ADDRESS_GAINS: read_data = {23'd0, ki_en, 1'b0, ki, 2'd0, kp};
      ADDRESS_ACCUM: read_data = {25'd0, check_n, 1'b0, accum_m};
      ADDRESS_FREQ: read_data = {8'd0, freq};
      ADDRESS_EST_ACQUIRE: read_data = {{8{est_acquire[23]}}, est_acquire};
      ADDRESS_EST_COARSE: read_data = {{8{est_coarse[23]}}, est_coarse};
      ADDRESS_EST_FINE: read_data = {{8{est_fine[23]}}, est_fine};
      ADDRESS_PEAK_POWER: read_data = peak_power;
      ADDRESS_STATUS: read_data = {update_count, 5'd0, manual_pending, stage, peak_bin};
      ADDRESS_FRAMES: read_data = frames;
      ADDRESS_DISCARDS: read_data = discards;
      ADDRESS_PKT_ERRORS: read_data = {dropped_count, malformed_count};
      ADDRESS_PKT_CAUSE: read_data = {29'd0, malformed_cause};
      ADDRESS_INTEGRATOR: read_data = integrator;
      default: read_data = '0;
    endcase
  end

endmodule
