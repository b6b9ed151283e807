// Elastic buffer from the lane clock into the core clock
//
// The write side stores every lane word but a dropped SKP in a 16-entry
// buffer, and the read side passes one word a desk_tick to the deskew buffer.
// Both pointers cross as 5-bit Gray codes, launched from their own flops. The
// write side drops one SKP of a group when the write fill is above 10, and the
// read side repeats one SKP of a group when the read fill is below 6. When
// its lane clock stops, the read side starts again at the centre once the
// clock is back, so the lane never runs with its fill far below the band.
module elastic_buffer
  import tofd_pkg::*;
(
  // Lane side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_ready,
  input  logic        scan_en,
  input  logic [31:0] wr_data,
  input  logic [2:0]  wr_type,
  input  logic        wr_good,
  output logic [15:0] skp_drops,
  output logic [15:0] overflows,
  output logic        overflow,
  output logic [4:0]  fill_min,
  output logic [4:0]  fill_max,

  // Core side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_ready,
  input  logic        desk_tick,
  output logic        out_valid,
  output logic [35:0] out_word,
  output logic [15:0] skp_adds,
  output logic        underflow
);

  localparam int HALF = EB_DEPTH / 2;

  function automatic logic [EB_PTR_W-1:0] to_gray(input logic [EB_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [EB_PTR_W-1:0] from_gray(input logic [EB_PTR_W-1:0] gray);
    logic [EB_PTR_W-1:0] value;
    value[EB_PTR_W-1] = gray[EB_PTR_W-1];
    for (int i = EB_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [EB_WORD_W-1:0] storage [EB_DEPTH];

  // Write side

  logic                write_rst_n;
  logic [EB_PTR_W-1:0] wr_ptr;
  logic [EB_PTR_W-1:0] wr_ptr_next;
  logic [EB_PTR_W-1:0] wr_gray;
  logic [EB_PTR_W-1:0] rd_gray;
  logic [EB_PTR_W-1:0] rd_gray_sync;
  logic [EB_PTR_W-1:0] rd_ptr_wr;
  logic [EB_PTR_W-1:0] wr_fill;
  logic                wr_skp;
  logic                drop;
  logic                full;
  logic                write;
  logic                lost;
  logic                dropped_in_group;
  logic                armed;

  // The write side also empties while the lane-ready flag is low, which
  // covers a core reset alone.
  assign write_rst_n = wr_rst_n & wr_ready;

  sync2 #(.WIDTH(EB_PTR_W)) u_rd_sync (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  assign rd_ptr_wr = from_gray(rd_gray_sync);
  assign wr_fill = wr_ptr - rd_ptr_wr;
  assign wr_skp = wr_type == TYPE_SKP;
  assign full = wr_fill[EB_PTR_W-1];
  assign drop = write_rst_n && wr_skp && !dropped_in_group && wr_fill > EB_PTR_W'(EB_DROP_ABOVE);
  assign write = write_rst_n && !drop && !full;
  assign lost = write_rst_n && !drop && full;
  assign wr_ptr_next = wr_ptr + EB_PTR_W'(write);

  always_ff @(posedge wr_clk) begin
    if (!write_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      dropped_in_group <= 1'b0;
      armed <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
      if (drop) begin
        dropped_in_group <= 1'b1;
      end else if (!wr_skp) begin
        dropped_in_group <= 1'b0;
      end
      if (wr_fill >= EB_PTR_W'(HALF)) begin
        armed <= 1'b1;
      end
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [EB_WORD_W-1:0] word;

    clock_gate u_gate (
      .clk(wr_clk),
      .enable(write && wr_ptr[EB_PTR_W-2:0] == (EB_PTR_W-1)'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {wr_good, wr_type, wr_data};
    end

    assign storage[entry] = word;
  end

  // Lane-side status, cleared by the lane reset only
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      skp_drops <= '0;
      overflows <= '0;
      overflow <= 1'b0;
      fill_min <= '1;
      fill_max <= '0;
    end else begin
      if (drop && skp_drops != 16'hFFFF) begin
        skp_drops <= skp_drops + 16'd1;
      end
      if (lost && overflows != 16'hFFFF) begin
        overflows <= overflows + 16'd1;
      end
      if (lost) begin
        overflow <= 1'b1;
      end
      // The read pointer may already show the core's reset while armed is
      // still set, so a fill is recorded only with the write side running.
      if (write_rst_n && armed && wr_fill < fill_min) begin
        fill_min <= wr_fill;
      end
      if (write_rst_n && armed && wr_fill > fill_max) begin
        fill_max <= wr_fill;
      end
    end
  end

  // Read side

  logic                 read_rst_n;
  logic [EB_PTR_W-1:0]  wr_gray_sync;
  logic [EB_PTR_W-1:0]  wr_ptr_rd;
  logic [EB_PTR_W-1:0]  rd_ptr;
  logic [EB_PTR_W-1:0]  rd_ptr_inc;
  logic [EB_PTR_W-1:0]  fill_same;
  logic [EB_PTR_W-1:0]  rd_fill;
  logic [EB_DEPTH-1:0]  entry_skp;
  logic [EB_WORD_W-1:0] head;
  logic                 head_skp;
  logic                 started;
  logic                 added_in_group;
  logic                 read;
  logic                 add;
  logic                 advance;
  logic [EB_PTR_W-1:0]  wr_ptr_seen;
  logic [1:0]           still_ticks;
  logic                 still;
  logic                 restart;

  assign read_rst_n = rd_rst_n & rd_ready;

  sync2 #(.WIDTH(EB_PTR_W)) u_wr_sync (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  // Binary write pointer, one cycle after the synchronizer
  always_ff @(posedge rd_clk) begin
    wr_ptr_rd <= from_gray(wr_gray_sync);
  end

  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_skp
    assign entry_skp[entry] = storage[entry][34:32] == TYPE_SKP;
  end

  // The read fill and the head's SKP flag are registered for the pointer of
  // the next cycle, with both outcomes of the tick prepared, so the tick
  // decision starts from flops. An entry counts only once the synchronized
  // write pointer has passed it, so its storage flops have settled.
  assign rd_ptr_inc = rd_ptr + 1'b1;
  assign fill_same = wr_ptr_rd - rd_ptr;
  assign head = storage[rd_ptr[EB_PTR_W-2:0]];
  // A running lane clock moves the synchronized write pointer over any three
  // ticks, even with a dropped SKP and a synchronizer that resolves late,
  // and keeps the read fill at 5 or more. Otherwise the clock has stopped
  // (or words were lost), and the read side restarts: it stops reading and
  // starts again once the read fill reaches 8, the centre of the band.
  assign still = wr_ptr_rd == wr_ptr_seen && still_ticks == 2'd2;
  assign restart = desk_tick && started && (still || rd_fill < EB_PTR_W'(EB_RESTART_BELOW));
  assign read = desk_tick && started && !restart;
  assign add = read && head_skp && !added_in_group && rd_fill < EB_PTR_W'(EB_ADD_BELOW);
  assign advance = read && !add;

  always_ff @(posedge rd_clk) begin
    if (!read_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_fill <= '0;
      head_skp <= 1'b0;
      started <= 1'b0;
      added_in_group <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (advance) begin
        rd_ptr <= rd_ptr_inc;
        rd_gray <= to_gray(rd_ptr_inc);
        rd_fill <= fill_same - 1'b1;
        head_skp <= entry_skp[rd_ptr_inc[EB_PTR_W-2:0]];
      end else begin
        rd_fill <= fill_same;
        head_skp <= entry_skp[rd_ptr[EB_PTR_W-2:0]];
      end
      if (restart) begin
        started <= 1'b0;
      end else if (rd_fill >= EB_PTR_W'(HALF)) begin
        started <= 1'b1;
      end
      if (add) begin
        added_in_group <= 1'b1;
      end else if (read && !head_skp) begin
        added_in_group <= 1'b0;
      end
      out_valid <= read;
    end
  end

  always_ff @(posedge rd_clk) begin
    out_word <= head;
  end

  // Ticks on which the synchronized write pointer has not moved
  always_ff @(posedge rd_clk) begin
    if (!read_rst_n) begin
      wr_ptr_seen <= '0;
      still_ticks <= '0;
    end else if (desk_tick) begin
      wr_ptr_seen <= wr_ptr_rd;
      if (!started || wr_ptr_rd != wr_ptr_seen || still) begin
        still_ticks <= '0;
      end else begin
        still_ticks <= still_ticks + 1'b1;
      end
    end
  end

  // Core-side status, cleared by the core reset only
  // As on the write side, nothing is recorded while the read side is held
  // in reset, in whose first cycle started is still set.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      skp_adds <= '0;
      underflow <= 1'b0;
    end else begin
      if (read_rst_n && add && skp_adds != 16'hFFFF) begin
        skp_adds <= skp_adds + 16'd1;
      end
      if (read_rst_n && restart) begin
        underflow <= 1'b1;
      end
    end
  end

endmodule
