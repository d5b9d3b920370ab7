// Peak search and interpolation over the power SRAM. The 256 bins are read
// in order and the largest is kept (the lowest bin on a tie), then its two
// neighbours are read again and a restoring divider forms
// |q| = floor(256 * |num| / |den|), one quotient bit per cycle. Since
// |num| <= |den|, the remainder stays below twice the divisor.

module cfo_peak_search (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              cancel,
  output logic              busy,
  output logic              power_read,
  output logic [7:0]        power_address,
  input  logic [31:0]       power_data,
  output logic              peak_valid,
  output logic [7:0]        peak_bin,
  output logic [31:0]       peak_power,
  output logic signed [9:0] peak_fraction
);

  // Cycle counts of the search: bins are read at 0 to 255 and arrive two
  // cycles later, the neighbours are read at 258 and 259, the operands are
  // formed at 261 and the quotient bits at 262 to 270.
  localparam logic [8:0] LAST_COMPARE = 9'd257;
  localparam logic [8:0] LEFT_READ = 9'd258;
  localparam logic [8:0] RIGHT_READ = 9'd259;
  localparam logic [8:0] LEFT_ARRIVAL = 9'd260;
  localparam logic [8:0] RIGHT_ARRIVAL = 9'd261;
  localparam logic [8:0] LAST_DIVIDE = 9'd270;
  localparam logic [8:0] RESULT = 9'd271;

  logic [8:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      if (count == RESULT) begin
        busy <= 1'b0;
      end
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= busy && count == RESULT;
    end
  end

  // power SRAM reads
  always_comb begin
    power_read = busy && (!count[8] || count == LEFT_READ || count == RIGHT_READ);
    if (!count[8]) begin
      power_address = count[7:0];
    end else if (count[0]) begin
      power_address = peak_bin + 8'd1;
    end else begin
      power_address = peak_bin - 8'd1;
    end
  end

  // largest bin
  always_ff @(posedge clk) begin
    if (count >= 9'd2 && count <= LAST_COMPARE) begin
      if (count == 9'd2 || power_data > peak_power) begin
        peak_power <= power_data;
        peak_bin <= 8'(count - 9'd2);
      end
    end
  end

  // divider operands |num| and |den|, with den = left - 2 * peak + right
  // never positive because the peak is the largest bin
  logic [31:0] left;
  logic [32:0] difference;
  logic [32:0] numerator;
  logic [33:0] denominator;
  logic [34:0] remainder;
  logic [33:0] divisor;
  logic [8:0]  quotient;
  logic        negative;
  logic        flat;
  logic        fits;
  logic [33:0] reduced;

  always_comb begin
    difference = 33'(left) - 33'(power_data);
    numerator = difference[32] ? -difference : difference;
    denominator = {1'b0, peak_power, 1'b0} - 34'(left) - 34'(power_data);
    fits = remainder >= 35'(divisor);
    reduced = fits ? 34'(remainder - 35'(divisor)) : remainder[33:0];
  end

  always_ff @(posedge clk) begin
    if (count == LEFT_ARRIVAL) begin
      left <= power_data;
    end
    if (count == RIGHT_ARRIVAL) begin
      negative <= !difference[32] && difference != '0;
      remainder <= 35'(numerator);
      divisor <= denominator;
      flat <= denominator == '0;
    end else if (count > RIGHT_ARRIVAL && count <= LAST_DIVIDE) begin
      remainder <= {reduced, 1'b0};
      quotient <= {quotient[7:0], fits};
    end
  end

  // A flat top (den = 0) gives q = 0. A positive num gives a negative q
  // because den is negative.
  always_ff @(posedge clk) begin
    if (count == RESULT) begin
      if (flat) begin
        peak_fraction <= '0;
      end else if (negative) begin
        peak_fraction <= -10'(quotient);
      end else begin
        peak_fraction <= 10'(quotient);
      end
    end
  end

endmodule
