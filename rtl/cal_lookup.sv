// Calibration lookup. Each result reads its spot's calibration word from one of four
// 256x64 SRAMs (spot[9:8] picks the SRAM) and leaves four cycles after it was taken,
// with the phase offset, gain and amplitude gate beside it. A ring write waits in a holding register
// for a cycle without a lookup. Results are taken only against credits for wrap_select's
// output queue, since nothing after this point can stall.
module cal_lookup (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_eof,
  input  logic [80:0] in_result,

  input  logic cal_enable,
  input  logic cal_write,
  input  logic [9:0] cal_write_spot,
  input  logic [63:0] cal_write_word,

  input  logic credit,

  output logic out_valid,
  output logic out_eof,
  output logic [70:0] out_result,
  output logic [15:0] out_phase_offset,
  output logic [15:0] out_gain,
  output logic [15:0] out_amp_gate
);

  // Equal to the depth of wrap_select's output queue
  localparam int CREDITS = 8;

  // Credits
  logic [3:0] credits;
  logic running;
  logic accept;

  // rst_n masks the first cycle of a reset, before the flops have cleared
  assign in_ready = rst_n & running & (credits != 4'd0);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
      running <= 1'b0;
    end else begin
      credits <= credits - 4'(accept) + 4'(credit);
      running <= 1'b1;
    end
  end

  // Valid flags of the three stages
  logic [2:0] stage_valid;
  logic [2:0] stage_load;

  assign stage_load = {stage_valid[1:0], accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
      out_valid <= stage_valid[2];
    end
  end

  // Result registers; the peak count n_peak is not needed after the lane
  logic [70:0] chain_result [4];
  logic [3:0] chain_eof;

  assign chain_result[0] = {in_result[80:23], in_result[12:0]};
  assign chain_eof[0] = in_eof;

  for (genvar k = 0; k < 3; k++) begin : g_stage
    logic stage_clk;
    logic [70:0] result_q;
    logic eof_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .scan_en(scan_en),
      .clk_gated(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      result_q <= chain_result[k];
      eof_q <= chain_eof[k];
    end

    assign chain_result[k + 1] = result_q;
    assign chain_eof[k + 1] = eof_q;
  end

  // Held ring write; bits 63:48 of a calibration word are always 0
  logic write_pending;
  logic write_go;
  logic lookup;
  logic hold_clk;
  logic [9:0] write_spot_q;
  logic [47:0] write_word_q;

  assign lookup = stage_valid[0] & ~chain_eof[1];
  assign write_go = write_pending & ~lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= cal_write | (write_pending & lookup);
    end
  end

  clock_gate u_gate_hold (
    .clk(clk),
    .enable(cal_write),
    .scan_en(scan_en),
    .clk_gated(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_spot_q <= cal_write_spot;
    write_word_q <= cal_write_word[47:0];
  end

  // Calibration SRAMs
  logic [9:0] lookup_spot;
  logic [7:0] sram_addr;
  logic [47:0] sram_rdata [4];

  assign lookup_spot = chain_result[1][70:61];
  assign sram_addr = lookup ? lookup_spot[7:0] : write_spot_q[7:0];

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic select_read;
    logic select_write;
    assign select_read = lookup && (lookup_spot[9:8] == 2'(i));
    assign select_write = write_go && (write_spot_q[9:8] == 2'(i));

    sram_cal u_cal (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ce(select_read | select_write),
      .we(~lookup),
      .addr(sram_addr),
      .wdata({16'd0, write_word_q}),
      .rdata(sram_rdata[i])
    );
  end

  // Word selection; a disabled calibration reads as offset 0, gain 1.0 and gate 0
  logic [47:0] cal_word;
  logic out_clk;

  assign cal_word = cal_enable ? sram_rdata[chain_result[3][70:69]] : 48'h0000_1000_0000;

  clock_gate u_gate_out (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .clk_gated(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_eof <= chain_eof[3];
    out_result <= chain_result[3];
    out_phase_offset <= cal_word[15:0];
    out_gain <= cal_word[31:16];
    out_amp_gate <= cal_word[47:32];
  end

endmodule
