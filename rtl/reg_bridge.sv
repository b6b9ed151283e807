// Register access crossing from the ring clock into one domain
//
// The ring side holds the offset, write flag and data and flips a request
// toggle. The domain side copies the held fields when it sees the toggle,
// pulses reg_req, samples reg_rdata one cycle later and flips the acknowledge
// toggle with the read data held. A domain reset absorbs any request in
// flight without performing it.
module reg_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        domain_up,
  input  logic        load_offset,
  input  logic        load_write,
  input  logic [9:0]  load_offset_value,
  input  logic        load_low,
  input  logic        load_high,
  input  logic [15:0] load_half,
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [31:0] rdata,

  // Domain side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_offset,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        req_toggle;
  logic        ack_toggle;
  logic        req_sync;
  logic        ack_sync;
  logic        busy_last;
  logic        down_seen;
  logic        held_write;
  logic [9:0]  held_offset;
  logic [31:0] held_wdata;
  logic        sample;
  logic [31:0] rdata_held;

  // Ring side
  sync2 #(.WIDTH(1)) u_ack_sync (
    .clk(ring_clk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  assign busy = req_toggle != ack_sync;
  assign done = busy_last && !busy;
  assign failed = down_seen || !domain_up;
  assign rdata = rdata_held;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
      busy_last <= 1'b0;
      down_seen <= 1'b0;
      held_write <= 1'b0;
      held_offset <= '0;
    end else begin
      busy_last <= busy;
      if (load_offset) begin
        held_write <= load_write;
        held_offset <= load_offset_value;
      end
      if (load_high) begin
        req_toggle <= !req_toggle;
        down_seen <= 1'b0;
      end else if (busy && !domain_up) begin
        down_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_low) begin
      held_wdata[15:0] <= load_half;
    end
    if (load_high) begin
      held_wdata[31:16] <= load_half;
    end
  end

  // Domain side
  sync2 #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(req_toggle),
    .q(req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= req_sync;
      reg_req <= 1'b0;
      sample <= 1'b0;
    end else begin
      reg_req <= req_sync != ack_toggle && !reg_req && !sample;
      sample <= reg_req;
      if (sample) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // Held fields, stable for the whole crossing
  always_ff @(posedge clk) begin
    if (req_sync != ack_toggle && !reg_req && !sample) begin
      reg_write <= held_write;
      reg_offset <= held_offset;
      reg_wdata <= held_wdata;
    end
    if (sample) begin
      rdata_held <= reg_write ? '0 : reg_rdata;
    end
  end

endmodule
