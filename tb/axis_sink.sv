// AXI4-Stream sink with random ready; checks each frame's beats as a set and tlast
module axis_sink
  import tofd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  input  int          ready_pct,
  input  logic        hold,
  input  logic        idle_expected,
  input  logic        check_enable,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  logic [67:0] expected [MAX_BEATS];
  logic matched [MAX_BEATS];
  int frame_first [MAX_FRAMES];
  int frame_size [MAX_FRAMES];
  int frames = 0;
  int beats = 0;
  int frame = 0;
  int taken_in_frame = 0;
  int received = 0;
  int unexpected = 0;
  logic stalled = 1'b0;
  logic [64:0] stalled_beat;

  initial begin
    tready = 1'b0;
    wait (start);
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected[i] = '1;
      matched[i] = 1'b0;
    end
    $readmemh(case_file("expected.hex"), expected);
    while (beats < MAX_BEATS && !expected[beats][67]) begin
      beats++;
    end
    frame_first[0] = 0;
    for (int i = 0; i < beats; i++) begin
      if (expected[i][64]) begin
        frame_size[frames] = i + 1 - frame_first[frames];
        frames++;
        frame_first[frames] = i + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (hold || !start) begin
      tready <= 1'b0;
    end else begin
      tready <= $urandom_range(99) < ready_pct;
    end
  end

  function automatic int find_spot_frame(logic [9:0] spot, int from_frame);
    for (int f = from_frame; f < frames; f++) begin
      for (int i = frame_first[f]; i < frame_first[f] + frame_size[f]; i++) begin
        if (!matched[i] && expected[i][63:54] == spot) begin
          return f;
        end
      end
    end
    return -1;
  endfunction

  task automatic take(logic [63:0] data, logic last);
    int found;
    int other;
    found = -1;
    if (frame >= frames) begin
      unexpected++;
      fail($sformatf("axis: beat %0d after the last expected frame: %s", received,
                     describe_beat(data)));
      return;
    end
    for (int i = frame_first[frame]; i < frame_first[frame] + frame_size[frame]; i++) begin
      if (!matched[i] && expected[i][63:0] == data) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      matched[found] = 1'b1;
    end else begin
      fail($sformatf("axis: beat %0d (frame %0d, %0d of %0d) matches no beat of its frame: got %s",
                     received, frame, taken_in_frame + 1, frame_size[frame], describe_beat(data)));
      for (int i = frame_first[frame]; i < frame_first[frame] + frame_size[frame]; i++) begin
        if (!matched[i] && expected[i][63:54] == data[63:54]) begin
          $display("        expected %s (%016h, got %016h)", describe_beat(expected[i][63:0]),
                   expected[i][63:0], data);
        end
      end
      other = find_spot_frame(data[63:54], frame + 1);
      if (other >= 0) begin
        $display("        spot %0d is next expected in frame %0d", data[63:54], other);
      end
    end
    taken_in_frame++;
    if (last !== (taken_in_frame == frame_size[frame])) begin
      fail($sformatf("axis: tlast %0b on beat %0d of %0d in frame %0d", last, taken_in_frame,
                     frame_size[frame], frame));
    end
    if (last === 1'b1 || taken_in_frame >= frame_size[frame]) begin
      for (int i = frame_first[frame]; i < frame_first[frame] + frame_size[frame]; i++) begin
        if (!matched[i]) begin
          fail($sformatf("axis: frame %0d ended without %s", frame,
                         describe_beat(expected[i][63:0])));
        end
      end
      frame++;
      taken_in_frame = 0;
    end
  endtask

  always @(posedge clk) begin
    if (check_enable) begin
      if ($isunknown(tvalid)) begin
        fail("axis: m_axis_tvalid unknown");
      end else if (tvalid && $isunknown({tdata, tlast})) begin
        fail("axis: m_axis_tdata or m_axis_tlast unknown while valid");
      end
      if (tvalid === 1'b1 && idle_expected) begin
        fail("axis: m_axis_tvalid high during core reset or the track sweep");
      end
      if (stalled && !idle_expected && (tvalid !== 1'b1 || {tlast, tdata} !== stalled_beat)) begin
        fail("axis: beat changed or withdrawn while m_axis_tready was low");
      end
      stalled <= tvalid === 1'b1 && !tready && !idle_expected;
      stalled_beat <= {tlast, tdata};
      if (tvalid === 1'b1 && tready) begin
        take(tdata, tlast);
        received++;
      end
    end
  end

  function automatic logic complete();
    return frame >= frames;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int f = frame; f < frames; f++) begin
      for (int i = frame_first[f]; i < frame_first[f] + frame_size[f]; i++) begin
        if (!matched[i]) begin
          if (shown < 8) begin
            $display("        missing in frame %0d: %s", f, describe_beat(expected[i][63:0]));
          end
          shown++;
        end
      end
    end
    fail($sformatf("axis: %0d of %0d expected beats not received (frames done %0d of %0d)",
                   shown, beats, frame, frames));
  endfunction

endmodule
