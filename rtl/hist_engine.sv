// Coarse-time histogram of one lit spot, with its peak search
//
// A spot is loaded by an OPEN, which clears the 64 bins, and each decoded
// EVENTS word adds its hit counts to every bin in one cycle. A CLOSE starts a
// fixed search: eight bins a cycle through a three-level compare tree and a
// running maximum, then one cycle that reads both neighbours of the peak
// through the same group multiplexer. The engine is free again 13 cycles
// after the CLOSE. An OPEN that arrives while it searches waits in the
// pending-spot register until then.
module hist_engine
  import tofd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      flush,
  input  logic                      open_commit,
  input  logic [9:0]                open_spot,
  input  logic                      close_commit,
  input  logic                      apply,
  input  logic [BINS-1:0][2:0]      hits,
  output logic                      spot_open,
  output logic                      accepting,
  output logic [9:0]                result_spot,
  output logic [5:0]                result_peak,
  output logic [BIN_W-1:0]          result_minus,
  output logic [BIN_W-1:0]          result_count,
  output logic [BIN_W-1:0]          result_plus,
  output logic                      busy_done,
  output logic [4:0]                busy_cycles
);

  // Search schedule, in steps from the cycle after the CLOSE
  localparam int GROUPS = BINS / 8;
  localparam logic [3:0] STEP_FIRST_BEST = 4'd3;
  localparam logic [3:0] STEP_LAST_BEST = 4'd10;
  localparam logic [3:0] STEP_NEIGHBOURS = 4'd11;

  typedef struct packed {
    logic [BIN_W-1:0] count;
    logic             index;
  } pair_t;

  typedef struct packed {
    logic [BIN_W-1:0] count;
    logic [1:0]       index;
  } quad_t;

  typedef struct packed {
    logic [BIN_W-1:0] count;
    logic [2:0]       index;
  } octet_t;

  logic                         active;
  logic                         searching;
  logic [3:0]                   step;
  logic                         pending_valid;
  logic [9:0]                   pending_spot;
  logic [9:0]                   spot;
  logic                         load_open;
  logic                         load_pending;
  logic                         load;
  logic                         finish;
  logic                         clear_bins;
  logic                         bins_clk;
  logic                         search_clk;
  logic [BINS-1:0][BIN_W-1:0]   bin_counts;
  logic [GROUPS-1:0]            group_select;
  logic [7:0][BIN_W-1:0]        group_bins;
  logic [BIN_W-1:0]             before_group;
  logic [BIN_W-1:0]             after_group;
  logic [2:0]                   position;
  logic                         best_update;
  logic [5:0]                   next_peak;
  pair_t [3:0]                  level1;
  pair_t [3:0]                  level1_q;
  quad_t [1:0]                  level2;
  quad_t [1:0]                  level2_q;
  octet_t                       level3;
  octet_t                       level3_q;
  logic [2:0]                   level3_group;

  // Spot loading
  assign load_open = open_commit && !searching;
  assign load_pending = pending_valid && !searching && !open_commit;
  assign load = load_open || load_pending;
  assign finish = searching && step == STEP_NEIGHBOURS;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      searching <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (load) begin
        active <= 1'b1;
      end else if (close_commit) begin
        active <= 1'b0;
      end

      if (close_commit) begin
        searching <= 1'b1;
      end else if (finish) begin
        searching <= 1'b0;
      end

      if (open_commit && searching) begin
        pending_valid <= 1'b1;
      end else if (load) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_commit && searching) begin
      pending_spot <= open_spot;
    end

    if (load_open) begin
      spot <= open_spot;
    end else if (load_pending) begin
      spot <= pending_spot;
    end

    if (close_commit) begin
      result_spot <= spot;
    end
  end

  assign spot_open = active || pending_valid;
  assign accepting = active;

  // Bins, cleared in the cycle after a spot is loaded. The clear comes from a
  // flop because it fans out to all 640 bin flops, and the first events of a
  // spot commit at least 12 cycles after its OPEN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_bins <= 1'b0;
    end else begin
      clear_bins <= load;
    end
  end

  clock_gate u_bins_gate (
    .clk(clk),
    .enable(apply || clear_bins),
    .scan_en(scan_en),
    .clk_gated(bins_clk)
  );

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    bin_counter u_bin (
      .clk(bins_clk),
      .clear(clear_bins),
      .hits(hits[b]),
      .count(bin_counts[b])
    );
  end

  // Step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (close_commit) begin
      step <= '0;
    end else if (searching) begin
      step <= step + 4'd1;
    end
  end

  // Group read, one-hot selected, also used for the two neighbours
  clock_gate u_search_gate (
    .clk(clk),
    .enable(searching || close_commit),
    .scan_en(scan_en),
    .clk_gated(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (close_commit) begin
      group_select <= GROUPS'(1);
    end else if (step == STEP_LAST_BEST) begin
      group_select <= GROUPS'(1) << next_peak[5:3];
    end else begin
      group_select <= group_select << 1;
    end
  end

  always_comb begin
    group_bins = '0;
    before_group = '0;
    after_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 8; j++) begin
        group_bins[j] = group_bins[j] | (bin_counts[8*g+j] & {BIN_W{group_select[g]}});
      end
      if (g > 0) begin
        before_group = before_group | (bin_counts[8*g-1] & {BIN_W{group_select[g]}});
      end
      if (g < GROUPS - 1) begin
        after_group = after_group | (bin_counts[8*g+8] & {BIN_W{group_select[g]}});
      end
    end
  end

  // Compare tree, lowest index on a tie
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (group_bins[2*p+1] > group_bins[2*p]) begin
        level1[p] = '{count: group_bins[2*p+1], index: 1'b1};
      end else begin
        level1[p] = '{count: group_bins[2*p], index: 1'b0};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (level1_q[2*p+1].count > level1_q[2*p].count) begin
        level2[p] = '{count: level1_q[2*p+1].count, index: {1'b1, level1_q[2*p+1].index}};
      end else begin
        level2[p] = '{count: level1_q[2*p].count, index: {1'b0, level1_q[2*p].index}};
      end
    end
  end

  always_comb begin
    if (level2_q[1].count > level2_q[0].count) begin
      level3 = '{count: level2_q[1].count, index: {1'b1, level2_q[1].index}};
    end else begin
      level3 = '{count: level2_q[0].count, index: {1'b0, level2_q[0].index}};
    end
  end

  always_ff @(posedge search_clk) begin
    level1_q <= level1;
    level2_q <= level2;
    level3_q <= level3;
  end

  // Running maximum over the groups, in index order
  assign level3_group = 3'(step - STEP_FIRST_BEST);
  assign best_update = step == STEP_FIRST_BEST || level3_q.count > result_count;
  assign next_peak = best_update ? {level3_group, level3_q.index} : result_peak;

  always_ff @(posedge search_clk) begin
    if (step >= STEP_FIRST_BEST && step <= STEP_LAST_BEST && best_update) begin
      result_count <= level3_q.count;
      result_peak <= next_peak;
    end
  end

  // Neighbours, 0 beyond the edges
  assign position = result_peak[2:0];

  always_ff @(posedge search_clk) begin
    if (step == STEP_NEIGHBOURS) begin
      result_minus <= position == 3'd0 ? before_group : group_bins[position - 3'd1];
      result_plus <= position == 3'd7 ? after_group : group_bins[position + 3'd1];
    end
  end

  // Busy time, from the CLOSE's commit to the first free cycle
  assign busy_done = finish;
  assign busy_cycles = 5'(step) + 5'd2;

endmodule
