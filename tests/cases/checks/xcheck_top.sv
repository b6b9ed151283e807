// Bad input for the four-state check: a tofd_top whose m_axis_tvalid comes
// from a flop that no reset clears, so it stays unknown after reset
module tofd_top (
  input  logic [255:0] phy_data,
  input  logic [23:0]  phy_type,
  input  logic [7:0]   lane_rclk,
  input  logic [7:0]   lane_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [15:0]  ring_req_addr,
  input  logic [31:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  output logic [31:0]  ring_rsp_rdata,
  output logic         ring_rsp_error,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  logic ready;
  logic valid;

  always_ff @(posedge ring_clk) begin
    ready <= ring_rst_n;
  end

  always_ff @(posedge core_clk) begin
    valid <= valid & m_axis_tready;
  end

  assign ring_req_ready = ready;
  assign ring_rsp_valid = 1'b0;
  assign ring_rsp_rdata = '0;
  assign ring_rsp_error = 1'b0;
  assign m_axis_tvalid = valid;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tdata = '0;
  assign scan_out = '0;

endmodule
