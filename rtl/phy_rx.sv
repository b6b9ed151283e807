// Input registers at the PHY pins
//
// The PHY launches each word on the rising edge of lane_rclk at its own pin,
// so data may change as soon as that edge reaches our port. The lane's
// registers see the edge a whole clock tree later, 200 ps and more, which a
// rising-edge capture would have to make up with delay on every bit. We
// capture on the falling edge instead, which gives the word about half a
// period of setup and of hold whatever the tree, and register it again on
// the rising edge, so that only a register-to-register path depends on the
// clock's duty cycle.
module phy_rx (
  input  logic        clk,
  input  logic [31:0] phy_data,
  input  logic [2:0]  phy_type,
  output logic [31:0] rx_data,
  output logic [2:0]  rx_type
);

  logic [31:0] captured_data;
  logic [2:0]  captured_type;

  always_ff @(negedge clk) begin
    captured_data <= phy_data;
    captured_type <= phy_type;
  end

  always_ff @(posedge clk) begin
    rx_data <= captured_data;
    rx_type <= captured_type;
  end

endmodule
