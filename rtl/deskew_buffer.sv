// Deskew buffer of one lane
//
// Words from the elastic buffer are pushed without their SKPs into 48
// entries. While the lane is not aligned the buffer discards every head word
// that is not a MARK, one a cycle, and holds at a MARK. The top pops all lanes
// together with desk_pop on a desk_tick, and popping a MARK aligns the lane.
// desk_hunt and a push that finds the buffer full empty it, so the lane
// aligns again only at a MARK that arrives afterwards.
module deskew_buffer
  import tofd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lane_ready,
  input  logic                    scan_en,
  input  logic                    push_valid,
  input  logic [35:0]             push_word,
  input  logic                    desk_tick,
  input  logic                    desk_pop,
  input  logic                    desk_hunt,
  output logic [DESK_LEVEL_W-1:0] desk_level,
  output logic                    desk_mark,
  output logic                    desk_error,
  output logic                    aligned,
  output logic                    pop_valid,
  output logic [35:0]             pop_word,
  output logic [DESK_LEVEL_W-1:0] max_level
);

  localparam int PTR_W = DESK_LEVEL_W;
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DESK_DEPTH - 1);
  localparam logic [DESK_LEVEL_W-1:0] FULL = DESK_LEVEL_W'(DESK_DEPTH);

  logic                    clear_n;
  logic [35:0]             storage [DESK_DEPTH];
  logic [DESK_DEPTH-1:0]   entry_mark;
  logic [PTR_W-1:0]        wr_ptr;
  logic [DESK_DEPTH-1:0]   rd_select;
  logic [DESK_LEVEL_W-1:0] level;
  logic [35:0]             head;
  logic                    empty;
  logic                    head_mark;
  logic                    push;
  logic                    write;
  logic                    push_error;
  logic                    pop;
  logic                    pop_error;
  logic                    discard;
  logic                    remove;
  logic                    flush;

  // The buffer empties while the lane is not ready
  assign clear_n = rst_n & lane_ready;

  // The read pointer is one-hot, so the head and its MARK flag come from one
  // AND-OR level instead of a 48-way decoded mux on the hunting path.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DESK_DEPTH; entry++) begin
      head = head | (storage[entry] & {36{rd_select[entry]}});
    end
  end

  for (genvar entry = 0; entry < DESK_DEPTH; entry++) begin : g_mark
    assign entry_mark[entry] = storage[entry][34:32] == TYPE_MARK;
  end

  assign empty = level == '0;
  assign head_mark = !empty && (entry_mark & rd_select) != '0;

  // Hunting discards non-MARK words
  assign push = push_valid && push_word[34:32] != TYPE_SKP;
  assign write = push && level != FULL;
  assign push_error = push && level == FULL;
  assign pop = desk_tick && desk_pop && !desk_hunt;
  assign pop_error = pop && empty;
  assign discard = !aligned && !empty && !pop && !head_mark;
  assign remove = (pop && !empty) || discard;
  assign flush = desk_hunt || push_error;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      wr_ptr <= '0;
      rd_select <= DESK_DEPTH'(1);
      level <= '0;
      aligned <= 1'b0;
      desk_error <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr == LAST ? '0 : wr_ptr + 1'b1;
      end
      // A word written in the flush cycle arrived after it and stays
      if (flush) begin
        rd_select <= DESK_DEPTH'(1) << wr_ptr;
        level <= DESK_LEVEL_W'(write);
      end else begin
        if (remove) begin
          rd_select <= {rd_select[DESK_DEPTH-2:0], rd_select[DESK_DEPTH-1]};
        end
        if (write && !remove) begin
          level <= level + 1'b1;
        end else if (remove && !write) begin
          level <= level - 1'b1;
        end
      end
      if (desk_hunt || push_error || pop_error) begin
        aligned <= 1'b0;
      end else if (pop && head_mark) begin
        aligned <= 1'b1;
      end
      if (push_error || pop_error) begin
        desk_error <= 1'b1;
      end else if (desk_hunt) begin
        desk_error <= 1'b0;
      end
      pop_valid <= pop && !empty;
    end
  end

  always_ff @(posedge clk) begin
    pop_word <= head;
  end

  // Status to the top, both from the same cycle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      desk_level <= '0;
      desk_mark <= 1'b0;
    end else begin
      desk_level <= level;
      desk_mark <= head_mark;
    end
  end

  // Highest level, cleared by the core reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_level <= '0;
    end else if (level > max_level) begin
      max_level <= level;
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DESK_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [35:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && wr_ptr == PTR_W'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign storage[entry] = word;
  end

endmodule
