// Lane-ready flag with its synchronizers into the lane and core domains
//
// The flag clears asynchronously with either raw reset and is set by the lane
// clock. A lane clock that stopped through a reset leaves stale values in the
// plain synchronizer flops, so we only set the flag after the write side of
// the elastic buffer has been seen in reset (armed) and the lane domain's
// synchronized reset has released.
module lane_ready (
  input  logic lane_clk,
  input  logic core_clk,
  input  logic lane_rst_n_raw,
  input  logic core_rst_n_raw,
  input  logic lane_rst_n,
  output logic ready_lane,
  output logic ready_write,
  output logic ready_core
);

  logic clear_n;
  logic armed;
  logic flag;

  assign clear_n = lane_rst_n_raw & core_rst_n_raw;

  // Write side seen in reset since the last clear
  always_ff @(posedge lane_clk or negedge clear_n) begin
    if (!clear_n) begin
      armed <= 1'b0;
    end else if (!ready_write) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk or negedge clear_n) begin
    if (!clear_n) begin
      flag <= 1'b0;
    end else if (armed && lane_rst_n) begin
      flag <= 1'b1;
    end
  end

  assign ready_lane = flag;

  // Lane-side copy, holds the elastic buffer's write side in reset
  sync2 #(.WIDTH(1)) u_sync_lane (
    .clk(lane_clk),
    .d(flag),
    .q(ready_write)
  );

  sync2 #(.WIDTH(1)) u_sync_core (
    .clk(core_clk),
    .d(flag),
    .q(ready_core)
  );

endmodule
