// First-in first-out queue whose entries are each written through their own clock gate.
// The writer reserves space by credits, so a push never meets a full queue.
module gated_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;
  logic pop;
  logic full;

  assign out_valid = (write_ptr != read_ptr);
  assign full = (write_ptr == {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]});
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Storage
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_ptr[PTR_W-1:0] == PTR_W'(i))),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign storage[i] = entry_q;
  end

  assign out_data = storage[read_ptr[PTR_W-1:0]];

endmodule
