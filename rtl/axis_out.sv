// AXI4-Stream result port
//
// We hold the latest beat back until the next beat or the end-of-frame mark
// arrives, so the last beat of a frame goes out with tlast. Behind the hold
// register sits a two-entry output queue whose head is the port register
// itself, which keeps m_axis_tready off every path into the tracker.
module axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_done,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_eof,
  input  logic [63:0] in_beat,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        beat_sent,
  output logic        frame_sent
);

  logic        take;
  logic        push;
  logic        push_last;

  logic        hold_valid;
  logic [63:0] hold_beat;
  logic        hold_load;
  logic        hold_clk;

  logic        spare_valid;
  logic [63:0] spare_beat;
  logic        spare_last;
  logic        spare_load;
  logic        spare_clk;

  logic        port_pop;
  logic        port_free;
  logic        port_load;

  // Input side
  // A beat with nothing held, or a mark with nothing held, needs no queue
  // space; everything else pushes the held beat.
  assign in_ready = sweep_done & (~hold_valid | ~spare_valid);
  assign take = in_valid & in_ready;
  assign push = take & hold_valid;
  assign push_last = in_eof;

  // Held beat
  assign hold_load = take & ~in_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= ~in_eof;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .clk_gated(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= in_beat;
  end

  // Port register and spare entry
  // m_axis_tready reaches only the port register's load enable and the
  // two valid flops, all placed at the north-edge pins.
  assign port_pop = m_axis_tvalid & m_axis_tready;
  assign port_free = ~m_axis_tvalid | m_axis_tready;
  assign port_load = port_free & (spare_valid | push);
  assign spare_load = push & ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= (m_axis_tvalid & ~m_axis_tready) | spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= ~port_pop;
    end else begin
      spare_valid <= push & m_axis_tvalid & ~m_axis_tready;
    end
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .clk_gated(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_beat <= hold_beat;
    spare_last <= push_last;
  end

  // The port register loads through a D-input enable, not a clock gate:
  // its enable comes from m_axis_tready, and a clock gate sits early in the
  // tree with a long setup time, which left that input too little of its
  // half-cycle budget.
  always_ff @(posedge clk) begin
    if (port_load) begin
      m_axis_tdata <= spare_valid ? spare_beat : hold_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (port_load) begin
      m_axis_tlast <= spare_valid ? spare_last : push_last;
    end
  end

  // Transfer counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      beat_sent <= port_pop;
      frame_sent <= port_pop & m_axis_tlast;
    end
  end

endmodule
