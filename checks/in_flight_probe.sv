// Probe for the bench run reset_in_flight on the RTL: every core reset after
// the first must find an event in each lane's result builder delay.
//
// The case places its core resets by time, from the edges at which its events
// enter that delay. A change of the lanes' latency would move the events out
// of the delay and leave the case passing without testing what it is for;
// this probe then fails the run. +in_flight_resets=N gives the number of
// core resets after the first. Failures are ERROR lines, which the bench
// summary counts.
module in_flight_probe;
  timeunit 1ns;
  timeprecision 1ps;

  int expected = -1;
  int seen [8] = '{default: 0};
  logic [7:0] released = '0;

  initial begin
    if (!$value$plusargs("in_flight_resets=%d", expected)) begin
      $display("ERROR in_flight_probe: no +in_flight_resets given");
    end
  end

  // The power-up reset comes before the first release and is not counted.
  function automatic void check(int lane, logic [63:0] delay);
    if (!released[lane]) begin
      return;
    end
    seen[lane]++;
    if ((|delay) !== 1'b1) begin
      $display("ERROR in_flight_probe: core reset %0d of lane %0d found no event in the result builder's delay (%0h)",
               seen[lane], lane, delay);
    end else begin
      $display("in_flight_probe: core reset %0d of lane %0d found the delay at %0h", seen[lane], lane,
               delay);
    end
  endfunction

  always @(posedge tofd_tb.dut.u_lane0.u_result_builder.rst_n) released[0] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane0.u_result_builder.rst_n)
    check(0, 64'(tofd_tb.dut.u_lane0.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane1.u_result_builder.rst_n) released[1] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane1.u_result_builder.rst_n)
    check(1, 64'(tofd_tb.dut.u_lane1.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane2.u_result_builder.rst_n) released[2] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane2.u_result_builder.rst_n)
    check(2, 64'(tofd_tb.dut.u_lane2.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane3.u_result_builder.rst_n) released[3] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane3.u_result_builder.rst_n)
    check(3, 64'(tofd_tb.dut.u_lane3.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane4.u_result_builder.rst_n) released[4] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane4.u_result_builder.rst_n)
    check(4, 64'(tofd_tb.dut.u_lane4.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane5.u_result_builder.rst_n) released[5] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane5.u_result_builder.rst_n)
    check(5, 64'(tofd_tb.dut.u_lane5.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane6.u_result_builder.rst_n) released[6] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane6.u_result_builder.rst_n)
    check(6, 64'(tofd_tb.dut.u_lane6.u_result_builder.delay));
  always @(posedge tofd_tb.dut.u_lane7.u_result_builder.rst_n) released[7] = 1'b1;
  always @(negedge tofd_tb.dut.u_lane7.u_result_builder.rst_n)
    check(7, 64'(tofd_tb.dut.u_lane7.u_result_builder.delay));

  final begin
    for (int lane = 0; lane < 8; lane++) begin
      if (seen[lane] != expected) begin
        $display("ERROR in_flight_probe: lane %0d saw %0d core resets after the first, expected %0d",
                 lane, seen[lane], expected);
      end
    end
  end

endmodule
