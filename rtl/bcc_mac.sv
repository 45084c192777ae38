module bcc_mac (
  input  logic               clk,
  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  output logic signed [35:0] p0,
  output logic signed [35:0] p1
);

  logic signed [23:0] high0_q;
  logic signed [24:0] mid0_q;
  logic signed [24:0] low0_q;
  logic signed [23:0] high1_q;
  logic signed [24:0] mid1_q;
  logic signed [24:0] low1_q;

  // partial products on three 6-bit slices of b, so that each tree is short
  always_ff @(posedge clk) begin
    high0_q <= a0 * $signed(b0[17:12]);
    mid0_q  <= a0 * $signed({1'b0, b0[11:6]});
    low0_q  <= a0 * $signed({1'b0, b0[5:0]});
    high1_q <= a1 * $signed(b1[17:12]);
    mid1_q  <= a1 * $signed({1'b0, b1[11:6]});
    low1_q  <= a1 * $signed({1'b0, b1[5:0]});
  end

  always_ff @(posedge clk) begin
    p0 <= (36'(high0_q) <<< 12) + (36'(mid0_q) <<< 6) + 36'(low0_q);
    p1 <= (36'(high1_q) <<< 12) + (36'(mid1_q) <<< 6) + 36'(low1_q);
  end

endmodule
