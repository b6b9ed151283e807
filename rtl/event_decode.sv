// Per-bin hit counts of one EVENTS word, shared by the histogram engines
module event_decode
  import tofd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic                    word_valid,
  input  logic [27:0]             events,
  input  logic [SLOT_W-1:0]       word_slot,
  output logic [HIST_ENGINES-1:0] apply,
  output logic [BINS-1:0][2:0]    hits
);

  logic [BINS-1:0][2:0] next_hits;
  logic                 hits_clk;

  // Count the valid events that name each bin
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      next_hits[b] = '0;
      for (int k = 0; k < 4; k++) begin
        if (events[7*k+6] && events[7*k+5 -: 6] == 6'(b)) begin
          next_hits[b] = next_hits[b] + 3'd1;
        end
      end
    end
  end

  clock_gate u_hits_gate (
    .clk(clk),
    .enable(word_valid),
    .scan_en(scan_en),
    .clk_gated(hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    hits <= next_hits;
  end

  // One apply strobe per engine
  always_ff @(posedge clk) begin
    for (int e = 0; e < HIST_ENGINES; e++) begin
      if (!rst_n || flush) begin
        apply[e] <= 1'b0;
      end else begin
        apply[e] <= word_valid && word_slot == SLOT_W'(e);
      end
    end
  end

endmodule
