// One lane PHY: recovered clock and the transmitted words, delayed by the lane's skew
module phy_lane
  import tofd_tb_pkg::*;
(
  input  logic        start,
  input  int          lane,
  input  longint      period_fs,
  input  int          phase_ps,
  input  int          skew,
  input  logic        stop,
  output logic        rclk,
  output logic [31:0] data,
  output logic [2:0]  word_type
);

  logic [35:0] words [MAX_WORDS];
  int count;
  logic [35:0] next_word;

  function automatic logic [35:0] word_at(longint index);
    if (index < 0) begin
      return {1'b0, TYPE_IDLE, 32'd0};
    end
    if (index < count) begin
      return words[index];
    end
    if (index % SKP_INTERVAL < 2) begin
      return {1'b0, TYPE_SKP, 32'd0};
    end
    return {1'b0, TYPE_IDLE, 32'd0};
  endfunction

  initial begin
    longint edge_index;
    longint rise_fs;

    rclk = 1'b0;
    data = '0;
    word_type = TYPE_IDLE;
    wait (start);
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = 36'h8_0000_0000;
    end
    $readmemh(case_file($sformatf("lane%0d.hex", lane)), words);
    count = 0;
    while (count < MAX_WORDS && !words[count][35]) begin
      count++;
    end
    if (count == 0) begin
      fail($sformatf("lane %0d: no words in %s", lane, case_file($sformatf("lane%0d.hex", lane))));
    end

    // Edges stay on the transmitter's grid, so a stopped clock loses its words
    edge_index = 0;
    forever begin
      rise_fs = longint'(phase_ps) * 1000 + edge_index * period_fs;
      #(real'(rise_fs) / 1000.0 * 1ps - $realtime);
      if (!stop) begin
        next_word = word_at(edge_index - longint'(skew));
        rclk = 1'b1;
      end
      #(real'(rise_fs + period_fs / 2) / 1000.0 * 1ps - $realtime);
      rclk = 1'b0;
      edge_index++;
    end
  end

  always @(posedge rclk) begin
    word_type <= next_word[34:32];
    data <= next_word[31:0];
  end

endmodule
