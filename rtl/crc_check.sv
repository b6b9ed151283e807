// CRC-32 check of each packet, one word a cycle
//
// The CRC restarts at every SOP and runs over the header and the DATA words,
// bytes taken from bits 7:0 upwards as zlib does. An EOP that closes an open
// packet is marked good when its word equals the inverted CRC, and a mismatch
// is counted. A MARK or a reserved type closes the packet without a check,
// since the parser drops such a packet anyway.
module crc_check
  import tofd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_type,
  output logic [31:0] out_data,
  output logic [2:0]  out_type,
  output logic        out_good,
  output logic [15:0] crc_errors
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc ^ data;
    for (int i = 0; i < 32; i++) begin
      state = (state >> 1) ^ (POLY & {32{state[0]}});
    end
    return state;
  endfunction

  logic        open;
  logic [31:0] crc;
  logic        is_sop;
  logic        is_data;
  logic        is_eop;
  logic        closes;
  logic        match;
  logic        bad_eop;

  assign is_sop = in_type == TYPE_SOP;
  assign is_data = in_type == TYPE_DATA;
  assign is_eop = in_type == TYPE_EOP;
  assign closes = is_eop || in_type == TYPE_MARK || in_type[2:1] == 2'b11;
  assign match = in_data == ~crc;
  assign bad_eop = open && is_eop && !match;

  // Packet state and CRC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      crc <= '1;
    end else if (is_sop) begin
      open <= 1'b1;
      crc <= crc_word('1, in_data);
    end else if (is_data) begin
      crc <= crc_word(crc, in_data);
    end else if (closes) begin
      open <= 1'b0;
    end
  end

  // Marked word
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_type <= in_type;
    out_good <= open && is_eop && match;
  end

  // Bad EOP counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
    end else if (bad_eop && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

endmodule
