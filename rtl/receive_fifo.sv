// Four-entry receive FIFO of one lane's result link
//
// The FIFO sits at the lane's north edge. Its four entries are the head
// register, which the merge reads across the top, and three storage entries
// behind it. A lane spends one of its four credits per result or token, and
// we return one on res_credit each time the merge pops the head, so the FIFO
// can never be written while full.
module receive_fifo
  import tofd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             res_valid,
  input  logic [RES_W-1:0] res_data,
  output logic             res_credit,

  input  logic             pop,
  output logic             head_valid,
  output logic             head_token,
  output logic [RES_W-2:0] head_result
);

  localparam int STORE = RES_FIFO_DEPTH - 1;

  logic             entry_valid;
  logic [RES_W-1:0] entry_data;
  logic             entry_clk;

  logic [RES_W-1:0] store_data [STORE];
  logic [STORE-1:0] store_write;
  logic [STORE-1:0] store_clk;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [1:0]       count;

  logic             pop_q;
  logic             head_free;
  logic             head_load;
  logic             head_from_store;
  logic             bypass;
  logic             store_push;
  logic [RES_W-1:0] store_head;
  logic [RES_W-1:0] head_data;
  logic             head_clk;

  // Entry registers at the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= res_valid;
    end
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(res_valid),
    .scan_en(scan_en),
    .clk_gated(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= res_data;
  end

  // Pop from the merge, registered at the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  // Head and storage control
  // An entry goes straight to a free head when the storage is empty, so a
  // result reaches the merge one cycle after the entry register.
  assign head_free = ~head_valid | pop_q;
  assign head_from_store = head_free & (count != 2'd0);
  assign bypass = head_free & (count == 2'd0) & entry_valid;
  assign head_load = head_from_store | bypass;
  assign store_push = entry_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      count <= count + {1'b0, store_push} - {1'b0, head_from_store};
      if (store_push) begin
        write_index <= (write_index == 2'(STORE - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (head_from_store) begin
        read_index <= (read_index == 2'(STORE - 1)) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // Storage entries
  for (genvar entry = 0; entry < STORE; entry++) begin : gen_store
    logic [RES_W-1:0] word;

    assign store_write[entry] = store_push & (write_index == 2'(entry));

    clock_gate u_store_gate (
      .clk(clk),
      .enable(store_write[entry]),
      .scan_en(scan_en),
      .clk_gated(store_clk[entry])
    );

    always_ff @(posedge store_clk[entry]) begin
      word <= entry_data;
    end

    assign store_data[entry] = word;
  end

  // Head register
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .clk_gated(head_clk)
  );

  always_comb begin
    case (read_index)
      2'd0: store_head = store_data[0];
      2'd1: store_head = store_data[1];
      default: store_head = store_data[2];
    endcase
  end

  always_ff @(posedge head_clk) begin
    if (head_from_store) begin
      head_data <= store_head;
    end else begin
      head_data <= entry_data;
    end
  end

  assign head_token = head_data[RES_TOKEN];
  assign head_result = head_data[RES_W-2:0];

  // Credit return, one per entry freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= pop_q & head_valid;
    end
  end

endmodule
