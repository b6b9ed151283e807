// Saturating histogram bin, adds 0 to 4 events in one cycle
//
// The low three bits add the hit count in a short ripple add. The upper seven
// bits use the add-one circuit with all-ones detection of "High-Performance
// Carry Select Adder Using Fast All-one Finding Logic" (section 2): the
// incremented value inverts every bit up to and including the first zero, and
// the low carry picks it. The same all-ones term, ANDed with that carry, is
// the carry out of the bin, which selects the saturated value.
module bin_counter
  import tofd_pkg::*;
(
  input  logic             clk,
  input  logic             clear,
  input  logic [2:0]       hits,
  output logic [BIN_W-1:0] count
);

  localparam int LOW_W = 3;
  localparam int HIGH_W = BIN_W - LOW_W;

  logic [LOW_W:0]    low_sum;
  logic [HIGH_W-1:0] high;
  logic [HIGH_W:0]   ones_below;
  logic [HIGH_W-1:0] high_plus_one;
  logic              saturate;
  logic [BIN_W-1:0]  next_count;

  // Low block
  assign low_sum = {1'b0, count[LOW_W-1:0]} + {1'b0, hits};

  // Add-one block with all-ones detection
  assign high = count[BIN_W-1:LOW_W];

  assign ones_below[0] = 1'b1;

  for (genvar k = 0; k < HIGH_W; k++) begin : g_add_one
    assign ones_below[k+1] = ones_below[k] & high[k];
    assign high_plus_one[k] = high[k] ^ ones_below[k];
  end

  assign saturate = low_sum[LOW_W] & ones_below[HIGH_W];

  // Select and saturate
  always_comb begin
    if (clear) begin
      next_count = '0;
    end else if (saturate) begin
      next_count = '1;
    end else if (low_sum[LOW_W]) begin
      next_count = {high_plus_one, low_sum[LOW_W-1:0]};
    end else begin
      next_count = {high, low_sum[LOW_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    count <= next_count;
  end

endmodule
