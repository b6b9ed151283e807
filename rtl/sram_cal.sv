// fakeram_256x64 with its read data registered in the cycle after the access. Bits 63:48
// of a calibration word are always 0, so only bits 47:0 are read back.
module sram_cal (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [47:0] rdata
);

  logic [63:0] macro_rdata;
  logic read_pending;
  logic capture_clk;

  fakeram_256x64 u_ram (
    .rd_out(macro_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
    end
  end

  // Read data register next to the macro
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .clk_gated(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata[47:0];
  end

endmodule
