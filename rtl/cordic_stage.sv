// One vectoring CORDIC step, registered
//
// The magnitude x never falls below zero and stays under 2**18 (at most the
// CORDIC gain times 92,682), and |y| never exceeds 65,535, so x is held in 18
// bits unsigned and y in 17 bits signed. Results equal those of 20-bit signed
// arithmetic exactly, because no value comes near either width. For the same
// reason y is updated modulo 2**17 from the low bits of the shifted x.
module cordic_stage
  import tofd_pkg::*;
#(
  parameter int STEP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [SLOT_W-1:0]  in_slot,
  input  logic [17:0]        in_x,
  input  logic signed [16:0] in_y,
  input  logic [15:0]        in_z,
  output logic               out_valid,
  output logic [SLOT_W-1:0]  out_slot,
  output logic [17:0]        out_x,
  output logic signed [16:0] out_y,
  output logic [15:0]        out_z
);

  logic               rotate_down;
  logic signed [17:0] y_shifted;
  logic [16:0]        x_shifted;
  logic [17:0]        next_x;
  logic [16:0]        next_y;
  logic [15:0]        next_z;
  logic               stage_clk;

  // Rotate towards y = 0
  assign rotate_down = !in_y[16];
  assign y_shifted = 18'(in_y >>> STEP);
  assign x_shifted = 17'(in_x >> STEP);

  always_comb begin
    if (rotate_down) begin
      next_x = in_x + y_shifted;
      next_y = in_y - x_shifted;
      next_z = in_z + CORDIC_ATAN[STEP];
    end else begin
      next_x = in_x - y_shifted;
      next_y = in_y + x_shifted;
      next_z = in_z - CORDIC_ATAN[STEP];
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .clk_gated(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_slot <= in_slot;
    out_x <= next_x;
    out_y <= next_y;
    out_z <= next_z;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
