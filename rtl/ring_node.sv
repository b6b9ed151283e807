// Register ring node
//
// Every flit passes through two registers, so that the address flit is at
// the input while the header is decided. A read or write for this node starts
// a crossing into the core or lane domain and leaves as a poll of the same
// tag, or is answered at once with an error when the domain is down or still
// busy. A later poll with the tag becomes the response once the crossing is
// acknowledged.
module ring_node
  import tofd_pkg::*;
#(
  parameter bit HAS_LANE_DOMAIN = 1'b1
) (
  // Ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_reg_req,
  output logic        core_reg_write,
  output logic [9:0]  core_reg_offset,
  output logic [31:0] core_reg_wdata,
  input  logic [31:0] core_reg_rdata,

  // Lane domain
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_ready,
  output logic        lane_reg_req,
  output logic        lane_reg_write,
  output logic [9:0]  lane_reg_offset,
  output logic [31:0] lane_reg_wdata,
  input  logic [31:0] lane_reg_rdata
);

  typedef enum logic [2:0] {
    ACTION_PASS,
    ACTION_START_CORE,
    ACTION_START_LANE,
    ACTION_REFUSE,
    ACTION_ANSWER
  } action_t;

  // Flit pipeline
  logic [1:0]  in_index;
  logic        held_valid;
  logic [1:0]  held_index;
  logic [15:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_index <= '0;
      held_valid <= 1'b0;
      held_index <= '0;
    end else begin
      // The flits of a frame are contiguous, so a gap restarts the count and
      // a damaged frame cannot shift the frames after it.
      if (ring_in_valid) begin
        in_index <= in_index + 2'd1;
      end else begin
        in_index <= '0;
      end
      held_valid <= ring_in_valid;
      held_index <= in_index;
    end
  end

  always_ff @(posedge ring_clk) begin
    held_data <= ring_in_data;
  end

  // Domain status in the ring clock
  logic core_up;
  logic lane_up;

  sync2 #(.WIDTH(1)) u_core_up (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_up)
  );

  // Header decode, with the address flit at the input
  logic       header;
  logic [1:0] kind;
  logic [3:0] tag;
  logic       mine;
  logic       request;
  logic       to_core;
  logic       to_lane;
  logic       start_core;
  logic       start_lane;
  logic       refuse;
  logic       answer;
  logic       core_busy;
  logic       lane_busy;

  logic       current_valid;
  logic [3:0] current_tag;
  logic       current_lane;
  logic       current_done;
  logic       current_error;
  logic [31:0] current_rdata;

  assign header = held_valid && held_index == 2'd0;
  assign kind = held_data[15:14];
  assign tag = held_data[13:10];
  assign mine = header && held_data[9:6] == node_id;
  assign request = mine && (kind == RING_READ || kind == RING_WRITE);
  assign to_core = ring_in_valid && ring_in_data[11:10] == DOMAIN_CORE;
  assign to_lane = HAS_LANE_DOMAIN && ring_in_valid && ring_in_data[11:10] == DOMAIN_LANE;
  assign start_core = request && to_core && core_up && !core_busy;
  assign start_lane = request && to_lane && lane_up && !lane_busy;
  assign refuse = request && !start_core && !start_lane;
  assign answer = mine && kind == RING_POLL && current_valid && current_done && tag == current_tag;

  // Frame action for the flits after the header
  action_t action;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      action <= ACTION_PASS;
    end else if (header) begin
      if (start_core) begin
        action <= ACTION_START_CORE;
      end else if (start_lane) begin
        action <= ACTION_START_LANE;
      end else if (refuse) begin
        action <= ACTION_REFUSE;
      end else if (answer) begin
        action <= ACTION_ANSWER;
      end else begin
        action <= ACTION_PASS;
      end
    end
  end

  // Outgoing flit
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= held_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      if (start_core || start_lane) begin
        ring_out_data <= {RING_POLL, tag, node_id, 1'b0, 5'b0};
      end else if (refuse) begin
        ring_out_data <= {RING_RESPONSE, tag, node_id, 1'b1, 5'b0};
      end else if (answer) begin
        ring_out_data <= {RING_RESPONSE, tag, node_id, current_error, 5'b0};
      end else begin
        ring_out_data <= held_data;
      end
    end else if (action == ACTION_REFUSE && held_index[1]) begin
      ring_out_data <= '0;
    end else if (action == ACTION_ANSWER && held_index == 2'd2) begin
      ring_out_data <= current_rdata[15:0];
    end else if (action == ACTION_ANSWER && held_index == 2'd3) begin
      ring_out_data <= current_rdata[31:16];
    end else begin
      ring_out_data <= held_data;
    end
  end

  // Loads into the bridge of the started access
  logic load_offset;
  logic load_low;
  logic load_high;
  logic start_write;

  assign load_offset = held_valid && held_index == 2'd1;
  assign load_low = held_valid && held_index == 2'd2;
  assign load_high = held_valid && held_index == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (start_core || start_lane) begin
      start_write <= kind == RING_WRITE;
    end
  end

  // Current access, answered to the poll with its tag
  logic        core_done;
  logic        core_failed;
  logic [31:0] core_rdata;
  logic        lane_done;
  logic        lane_failed;
  logic [31:0] lane_rdata;
  logic        finish;
  logic        finish_failed;

  assign finish = current_valid && !current_done && (current_lane ? lane_done : core_done);
  assign finish_failed = current_lane ? lane_failed : core_failed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      current_valid <= 1'b0;
      current_lane <= 1'b0;
      current_done <= 1'b0;
      current_error <= 1'b0;
    end else if (start_core || start_lane) begin
      current_valid <= 1'b1;
      current_lane <= start_lane;
      current_done <= 1'b0;
    end else if (refuse || answer) begin
      current_valid <= 1'b0;
    end else if (finish) begin
      current_done <= 1'b1;
      current_error <= finish_failed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_core || start_lane) begin
      current_tag <= tag;
    end
    if (finish) begin
      current_rdata <= finish_failed ? '0 : (current_lane ? lane_rdata : core_rdata);
    end
  end

  // Core crossing
  reg_bridge u_core_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .domain_up(core_up),
    .load_offset(load_offset && action == ACTION_START_CORE),
    .load_write(start_write),
    .load_offset_value(held_data[9:0]),
    .load_low(load_low && action == ACTION_START_CORE),
    .load_high(load_high && action == ACTION_START_CORE),
    .load_half(held_data),
    .busy(core_busy),
    .done(core_done),
    .failed(core_failed),
    .rdata(core_rdata),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reg_req(core_reg_req),
    .reg_write(core_reg_write),
    .reg_offset(core_reg_offset),
    .reg_wdata(core_reg_wdata),
    .reg_rdata(core_reg_rdata)
  );

  // Lane crossing
  if (HAS_LANE_DOMAIN) begin : g_lane
    sync2 #(.WIDTH(1)) u_lane_up (
      .clk(ring_clk),
      .d(lane_ready),
      .q(lane_up)
    );

    reg_bridge u_lane_bridge (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .domain_up(lane_up),
      .load_offset(load_offset && action == ACTION_START_LANE),
      .load_write(start_write),
      .load_offset_value(held_data[9:0]),
      .load_low(load_low && action == ACTION_START_LANE),
      .load_high(load_high && action == ACTION_START_LANE),
      .load_half(held_data),
      .busy(lane_busy),
      .done(lane_done),
      .failed(lane_failed),
      .rdata(lane_rdata),
      .clk(lane_clk),
      .rst_n(lane_rst_n),
      .reg_req(lane_reg_req),
      .reg_write(lane_reg_write),
      .reg_offset(lane_reg_offset),
      .reg_wdata(lane_reg_wdata),
      .reg_rdata(lane_reg_rdata)
    );
  end else begin : g_no_lane
    assign lane_up = 1'b0;
    assign lane_busy = 1'b0;
    assign lane_done = 1'b0;
    assign lane_failed = 1'b0;
    assign lane_rdata = '0;
    assign lane_reg_req = 1'b0;
    assign lane_reg_write = 1'b0;
    assign lane_reg_offset = '0;
    assign lane_reg_wdata = '0;
  end

endmodule
