module bcc_probe_gen (
  input  logic        clk,
  input  logic [30:0] seed,
  input  logic        first,
  input  logic        step,
  output logic [1:0]  symbol_0,
  output logic [1:0]  symbol_1
);

  logic [30:0] state;
  logic [30:0] start;
  logic [3:0]  bits;

  // the seed is loaded at the first beat, before its symbols are made
  always_comb begin
    if (!first) begin
      start = state;
    end else if (seed == '0) begin
      start = 31'd1;
    end else begin
      start = seed;
    end
  end

  // four steps of x^31 + x^28 + 1; every tap is still an old bit
  assign bits[3] = start[30] ^ start[27];
  assign bits[2] = start[29] ^ start[26];
  assign bits[1] = start[28] ^ start[25];
  assign bits[0] = start[27] ^ start[24];

  assign symbol_0 = bits[3:2];
  assign symbol_1 = bits[1:0];

  always_ff @(posedge clk) begin
    if (step) begin
      state <= {start[26:0], bits};
    end
  end

endmodule
