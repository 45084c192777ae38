module bcc_mac (
  input  logic               clk,
  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  output logic signed [35:0] p0,
  output logic signed [35:0] p1
);

  logic signed [27:0] low0_q;
  logic signed [26:0] high0_q;
  logic signed [27:0] low1_q;
  logic signed [26:0] high1_q;

  // partial products on the low and high halves of b
  always_ff @(posedge clk) begin
    low0_q  <= a0 * $signed({1'b0, b0[8:0]});
    high0_q <= a0 * $signed(b0[17:9]);
    low1_q  <= a1 * $signed({1'b0, b1[8:0]});
    high1_q <= a1 * $signed(b1[17:9]);
  end

  always_ff @(posedge clk) begin
    p0 <= (36'(high0_q) <<< 9) + 36'(low0_q);
    p1 <= (36'(high1_q) <<< 9) + 36'(low1_q);
  end

endmodule
