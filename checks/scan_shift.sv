// Shift driver: a random bit stream into every chain, one line a cycle
module scan_shift #(
  parameter int CHAINS = 1
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int cycles;
  logic [31:0] state [CHAINS];

  // One xorshift generator a chain, each from its own seed
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_shift: no +cycles=N");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // 100 MHz. On each falling edge we print the bits that the next rising
    // edge takes from scan_in and what scan_out shows before it, so a chain
    // of N flops shows at cycle n the bit that went in at cycle n - N.
    #5ns;
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $display("SCAN %0d %b %b", n, scan_in, scan_out);
      #5ns scan_clk = 1'b1;
      #5ns scan_clk = 1'b0;
    end
    $display("SCAN END %0d", cycles);
    $finish;
  end

endmodule
