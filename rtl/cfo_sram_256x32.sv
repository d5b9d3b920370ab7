// fakeram7_256x32 SRAM behind a clock gate on its enable, with its read data registered

module cfo_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] ram_data;
  logic        ram_clk;
  logic        read_pending;

  // The macro's clock pin draws its internal power on every edge, whatever
  // ce_in is, so the macro is clocked only in cycles with an access.
  cfo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (ram_data)
  );

  // The macro output is unknown after a cycle without a read, so the
  // register loads only behind a read and holds the word until the next one.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_data;
    end
  end

endmodule
