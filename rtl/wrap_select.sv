// Calibration and wrap selection. The phase offset and gain are applied, the coarse
// peak gives the round-trip time in quarter nanoseconds, and the wrap count of the
// 100 MHz phase is found by comparing the coarse and fine times against the wrap
// boundaries. The range is the wrap's table value plus the phase scaled by 5996.
// Results go into an eight-entry queue toward the tracker, one credit back per pop.
module wrap_select
  import tofd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic in_eof,
  input  logic [70:0] in_result,
  input  logic [15:0] in_phase_offset,
  input  logic [15:0] in_gain,
  input  logic [15:0] in_amp_gate,

  output logic credit,

  output logic out_valid,
  input  logic out_ready,
  output logic out_eof,
  output logic [9:0] out_spot,
  output logic [15:0] out_z,
  output logic [15:0] out_amp,
  output logic out_gated,
  output logic out_no_phase,
  output logic out_weak,
  output logic out_saturated,
  output logic out_wrap_limit
);

  // Result fields
  logic [9:0] spot;
  logic [15:0] phase;
  logic [15:0] amplitude;
  logic [5:0] peak;
  logic [9:0] n_minus;
  logic [9:0] n_plus;
  logic [2:0] flags;

  assign spot = in_result[70:61];
  assign phase = in_result[60:45];
  assign amplitude = in_result[44:29];
  assign peak = in_result[28:23];
  assign n_minus = in_result[22:13];
  assign n_plus = in_result[12:3];
  assign flags = in_result[2:0];

  // Valid flags
  logic [4:1] stage_valid;
  logic [4:1] stage_load;
  logic [4:1] stage_clk;

  assign stage_load = {stage_valid[3:1], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'b0000;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .scan_en(scan_en),
      .clk_gated(stage_clk[k])
    );
  end

  // Stage 1: corrected phase and coarse time
  // The coarse time 4 * peak + 2 + adj needs no adder: adj only picks the low two bits.
  logic [1:0] coarse_low;
  logic [15:0] phase_c_q;
  logic [7:0] coarse1_q;
  logic [15:0] gate1_q;
  logic [9:0] spot1_q;
  logic eof1_q;
  logic [2:0] flags1_q;

  always_comb begin
    if (n_plus > n_minus) begin
      coarse_low = 2'b11;
    end else if (n_minus > n_plus) begin
      coarse_low = 2'b01;
    end else begin
      coarse_low = 2'b10;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    phase_c_q <= phase - in_phase_offset;
    coarse1_q <= {peak, coarse_low};
    gate1_q <= in_amp_gate;
    spot1_q <= spot;
    eof1_q <= in_eof;
    flags1_q <= flags;
  end

  // Corrected amplitude, product bits 31:12
  logic [31:12] amp_product;

  pipe_multiplier #(
    .A_W(16),
    .B_W(16),
    .OUT_LSB(12)
  ) u_amp_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable({stage_valid[2:1], in_valid}),
    .a(in_gain),
    .b(amplitude),
    .product(amp_product)
  );

  // Stage 2: fine time, (phase_c * 40) >> 16 written as (phase_c * 5) >> 13
  logic [15:0] phase_c2_q;
  logic [5:0] fine2_q;
  logic [7:0] coarse2_q;
  logic [15:0] gate2_q;
  logic [9:0] spot2_q;
  logic eof2_q;
  logic [2:0] flags2_q;

  always_ff @(posedge stage_clk[2]) begin
    phase_c2_q <= phase_c_q;
    fine2_q <= 6'(({3'b000, phase_c_q} + {1'b0, phase_c_q, 2'b00}) >> 13);
    coarse2_q <= coarse1_q;
    gate2_q <= gate1_q;
    spot2_q <= spot1_q;
    eof2_q <= eof1_q;
    flags2_q <= flags1_q;
  end

  // Phase scaled to range, (phase_c * 5996) >> 16, from stage 2
  logic [28:16] phase_range;

  const_multiplier #(
    .A_W(16),
    .C_W(13),
    .CONSTANT(13'(RANGE_SCALE)),
    .OUT_LSB(16)
  ) u_range_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(stage_valid[3:2]),
    .a(phase_c2_q),
    .product(phase_range)
  );

  // Stage 3: coarse less fine time
  // Every wrap boundary is a multiple of 4, so the two low bits are not kept.
  logic [8:2] difference3_q;
  logic [15:0] gate3_q;
  logic [9:0] spot3_q;
  logic eof3_q;
  logic [2:0] flags3_q;

  always_ff @(posedge stage_clk[3]) begin
    difference3_q <= 7'(({1'b0, coarse2_q} - {3'b000, fine2_q}) >> 2);
    gate3_q <= gate2_q;
    spot3_q <= spot2_q;
    eof3_q <= eof2_q;
    flags3_q <= flags2_q;
  end

  // Stage 4: wrap count by comparison, saturated amplitude
  // floor((difference + 20) / 40) reaches k where difference >= 40 * k - 20, and it
  // is below 0 only where difference < -20. The difference never exceeds 255, so the
  // count never passes 6. Compared in units of 4, the bounds are 10 * k - 5 and -5.
  logic signed [6:0] difference;
  logic [6:1] above;
  logic [2:0] wrap;
  logic [2:0] wrap4_q;
  logic limit4_q;
  logic [15:0] amp4_q;
  logic [15:0] gate4_q;
  logic [9:0] spot4_q;
  logic eof4_q;
  logic [2:0] flags4_q;

  assign difference = $signed(difference3_q);

  for (genvar k = 1; k <= 6; k++) begin : g_boundary
    assign above[k] = (difference >= $signed(7'(10 * k - 5)));
  end

  assign wrap[2] = above[4];
  assign wrap[1] = (above[2] & ~above[4]) | above[6];
  assign wrap[0] = (above[1] & ~above[2]) | (above[3] & ~above[4]) | (above[5] & ~above[6]);

  always_ff @(posedge stage_clk[4]) begin
    wrap4_q <= wrap;
    limit4_q <= (difference < -7'sd5);
    amp4_q <= (amp_product[31:28] != 4'd0) ? 16'hFFFF : amp_product[27:12];
    gate4_q <= gate3_q;
    spot4_q <= spot3_q;
    eof4_q <= eof3_q;
    flags4_q <= flags3_q;
  end

  // Stage 5: range and gating, written into the queue
  logic [15:0] wrap_range;
  logic [15:0] z;
  logic gated;

  always_comb begin
    case (wrap4_q)
      3'd0: wrap_range = 16'd0;
      3'd1: wrap_range = 16'(RANGE_SCALE);
      3'd2: wrap_range = 16'(2 * RANGE_SCALE);
      3'd3: wrap_range = 16'(3 * RANGE_SCALE);
      3'd4: wrap_range = 16'(4 * RANGE_SCALE);
      3'd5: wrap_range = 16'(5 * RANGE_SCALE);
      default: wrap_range = 16'(6 * RANGE_SCALE);
    endcase
  end

  assign z = wrap_range + {3'b000, phase_range};
  assign gated = flags4_q[2] | flags4_q[1] | (amp4_q < gate4_q);

  // Output queue
  logic [47:0] queue_out;

  gated_fifo #(
    .WIDTH(48),
    .DEPTH(8)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_valid[4]),
    .in_data({eof4_q, spot4_q, z, amp4_q, gated, flags4_q, limit4_q}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(queue_out)
  );

  assign {out_eof, out_spot, out_z, out_amp, out_gated, out_no_phase, out_weak, out_saturated, out_wrap_limit} = queue_out;
  assign credit = out_valid & out_ready;

endmodule
