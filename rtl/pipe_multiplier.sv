// Three-stage multiplier of an unsigned selector and an unsigned or signed multiplicand.
// The first stage forms one partial-product row per selector bit and reduces them with
// carry-save adders to six rows, the second reduces those to two, and the third adds
// them. Each register holds only the live bit range of its row.
module pipe_multiplier #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit B_SIGNED = 1'b0,
  parameter int OUT_MSB = A_W + B_W - 1,
  parameter int OUT_LSB = 0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [2:0] enable,
  input  logic [A_W-1:0] a,
  input  logic [B_W-1:0] b,
  output logic [OUT_MSB:OUT_LSB] product
);

  localparam int P_W = A_W + B_W;
  localparam int ROWS = A_W;

  // Row count after a number of carry-save levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int target);
    int levels;
    levels = 0;
    while (rows_after(levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS1 = levels_to(6);
  localparam int LEVELS2 = levels_to(2) - LEVELS1;
  localparam int ROWS1 = rows_after(LEVELS1);
  localparam int ROWS2 = rows_after(LEVELS1 + LEVELS2);

  // Lowest or highest live bit of a row after some levels. A sum bit is live where
  // any input is, a carry bit where at least two are.
  function automatic int row_edge(input int levels, input int row, input bit upper);
    int low [ROWS];
    int high [ROWS];
    int next_low [ROWS];
    int next_high [ROWS];
    int count;
    int groups;
    int lows [3];
    int highs [3];
    int swap;
    int edge_bit;
    for (int r = 0; r < ROWS; r++) begin
      low[r] = r;
      high[r] = r + B_W - 1;
      next_low[r] = 0;
      next_high[r] = 0;
    end
    if (B_SIGNED) begin
      high[0] = B_W;
    end
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        for (int k = 0; k < 3; k++) begin
          lows[k] = low[3 * g + k];
          highs[k] = high[3 * g + k];
        end
        for (int i = 0; i < 2; i++) begin
          for (int k = 0; k < 2 - i; k++) begin
            if (lows[k] > lows[k + 1]) begin
              swap = lows[k];
              lows[k] = lows[k + 1];
              lows[k + 1] = swap;
            end
            if (highs[k] > highs[k + 1]) begin
              swap = highs[k];
              highs[k] = highs[k + 1];
              highs[k + 1] = swap;
            end
          end
        end
        next_low[2 * g] = lows[0];
        next_high[2 * g] = highs[2];
        next_low[2 * g + 1] = lows[1] + 1;
        next_high[2 * g + 1] = (highs[1] + 1 > P_W - 1) ? P_W - 1 : highs[1] + 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_low[r - groups] = low[r];
        next_high[r - groups] = high[r];
      end
      count = count - groups;
      for (int r = 0; r < ROWS; r++) begin
        low[r] = next_low[r];
        high[r] = next_high[r];
      end
    end
    edge_bit = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (r == row) begin
        edge_bit = upper ? high[r] : low[r];
      end
    end
    return edge_bit;
  endfunction

  // Lowest bit of a row after some levels that can still reach product bits
  // OUT_MSB:OUT_LSB. The final add makes no carry below the second row's lowest live
  // bit, and each level moves a bit up by one at most, only where two rows of a group
  // overlap.
  function automatic int needed_low(input int levels);
    int threshold;
    int second_low;
    int live;
    int carries;
    second_low = row_edge(LEVELS1 + LEVELS2, 0, 1'b0);
    if (row_edge(LEVELS1 + LEVELS2, 1, 1'b0) > second_low) begin
      second_low = row_edge(LEVELS1 + LEVELS2, 1, 1'b0);
    end
    threshold = (OUT_LSB < second_low) ? OUT_LSB : second_low;
    for (int level = LEVELS1 + LEVELS2 - 1; level >= levels; level--) begin
      carries = 0;
      for (int g = 0; g < rows_after(level) / 3; g++) begin
        live = 0;
        for (int k = 0; k < 3; k++) begin
          if (row_edge(level, 3 * g + k, 1'b0) <= threshold - 1 && row_edge(level, 3 * g + k, 1'b1) >= threshold - 1) begin
            live++;
          end
        end
        if (live >= 2) begin
          carries = 1;
        end
      end
      threshold = threshold - carries;
    end
    return threshold;
  endfunction

  // Partial products
  // A signed multiplicand has its sign bit inverted in every row. The correction is
  // 2**(B_W-1) - 2**(P_W-1): the first part is folded into row 0 and the second
  // inverts the product's top bit.
  logic [P_W-1:0] products [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_rows
    logic [B_W-1:0] selected;
    assign selected = b & {B_W{a[r]}};
    if (B_SIGNED && r == 0) begin : g_first_signed
      assign products[r] = P_W'({~selected[B_W-1], selected});
    end else if (B_SIGNED) begin : g_signed
      assign products[r] = P_W'({~selected[B_W-1], selected[B_W-2:0]}) << r;
    end else begin : g_unsigned
      assign products[r] = P_W'(selected) << r;
    end
  end

  // Carry-save levels of the first stage
  for (genvar level = 0; level <= LEVELS1; level++) begin : g_level1
    localparam int COUNT = rows_after(level);
    logic [P_W-1:0] rows [COUNT];
    if (level == 0) begin : g_start
      assign rows = products;
    end else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [P_W-1:0] x;
        logic [P_W-1:0] y;
        logic [P_W-1:0] z;
        assign x = g_level1[level - 1].rows[3 * g];
        assign y = g_level1[level - 1].rows[3 * g + 1];
        assign z = g_level1[level - 1].rows[3 * g + 2];
        assign rows[2 * g] = x ^ y ^ z;
        assign rows[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : g_pass
        assign rows[r] = g_level1[level - 1].rows[r + GROUPS];
      end
    end
  end

  // Stage 1 registers
  logic clk_stage1;
  logic [P_W-1:0] stage1_rows [ROWS1];

  clock_gate u_gate1 (
    .clk(clk),
    .enable(enable[0]),
    .scan_en(scan_en),
    .clk_gated(clk_stage1)
  );

  for (genvar r = 0; r < ROWS1; r++) begin : g_stage1
    localparam int EDGE_LOW = row_edge(LEVELS1, r, 1'b0);
    localparam int EDGE_HIGH = row_edge(LEVELS1, r, 1'b1);
    localparam int LOW = (needed_low(LEVELS1) > EDGE_LOW) ? needed_low(LEVELS1) : EDGE_LOW;
    localparam int HIGH = (OUT_MSB < EDGE_HIGH) ? OUT_MSB : EDGE_HIGH;
    if (LOW <= HIGH) begin : g_bits
      logic [HIGH:LOW] row_q;
      always_ff @(posedge clk_stage1) begin
        row_q <= g_level1[LEVELS1].rows[r][HIGH:LOW];
      end
      assign stage1_rows[r] = P_W'(row_q) << LOW;
    end else begin : g_empty
      assign stage1_rows[r] = '0;
    end
  end

  // Carry-save levels of the second stage
  for (genvar level = 0; level <= LEVELS2; level++) begin : g_level2
    localparam int COUNT = rows_after(LEVELS1 + level);
    logic [P_W-1:0] rows [COUNT];
    if (level == 0) begin : g_start
      assign rows = stage1_rows;
    end else begin : g_reduce
      localparam int GROUPS = rows_after(LEVELS1 + level - 1) / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [P_W-1:0] x;
        logic [P_W-1:0] y;
        logic [P_W-1:0] z;
        assign x = g_level2[level - 1].rows[3 * g];
        assign y = g_level2[level - 1].rows[3 * g + 1];
        assign z = g_level2[level - 1].rows[3 * g + 2];
        assign rows[2 * g] = x ^ y ^ z;
        assign rows[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : g_pass
        assign rows[r] = g_level2[level - 1].rows[r + GROUPS];
      end
    end
  end

  // Stage 2 registers
  logic clk_stage2;
  logic [P_W-1:0] sum_rows [ROWS2];

  clock_gate u_gate2 (
    .clk(clk),
    .enable(enable[1]),
    .scan_en(scan_en),
    .clk_gated(clk_stage2)
  );

  for (genvar r = 0; r < ROWS2; r++) begin : g_stage2
    localparam int EDGE_LOW = row_edge(LEVELS1 + LEVELS2, r, 1'b0);
    localparam int EDGE_HIGH = row_edge(LEVELS1 + LEVELS2, r, 1'b1);
    localparam int LOW = (needed_low(LEVELS1 + LEVELS2) > EDGE_LOW) ? needed_low(LEVELS1 + LEVELS2) : EDGE_LOW;
    localparam int HIGH = (OUT_MSB < EDGE_HIGH) ? OUT_MSB : EDGE_HIGH;
    if (LOW <= HIGH) begin : g_bits
      logic [HIGH:LOW] row_q;
      always_ff @(posedge clk_stage2) begin
        row_q <= g_level2[LEVELS2].rows[r][HIGH:LOW];
      end
      assign sum_rows[r] = P_W'(row_q) << LOW;
    end else begin : g_empty
      assign sum_rows[r] = '0;
    end
  end

  // Final carry-propagate add
  logic clk_stage3;
  logic [OUT_MSB:OUT_LSB] total;

  clock_gate u_gate3 (
    .clk(clk),
    .enable(enable[2]),
    .scan_en(scan_en),
    .clk_gated(clk_stage3)
  );

  assign total = (OUT_MSB - OUT_LSB + 1)'(((sum_rows[0] + sum_rows[1]) ^ (P_W'(B_SIGNED) << (P_W - 1))) >> OUT_LSB);

  always_ff @(posedge clk_stage3) begin
    product <= total;
  end

endmodule
