// Input registers at the PHY pins
module phy_rx (
  input  logic        clk,
  input  logic [31:0] phy_data,
  input  logic [2:0]  phy_type,
  output logic [31:0] rx_data,
  output logic [2:0]  rx_type
);

  always_ff @(posedge clk) begin
    rx_data <= phy_data;
    rx_type <= phy_type;
  end

endmodule
