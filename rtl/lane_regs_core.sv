// Core-domain registers of a lane
module lane_regs_core
  import tofd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [9:0]              reg_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             reg_rdata,
  input  logic                    lane_ready,
  input  logic                    aligned,
  input  logic                    desk_error,
  input  logic                    eb_underflow,
  input  logic                    format_error,
  input  logic                    result_drop,
  input  logic [15:0]             skp_adds,
  input  logic                    busy_done,
  input  logic [4:0]              busy_cycles,
  input  logic [DESK_LEVEL_W-1:0] desk_max_level,
  output logic [BIN_W-1:0]        hist_min_count
);

  localparam logic [9:0] LANE_STATUS = 10'h000;
  localparam logic [9:0] FORMAT_ERRORS = 10'h004;
  localparam logic [9:0] RESULT_DROPS = 10'h008;
  localparam logic [9:0] SKP_ADDS = 10'h00C;
  localparam logic [9:0] HIST_MIN_COUNT = 10'h010;
  localparam logic [9:0] HIST_BUSY_MAX = 10'h014;
  localparam logic [9:0] DESK_MAX_LEVEL = 10'h018;

  logic [15:0] format_errors;
  logic [15:0] result_drops;
  logic [4:0]  busy_max;

  // Saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_errors <= '0;
    end else if (format_error && format_errors != '1) begin
      format_errors <= format_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_drops <= '0;
    end else if (result_drop && result_drops != '1) begin
      result_drops <= result_drops + 16'd1;
    end
  end

  // Longest engine busy time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_max <= '0;
    end else if (busy_done && busy_cycles > busy_max) begin
      busy_max <= busy_cycles;
    end
  end

  // Weak-peak threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_min_count <= BIN_W'(1);
    end else if (reg_req && reg_write && reg_offset == HIST_MIN_COUNT) begin
      hist_min_count <= reg_wdata[BIN_W-1:0];
    end
  end

  // Read data
  always_comb begin
    case (reg_offset)
      LANE_STATUS: reg_rdata = {28'd0, eb_underflow, desk_error, aligned, lane_ready};
      FORMAT_ERRORS: reg_rdata = {16'd0, format_errors};
      RESULT_DROPS: reg_rdata = {16'd0, result_drops};
      SKP_ADDS: reg_rdata = {16'd0, skp_adds};
      HIST_MIN_COUNT: reg_rdata = {22'd0, hist_min_count};
      HIST_BUSY_MAX: reg_rdata = {27'd0, busy_max};
      DESK_MAX_LEVEL: reg_rdata = {26'd0, desk_max_level};
      default: reg_rdata = '0;
    endcase
  end

endmodule
