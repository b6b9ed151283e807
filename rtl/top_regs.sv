// Core-domain registers of the top, on ring node 0
module top_regs
  import tofd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic [7:0]  up_set,
  input  logic        running,
  input  logic        sweep_done,
  input  logic        hunt_failed,
  input  logic        beat_sent,
  input  logic        frame_sent,

  output logic        cal_enable,
  output logic [15:0] kf_q0,
  output logic [15:0] kf_q1,
  output logic [15:0] kf_r_meas,
  output logic [15:0] kf_p_init,
  output logic        cal_write,
  output logic [9:0]  cal_write_spot,
  output logic [63:0] cal_write_word
);

  localparam logic [9:0] OFFSET_TOP_STATUS = 10'h000;
  localparam logic [9:0] OFFSET_TOP_CONTROL = 10'h004;
  localparam logic [9:0] OFFSET_KF_Q = 10'h008;
  localparam logic [9:0] OFFSET_KF_R = 10'h00C;
  localparam logic [9:0] OFFSET_CAL_STAGE = 10'h010;
  localparam logic [9:0] OFFSET_CAL_COMMIT = 10'h014;
  localparam logic [9:0] OFFSET_DESK_ERRORS = 10'h018;
  localparam logic [9:0] OFFSET_RESULT_COUNT = 10'h01C;

  logic        write;
  logic [31:0] cal_stage;
  logic [15:0] commit_gate;
  logic [15:0] frames_sent;
  logic [15:0] desk_errors;
  logic [31:0] result_count;

  assign write = reg_req & reg_write;

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_enable <= 1'b0;
      kf_q0 <= KF_Q0_RESET;
      kf_q1 <= KF_Q1_RESET;
      kf_r_meas <= KF_R_RESET;
      kf_p_init <= KF_PINIT_RESET;
      cal_stage <= 32'd0;
    end else if (write) begin
      case (reg_offset)
        OFFSET_TOP_CONTROL: begin
          cal_enable <= reg_wdata[0];
        end
        OFFSET_KF_Q: begin
          kf_q0 <= reg_wdata[15:0];
          kf_q1 <= reg_wdata[31:16];
        end
        OFFSET_KF_R: begin
          kf_r_meas <= reg_wdata[15:0];
          kf_p_init <= reg_wdata[31:16];
        end
        OFFSET_CAL_STAGE: begin
          cal_stage <= reg_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Calibration commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_write <= 1'b0;
    end else begin
      cal_write <= write & (reg_offset == OFFSET_CAL_COMMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (write && reg_offset == OFFSET_CAL_COMMIT) begin
      commit_gate <= reg_wdata[15:0];
      cal_write_spot <= reg_wdata[25:16];
    end
  end

  assign cal_write_word = {16'd0, commit_gate, cal_stage};

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_sent <= 16'd0;
    end else if (frame_sent && frames_sent != 16'hFFFF) begin
      frames_sent <= frames_sent + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desk_errors <= 16'd0;
    end else if (hunt_failed && desk_errors != 16'hFFFF) begin
      desk_errors <= desk_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 32'd0;
    end else if (beat_sent) begin
      result_count <= result_count + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (reg_offset)
      OFFSET_TOP_STATUS: reg_rdata = {frames_sent, 6'd0, running, sweep_done, up_set};
      OFFSET_TOP_CONTROL: reg_rdata = {31'd0, cal_enable};
      OFFSET_KF_Q: reg_rdata = {kf_q1, kf_q0};
      OFFSET_KF_R: reg_rdata = {kf_p_init, kf_r_meas};
      OFFSET_CAL_STAGE: reg_rdata = cal_stage;
      OFFSET_DESK_ERRORS: reg_rdata = {16'd0, desk_errors};
      OFFSET_RESULT_COUNT: reg_rdata = result_count;
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
