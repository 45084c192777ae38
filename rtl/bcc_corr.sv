module bcc_corr (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_run,
  input  logic [8:0]       s_beams,
  input  logic             beat_valid,
  input  logic             beat_user,
  input  logic [63:0]      beat_data,
  input  logic [1:0]       symbol_0,
  input  logic [1:0]       symbol_1,
  output logic             first,
  output logic             step,
  output logic             dwell_end,
  output logic [8:0]       dwell_seq,
  output logic             dwell_user,
  output logic [7:0][27:0] sum_i,
  output logic [7:0][27:0] sum_q
);

  logic             in_dwell;
  logic             sweep_done;
  logic [8:0]       beat_count;
  logic [8:0]       dwell_index;
  logic             user_seen;
  logic             last;
  logic [6:0][2:0]  history;
  logic [8:0][2:0]  window;
  logic [16:0]      plus_0;
  logic [16:0]      minus_0;
  logic [16:0]      plus_1;
  logic [16:0]      minus_1;
  logic [7:0][27:0] base_i;
  logic [7:0][27:0] base_q;

  // dwell framing
  assign first = s_run & ~sweep_done & ~in_dwell & beat_valid & beat_user;
  assign step = first | (s_run & in_dwell & beat_valid);
  assign last = s_run & in_dwell & beat_valid & (beat_count == 9'd511);

  always_ff @(posedge clk) begin
    if (rst | ~s_run) begin
      in_dwell <= 1'b0;
      sweep_done <= 1'b0;
      dwell_index <= '0;
      dwell_end <= 1'b0;
    end else begin
      dwell_end <= last;
      if (first) begin
        in_dwell <= 1'b1;
      end else if (last) begin
        in_dwell <= 1'b0;
        dwell_index <= dwell_index + 9'd1;
        sweep_done <= (dwell_index + 9'd1 == s_beams);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      beat_count <= 9'd1;
      user_seen <= 1'b0;
    end else if (step) begin
      beat_count <= beat_count + 9'd1;
      user_seen <= user_seen | beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      dwell_seq <= dwell_index;
      dwell_user <= user_seen | beat_user;
    end
  end

  // probe line, {valid, bi, bq}, with p[n] = 0 before the dwell
  assign window[0] = {1'b1, symbol_1};
  assign window[1] = {1'b1, symbol_0};

  for (genvar k = 2; k < 9; k++) begin : g_window
    assign window[k] = first ? 3'b000 : history[k-2];
  end

  always_ff @(posedge clk) begin
    if (step) begin
      history <= {window[6:0]};
    end
  end

  // With a = re + im and b = re - im, s * conj(p) is one of +-a and +-b in
  // both parts, so the lags share four adders and each sum takes two terms.
  assign plus_0 = 17'(signed'(beat_data[15:0])) + 17'(signed'(beat_data[31:16]));
  assign minus_0 = 17'(signed'(beat_data[15:0])) - 17'(signed'(beat_data[31:16]));
  assign plus_1 = 17'(signed'(beat_data[47:32])) + 17'(signed'(beat_data[63:48]));
  assign minus_1 = 17'(signed'(beat_data[47:32])) - 17'(signed'(beat_data[63:48]));

  for (genvar l = 0; l < 8; l++) begin : g_lag
    assign base_i[l] = first ? '0 : sum_i[l];
    assign base_q[l] = first ? '0 : sum_q[l];

    always_ff @(posedge clk) begin
      if (step) begin
        sum_i[l] <= accumulate(base_i[l], window[l+1], window[l], 1'b0);
        sum_q[l] <= accumulate(base_q[l], window[l+1], window[l], 1'b1);
      end
    end
  end

  // The three operands are compressed to two and added once. One negation
  // carry fills the free lsb of the carry row, the other enters through a
  // spare low bit of the final adder.
  function automatic logic [27:0] accumulate(input logic [27:0] base, input logic [2:0] symbol_early, input logic [2:0] symbol_late, input logic quadrature);
    logic [27:0] early;
    logic [27:0] late;
    logic [27:0] partial;
    logic [26:0] carry;
    logic [28:0] total;
    early = term(symbol_early, plus_0, minus_0, quadrature);
    late = term(symbol_late, plus_1, minus_1, quadrature);
    partial = base ^ early ^ late;
    carry = (base[26:0] & early[26:0]) | (base[26:0] & late[26:0]) | (early[26:0] & late[26:0]);
    total = {partial, 1'b1} + {carry, sign(symbol_early, quadrature), sign(symbol_late, quadrature)};
    accumulate = 28'(total >> 1);
  endfunction

  // negation is an inversion here and a carry from sign()
  function automatic logic sign(input logic [2:0] symbol, input logic quadrature);
    if (!symbol[2]) begin
      sign = 1'b0;
    end else if (quadrature) begin
      sign = ~symbol[0];
    end else begin
      sign = symbol[1];
    end
  endfunction

  function automatic logic [27:0] term(input logic [2:0] symbol, input logic [16:0] a, input logic [16:0] b, input logic quadrature);
    logic [16:0] chosen;
    if (!symbol[2]) begin
      chosen = '0;
    end else if ((symbol[1] ^ symbol[0]) ^ quadrature) begin
      chosen = b;
    end else begin
      chosen = a;
    end
    term = 28'(signed'(chosen)) ^ {28{sign(symbol, quadrature)}};
  endfunction

endmodule
