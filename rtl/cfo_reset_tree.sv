// Reset pin register and one second-level register for each destination

module cfo_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] tile_rst_n,
  output logic       nco_rst_n,
  output logic       estimator_rst_n,
  output logic       packet_rst_n,
  output logic       register_rst_n,
  output logic       stream_rst_n
);

  // pin register
  logic pin_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // Every destination registers its copy once more before use, so each
  // register sees the pin three edges late.
  always_ff @(posedge clk) begin
    tile_rst_n <= {8{pin_rst_n}};
    nco_rst_n <= pin_rst_n;
    estimator_rst_n <= pin_rst_n;
    packet_rst_n <= pin_rst_n;
    register_rst_n <= pin_rst_n;
    stream_rst_n <= pin_rst_n;
  end

endmodule
