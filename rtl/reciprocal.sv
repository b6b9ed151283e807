// Normalized reciprocal (1 << 33) / (s << shift) of a 17-bit value s >= 1. Two stages
// shift s left until bit 16 is set, one stage forms the divisor's multiples, and eight
// restoring stages take two quotient bits each by comparing against one, two and three
// times the divisor at once.
module reciprocal (
  input  logic clk,
  input  logic scan_en,
  input  logic [10:0] enable,
  input  logic [16:0] s,
  output logic [4:0] shift,
  output logic [17:0] recip
);

  logic [10:0] stage_clk;

  for (genvar k = 0; k < 11; k++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(enable[k]),
      .scan_en(scan_en),
      .clk_gated(stage_clk[k])
    );
  end

  // Normalize by 16, 8 and 4
  logic by16;
  logic by8;
  logic by4;
  logic [16:0] coarse16;
  logic [16:0] coarse8;
  logic [16:0] coarse4;
  logic [16:0] coarse_q;
  logic [2:0] coarse_shift_q;

  assign by16 = (s[16:1] == 16'd0);
  assign coarse16 = by16 ? {s[0], 16'd0} : s;
  assign by8 = (coarse16[16:9] == 8'd0);
  assign coarse8 = by8 ? {coarse16[8:0], 8'd0} : coarse16;
  assign by4 = (coarse8[16:13] == 4'd0);
  assign coarse4 = by4 ? {coarse8[12:0], 4'd0} : coarse8;

  always_ff @(posedge stage_clk[0]) begin
    coarse_q <= coarse4;
    coarse_shift_q <= {by16, by8, by4};
  end

  // Normalize by 2 and 1; bit 16 is then always set
  logic by2;
  logic by1;
  logic [16:0] fine2;
  logic [16:0] fine1;
  logic [15:0] normal_q;

  assign by2 = (coarse_q[16:15] == 2'd0);
  assign fine2 = by2 ? {coarse_q[14:0], 2'd0} : coarse_q;
  assign by1 = ~fine2[16];
  assign fine1 = by1 ? {fine2[15:0], 1'b0} : fine2;

  always_ff @(posedge stage_clk[1]) begin
    normal_q <= fine1[15:0];
    shift <= {coarse_shift_q, by2, by1};
  end

  // Divisor multiples and the first remainder
  // The quotient is 2**16 plus the 16 bits that divide (2**17 - divisor) << 16. For a
  // divisor of exactly 2**16 the reciprocal is 2**17, so that case is flagged; its
  // remainder is then 0. The low bits that equal bits of another register are not
  // stored twice: bit 0 of 3m and of -m is m[0], and bit 1 of 3m is bit 1 of -m.
  logic [16:0] divisor;
  logic [18:2] triple;
  logic [15:1] first_remainder;
  logic exact;
  logic [15:0] start_divisor_q;
  logic [18:2] start_triple_q;
  logic [15:1] start_remainder_q;
  logic start_exact_q;

  assign divisor = {1'b1, normal_q};
  assign triple = 17'(({2'b00, divisor} + {1'b0, divisor, 1'b0}) >> 2);
  assign first_remainder = 15'((16'd0 - normal_q) >> 1);
  assign exact = (normal_q == 16'd0);

  always_ff @(posedge stage_clk[2]) begin
    start_divisor_q <= normal_q;
    start_triple_q <= triple;
    start_remainder_q <= first_remainder;
    start_exact_q <= exact;
  end

  // Restoring steps, two quotient bits each
  // The chosen remainder is checked to stay below the divisor.
  for (genvar step = 0; step < 8; step++) begin : g_step
    logic [15:0] step_divisor;
    logic [18:0] step_triple;
    logic [16:0] step_remainder;
    logic step_exact;
    logic [18:0] scaled;
    logic [19:0] minus1;
    logic [19:0] minus2;
    logic [19:0] minus3;
    logic [1:0] digit;
    logic [18:0] remainder;
    logic [2 * step + 1:0] quotient_q;
    logic exact_q;

    if (step == 0) begin : g_first
      assign step_divisor = start_divisor_q;
      assign step_triple = {start_triple_q, start_remainder_q[1], start_divisor_q[0]};
      assign step_remainder = {1'b0, start_remainder_q, start_divisor_q[0]};
      assign step_exact = start_exact_q;
    end else begin : g_next
      assign step_divisor = g_step[step - 1].g_carry.divisor_q;
      assign step_triple = {g_step[step - 1].g_carry.triple_q, g_step[step - 1].g_carry.divisor_q[0]};
      assign step_remainder = g_step[step - 1].g_carry.remainder_q;
      assign step_exact = g_step[step - 1].exact_q;
    end

    assign scaled = {step_remainder, 2'b00};
    assign minus1 = {1'b0, scaled} - {4'b0001, step_divisor};
    assign minus2 = {1'b0, scaled} - {3'b001, step_divisor, 1'b0};
    assign minus3 = {1'b0, scaled} - {1'b0, step_triple};

    always_comb begin
      if (!minus3[19]) begin
        digit = 2'd3;
        remainder = minus3[18:0];
      end else if (!minus2[19]) begin
        digit = 2'd2;
        remainder = minus2[18:0];
      end else if (!minus1[19]) begin
        digit = 2'd1;
        remainder = minus1[18:0];
      end else begin
        digit = 2'd0;
        remainder = scaled;
      end
    end

    if (step == 0) begin : g_first_quotient
      always_ff @(posedge stage_clk[3 + step]) begin
        quotient_q <= digit;
      end
    end else begin : g_next_quotient
      always_ff @(posedge stage_clk[3 + step]) begin
        quotient_q <= {g_step[step - 1].quotient_q, digit};
      end
    end

    always_ff @(posedge stage_clk[3 + step]) begin
      exact_q <= step_exact;
    end

    if (step < 7) begin : g_carry
      logic [15:0] divisor_q;
      logic [18:1] triple_q;
      logic [16:0] remainder_q;
      always_ff @(posedge stage_clk[3 + step]) begin
        divisor_q <= step_divisor;
        triple_q <= step_triple[18:1];
        remainder_q <= remainder[16:0];
      end
    end
  end

  assign recip = {g_step[7].exact_q, ~g_step[7].exact_q, g_step[7].quotient_q};

endmodule
