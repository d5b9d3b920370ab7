// Vectoring CORDIC: the angle of (x, y), 2^16 to a turn. A vector with x < 0
// is first turned by half a turn, then 16 iterations, one a cycle, rotate it
// towards y = 0 and add up the arc tangents. The registers are 35 bits wide,
// which holds the gain of the iterations on any 32-bit input.

module cfo_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               cancel,
  input  logic signed [31:0] x_in,
  input  logic signed [31:0] y_in,
  output logic               done,
  output logic signed [15:0] angle
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // iteration count
  logic       busy;
  logic [3:0] iteration;

  always_ff @(posedge clk) begin
    if (!reset_n || cancel) begin
      busy <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && iteration == 4'd15;
      if (start) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy <= iteration != 4'd15;
        iteration <= iteration + 4'd1;
      end
    end
  end

  // arc tangent table, round(2^16 * atan(2^-i) / (2*pi))
  logic [13:0] arc;

  always_comb begin
    case (iteration)
      4'd0: arc = 14'd8192;
      4'd1: arc = 14'd4836;
      4'd2: arc = 14'd2555;
      4'd3: arc = 14'd1297;
      4'd4: arc = 14'd651;
      4'd5: arc = 14'd326;
      4'd6: arc = 14'd163;
      4'd7: arc = 14'd81;
      4'd8: arc = 14'd41;
      4'd9: arc = 14'd20;
      4'd10: arc = 14'd10;
      4'd11: arc = 14'd5;
      4'd12: arc = 14'd3;
      4'd13: arc = 14'd1;
      4'd14: arc = 14'd1;
      default: arc = 14'd0;
    endcase
  end

  // vector and angle, clocked only while the CORDIC runs
  logic               vector_clk;
  logic signed [34:0] x;
  logic signed [34:0] y;
  logic signed [34:0] x_next;
  logic signed [34:0] y_next;
  logic signed [15:0] angle_next;

  cfo_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  // y >= 0 turns clockwise, so the angle grows
  always_comb begin
    if (!y[34]) begin
      x_next = x + (y >>> iteration);
      y_next = y - (x >>> iteration);
      angle_next = angle + 16'(arc);
    end else begin
      x_next = x - (y >>> iteration);
      y_next = y + (x >>> iteration);
      angle_next = angle - 16'(arc);
    end
  end

  always_ff @(posedge vector_clk) begin
    if (start) begin
      if (x_in[31]) begin
        x <= -35'(x_in);
        y <= -35'(y_in);
        angle <= 16'sh8000;
      end else begin
        x <= 35'(x_in);
        y <= 35'(y_in);
        angle <= '0;
      end
    end else begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

endmodule
