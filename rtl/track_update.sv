// Pipeline of the constant-velocity Kalman update, from the track read in stage 0 to the
// write-back in stage 25. Stages 3 to 5 predict the state and form the innovation
// variance s, stages 6 to 16 take its normalized reciprocal, 17 to 20 the two gains,
// and 21 to 24 apply them. Results enter at most every second cycle, and a stage
// register is clocked only when a result moves into it.
//
// A track starts with p01 = 0 and each update leaves p01p - k0 * p01p / 2**16 with
// k0 < 1, so p01 is never negative. Then p01p <= p00p <= s, both gains lie in 0 to 1,
// and the updated range lies between the prediction and the measurement. The
// datapath relies on this: p01 is 15 bits wide, k1 is never negative, and the clamps
// that these bounds rule out are left out.
module track_update (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [15:0] kf_q0,
  input  logic [15:0] kf_q1,
  input  logic [15:0] kf_r_meas,
  input  logic [15:0] kf_p_init,

  input  logic issue,
  input  logic issue_eof,
  input  logic [9:0] issue_spot,
  input  logic [15:0] issue_z,
  input  logic [15:0] issue_amp,
  input  logic issue_gated,
  input  logic issue_no_phase,
  input  logic issue_weak,
  input  logic issue_saturated,
  input  logic issue_wrap_limit,

  output logic read_valid,
  output logic [9:0] read_spot,
  input  logic [3:0][103:0] track_rdata,

  output logic [11:0] busy_valid,
  output logic [11:0][9:0] busy_spot,

  output logic write_valid,
  output logic [9:0] write_spot,
  output logic [127:0] write_word,

  output logic beat_valid,
  output logic beat_eof,
  output logic [63:0] beat
);

  localparam int LAST = 25;

  typedef struct packed {
    logic [9:0] spot;
    logic [15:0] amp;
    logic gated;
    logic no_phase;
    logic weak_peak;
    logic saturated;
    logic wrap_limit;
  } tag_t;

  // Stage flags and stage clocks
  // End-of-frame marks only move their flag; the stage registers are clocked for
  // results alone.
  logic [LAST:0] valid;
  logic [LAST:0] mark;
  logic [LAST:0] load;
  logic [LAST:0] stage_clk;

  assign load = {valid[LAST-1:0], issue & ~issue_eof};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      mark <= '0;
    end else begin
      valid <= load;
      mark <= {mark[LAST-1:0], issue & issue_eof};
    end
  end

  for (genvar k = 0; k <= LAST; k++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(load[k]),
      .scan_en(scan_en),
      .clk_gated(stage_clk[k])
    );
  end

  // Result tags, stages 0 to 25
  tag_t tag [LAST + 1];
  tag_t tag0_q;

  always_ff @(posedge stage_clk[0]) begin
    tag0_q <= '{
      spot: issue_spot,
      amp: issue_amp,
      gated: issue_gated,
      no_phase: issue_no_phase,
      weak_peak: issue_weak,
      saturated: issue_saturated,
      wrap_limit: issue_wrap_limit
    };
  end

  assign tag[0] = tag0_q;

  for (genvar k = 1; k <= LAST; k++) begin : g_tag
    tag_t tag_q;
    always_ff @(posedge stage_clk[k]) begin
      tag_q <= tag[k - 1];
    end
    assign tag[k] = tag_q;
  end

  assign read_valid = valid[0];
  assign read_spot = tag[0].spot;

  for (genvar j = 0; j < 12; j++) begin : g_busy
    assign busy_valid[j] = valid[2 * j + 1];
    assign busy_spot[j] = tag[2 * j + 1].spot;
  end

  // Measured range, stages 0 to 20
  logic [15:0] z [21];
  logic [15:0] z0_q;

  always_ff @(posedge stage_clk[0]) begin
    z0_q <= issue_z;
  end

  assign z[0] = z0_q;

  for (genvar k = 1; k <= 20; k++) begin : g_z
    logic [15:0] z_q;
    always_ff @(posedge stage_clk[k]) begin
      z_q <= z[k - 1];
    end
    assign z[k] = z_q;
  end

  // Stage 2: pick the read word of the spot's SRAM
  logic [103:0] old_word;
  logic [23:0] old_r;
  logic [23:0] old_v;
  logic [15:0] old_p00;
  logic [14:0] old_p01;
  logic [15:0] old_p11;
  logic [7:0] old_age;
  logic old_valid;

  assign old_word = track_rdata[tag[2].spot[9:8]];

  always_ff @(posedge stage_clk[3]) begin
    old_r <= old_word[23:0];
    old_v <= old_word[47:24];
    old_p00 <= old_word[63:48];
    old_p01 <= old_word[78:64];
    old_p11 <= old_word[94:79];
    old_age <= old_word[102:95];
    old_valid <= old_word[103];
  end

  // Stage 3: predicted range, covariance sums and age
  // Gated results keep the stored range, new tracks start at the measurement.
  logic new3;
  logic [25:0] rv_sum;
  logic [23:0] r_predicted;
  logic [16:0] p01_sum;
  logic [16:0] p11_sum;
  logic [7:0] age_inc;

  assign new3 = ~tag[3].gated & ~old_valid;
  assign rv_sum = {2'b00, old_r} + {{2{old_v[23]}}, old_v};
  assign p01_sum = {2'b00, old_p01} + {1'b0, old_p11};
  assign p11_sum = {1'b0, old_p11} + {1'b0, kf_q1};
  assign age_inc = old_age + 8'd1;

  always_comb begin
    if (rv_sum[25]) begin
      r_predicted = 24'd0;
    end else if (rv_sum[24]) begin
      r_predicted = 24'hFF_FFFF;
    end else begin
      r_predicted = rv_sum[23:0];
    end
  end

  typedef struct packed {
    logic fresh;
    logic [23:0] r;
    logic [23:0] v;
    logic [7:0] age;
    logic [14:0] p01;
    logic [15:0] p11;
  } state_t;

  state_t state [4:24];
  state_t state4_q;
  logic [16:0] sum_a4_q;
  logic [16:0] sum_b4_q;

  always_ff @(posedge stage_clk[4]) begin
    state4_q.fresh <= new3;
    if (tag[3].gated) begin
      state4_q.r <= old_r;
    end else if (old_valid) begin
      state4_q.r <= r_predicted;
    end else begin
      state4_q.r <= {z[3], 8'd0};
    end
    state4_q.v <= old_v;
    state4_q.age <= (!old_valid) ? 8'd1 : ((old_age == 8'hFF) ? 8'hFF : age_inc);
    state4_q.p01 <= (p01_sum[16:15] != 2'b00) ? 15'h7FFF : p01_sum[14:0];
    state4_q.p11 <= p11_sum[16] ? 16'hFFFF : p11_sum[15:0];
    sum_a4_q <= {1'b0, old_p00} + {1'b0, old_p11};
    sum_b4_q <= {1'b0, old_p01, 1'b0} + {1'b0, kf_q0};
  end

  assign state[4] = state4_q;

  for (genvar k = 5; k <= 24; k++) begin : g_state
    state_t state_q;
    always_ff @(posedge stage_clk[k]) begin
      state_q <= state[k - 1];
    end
    assign state[k] = state_q;
  end

  // Stage 4: predicted p00
  logic [17:0] p00_sum;
  logic [15:0] p00p [5:24];
  logic [15:0] p00p5_q;

  assign p00_sum = {1'b0, sum_a4_q} + {1'b0, sum_b4_q};

  always_ff @(posedge stage_clk[5]) begin
    p00p5_q <= (p00_sum[17:16] != 2'd0) ? 16'hFFFF : p00_sum[15:0];
  end

  assign p00p[5] = p00p5_q;

  for (genvar k = 6; k <= 24; k++) begin : g_p00p
    logic [15:0] p00p_q;
    always_ff @(posedge stage_clk[k]) begin
      p00p_q <= p00p[k - 1];
    end
    assign p00p[k] = p00p_q;
  end

  // Stage 5: innovation variance s = max(p00p + r_meas, 1)
  logic [16:0] s_q;

  always_ff @(posedge stage_clk[6]) begin
    s_q <= ({1'b0, p00p[5]} + {1'b0, kf_r_meas}) | {16'd0, (p00p[5] == 16'd0) && (kf_r_meas == 16'd0)};
  end

  // Stages 6 to 16: normalized reciprocal
  logic [4:0] shift;
  logic [17:0] recip;

  reciprocal u_reciprocal (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[16:6]),
    .s(s_q),
    .shift(shift),
    .recip(recip)
  );

  // Stage 8: gain numerators shifted by the normalization
  // (x * recip) >> (17 - shift) equals ((x << shift) * recip) >> 17, and both p00p and
  // p01p shifted this way stay below 2**17, since s << shift does.
  typedef struct packed {
    logic [16:0] a0;
    logic [16:0] a1;
  } gain_t;

  gain_t gain [9:17];
  gain_t gain9_q;

  always_ff @(posedge stage_clk[9]) begin
    gain9_q.a0 <= 17'({16'd0, p00p[8]} << shift);
    gain9_q.a1 <= 17'({17'd0, state[8].p01} << shift);
  end

  assign gain[9] = gain9_q;

  for (genvar k = 10; k <= 17; k++) begin : g_gain
    gain_t gain_q;
    always_ff @(posedge stage_clk[k]) begin
      gain_q <= gain[k - 1];
    end
    assign gain[k] = gain_q;
  end

  // Stages 17 to 19: gains before saturation
  logic [33:17] k0_raw;
  logic [33:17] k1_raw;

  pipe_multiplier #(
    .A_W(17),
    .B_W(18),
    .OUT_MSB(33),
    .OUT_LSB(17)
  ) u_k0_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[19:17]),
    .a(gain[17].a0),
    .b(recip),
    .product(k0_raw)
  );

  pipe_multiplier #(
    .A_W(17),
    .B_W(18),
    .OUT_MSB(33),
    .OUT_LSB(17)
  ) u_k1_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[19:17]),
    .a(gain[17].a1),
    .b(recip),
    .product(k1_raw)
  );

  // Stage 20: saturated gains and the innovation
  logic [15:0] k0_q;
  logic [15:0] k1_q;
  logic [24:1] y_q;
  logic [24:0] y;

  always_ff @(posedge stage_clk[21]) begin
    k0_q <= k0_raw[33] ? 16'hFFFF : k0_raw[32:17];
    k1_q <= k1_raw[33] ? 16'hFFFF : k1_raw[32:17];
    y_q <= 24'(({1'b0, z[20], 8'd0} - {1'b0, state[20].r}) >> 1);
  end

  // Bit 0 of the innovation is bit 0 of the predicted range.
  assign y = {y_q, state[21].r[0]};

  // Stages 21 to 23: corrections, each already shifted right by 16
  logic [39:16] r_step;
  logic [40:16] v_step;
  logic [31:16] p00_step;
  logic [30:16] p01_step;
  logic [30:16] p11_step;

  pipe_multiplier #(
    .A_W(16),
    .B_W(25),
    .B_SIGNED(1'b1),
    .OUT_MSB(39),
    .OUT_LSB(16)
  ) u_r_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[23:21]),
    .a(k0_q),
    .b(y),
    .product(r_step)
  );

  pipe_multiplier #(
    .A_W(16),
    .B_W(25),
    .B_SIGNED(1'b1),
    .OUT_LSB(16)
  ) u_v_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[23:21]),
    .a(k1_q),
    .b(y),
    .product(v_step)
  );

  pipe_multiplier #(
    .A_W(16),
    .B_W(16),
    .OUT_LSB(16)
  ) u_p00_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[23:21]),
    .a(k0_q),
    .b(p00p[21]),
    .product(p00_step)
  );

  pipe_multiplier #(
    .A_W(16),
    .B_W(15),
    .OUT_LSB(16)
  ) u_p01_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[23:21]),
    .a(k0_q),
    .b(state[21].p01),
    .product(p01_step)
  );

  pipe_multiplier #(
    .A_W(16),
    .B_W(15),
    .OUT_LSB(16)
  ) u_p11_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[23:21]),
    .a(k1_q),
    .b(state[21].p01),
    .product(p11_step)
  );

  // Stage 24: updated state
  logic update;
  logic [25:0] v_sum;
  logic [16:0] p11_difference;
  logic [23:0] r_out;
  logic [23:0] v_out;
  logic [15:0] p00_out;
  logic [14:0] p01_out;
  logic [15:0] p11_out;

  assign update = ~tag[24].gated & ~state[24].fresh;
  assign v_sum = {{2{state[24].v[23]}}, state[24].v} + {v_step[40], v_step};
  assign p11_difference = {1'b0, state[24].p11} - {2'b00, p11_step};

  always_comb begin
    if (update) begin
      r_out = state[24].r + r_step;
    end else begin
      r_out = state[24].r;
    end

    if (state[24].fresh) begin
      v_out = 24'd0;
    end else if (!update) begin
      v_out = state[24].v;
    end else if (v_sum[25:23] == 3'b000 || v_sum[25:23] == 3'b111) begin
      v_out = v_sum[23:0];
    end else begin
      v_out = v_sum[25] ? 24'h80_0000 : 24'h7F_FFFF;
    end

    if (state[24].fresh) begin
      p00_out = kf_r_meas;
      p01_out = 15'd0;
      p11_out = kf_p_init;
    end else begin
      p00_out = p00p[24] - p00_step;
      p01_out = state[24].p01 - p01_step;
      p11_out = p11_difference[16] ? 16'd0 : p11_difference[15:0];
    end
  end

  logic [23:0] r_final;
  logic [23:0] v_final;
  logic [15:0] p00_final;
  logic [14:0] p01_final;
  logic [15:0] p11_final;
  logic [7:0] age_final;
  logic fresh_final;

  always_ff @(posedge stage_clk[LAST]) begin
    fresh_final <= state[24].fresh;
    r_final <= r_out;
    v_final <= v_out;
    p00_final <= p00_out;
    p01_final <= p01_out;
    p11_final <= p11_out;
    age_final <= state[24].age;
  end

  // Stage 25: write-back on an odd cycle and the output beat
  logic [15:0] velocity;

  assign write_valid = valid[LAST] & ~tag[LAST].gated;
  assign write_spot = tag[LAST].spot;
  assign write_word = {7'd0, 1'b1, age_final, tag[LAST].amp, p11_final, 1'b0, p01_final, p00_final, v_final, r_final};

  always_comb begin
    if (v_final[23:19] == 5'b00000 || v_final[23:19] == 5'b11111) begin
      velocity = v_final[19:4];
    end else begin
      velocity = v_final[23] ? 16'h8000 : 16'h7FFF;
    end
  end

  assign beat_valid = valid[LAST] | mark[LAST];
  assign beat_eof = mark[LAST];
  assign beat = {
    tag[LAST].spot,
    tag[LAST].wrap_limit,
    fresh_final,
    tag[LAST].saturated,
    tag[LAST].weak_peak,
    tag[LAST].no_phase,
    tag[LAST].gated,
    tag[LAST].amp,
    velocity,
    r_final[23:8]
  };

endmodule
