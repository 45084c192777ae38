module bcc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  bcc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (released)
  );

  // scan mode takes reset straight from the pin so the tester controls it
  assign rst = scan_mode ? ~rst_n : ~released;

endmodule
