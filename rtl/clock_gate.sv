// Integrated clock gate with its test enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(clk_gated)
  );

endmodule
