module bcc_phase_lut
  import bcc_tables_pkg::*;
(
  input  logic [5:0]         code,
  output logic signed [17:0] cos_value,
  output logic signed [17:0] sin_value
);

  assign cos_value = cos_t(code);
  assign sin_value = sin_t(code);

endmodule
