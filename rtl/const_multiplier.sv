// Two-stage multiplier by a constant. The first stage shifts the operand once for every
// set bit of the constant and reduces the rows with carry-save adders to two, and the
// second adds them. A constant with few set bits needs no more, and a first stage that
// stopped at more rows would hold the same operand bit twice. Each register holds only
// the live bit range of its row.
module const_multiplier #(
  parameter int A_W = 16,
  parameter int C_W = 13,
  parameter logic [C_W-1:0] CONSTANT = '1,
  parameter int OUT_MSB = A_W + C_W - 1,
  parameter int OUT_LSB = 0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [1:0] enable,
  input  logic [A_W-1:0] a,
  output logic [OUT_MSB:OUT_LSB] product
);

  localparam int P_W = A_W + C_W;
  localparam int ROWS = $countones(CONSTANT);

  // Shift of each row, the position of a set bit of the constant
  function automatic int row_shift(input int row);
    int found;
    int shift;
    found = 0;
    shift = 0;
    for (int k = 0; k < C_W; k++) begin
      if (CONSTANT[k]) begin
        if (found == row) begin
          shift = k;
        end
        found++;
      end
    end
    return shift;
  endfunction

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

  localparam int LEVELS = levels_to(2);
  localparam int ROWS2 = rows_after(LEVELS);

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
      low[r] = row_shift(r);
      high[r] = row_shift(r) + A_W - 1;
      next_low[r] = 0;
      next_high[r] = 0;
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

  // Lowest bit that can still reach product bits OUT_MSB:OUT_LSB. The final add makes
  // no carry below the second row's lowest live bit.
  localparam int LOW0 = row_edge(LEVELS, 0, 1'b0);
  localparam int LOW1 = row_edge(LEVELS, 1, 1'b0);
  localparam int SECOND_LOW = (LOW0 > LOW1) ? LOW0 : LOW1;
  localparam int NEEDED_LOW = (OUT_LSB < SECOND_LOW) ? OUT_LSB : SECOND_LOW;

  // Shifted operands
  logic [P_W-1:0] products [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_rows
    assign products[r] = P_W'(a) << row_shift(r);
  end

  // Carry-save levels
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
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
        assign x = g_level[level - 1].rows[3 * g];
        assign y = g_level[level - 1].rows[3 * g + 1];
        assign z = g_level[level - 1].rows[3 * g + 2];
        assign rows[2 * g] = x ^ y ^ z;
        assign rows[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : g_pass
        assign rows[r] = g_level[level - 1].rows[r + GROUPS];
      end
    end
  end

  // Carry-save result registers
  logic clk_stage1;
  logic [P_W-1:0] sum_rows [ROWS2];

  clock_gate u_gate1 (
    .clk(clk),
    .enable(enable[0]),
    .scan_en(scan_en),
    .clk_gated(clk_stage1)
  );

  for (genvar r = 0; r < ROWS2; r++) begin : g_stage1
    localparam int EDGE_LOW = row_edge(LEVELS, r, 1'b0);
    localparam int EDGE_HIGH = row_edge(LEVELS, r, 1'b1);
    localparam int LOW = (NEEDED_LOW > EDGE_LOW) ? NEEDED_LOW : EDGE_LOW;
    localparam int HIGH = (OUT_MSB < EDGE_HIGH) ? OUT_MSB : EDGE_HIGH;
    if (LOW <= HIGH) begin : g_bits
      logic [HIGH:LOW] row_q;
      always_ff @(posedge clk_stage1) begin
        row_q <= g_level[LEVELS].rows[r][HIGH:LOW];
      end
      assign sum_rows[r] = P_W'(row_q) << LOW;
    end else begin : g_empty
      assign sum_rows[r] = '0;
    end
  end

  // Final carry-propagate add
  logic clk_stage2;
  logic [OUT_MSB:OUT_LSB] total;

  clock_gate u_gate2 (
    .clk(clk),
    .enable(enable[1]),
    .scan_en(scan_en),
    .clk_gated(clk_stage2)
  );

  assign total = (OUT_MSB - OUT_LSB + 1)'((sum_rows[0] + sum_rows[1]) >> OUT_LSB);

  always_ff @(posedge clk_stage2) begin
    product <= total;
  end

endmodule
