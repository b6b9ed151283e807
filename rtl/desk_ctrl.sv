// Deskew control of the eight lanes
//
// We send desk_tick to every lane one core cycle in six and decide only on
// ticks. While no lane runs, the up lanes hunt and are popped together once
// all of them show a MARK, within a window that excludes a lane missing twice.
// Running lanes are popped together whenever all of them hold a word, and a
// lane that comes up later joins at their next MARK, which they hold for it.
// Whenever the running lanes have been held back without a join, every up
// lane hunts, so the words they piled up never stay as latency. Running lanes
// that fall out of step are first brought to the same MARK, and then hunt.
module desk_ctrl
  import tofd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    lane_up,
  input  logic [LANES-1:0]                    desk_mark,
  input  logic [LANES-1:0]                    desk_error,
  input  logic [LANES-1:0][DESK_LEVEL_W-1:0]  desk_level,
  input  logic [LANES-1:0]                    join_blocked,

  output logic [LANES-1:0]                    desk_tick,
  output logic [LANES-1:0]                    desk_pop,
  output logic [LANES-1:0]                    desk_hunt,

  output logic                                mark_event,
  output logic [LANES-1:0]                    mark_lanes,

  output logic [LANES-1:0]                    up_set,
  output logic                                aligned,
  output logic                                hunt_failed
);

  localparam int AGE_W = $clog2(DESK_WINDOW + 1);
  localparam int PHASE_W = $clog2(TICK_DIVIDE);
  localparam int COUNT_W = $clog2(LANES + 1);

  // A hold ends before the earliest running lane can fill: one more word
  // may land before the release, and one after it.
  localparam int HOLD_LIMIT = DESK_DEPTH - 4;

  // A lane up for this many ticks is sure to see the running lanes' next
  // MARK: the window covers the skew, phase and fill spread, and the rest
  // covers the elastic buffer's start and the lane_up path.
  localparam int SETTLE_TICKS = DESK_WINDOW + 8;
  localparam int SETTLE_W = $clog2(SETTLE_TICKS + 1);

  // An empty running lane holds the others back for two or three ticks at a
  // SKP group. For longer it has stopped.
  localparam int STALL_TICKS = DESK_STALL;
  localparam int STALL_W = $clog2(STALL_TICKS + 1);

  // A pop reaches the deskew buffer in the fourth cycle after its tick, and
  // that cycle's lane-ready flag is back in status_up two cycles later.
  localparam int CONFIRM_DELAY = 5;

  // Status registered next to each lane
  logic [LANES-1:0] status_up;
  logic [LANES-1:0] status_mark;
  logic [LANES-1:0] status_error;
  logic [LANES-1:0] status_data;
  logic [LANES-1:0] status_near_full;

  // Tick
  logic [PHASE_W-1:0] phase;
  logic               tick;

  // Lane sets
  logic [LANES-1:0]               running;
  logic [LANES-1:0]               excluded;
  logic [LANES-1:0]               missed;
  logic [LANES-1:0][SETTLE_W-1:0] up_ticks;
  logic [LANES-1:0]               settled;
  logic [LANES-1:0]               up;
  logic [LANES-1:0]               staying;
  logic [LANES-1:0]               joining;
  logic [LANES-1:0]               marked;
  logic [LANES-1:0]               awaited;

  // Window
  logic             window_open;
  logic             release_open;
  logic [AGE_W-1:0] age;
  logic             window_over;

  // Vote of a failed hunt
  logic [LANES-1:0]   up_marked;
  logic [LANES-1:0]   up_unmarked;
  logic [COUNT_W-1:0] marked_count;
  logic [COUNT_W-1:0] unmarked_count;
  logic [LANES-1:0]   odd_out;

  // Conditions on a tick
  logic hunt_all_marked;
  logic hunt_any_marked;
  logic run_error;
  logic run_data;
  logic run_mark;
  logic run_held;
  logic run_near_full;
  logic run_stalled;
  logic run_skewed;
  logic join_any_marked;

  // Out of step
  logic [LANES-1:0]   run_ahead;
  logic [LANES-1:0]   run_behind;
  logic [COUNT_W-1:0] ahead_count;
  logic [COUNT_W-1:0] behind_count;
  logic               realign;
  logic [AGE_W-1:0]   realign_age;
  logic               realign_next;

  // A hunt that running lanes began may find the MARK split between lanes
  logic               split;
  logic               split_next;

  // Decision
  logic [LANES-1:0] pop_now;
  logic [LANES-1:0] hunt_now;
  logic [LANES-1:0] running_next;
  logic [LANES-1:0] missing_now;
  logic [LANES-1:0] found_now;
  logic             fail_now;
  logic             window_keep;
  logic             release_start;
  logic             release_keep;

  // Stall and popped MARKs
  logic [STALL_W-1:0]                 stall_ticks;
  logic                               stall_over;
  logic [CONFIRM_DELAY-1:0][LANES-1:0] marks_sent;

  // Registered decision, then once more next to each lane
  logic             tick_sent;
  logic [LANES-1:0] pop_sent;
  logic [LANES-1:0] hunt_sent;

  // Status entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_up <= '0;
      status_mark <= '0;
      status_error <= '0;
      status_data <= '0;
      status_near_full <= '0;
    end else begin
      status_up <= lane_up;
      status_mark <= desk_mark;
      status_error <= desk_error;
      for (int lane = 0; lane < LANES; lane++) begin
        status_data[lane] <= desk_level[lane] != '0;
        status_near_full[lane] <= desk_level[lane] >= DESK_LEVEL_W'(HOLD_LIMIT);
      end
    end
  end

  // Tick, one core cycle in six
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == PHASE_W'(TICK_DIVIDE - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign tick = phase == '0;

  // Lane sets
  // A lane with a sticky error is not taken as showing its MARK; it is
  // hunted, which clears the error, before it may join.
  // A lane the merge cannot take a new stint from waits outside the up set.
  assign up = status_up & ~excluded & ~(join_blocked & ~running);
  assign staying = running & up;
  assign joining = up & ~running;
  assign marked = status_mark & ~status_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_settle
    assign settled[lane] = up_ticks[lane] == SETTLE_W'(SETTLE_TICKS);
  end

  // A joining lane is waited for once it is sure to see the MARK, or once
  // it shows one.
  assign awaited = joining & (settled | marked);

  assign hunt_all_marked = (|up) & (&(~up | marked));
  assign hunt_any_marked = |(up & marked);
  assign run_error = |(staying & status_error);
  assign run_data = &(~staying | status_data);
  assign run_mark = |(staying & status_mark);
  assign run_held = run_mark & run_data;
  assign run_near_full = |(staying & status_near_full);
  assign run_stalled = !run_data && (staying & status_data) != '0;
  assign stall_over = run_stalled && stall_ticks == STALL_W'(STALL_TICKS - 1);
  // Running lanes pop together, so their heads hold the same word unless a
  // lane lost words (or a MARK) without a desk_error: then a MARK shows at
  // some heads but not at another that holds a word.
  assign run_ahead = staying & status_mark;
  assign run_behind = staying & status_data & ~status_mark;
  assign run_skewed = run_ahead != '0 && run_behind != '0;
  assign join_any_marked = |(joining & marked);

  assign window_over = age == AGE_W'(DESK_WINDOW);

  // Missing lanes of a failed hunt
  // The lanes on the smaller side of the vote miss: usually the lanes without
  // a MARK, but a lone MARK of a lane more than the window late, found after
  // the others were released, is the odd one out itself.
  assign up_marked = up & marked;
  assign up_unmarked = up & ~marked;

  always_comb begin
    marked_count = '0;
    unmarked_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      marked_count = marked_count + COUNT_W'(up_marked[lane]);
      unmarked_count = unmarked_count + COUNT_W'(up_unmarked[lane]);
    end
  end

  assign odd_out = (marked_count < unmarked_count) ? up_marked : up_unmarked;

  always_comb begin
    ahead_count = '0;
    behind_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ahead_count = ahead_count + COUNT_W'(run_ahead[lane]);
      behind_count = behind_count + COUNT_W'(run_behind[lane]);
    end
  end

  // Decision on a tick
  always_comb begin
    pop_now = '0;
    hunt_now = '0;
    running_next = staying;
    missing_now = '0;
    found_now = '0;
    fail_now = 1'b0;
    window_keep = 1'b0;
    release_start = 1'b0;
    release_keep = 1'b0;
    realign_next = 1'b0;
    split_next = split;

    if (run_error || stall_over) begin
      // A running lane lost a word or stopped, so everybody hunts again
      hunt_now = up;
      running_next = '0;
      split_next = 1'b1;
    end else if (staying != '0 && (run_skewed || realign)) begin
      // Out of step
      // A lane that lost words shows each MARK early, so the fewer lanes are
      // taken as ahead. They wait while the others are popped up to their
      // MARK, and then all hunt. The next MARK is then in no buffer yet, so
      // the hunt cannot fail on copies that only some lanes hold. A MARK
      // missing from fewer lanes (lost to corruption) leaves every head at
      // that MARK's word already, so they hunt at once.
      if (run_mark && run_data && !run_skewed) begin
        hunt_now = up;
        running_next = '0;
        split_next = 1'b1;
      end else if ((!realign && ahead_count >= behind_count)
                   || (realign && realign_age == AGE_W'(DESK_WINDOW)) || run_near_full) begin
        hunt_now = up;
        running_next = '0;
        split_next = 1'b1;
      end else begin
        pop_now = run_behind;
        hunt_now = joining & status_error;
        realign_next = 1'b1;
      end
    end else if (staying == '0) begin
      // Hunt
      hunt_now = up & status_error;
      if (hunt_all_marked) begin
        pop_now = up;
        running_next = up;
        found_now = up;
        split_next = 1'b0;
      end else if (window_open && window_over) begin
        // The buffers emptied when running lanes began this hunt may have
        // held the MARK on some lanes only, so its failure charges nobody.
        // MARKs come more than 2W apart, so the next one is in no buffer.
        hunt_now = up;
        split_next = 1'b0;
        if (!split) begin
          missing_now = odd_out;
          found_now = up & ~odd_out;
          fail_now = 1'b1;
        end
      end else begin
        window_keep = hunt_any_marked;
      end
    end else if (joining == '0) begin
      // Running
      if (run_data) begin
        pop_now = staying;
      end
    end else begin
      // Running while lanes join
      // Running lanes out of step hunt above, so a MARK at one head is at
      // all of them once every running lane holds a word.
      hunt_now = joining & status_error;
      if (release_open) begin
        // A joining lane's MARK now is the one the running lanes just passed
        hunt_now = joining & (status_error | status_mark);
        release_keep = ~window_over;
        if (run_data) begin
          pop_now = staying;
        end
      end else if (run_held) begin
        if (awaited == '0) begin
          pop_now = staying;
          release_start = 1'b1;
        end else if ((awaited & ~marked) == '0) begin
          pop_now = staying | awaited;
          running_next = staying | awaited;
          found_now = awaited;
        end else if ((window_open && window_over) || run_near_full) begin
          // The earliest running lane already holds the running lanes' skew,
          // so a hold for a lane that never shows its MARK must end before
          // that lane's buffer fills, which the window alone does not ensure.
          // The words held meanwhile would stay as latency, so all hunt.
          hunt_now = up;
          running_next = '0;
          found_now = awaited & marked;
          missing_now = awaited & ~marked;
          fail_now = 1'b1;
          split_next = 1'b1;
        end else begin
          window_keep = 1'b1;
        end
      end else begin
        if (run_data) begin
          pop_now = staying;
        end
        if (window_open && window_over) begin
          // A joining MARK aged out before the running lanes reached theirs
          hunt_now = joining & (status_error | marked);
          missing_now = joining & marked;
          fail_now = 1'b1;
        end else begin
          window_keep = join_any_marked;
        end
      end
    end
  end

  // State, updated on ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_ticks <= '0;
    end else if (tick) begin
      if (run_stalled && !stall_over && !run_error) begin
        stall_ticks <= stall_ticks + 1'b1;
      end else begin
        stall_ticks <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign <= 1'b0;
      realign_age <= '0;
      split <= 1'b0;
    end else if (tick) begin
      realign <= realign_next;
      realign_age <= realign_next ? realign_age + 1'b1 : '0;
      split <= split_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      window_open <= 1'b0;
      release_open <= 1'b0;
      age <= '0;
    end else if (tick) begin
      running <= running_next;
      window_open <= window_keep;
      release_open <= release_start | release_keep;
      if ((window_keep && window_open) || release_keep) begin
        age <= age + 1'b1;
      end else begin
        age <= AGE_W'(1);
      end
    end
  end

  // Per-lane history
  // Two misses in a row exclude a lane until its lane_up falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed <= '0;
      excluded <= '0;
      up_ticks <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!status_up[lane]) begin
          missed[lane] <= 1'b0;
          excluded[lane] <= 1'b0;
          up_ticks[lane] <= '0;
        end else if (tick) begin
          missed[lane] <= (missed[lane] | missing_now[lane]) & ~found_now[lane];
          if (missing_now[lane] && missed[lane]) begin
            excluded[lane] <= 1'b1;
          end
          if (!settled[lane]) begin
            up_ticks[lane] <= up_ticks[lane] + 1'b1;
          end
        end
      end
    end
  end

  // Decision register
  // The status loop is exactly one tick long. A decision reaches the deskew
  // buffers three cycles later (this register, the one next to the lane and
  // the lane's input register) and acts on the next edge, and its result is
  // back two cycles after that (the lane's status register and ours). So the
  // status seen on a tick already holds the previous tick's pops and hunts:
  // no pop is in flight when we decide, and a MARK seen at a head is there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_sent <= 1'b0;
      pop_sent <= '0;
      hunt_sent <= '0;
      hunt_failed <= 1'b0;
    end else begin
      tick_sent <= tick;
      pop_sent <= tick ? pop_now : '0;
      hunt_sent <= tick ? hunt_now : '0;
      hunt_failed <= tick & fail_now;
    end
  end

  // Popped MARKs
  // The merge counts on one token for each MARK a lane really popped, which
  // it did if its lane-ready flag was still up when the pop arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_sent <= '0;
    end else begin
      marks_sent <= {marks_sent[CONFIRM_DELAY-2:0], tick ? pop_now & status_mark : LANES'(0)};
    end
  end

  assign mark_lanes = marks_sent[CONFIRM_DELAY-1] & status_up;
  assign mark_event = mark_lanes != '0;

  // Output registers next to each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desk_tick <= '0;
      desk_pop <= '0;
      desk_hunt <= '0;
    end else begin
      desk_tick <= {LANES{tick_sent}};
      desk_pop <= pop_sent;
      desk_hunt <= hunt_sent;
    end
  end

  assign up_set = up;
  assign aligned = |running;

endmodule
