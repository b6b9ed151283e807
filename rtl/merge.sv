// Result merge of the eight lanes
//
// Each lane's results land in its own receive FIFO at the lane's north edge.
// The merge grants one lane a cycle, round robin, among the lanes whose FIFO
// head is a result. A token at a head means that lane has finished the frame.
// desk_ctrl reports which lanes popped each MARK, and we keep for every lane
// the stints of consecutive MARKs it popped. Once every lane that popped the
// MARK ending the frame we serve shows its token, and no other lane shows a
// result, those tokens are popped together and one end-of-frame mark follows
// the frame's last result down the pipeline, so frames never mix, however
// far the merge lags.
module merge
  import tofd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            res_valid,
  input  logic [LANES-1:0][RES_W-1:0] res_data,
  output logic [LANES-1:0]            res_credit,

  input  logic                        mark_event,
  input  logic [LANES-1:0]            mark_lanes,
  output logic [LANES-1:0]            join_blocked,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic                        out_eof,
  output logic [RES_W-2:0]            out_result
);

  localparam int QUEUE = 2;

  typedef struct packed {
    logic               valid;
    logic               closed;
    logic               begun;
    logic [FRAME_W-1:0] first;
    logic [FRAME_W-1:0] last;
  } stint_t;

  // Lane side
  logic [LANES-1:0]            pop;
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0]            head_token;
  logic [LANES-1:0][RES_W-2:0] head_result;

  // Lane status, registered at the merge
  logic [LANES-1:0] result_ready;
  logic [LANES-1:0] token_ready;

  // Frames and stints
  logic [FRAME_W-1:0]                   mark_count;
  logic [FRAME_W-1:0]                   frame;
  logic [LANES-1:0]                     in_last_mark;
  stint_t [LANES-1:0][STINTS-1:0]       stints;
  stint_t [LANES-1:0][STINTS-1:0]       stints_next;
  logic [LANES-1:0]                     stint_over;
  logic [LANES-1:0]                     member;
  logic                                 frame_marked;

  // Pops on their way to the heads
  logic [LANES-1:0] pop_sent;
  logic [LANES-1:0] pop_travel;
  logic [LANES-1:0] pop_landing;
  logic [LANES-1:0] unsettled;

  // Arbitration
  logic [LANES-1:0] candidates;
  logic             frame_done;
  logic [LANES-1:0] above_last;
  logic [LANES-1:0] preferred;
  logic [LANES-1:0] pick_from;
  logic [LANES-1:0] grant;
  logic             room;
  logic             issue_result;
  logic             issue_eof;

  // Issued item
  logic             issue_valid;
  logic             issue_is_eof;
  logic [LANES-1:0] issue_select;
  logic [RES_W-2:0] selected;

  // Output queue
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic             head_slot_load;
  logic             tail_slot_load;
  logic             head_slot_clk;
  logic             tail_slot_clk;
  logic             tail_eof;
  logic [RES_W-2:0] tail_result;

  // Receive FIFOs
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    receive_fifo u_receive (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .res_valid(res_valid[lane]),
      .res_data(res_data[lane]),
      .res_credit(res_credit[lane]),
      .pop(pop[lane]),
      .head_valid(head_valid[lane]),
      .head_token(head_token[lane]),
      .head_result(head_result[lane])
    );
  end

  // Lane status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= '0;
      token_ready <= '0;
    end else begin
      result_ready <= head_valid & ~head_token;
      token_ready <= head_valid & head_token;
    end
  end

  // Pops in flight
  // A pop leaves here one cycle after its grant, is registered at the FIFO,
  // moves the head, and the new head reaches the status registers three
  // cycles after the grant. Until then that lane's status is stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_travel <= '0;
      pop_landing <= '0;
    end else begin
      pop_travel <= pop_sent;
      pop_landing <= pop_travel;
    end
  end

  assign unsettled = pop_sent | pop_travel | pop_landing;
  assign pop = pop_sent;

  // Stints
  // A lane's tokens come in the order of the MARKs it popped, and a stint
  // of it starts with a token, so a later stint's results wait behind it.
  // A result at the head of a lane outside the frame's MARK is one that
  // lane sent before it stopped in this frame.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stint
    assign stint_over[lane] = stints[lane][0].valid && stints[lane][0].closed
                              && stints[lane][0].last + 1'b1 == frame;
    assign member[lane] = stints[lane][0].valid && !stint_over[lane]
                          && (stints[lane][0].begun || stints[lane][0].first == frame);

    always_comb begin
      stint_t [STINTS-1:0] list;
      logic                placed;
      list = stints[lane];
      placed = 1'b0;

      // Past the frame of its last MARK
      if (stint_over[lane]) begin
        for (int slot = 0; slot < STINTS - 1; slot++) begin
          list[slot] = list[slot + 1];
        end
        list[STINTS-1] = '0;
      end

      // The lane missed a MARK, or popped one after missing
      if (mark_event && in_last_mark[lane] && !mark_lanes[lane]) begin
        for (int slot = 0; slot < STINTS; slot++) begin
          if (list[slot].valid && !list[slot].closed) begin
            list[slot].closed = 1'b1;
            list[slot].last = mark_count - 1'b1;
          end
        end
      end else if (mark_event && !in_last_mark[lane] && mark_lanes[lane]) begin
        placed = 1'b0;
        for (int slot = 0; slot < STINTS; slot++) begin
          if (!list[slot].valid && !placed) begin
            list[slot] = '{valid: 1'b1, closed: 1'b0, begun: 1'b0, first: mark_count, last: '0};
            placed = 1'b1;
          end
        end
      end

      for (int slot = 0; slot < STINTS; slot++) begin
        list[slot].begun = list[slot].begun | (list[slot].valid && list[slot].first == frame);
      end
      stints_next[lane] = list;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_count <= '0;
      frame <= '0;
      in_last_mark <= '0;
      stints <= '0;
      join_blocked <= '0;
    end else begin
      if (mark_event) begin
        mark_count <= mark_count + 1'b1;
        in_last_mark <= mark_lanes;
      end
      if (issue_eof) begin
        frame <= frame + 1'b1;
      end
      stints <= stints_next;
      for (int lane = 0; lane < LANES; lane++) begin
        join_blocked[lane] <= stints_next[lane][STINTS-1].valid && stints_next[lane][STINTS-1].closed;
      end
    end
  end

  // Frame end
  assign frame_marked = mark_count != frame;
  assign frame_done = frame_marked && (&(~member | (token_ready & ~unsettled)))
                      && !(|(~member & (result_ready | unsettled)));

  // Round robin over the lanes with a result at the head
  assign candidates = result_ready & ~unsettled;
  assign preferred = candidates & above_last;
  assign pick_from = (|preferred) ? preferred : candidates;
  assign grant = pick_from & (~pick_from + 1'b1);

  assign room = (queue_count + {1'b0, issue_valid}) < 2'(QUEUE);
  assign issue_result = room & (|candidates);
  assign issue_eof = room & frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (issue_result) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_sent <= '0;
      issue_valid <= 1'b0;
      issue_is_eof <= 1'b0;
      issue_select <= '0;
    end else begin
      issue_valid <= issue_result | issue_eof;
      issue_is_eof <= issue_eof;
      if (issue_result) begin
        pop_sent <= grant;
        issue_select <= grant;
      end else if (issue_eof) begin
        pop_sent <= member;
        issue_select <= '0;
      end else begin
        pop_sent <= '0;
        issue_select <= '0;
      end
    end
  end

  // Data select across the lane row
  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | (head_result[lane] & {(RES_W - 1){issue_select[lane]}});
    end
  end

  // Output queue
  // Items are issued only with a queue entry free for them, so the merge
  // never needs to stall a popped head.
  assign queue_pop = out_valid & out_ready;
  assign head_slot_load = issue_valid ? (queue_count == 2'd0) | (queue_count == 2'd1 && queue_pop)
                                      : (queue_count == 2'd2) & queue_pop;
  assign tail_slot_load = issue_valid & (queue_count == 2'd1) & ~queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, issue_valid} - {1'b0, queue_pop};
    end
  end

  assign out_valid = queue_count != 2'd0;

  clock_gate u_head_slot_gate (
    .clk(clk),
    .enable(head_slot_load),
    .scan_en(scan_en),
    .clk_gated(head_slot_clk)
  );

  clock_gate u_tail_slot_gate (
    .clk(clk),
    .enable(tail_slot_load),
    .scan_en(scan_en),
    .clk_gated(tail_slot_clk)
  );

  always_ff @(posedge head_slot_clk) begin
    if (queue_count == 2'd2) begin
      out_result <= tail_result;
    end else begin
      out_result <= selected;
    end
  end

  always_ff @(posedge tail_slot_clk) begin
    tail_result <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_eof <= 1'b0;
      tail_eof <= 1'b0;
    end else begin
      if (head_slot_load) begin
        out_eof <= (queue_count == 2'd2) ? tail_eof : issue_is_eof;
      end
      if (tail_slot_load) begin
        tail_eof <= issue_is_eof;
      end
    end
  end

endmodule
