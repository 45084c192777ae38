module bcc_rsqrt (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] d,
  output logic        out_valid,
  output logic [16:0] rm,
  output logic [3:0]  e
);

  import bcc_tables_pkg::*;

  logic [3:0]  pair;
  logic [3:0]  shift;
  logic [17:0] dn_top;
  logic [6:0]  index;
  logic [17:0] b;
  logic [17:0] rm_raw;

  logic        valid_1;
  logic [3:0]  e_1;
  logic [17:0] dn_1;

  logic        valid_2;
  logic [3:0]  e_2;
  logic [17:0] dn_2;
  logic [16:0] y0_2;
  logic [17:0] a_2;

  logic        valid_3;
  logic [3:0]  e_3;
  logic [16:0] y0_3;
  logic [22:0] b_part_3 [4];

  logic        valid_4;
  logic [3:0]  e_4;
  logic [16:0] y0_4;
  logic [17:0] b_4;

  logic        valid_5;
  logic [3:0]  e_5;
  logic [16:0] y0_5;
  logic [21:0] yb_part_5 [4];

  // The square of the seed depends only on the table index, so it is read
  // from a second table instead of being multiplied. This saves two stages.
  logic [17:0] square_t [128];

  for (genvar q = 0; q < 128; q++) begin : g_square
    localparam logic [16:0] ROOT = rsqrt_t(7'(q));
    localparam logic [33:0] SQUARE = 34'(ROOT) * 34'(ROOT);
    assign square_t[q] = SQUARE[33:16];
  end

  // normalize by bit pairs
  always_comb begin
    pair = '0;
    for (int j = 1; j < 16; j++) begin
      if (d[2*j +: 2] != 2'b00) begin
        pair = 4'(j);
      end
    end
  end

  // shift is e + 1, and dn_top is dn[29:12]
  assign shift = 4'd15 - pair;
  assign dn_top = 18'((d << {shift, 1'b0}) >> 14);

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    e_1 <= shift - 4'd1;
    dn_1 <= dn_top;
  end

  // seed and its square
  assign index = dn_1[17:11];

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    e_2 <= e_1;
    dn_2 <= dn_1;
    y0_2 <= rsqrt_t(index);
    a_2 <= square_t[index];
  end

  // b = (dn * a) >> 18, four partial products
  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    e_3 <= e_2;
    y0_3 <= y0_2;
    b_part_3[3] <= dn_2 * a_2[17:13];
    b_part_3[2] <= 23'(dn_2 * a_2[12:9]);
    b_part_3[1] <= 23'(dn_2 * a_2[8:4]);
    b_part_3[0] <= 23'(dn_2 * a_2[3:0]);
  end

  assign b = 18'(({b_part_3[3], 13'd0} + {4'd0, b_part_3[2], 9'd0} + {9'd0, b_part_3[1], 4'd0} + {13'd0, b_part_3[0]}) >> 18);

  always_ff @(posedge clk) begin
    valid_4 <= valid_3;
    e_4 <= e_3;
    y0_4 <= y0_3;
    b_4 <= b;
  end

  // y0 * c is taken as 3 * 2^16 * y0 - y0 * b, so that c needs no stage
  always_ff @(posedge clk) begin
    valid_5 <= valid_4;
    e_5 <= e_4;
    y0_5 <= y0_4;
    yb_part_5[3] <= y0_4 * b_4[17:13];
    yb_part_5[2] <= 22'(y0_4 * b_4[12:9]);
    yb_part_5[1] <= y0_4 * b_4[8:4];
    yb_part_5[0] <= 22'(y0_4 * b_4[3:0]);
  end

  assign rm_raw = 18'(({1'b0, y0_5, 17'd0} + {2'b0, y0_5, 16'd0} - {yb_part_5[3], 13'd0} - {4'd0, yb_part_5[2], 9'd0} - {9'd0, yb_part_5[1], 4'd0} - {13'd0, yb_part_5[0]}) >> 17);

  always_ff @(posedge clk) begin
    out_valid <= valid_5;
    e <= e_5;
    if (rm_raw[17]) begin
      rm <= '1;
    end else begin
      rm <= rm_raw[16:0];
    end
  end

endmodule
