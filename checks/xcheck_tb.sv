// Four-state check of tofd_top: no control output unknown once reset has acted
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Idle inputs
  logic [255:0] phy_data = '0;
  logic [23:0] phy_type = '0;
  logic [7:0] lane_rclk = '0;
  logic [7:0] lane_rst_n = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_req_valid = 1'b0;
  logic ring_req_write = 1'b0;
  logic [15:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  logic m_axis_tready = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;

  // Observed
  logic ring_req_ready;
  logic ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [36:0] scan_out;

  tofd_top dut (
    .phy_data(phy_data),
    .phy_type(phy_type),
    .lane_rclk(lane_rclk),
    .lane_rst_n(lane_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The lane clocks run 4 ns apart in phase from each other, and none of
  // them shares an edge with the core clock.
  always #333ps core_clk = !core_clk;
  always #5ns ring_clk = !ring_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      #(lane * 433ps + 111ps);
      forever #2ns lane_rclk[lane] = !lane_rclk[lane];
    end
  end

  // Resets
  // Every reset goes low at time 0 and is released after twice the
  // specification's minimum length of 64 ns. The outputs are judged from the
  // end of that minimum length on, by which time every reset has acted.
  localparam int CORE_CYCLES = 1000;

  logic judging = 1'b0;

  initial begin
    #64ns;
    judging = 1'b1;
    #64ns;
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Control outputs
  localparam int OUTPUTS = 5;

  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "ring_req_ready", "ring_rsp_valid", "ring_rsp_error"};
  int unknown [OUTPUTS];
  int samples = 0;
  realtime first_unknown [OUTPUTS];

  assign control = {ring_rsp_error, ring_rsp_valid, ring_req_ready, m_axis_tlast, m_axis_tvalid};

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end
  end

  // Sampled on both edges of the core clock and on every change
  task automatic sample();
    if (judging) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
  endtask

  always @(core_clk) begin
    sample();
  end

  always @(control) begin
    sample();
  end

  // Verdict
  initial begin
    int total;

    $timeformat(-9, 3, " ns", 0);
    wait (core_rst_n === 1'b1);
    repeat (CORE_CYCLES) @(posedge core_clk);

    total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("FIGURE xcheck_unknown_%s %0d", names[i], unknown[i]);
      if (unknown[i] != 0) begin
        $display("xcheck: %s unknown %0d times, first at %0t", names[i], unknown[i], first_unknown[i]);
      end
      total += unknown[i];
    end
    $display("xcheck: %0d samples over %0d core cycles after reset, %0d unknown (limit 0)", samples, CORE_CYCLES, total);

    // The ring takes requests again only once its domain is out of reset,
    // which also shows that the run got past the resets.
    if (ring_req_ready !== 1'b1) begin
      $error("xcheck: ring_req_ready is %b after reset, not 1", ring_req_ready);
    end else if (samples == 0 || total != 0) begin
      $error("xcheck: control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $error("xcheck: watchdog expired");
    $finish;
  end

endmodule
