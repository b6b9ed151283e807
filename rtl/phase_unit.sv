// Tap sums, I/Q and CORDIC phase and amplitude of each TAPS packet
//
// The DATA words of a TAPS packet are added into four provisional 16-bit sums
// as they arrive. At a good EOP the parser commits them: one stage forms I and
// Q already rotated into the right half plane, 16 CORDIC stages follow, and
// the last one writes phase and amplitude into the registers of the packet's
// slot, 17 cycles after the commit. Each slot also keeps a flag that is set by
// a committed TAPS and cleared by an OPEN, so the result builder can tell a
// spot that never had its phase measured.
module phase_unit
  import tofd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               flush,
  input  logic                               taps_start,
  input  logic                               taps_valid,
  input  logic                               taps_second,
  input  logic [23:0]                        taps_word,
  input  logic                               taps_commit,
  input  logic                               open_commit,
  input  logic [SLOT_W-1:0]                  commit_slot,
  output logic [HIST_ENGINES-1:0]            phase_valid,
  output logic [HIST_ENGINES-1:0][15:0]      phase,
  output logic [HIST_ENGINES-1:0][15:0]      amplitude
);

  localparam int STAGES = 16;

  logic                                first_clk;
  logic                                second_clk;
  logic [1:0][15:0]                    first_sum;
  logic [1:0][15:0]                    second_sum;
  logic [16:0]                         i_plus;
  logic [16:0]                         i_minus;
  logic [16:0]                         q_plus;
  logic [16:0]                         q_minus;
  logic                                i_negative;
  logic                                start_clk;
  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0][SLOT_W-1:0]       stage_slot;
  logic [STAGES-1:0][17:0]             stage_x;
  logic [STAGES-1:0][16:0]             stage_y;
  logic [STAGES-1:0][15:0]             stage_z;
  logic signed [16:0]                  last_y;
  logic [17:0]                         final_x;

  // Provisional sums, restarted at every SOP: A0 and A1 from the first word
  // of a pixel, A2 and A3 from the second
  clock_gate u_first_gate (
    .clk(clk),
    .enable(taps_start || (taps_valid && !taps_second)),
    .scan_en(scan_en),
    .clk_gated(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(taps_start || (taps_valid && taps_second)),
    .scan_en(scan_en),
    .clk_gated(second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (taps_start) begin
      first_sum <= '0;
    end else begin
      first_sum[0] <= first_sum[0] + 16'(taps_word[11:0]);
      first_sum[1] <= first_sum[1] + 16'(taps_word[23:12]);
    end
  end

  always_ff @(posedge second_clk) begin
    if (taps_start) begin
      second_sum <= '0;
    end else begin
      second_sum[0] <= second_sum[0] + 16'(taps_word[11:0]);
      second_sum[1] <= second_sum[1] + 16'(taps_word[23:12]);
    end
  end

  // I and Q, rotated by a half turn when I is negative. Both differences are
  // formed each way so that the sign of I only drives the final select.
  assign i_plus = {1'b0, first_sum[0]} - {1'b0, second_sum[0]};
  assign i_minus = {1'b0, second_sum[0]} - {1'b0, first_sum[0]};
  assign q_plus = {1'b0, first_sum[1]} - {1'b0, second_sum[1]};
  assign q_minus = {1'b0, second_sum[1]} - {1'b0, first_sum[1]};
  assign i_negative = i_plus[16];

  clock_gate u_start_gate (
    .clk(clk),
    .enable(taps_commit),
    .scan_en(scan_en),
    .clk_gated(start_clk)
  );

  always_ff @(posedge start_clk) begin
    stage_slot[0] <= commit_slot;
    stage_x[0] <= i_negative ? {1'b0, i_minus} : {1'b0, i_plus};
    stage_y[0] <= i_negative ? q_minus : q_plus;
    stage_z[0] <= {i_negative, 15'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= taps_commit;
    end
  end

  // CORDIC steps 0 to 14
  for (genvar s = 0; s < STAGES - 1; s++) begin : g_step
    cordic_stage #(
      .STEP(s)
    ) u_step (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(stage_valid[s]),
      .in_slot(stage_slot[s]),
      .in_x(stage_x[s]),
      .in_y(stage_y[s]),
      .in_z(stage_z[s]),
      .out_valid(stage_valid[s+1]),
      .out_slot(stage_slot[s+1]),
      .out_x(stage_x[s+1]),
      .out_y(stage_y[s+1]),
      .out_z(stage_z[s+1])
    );
  end

  // Step 15 writes the slot registers. Its angle is 0, so only x moves, and
  // x >> 2 never reaches the amplitude clamp of 65535.
  assign last_y = stage_y[STAGES-1];
  assign final_x = last_y[16] ? stage_x[STAGES-1] - 18'(last_y >>> (STAGES - 1))
                              : stage_x[STAGES-1] + 18'(last_y >>> (STAGES - 1));

  for (genvar e = 0; e < HIST_ENGINES; e++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_phase;
    logic [15:0] slot_amplitude;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(stage_valid[STAGES-1] && stage_slot[STAGES-1] == SLOT_W'(e)),
      .scan_en(scan_en),
      .clk_gated(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_phase <= stage_z[STAGES-1];
      slot_amplitude <= 16'(final_x >> 2);
    end

    assign phase[e] = slot_phase;
    assign amplitude[e] = slot_amplitude;

    // Phase measured since the slot's OPEN
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        phase_valid[e] <= 1'b0;
      end else if (taps_commit && commit_slot == SLOT_W'(e)) begin
        phase_valid[e] <= 1'b1;
      end else if (open_commit && commit_slot == SLOT_W'(e)) begin
        phase_valid[e] <= 1'b0;
      end
    end
  end

endmodule
