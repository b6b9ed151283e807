// Register ring master
//
// We take one SoC access at a time, send it around the ring as a four-flit
// request frame and keep one frame of our own on the ring until the answer
// comes back. Each time our frame returns without a response we send a poll
// with the same tag, and a response with another tag is dropped. If no
// response has come 256 ring cycles after the request went out, the SoC gets
// an error.
module ring_master
  import tofd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,

  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data
);

  localparam int TIMER_W = $clog2(RING_TIMEOUT);

  // Access held from the request port
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  tag;
  logic        waiting;
  logic        accept;

  // Frame sender
  logic        send_busy;
  logic [1:0]  send_flit;
  logic        send_poll;
  logic        start_request;
  logic        start_poll;
  logic [1:0]  send_kind;
  logic [15:0] send_header;

  // Frame receiver
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  receive_flit;
  logic [1:0]  receive_kind;
  logic [3:0]  receive_tag;
  logic        receive_error;
  logic [15:0] receive_low;
  logic        frame_end;
  logic        frame_ours;
  logic        frame_response;

  // Timeout
  logic [TIMER_W-1:0] timer;
  logic               timer_run;
  logic               timeout;

  logic        answer;

  // Request port
  // The request registers next to the pins take the access on the transfer
  // edge, and ready falls on that same edge.
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else if (accept) begin
      req_ready <= 1'b0;
    end else if (!waiting && !start_request) begin
      req_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 4'd0;
    end else if (accept) begin
      tag <= tag + 4'd1;
    end
  end

  // Access state
  // The request frame goes out as soon as the sender is free; a frame still
  // on its way from an access that timed out is finished first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else if (accept) begin
      start_request <= 1'b1;
    end else if (!send_busy) begin
      start_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (accept) begin
      waiting <= 1'b1;
    end else if (answer) begin
      waiting <= 1'b0;
    end
  end

  // Sender
  assign start_poll = waiting & frame_end & frame_ours & ~frame_response & ~timeout;
  assign send_kind = send_poll ? RING_POLL : (access_write ? RING_WRITE : RING_READ);
  assign send_header = {send_kind, tag, access_addr[15:12], 1'b0, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_flit <= 2'd0;
      send_poll <= 1'b0;
    end else if (!send_busy) begin
      if (start_request && !timeout) begin
        send_busy <= 1'b1;
        send_poll <= 1'b0;
      end else if (start_poll) begin
        send_busy <= 1'b1;
        send_poll <= 1'b1;
      end
    end else begin
      send_flit <= send_flit + 2'd1;
      if (send_flit == 2'd3) begin
        send_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (send_busy) begin
      case (send_flit)
        2'd0: ring_out_data <= send_header;
        2'd1: ring_out_data <= access_addr;
        2'd2: ring_out_data <= access_wdata[15:0];
        default: ring_out_data <= access_wdata[31:16];
      endcase
    end
  end

  // Receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_flit <= 2'd0;
    end else if (in_valid) begin
      receive_flit <= receive_flit + 2'd1;
    end else begin
      receive_flit <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && receive_flit == 2'd0) begin
      receive_kind <= in_data[15:14];
      receive_tag <= in_data[13:10];
      receive_error <= in_data[5];
    end
    if (in_valid && receive_flit == 2'd2) begin
      receive_low <= in_data;
    end
  end

  assign frame_end = in_valid & (receive_flit == 2'd3);
  assign frame_ours = receive_tag == tag;
  assign frame_response = receive_kind == RING_RESPONSE;

  // Timeout
  // The timer starts with the request's first flit on the ring, so the error
  // answer leaves exactly RING_TIMEOUT cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_run <= 1'b0;
      timer <= '0;
    end else if (answer) begin
      timer_run <= 1'b0;
      timer <= '0;
    end else if (timer_run) begin
      timer <= timer + 1'b1;
    end else if (waiting && send_busy && !send_poll) begin
      timer_run <= 1'b1;
      timer <= '0;
    end
  end

  assign timeout = timer_run & (timer == TIMER_W'(RING_TIMEOUT - 1));

  // Response port
  assign answer = waiting & ((frame_end & frame_ours & frame_response) | timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_error <= 1'b0;
      rsp_rdata <= 32'd0;
    end else if (answer) begin
      if (timeout) begin
        rsp_error <= 1'b1;
        rsp_rdata <= 32'd0;
      end else begin
        rsp_error <= receive_error;
        rsp_rdata <= access_write ? 32'd0 : {in_data, receive_low};
      end
    end
  end

endmodule
