module bcc_smp_in (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_tuser,
  output logic        smp_tready,
  output logic        beat_valid,
  output logic        beat_user,
  output logic [63:0] beat_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      smp_tready <= 1'b1;
      beat_valid <= smp_tvalid & smp_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_user <= smp_tuser;
    beat_data <= smp_tdata;
  end

endmodule
