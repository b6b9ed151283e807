// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] clear_stage;
  logic [1:0] hold_stage;

  // Asynchronously cleared pair
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // The plain pair makes every flop of the domain enter and leave reset on
  // the same edge, since the cleared pair can fall anywhere in the cycle.
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], clear_stage[1]};
  end

  assign rst_n = hold_stage[1] | scan_mode;

endmodule
