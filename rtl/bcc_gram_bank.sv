module bcc_gram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] sram_rdata;
  logic        port_clk;
  logic        out_clk;

  // port register
  bcc_icg u_port_icg (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    ce_q <= ce;
  end

  always_ff @(posedge port_clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  bcc_sram_256x64 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ce_q),
    .we        (we_q),
    .addr      (addr_q),
    .wdata     (wdata_q),
    .rdata     (sram_rdata)
  );

  // output register, loaded the cycle after a read
  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
  end

  bcc_icg u_out_icg (
    .clk     (clk),
    .en      (read_q),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rdata <= sram_rdata;
  end

endmodule
