// Shared constant-velocity Kalman tracker for 1,024 spots. After reset it writes zero
// into all 256 words of its four track SRAMs, then takes one result every second cycle:
// the track is read on an even cycle, updated in track_update and written back 25
// cycles later, on an odd one. A result whose spot is still between read and write-back
// waits. Beats and end-of-frame marks leave in order through a 16-entry output FIFO,
// and an item is only started while it has a reserved entry there.
module tracker (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [15:0] kf_q0,
  input  logic [15:0] kf_q1,
  input  logic [15:0] kf_r_meas,
  input  logic [15:0] kf_p_init,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_eof,
  input  logic [9:0] in_spot,
  input  logic [15:0] in_z,
  input  logic [15:0] in_amp,
  input  logic in_gated,
  input  logic in_no_phase,
  input  logic in_weak,
  input  logic in_saturated,
  input  logic in_wrap_limit,

  output logic out_valid,
  input  logic out_ready,
  output logic out_eof,
  output logic [63:0] out_beat,

  output logic sweep_done
);

  localparam int OUT_DEPTH = 16;

  // Sweep and cycle parity
  logic [8:0] sweep_count;
  logic odd;

  assign sweep_done = sweep_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
      odd <= 1'b0;
    end else begin
      if (!sweep_done) begin
        sweep_count <= sweep_count + 9'd1;
      end
      odd <= ~odd;
    end
  end

  // Candidate register
  logic candidate_valid;
  logic candidate_clk;
  logic issue;
  logic candidate_eof;
  logic [9:0] candidate_spot;
  logic [15:0] candidate_z;
  logic [15:0] candidate_amp;
  logic [4:0] candidate_flags;

  assign in_ready = ~candidate_valid & sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      candidate_valid <= 1'b1;
    end else if (issue) begin
      candidate_valid <= 1'b0;
    end
  end

  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(in_valid & in_ready),
    .scan_en(scan_en),
    .clk_gated(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_eof <= in_eof;
    candidate_spot <= in_spot;
    candidate_z <= in_z;
    candidate_amp <= in_amp;
    candidate_flags <= {in_gated, in_no_phase, in_weak, in_saturated, in_wrap_limit};
  end

  // Issue on an odd cycle, so that the read falls on an even one
  logic [11:0] busy_valid;
  logic [11:0][9:0] busy_spot;
  logic [11:0] busy_match;
  logic [4:0] reserved;
  logic pop;

  for (genvar j = 0; j < 12; j++) begin : g_match
    assign busy_match[j] = busy_valid[j] && (busy_spot[j] == candidate_spot);
  end

  assign issue = candidate_valid & odd & (candidate_eof | ~|busy_match) & (reserved != 5'(OUT_DEPTH));
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + 5'(issue) - 5'(pop);
    end
  end

  // Update pipeline
  logic read_valid;
  logic [9:0] read_spot;
  logic [3:0][103:0] track_rdata;
  logic write_valid;
  logic [9:0] write_spot;
  logic [127:0] write_word;
  logic beat_valid;
  logic beat_eof;
  logic [63:0] beat;

  track_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .kf_q0(kf_q0),
    .kf_q1(kf_q1),
    .kf_r_meas(kf_r_meas),
    .kf_p_init(kf_p_init),
    .issue(issue),
    .issue_eof(candidate_eof),
    .issue_spot(candidate_spot),
    .issue_z(candidate_z),
    .issue_amp(candidate_amp),
    .issue_gated(candidate_flags[4]),
    .issue_no_phase(candidate_flags[3]),
    .issue_weak(candidate_flags[2]),
    .issue_saturated(candidate_flags[1]),
    .issue_wrap_limit(candidate_flags[0]),
    .read_valid(read_valid),
    .read_spot(read_spot),
    .track_rdata(track_rdata),
    .busy_valid(busy_valid),
    .busy_spot(busy_spot),
    .write_valid(write_valid),
    .write_spot(write_spot),
    .write_word(write_word),
    .beat_valid(beat_valid),
    .beat_eof(beat_eof),
    .beat(beat)
  );

  // Track SRAMs: sweep, reads on even cycles, writes on odd ones
  logic sweeping;
  logic [7:0] sram_addr;
  logic [127:0] sram_wdata;

  assign sweeping = ~sweep_done;
  assign sram_addr = sweeping ? sweep_count[7:0] : (odd ? write_spot[7:0] : read_spot[7:0]);
  assign sram_wdata = sweeping ? 128'd0 : write_word;

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic select_read;
    logic select_write;
    assign select_read = read_valid && (read_spot[9:8] == 2'(i));
    assign select_write = write_valid && (write_spot[9:8] == 2'(i));

    sram_track u_track (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ce(sweeping | select_read | select_write),
      .we(sweeping | odd),
      .addr(sram_addr),
      .wdata(sram_wdata),
      .rdata(track_rdata[i])
    );
  end

  // Output FIFO
  // rst_n masks the first cycle of a reset, before the pointers have cleared.
  logic fifo_valid;

  assign out_valid = rst_n & fifo_valid;

  gated_fifo #(
    .WIDTH(65),
    .DEPTH(OUT_DEPTH)
  ) u_out_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(beat_valid),
    .in_data({beat_eof, beat}),
    .out_valid(fifo_valid),
    .out_ready(out_ready),
    .out_data({out_eof, out_beat})
  );

endmodule
