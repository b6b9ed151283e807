// Lane-domain registers, read-only, read combinationally from the offset
module lane_regs_lane (
  input  logic [9:0]  reg_offset,
  input  logic [15:0] crc_errors,
  input  logic [15:0] skp_drops,
  input  logic [4:0]  fill_min,
  input  logic [4:0]  fill_max,
  input  logic        overflow,
  input  logic [15:0] overflows,
  output logic [31:0] reg_rdata
);

  always_comb begin
    case (reg_offset)
      10'h000: reg_rdata = {16'd0, crc_errors};
      10'h004: reg_rdata = {16'd0, skp_drops};
      10'h008: reg_rdata = {21'd0, overflow, fill_max, fill_min};
      10'h00C: reg_rdata = {16'd0, overflows};
      default: reg_rdata = '0;
    endcase
  end

endmodule
