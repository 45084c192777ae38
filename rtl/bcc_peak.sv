module bcc_peak (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             dwell_end,
  input  logic [8:0]       dwell_seq,
  input  logic             dwell_user,
  input  logic             s_run,
  input  logic [3:0]       s_id,
  input  logic [7:0][27:0] sum_i,
  input  logic [7:0][27:0] sum_q,
  output logic             send,
  output logic [3:0]       send_id,
  output logic [8:0]       send_seq,
  output logic [2:0]       send_lag,
  output logic             send_user,
  output logic [23:0]      send_yi,
  output logic [23:0]      send_yq,
  output logic [31:0]      send_ppeak,
  output logic [31:0]      send_noise
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SQUARE,
    TALLY,
    SPLIT,
    DIVIDE,
    PICK_I,
    PICK_Q
  } phase_t;

  phase_t            phase;
  logic              hold_clk;
  logic [7:0][23:0]  held_i;
  logic [7:0][23:0]  held_q;
  logic [2:0]        lag;
  logic              part;
  logic [5:0]        count;
  logic [3:0]        pick_sel;
  logic [23:0]       picked;
  logic [23:0]       magnitude;
  logic [45:0]       multiplicand;
  logic [23:0]       multiplier;
  logic [45:0]       square_sum;
  logic [31:0]       power;
  logic [33:0]       total;
  logic [32:0]       quotient;
  logic [2:0]        remainder;
  logic [3:0]        partial;

  // correlations of the finished dwell, as c = C >>> 4
  bcc_icg u_hold_gate (
    .clk     (clk),
    .en      (dwell_end),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int l = 0; l < 8; l++) begin
      held_i[l] <= sum_i[l][27:4];
      held_q[l] <= sum_q[l][27:4];
    end
    send_id <= s_id;
    send_seq <= dwell_seq;
    send_user <= dwell_user;
  end

  // operand select, {lag, part}
  always_comb begin
    if (phase == PICK_I || phase == PICK_Q) begin
      pick_sel = {send_lag, phase == PICK_Q};
    end else begin
      pick_sel = {lag, part};
    end
  end

  assign picked = pick_sel[0] ? held_q[pick_sel[3:1]] : held_i[pick_sel[3:1]];
  assign magnitude = picked[23] ? 24'(-picked) : picked;
  assign power = {1'b0, square_sum[45:15]};

  // restoring division by 7, one quotient bit a cycle
  assign partial = {remainder, quotient[32]};

  // sequence
  // a record still in work when its sweep stops is dropped, so that it can
  // never reach the core under a later sweep that reuses its identifier
  always_ff @(posedge clk) begin
    if (rst || !s_run) begin
      phase <= IDLE;
      send <= 1'b0;
    end else begin
      send <= 1'b0;
      if (dwell_end) begin
        phase <= LOAD;
        lag <= '0;
        part <= 1'b0;
        square_sum <= '0;
      end else begin
        case (phase)
          LOAD: begin
            multiplicand <= 46'(magnitude);
            multiplier <= magnitude;
            count <= '0;
            phase <= SQUARE;
          end
          SQUARE: begin
            square_sum <= square_sum + (multiplier[0] ? multiplicand : 46'd0) + (multiplier[1] ? {multiplicand[44:0], 1'b0} : 46'd0);
            multiplicand <= {multiplicand[43:0], 2'b00};
            multiplier <= {2'b00, multiplier[23:2]};
            count <= count + 6'd1;
            if (count == 6'd11) begin
              part <= ~part;
              phase <= part ? TALLY : LOAD;
            end
          end
          TALLY: begin
            if (lag == 3'd0 || power > send_ppeak) begin
              send_ppeak <= power;
              send_lag <= lag;
            end
            if (lag == 3'd0) begin
              total <= 34'(power);
            end else begin
              total <= total + 34'(power);
            end
            square_sum <= '0;
            lag <= lag + 3'd1;
            phase <= (lag == 3'd7) ? SPLIT : LOAD;
          end
          SPLIT: begin
            quotient <= 33'(total - 34'(send_ppeak));
            remainder <= '0;
            count <= '0;
            phase <= DIVIDE;
          end
          DIVIDE: begin
            if (partial >= 4'd7) begin
              remainder <= 3'(partial - 4'd7);
              quotient <= {quotient[31:0], 1'b1};
            end else begin
              remainder <= partial[2:0];
              quotient <= {quotient[31:0], 1'b0};
            end
            count <= count + 6'd1;
            if (count == 6'd32) begin
              phase <= PICK_I;
            end
          end
          PICK_I: begin
            send_yi <= picked;
            send_noise <= quotient[31:0];
            phase <= PICK_Q;
          end
          PICK_Q: begin
            send_yq <= picked;
            send <= 1'b1;
            phase <= IDLE;
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
