// SoC side of the register request port: one access at a time, with protocol checks
module ring_host
  import tofd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  localparam int READY_LIMIT = 4000;
  localparam int RESPONSE_LIMIT = 320;

  // The ring's reset takes hold 2 to 3 cycles after the pin falls, so an
  // access may still be answered in those cycles.
  localparam int RESET_GRACE = 4;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_WAIT
  } host_state_t;

  host_state_t state = HOST_IDLE;
  logic pending = 1'b0;
  logic pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;
  logic [31:0] result_rdata;
  logic result_error;
  int result_status;
  int result_cycles;
  int timer;
  int reset_cycles = 0;
  logic last_rst_n = 1'b0;
  logic [31:0] last_rdata;
  logic last_error;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
  end

  // Request, transfer, response
  always @(posedge clk) begin
    timer <= timer + 1;
    case (state)
      HOST_IDLE: begin
        if (pending && rst_n) begin
          req_valid <= 1'b1;
          req_write <= pending_write;
          req_addr <= pending_addr;
          req_wdata <= pending_wdata;
          timer <= 0;
          state <= HOST_REQUEST;
        end
      end
      HOST_REQUEST: begin
        if (!rst_n && reset_cycles >= RESET_GRACE) begin
          req_valid <= 1'b0;
          result_status = RING_LOST;
          pending = 1'b0;
          state <= HOST_IDLE;
        end else if (req_ready === 1'b1) begin
          req_valid <= 1'b0;
          timer <= 0;
          state <= HOST_WAIT;
        end else if (timer > READY_LIMIT) begin
          fail($sformatf("ring: request %04h never accepted", pending_addr));
          req_valid <= 1'b0;
          result_status = RING_SILENT;
          pending = 1'b0;
          state <= HOST_IDLE;
        end
      end
      HOST_WAIT: begin
        if (!rst_n && reset_cycles >= RESET_GRACE) begin
          result_status = RING_LOST;
          pending = 1'b0;
          state <= HOST_IDLE;
        end else if (rsp_valid === 1'b1) begin
          result_rdata = rsp_rdata;
          result_error = rsp_error;
          result_cycles = timer;
          result_status = RING_DONE;
          pending = 1'b0;
          state <= HOST_IDLE;
        end else if (timer > RESPONSE_LIMIT) begin
          fail($sformatf("ring: no response to the access at %04h in %0d cycles", pending_addr,
                         RESPONSE_LIMIT));
          result_status = RING_SILENT;
          pending = 1'b0;
          state <= HOST_IDLE;
        end
      end
      default: state <= HOST_IDLE;
    endcase
  end

  // Port checks
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (check_enable) begin
      if ($isunknown(rsp_valid) || $isunknown(req_ready)) begin
        fail("ring: ring_rsp_valid or ring_req_ready unknown");
      end
      if (rsp_valid === 1'b1 && state != HOST_WAIT) begin
        fail($sformatf("ring: response with no access outstanding (rdata %08h error %0b)",
                       rsp_rdata, rsp_error));
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_rdata, rsp_error})) begin
        fail("ring: response data unknown");
      end
      if (!rst_n && reset_cycles > 4 && req_ready === 1'b1) begin
        fail("ring: ring_req_ready high during ring reset");
      end

      // Read data and error hold from one response to the next
      if (rst_n && last_rst_n && rsp_valid !== 1'b1
          && {rsp_rdata, rsp_error} !== {last_rdata, last_error}) begin
        fail($sformatf("ring: response fields changed between responses (%08h %0b, were %08h %0b)",
                       rsp_rdata, rsp_error, last_rdata, last_error));
      end
    end
    last_rst_n <= rst_n;
    last_rdata <= rsp_rdata;
    last_error <= rsp_error;
  end

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output int status,
                        output int cycles);
    while (pending) begin
      @(posedge clk);
    end
    pending_write = write;
    pending_addr = addr;
    pending_wdata = wdata;
    pending = 1'b1;
    wait (!pending);
    rdata = result_rdata;
    error = result_error;
    status = result_status;
    cycles = result_cycles;
    if (status == RING_DONE && !error && cycles > ANSWER_LIMIT) begin
      fail($sformatf("ring: access at %04h answered after %0d cycles, later than its first poll",
                     addr, cycles));
    end
  endtask

endmodule
