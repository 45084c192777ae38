module bcc_cfg_cdc (
  input  logic        core_clk,
  input  logic        core_xrst,
  input  logic        scan_en,
  input  logic        run,
  input  logic [3:0]  run_id,
  input  logic [8:0]  run_beams,
  input  logic [30:0] run_seed,
  output logic        run_ack,

  input  logic        smp_clk,
  input  logic        smp_xrst,
  output logic        s_run,
  output logic [3:0]  s_id,
  output logic [8:0]  s_beams,
  output logic [30:0] s_seed
);

  logic run_held;
  logic hold_en;
  logic hold_clk;
  logic [3:0] held_id;
  logic [8:0] held_beams;
  logic [30:0] held_seed;
  logic run_seen;
  logic take_en;
  logic take_clk;

  // core side
  always_ff @(posedge core_clk) begin
    if (core_xrst) begin
      run_held <= 1'b0;
    end else begin
      run_held <= run;
    end
  end

  // The fields are taken with the rising run and have no reset, so a core
  // reset cannot change them while the sample side still sees run.
  assign hold_en = run & ~run_held;

  bcc_icg u_hold_gate (
    .clk     (core_clk),
    .en      (hold_en),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_id <= run_id;
    held_beams <= run_beams;
    held_seed <= run_seed;
  end

  bcc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk (core_clk),
    .rst (core_xrst),
    .d   (s_run),
    .q   (run_ack)
  );

  // sample side
  bcc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_run_sync (
    .clk (smp_clk),
    .rst (smp_xrst),
    .d   (run_held),
    .q   (run_seen)
  );

  // The fields are copied into sample-domain registers as the synchronized
  // run rises, while they stand still on the core side, so no path from the
  // core registers reaches the sample logic beyond these flops.
  assign take_en = run_seen & ~s_run;

  bcc_icg u_take_gate (
    .clk     (smp_clk),
    .en      (take_en),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    s_id <= held_id;
    s_beams <= held_beams;
    s_seed <= held_seed;
  end

  always_ff @(posedge smp_clk) begin
    if (smp_xrst) begin
      s_run <= 1'b0;
    end else begin
      s_run <= run_seen;
    end
  end

endmodule
