module bcc_xrst (
  input  logic core_clk,
  input  logic core_rst,
  input  logic smp_clk,
  input  logic smp_rst,
  output logic core_xrst,
  output logic smp_xrst,
  output logic smp_active
);

  logic       smp_rst_seen;
  logic [3:0] core_rst_tail;
  logic       core_rst_seen;
  logic [1:0] smp_rst_delay;

  // core side
  bcc_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_smp_to_core (
    .clk (core_clk),
    .rst (1'b0),
    .d   (smp_rst),
    .q   (smp_rst_seen)
  );

  // The crossing reset outlasts the core reset by four cycles, so that the
  // sample side has cleared its request toggle before the core looks again.
  always_ff @(posedge core_clk) begin
    core_rst_tail <= {core_rst_tail[2:0], core_rst};
  end

  assign core_xrst = core_rst | smp_rst_seen | (|core_rst_tail);
  assign smp_active = ~smp_rst_seen;

  // sample side
  bcc_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_core_to_smp (
    .clk (smp_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  // The sample reset reaches the crossing two cycles late. The held record and
  // its toggle stay frozen until the core has surely entered its own crossing
  // reset, so a reset can never show the core a half-cleared record.
  always_ff @(posedge smp_clk) begin
    smp_rst_delay <= {smp_rst_delay[0], smp_rst};
  end

  assign smp_xrst = smp_rst_delay[1] | core_rst_seen;

endmodule
