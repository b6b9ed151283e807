// fakeram_256x128 with its read data registered in the cycle after the access. The
// stored amplitude (bits 111:96), the sign of p01 (bit 79, never set) and the zero bits
// 127:121 are never read back, so only {valid, age, p11, p01[14:0], p00, v, r} is
// registered.
module sram_track (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [103:0] rdata
);

  logic [127:0] macro_rdata;
  logic read_pending;
  logic capture_clk;

  fakeram_256x128 u_ram (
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
    rdata <= {macro_rdata[120:112], macro_rdata[95:80], macro_rdata[78:0]};
  end

endmodule
