module bcc_beam_cdc (
  input  logic        smp_clk,
  input  logic        smp_xrst,
  input  logic        scan_en,
  input  logic        send,
  input  logic [3:0]  send_id,
  input  logic [8:0]  send_seq,
  input  logic [2:0]  send_lag,
  input  logic        send_user,
  input  logic [23:0] send_yi,
  input  logic [23:0] send_yq,
  input  logic [31:0] send_ppeak,
  input  logic [31:0] send_noise,

  input  logic        core_clk,
  input  logic        core_xrst,
  output logic        rec_valid,
  output logic [3:0]  rec_id,
  output logic [8:0]  rec_seq,
  output logic [2:0]  rec_lag,
  output logic [1:0]  rec_flags,
  output logic [23:0] rec_yi,
  output logic [23:0] rec_yq,
  output logic [31:0] rec_ppeak,
  output logic [31:0] rec_noise
);

  logic req;
  logic ack;
  logic req_seen;
  logic ack_seen;
  logic loaded;
  logic overrun;
  logic busy;
  logic take;
  logic hold_en;
  logic hold_clk;

  // sample side
  bcc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk (smp_clk),
    .rst (smp_xrst),
    .d   (ack),
    .q   (ack_seen)
  );

  assign busy = loaded | (req ^ ack_seen);
  assign take = send & ~busy;

  // The request toggles one cycle after the data are held, which gives the
  // held data a full sample cycle more than the synchronizer before use.
  always_ff @(posedge smp_clk) begin
    if (smp_xrst) begin
      req <= 1'b0;
      loaded <= 1'b0;
      overrun <= 1'b0;
    end else begin
      loaded <= take;
      if (loaded) begin
        req <= ~req;
      end
      if (take) begin
        overrun <= 1'b0;
      end else if (send) begin
        overrun <= 1'b1;
      end
    end
  end

  // held record
  assign hold_en = take | smp_xrst;

  bcc_icg u_hold_gate (
    .clk     (smp_clk),
    .en      (hold_en),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // Only the identifier is reset. Id 0 is never a sweep's, so a record shown
  // to the core by a reset is discarded there.
  always_ff @(posedge hold_clk) begin
    if (smp_xrst) begin
      rec_id <= '0;
    end else begin
      rec_id <= send_id;
    end
  end

  always_ff @(posedge hold_clk) begin
    rec_seq <= send_seq;
    rec_lag <= send_lag;
    rec_flags <= {send_user, overrun};
    rec_yi <= send_yi;
    rec_yq <= send_yq;
    rec_ppeak <= send_ppeak;
    rec_noise <= send_noise;
  end

  // core side
  bcc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk (core_clk),
    .rst (core_xrst),
    .d   (req),
    .q   (req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_xrst) begin
      ack <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      ack <= req_seen;
      rec_valid <= req_seen ^ ack;
    end
  end

endmodule
