// Spot results and end-of-frame tokens, sent to the top on credits
//
// Every CLOSE commit and every MARK starts a fixed delay, so each result is
// formed exactly RESULT_LATENCY cycles after its CLOSE, from the engine's peak
// and the slot's phase, and each token the same time after its MARK. They
// enter a 4-entry FIFO in packet order. A flush cancels the results in
// flight but not the tokens, so every MARK the lane popped gives a token. A result needs two free entries and
// no token waiting, or it is dropped and counted. A token that finds the FIFO
// full waits in a counter and is written as soon as an entry frees. The FIFO
// sends one record a cycle while the lane holds a credit.
module result_builder
  import tofd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                flush,
  input  logic                                mark,
  input  logic                                commit_close,
  input  logic [SLOT_W-1:0]                   commit_slot,
  input  logic [HIST_ENGINES-1:0]             phase_valid,
  input  logic [HIST_ENGINES-1:0][15:0]       phase,
  input  logic [HIST_ENGINES-1:0][15:0]       amplitude,
  input  logic [HIST_ENGINES-1:0][9:0]        engine_spot,
  input  logic [HIST_ENGINES-1:0][5:0]        engine_peak,
  input  logic [HIST_ENGINES-1:0][BIN_W-1:0]  engine_minus,
  input  logic [HIST_ENGINES-1:0][BIN_W-1:0]  engine_count,
  input  logic [HIST_ENGINES-1:0][BIN_W-1:0]  engine_plus,
  input  logic [BIN_W-1:0]                    hist_min_count,
  input  logic                                credit,
  output logic                                res_valid,
  output logic [RES_W-1:0]                    res_data,
  output logic                                drop
);

  // The record is read from the engine and the phase registers one cycle
  // before it is formed.
  localparam int READ_DELAY = RESULT_LATENCY - 1;
  localparam int WAIT_W = 8;

  typedef struct packed {
    logic              token;
    logic [SLOT_W-1:0] slot;
    logic              phase_valid;
  } pending_t;

  typedef struct packed {
    logic [9:0]       spot;
    logic [15:0]      phase;
    logic [15:0]      amplitude;
    logic [5:0]       peak;
    logic [BIN_W-1:0] minus;
    logic [BIN_W-1:0] count;
    logic [BIN_W-1:0] plus;
    logic             no_phase;
  } fields_t;

  logic [7:0]                   valid_by_slot;
  logic [READ_DELAY-1:0]        delay;
  pending_t [3:0]               pending;
  logic [3:0]                   pending_live;
  logic [1:0]                   pending_write;
  logic [1:0]                   pending_read;
  pending_t                     head;
  logic                         form_token;
  logic                         form_result;
  fields_t                      selected;
  fields_t                      fields;
  logic                         fields_clk;
  logic                         peak_weak;
  logic                         peak_saturated;
  logic [RES_W-1:0]             record;

  logic [RES_FIFO_DEPTH-1:0][RES_W-1:0] fifo;
  logic [1:0]                   fifo_write;
  logic [1:0]                   fifo_read;
  logic [2:0]                   fifo_count;
  logic [WAIT_W-1:0]            tokens_waiting;
  logic [2:0]                   credits;
  logic                         token_write;
  logic                         result_write;
  logic                         write;
  logic [RES_W-1:0]             write_data;
  logic                         send;
  logic                         send_clk;

  // Fixed delay from the CLOSE commit or the MARK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= {delay[READ_DELAY-2:0], mark || commit_close};
    end
  end

  // What each delayed event is, in order. Events come at least six cycles
  // apart, so no more than four are in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
    end else begin
      if (mark || commit_close) begin
        pending_write <= pending_write + 2'd1;
      end
      if (delay[READ_DELAY-1]) begin
        pending_read <= pending_read + 2'd1;
      end
    end
  end

  assign valid_by_slot = 8'(phase_valid);

  always_ff @(posedge clk) begin
    if (mark || commit_close) begin
      pending[pending_write] <= '{
        token: mark,
        slot: commit_slot,
        phase_valid: valid_by_slot[commit_slot]
      };
    end
  end

  // Results in flight at a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_live <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (flush) begin
          pending_live[entry] <= 1'b0;
        end else if ((mark || commit_close) && pending_write == 2'(entry)) begin
          pending_live[entry] <= 1'b1;
        end
      end
    end
  end

  assign head = pending[pending_read];

  // Read the engine and the phase of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_token <= 1'b0;
    end else begin
      form_token <= delay[READ_DELAY-1] && head.token;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      form_result <= 1'b0;
    end else begin
      form_result <= delay[READ_DELAY-1] && !head.token && pending_live[pending_read];
    end
  end

  clock_gate u_fields_gate (
    .clk(clk),
    .enable(delay[READ_DELAY-1] && !head.token),
    .scan_en(scan_en),
    .clk_gated(fields_clk)
  );

  always_comb begin
    selected = '0;
    for (int e = 0; e < HIST_ENGINES; e++) begin
      if (head.slot == SLOT_W'(e)) begin
        selected.spot = engine_spot[e];
        selected.phase = head.phase_valid ? phase[e] : '0;
        selected.amplitude = head.phase_valid ? amplitude[e] : '0;
        selected.peak = engine_peak[e];
        selected.minus = engine_minus[e];
        selected.count = engine_count[e];
        selected.plus = engine_plus[e];
      end
    end
    selected.no_phase = !head.phase_valid;
  end

  always_ff @(posedge fields_clk) begin
    fields <= selected;
  end

  // Form the record
  assign peak_weak = fields.count < hist_min_count;
  assign peak_saturated = fields.minus == '1 || fields.count == '1 || fields.plus == '1;
  assign record = {1'b0, fields, peak_weak, peak_saturated};

  // Admission to the FIFO
  assign token_write = (tokens_waiting != '0 || form_token) && fifo_count != 3'(RES_FIFO_DEPTH);
  assign result_write = form_result && tokens_waiting == '0 && fifo_count <= 3'(RES_FIFO_DEPTH - 2);
  assign write = token_write || result_write;
  assign write_data = token_write ? RES_W'(1) << RES_TOKEN : record;
  assign send = fifo_count != '0 && credits != '0;

  // The waiting count saturates; it only grows while the top holds back
  // every credit for a whole frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_waiting <= '0;
    end else if (form_token && !token_write && tokens_waiting != '1) begin
      tokens_waiting <= tokens_waiting + 1'b1;
    end else if (!form_token && token_write) begin
      tokens_waiting <= tokens_waiting - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= form_result && !result_write;
    end
  end

  // Result FIFO, one clock gate per entry
  for (genvar entry = 0; entry < RES_FIFO_DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [RES_W-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && fifo_write == 2'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign fifo[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (write) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (send) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (write && !send) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (send && !write) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // Credits and the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(RES_FIFO_DEPTH);
    end else if (send && !credit) begin
      credits <= credits - 3'd1;
    end else if (credit && !send) begin
      credits <= credits + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .clk_gated(send_clk)
  );

  always_ff @(posedge send_clk) begin
    res_data <= fifo[fifo_read];
  end

endmodule
