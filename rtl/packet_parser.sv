// Packet checks and commits for the words popped from the deskew buffer
//
// A packet is collected from its SOP to its EOP and takes effect only at an
// EOP that closes a well-formed packet with a good CRC. OPEN, CLOSE and TAPS
// commit as pulses to the engines and the phase unit. EVENTS words wait in an
// 8-word buffer and are sent to the event decoder one a cycle after the
// commit, each as four events of a valid bit and a 6-bit bin. Every MARK goes
// on to the result builder as an end-of-frame event.
module packet_parser
  import tofd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic                    pop_valid,
  input  logic [35:0]             pop_word,
  input  logic [HIST_ENGINES-1:0] spot_open,
  input  logic [HIST_ENGINES-1:0] accepting,
  output logic                    mark,
  output logic                    commit_open,
  output logic                    commit_close,
  output logic                    commit_taps,
  output logic [SLOT_W-1:0]       commit_slot,
  output logic [9:0]              commit_spot,
  output logic                    taps_start,
  output logic                    taps_valid,
  output logic                    taps_second,
  output logic [23:0]             taps_word,
  output logic                    event_valid,
  output logic [SLOT_W-1:0]       event_slot,
  output logic [27:0]             event_word,
  output logic                    format_error
);

  localparam int EVENT_WORDS = 8;
  localparam logic [5:0] MAX_WORDS = 6'd63;

  logic              word_good;
  logic [2:0]        word_type;
  logic [31:0]       word_data;
  logic              is_sop;
  logic              is_data;
  logic              is_eop;
  logic              is_mark;
  logic              is_reserved;

  logic              in_packet;
  logic              packet_bad;
  logic [1:0]        kind;
  logic [SLOT_W-1:0] slot;
  logic [9:0]        spot;
  logic              header_ok;
  logic [5:0]        expected_words;
  logic [5:0]        data_words;

  logic [1:0]        header_kind;
  logic [SLOT_W-1:0] header_slot;
  logic [4:0]        header_count;
  logic              header_slot_ok;
  logic              header_count_ok;
  logic [5:0]        header_words;

  logic [7:0]        open_by_slot;
  logic [7:0]        accepting_by_slot;
  logic              slot_open;
  logic              slot_accepting;
  logic              closes_packet;
  logic              well_formed;
  logic              commits;
  logic              stray_word;
  logic              open_twice;
  logic              refused;
  logic              error;

  logic              drain_active;
  logic [2:0]        drain_index;
  logic [2:0]        drain_last;
  logic [27:0]       word_events;
  logic [EVENT_WORDS-1:0][27:0] event_buffer;

  // Popped word
  assign word_good = pop_word[35];
  assign word_type = pop_word[34:32];
  assign word_data = pop_word[31:0];
  assign is_sop = pop_valid && word_type == TYPE_SOP;
  assign is_data = pop_valid && word_type == TYPE_DATA;
  assign is_eop = pop_valid && word_type == TYPE_EOP;
  assign is_mark = pop_valid && word_type == TYPE_MARK;
  assign is_reserved = pop_valid && word_type[2:1] == 2'b11;

  // Header checks, taken at the SOP
  assign header_kind = word_data[31:30];
  assign header_slot = word_data[29:27];
  assign header_count = word_data[26:22];
  assign header_slot_ok = header_slot < SLOT_W'(HIST_ENGINES);

  always_comb begin
    case (header_kind)
      KIND_EVENTS: begin
        header_count_ok = header_count >= 5'd1 && header_count <= 5'd8;
        header_words = {1'b0, header_count};
      end
      KIND_TAPS: begin
        header_count_ok = header_count >= 5'd1 && header_count <= 5'd16;
        header_words = {header_count, 1'b0};
      end
      default: begin
        header_count_ok = header_count == 5'd0;
        header_words = 6'd0;
      end
    endcase
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      in_packet <= 1'b0;
      packet_bad <= 1'b0;
    end else if (is_sop) begin
      in_packet <= 1'b1;
      packet_bad <= 1'b0;
    end else if (is_eop || is_mark) begin
      in_packet <= 1'b0;
    end else if (is_reserved && in_packet) begin
      packet_bad <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (is_sop) begin
      kind <= header_kind;
      slot <= header_slot;
      spot <= word_data[9:0];
      header_ok <= header_slot_ok && header_count_ok;
      expected_words <= header_words;
    end
  end

  always_ff @(posedge clk) begin
    if (is_sop) begin
      data_words <= '0;
    end else if (is_data && data_words != MAX_WORDS) begin
      data_words <= data_words + 6'd1;
    end
  end

  // Decision at the EOP
  assign open_by_slot = 8'(spot_open);
  assign accepting_by_slot = 8'(accepting);
  assign slot_open = open_by_slot[slot];
  assign slot_accepting = accepting_by_slot[slot];
  assign closes_packet = is_eop && in_packet;
  assign well_formed = !packet_bad && header_ok && data_words == expected_words;
  assign commits = closes_packet && word_good && well_formed
                   && (kind == KIND_OPEN || kind == KIND_TAPS || slot_accepting);
  assign open_twice = commits && kind == KIND_OPEN && slot_open;
  assign refused = closes_packet && word_good && well_formed && !commits;
  assign stray_word = (is_data || is_eop) && !in_packet;

  // One error at most per word: a stray word, a packet cut by an SOP or a
  // MARK, a malformed packet at its EOP, a commit that the slot refuses, or an
  // OPEN that replaces an open spot (which still commits).
  assign error = stray_word
                 || ((is_sop || is_mark) && in_packet)
                 || (closes_packet && packet_bad)
                 || (closes_packet && word_good && !well_formed)
                 || refused
                 || open_twice;

  // A MARK that the deskew buffer popped goes on even into a flush, since
  // the top waits for the token of every MARK it popped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= 1'b0;
    end else begin
      mark <= is_mark;
    end
  end

  // Commits and errors
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      commit_open <= 1'b0;
      commit_close <= 1'b0;
      commit_taps <= 1'b0;
      format_error <= 1'b0;
    end else begin
      commit_open <= commits && kind == KIND_OPEN;
      commit_close <= commits && kind == KIND_CLOSE;
      commit_taps <= commits && kind == KIND_TAPS;
      format_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= slot;
    commit_spot <= spot;
  end

  // Tap words to the phase unit
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      taps_start <= 1'b0;
      taps_valid <= 1'b0;
    end else begin
      taps_start <= is_sop && header_kind == KIND_TAPS;
      taps_valid <= is_data && in_packet && kind == KIND_TAPS;
    end
  end

  always_ff @(posedge clk) begin
    taps_second <= data_words[0];
    taps_word <= word_data[23:0];
  end

  // EVENTS buffer, one clock gate per word. Bit 6 of each event is not
  // stored, since it carries nothing.
  for (genvar k = 0; k < 4; k++) begin : g_event
    assign word_events[7*k+6 -: 7] = {word_data[8*k+7], word_data[8*k+5 -: 6]};
  end

  for (genvar w = 0; w < EVENT_WORDS; w++) begin : g_event_word
    logic        word_clk;
    logic [27:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(is_data && in_packet && kind == KIND_EVENTS && data_words == 6'(w)),
      .scan_en(scan_en),
      .clk_gated(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= word_events;
    end

    assign event_buffer[w] = stored;
  end

  // Drain after the commit, one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drain_active <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      if (commits && kind == KIND_EVENTS) begin
        drain_active <= 1'b1;
      end else if (drain_index == drain_last) begin
        drain_active <= 1'b0;
      end
      event_valid <= drain_active;
    end
  end

  always_ff @(posedge clk) begin
    if (commits && kind == KIND_EVENTS) begin
      drain_index <= '0;
      drain_last <= 3'(expected_words - 6'd1);
      event_slot <= slot;
    end else if (drain_active) begin
      drain_index <= drain_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_active) begin
      event_word <= event_buffer[drain_index];
    end
  end

endmodule
