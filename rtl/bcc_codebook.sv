module bcc_codebook (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         cb_wr,
  input  logic         cb_rd_req,
  input  logic [7:0]   cb_beam,
  input  logic [1:0]   cb_part,
  input  logic [127:0] cb_wdata,
  output logic         cb_rd_valid,
  output logic [127:0] cb_rd_data,

  input  logic         cb_load,
  input  logic [7:0]   cb_load_beam,
  output logic         cb_load_done,

  output logic [383:0] cb_word
);

  // macro input registers
  logic [2:0]   macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [2:0]   part_select;

  always_comb begin
    case (cb_part)
      2'd0: part_select = 3'b001;
      2'd1: part_select = 3'b010;
      default: part_select = 3'b100;
    endcase
  end

  // the sequencer loads only during a sweep, when requests get BUSY, so a
  // load never meets a packet access
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 3'b000;
      macro_we <= 1'b0;
    end else if (cb_load) begin
      macro_ce <= 3'b111;
      macro_we <= 1'b0;
    end else if (cb_wr || cb_rd_req) begin
      macro_ce <= part_select;
      macro_we <= cb_wr;
    end else begin
      macro_ce <= 3'b000;
      macro_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_load) begin
      macro_addr <= cb_load_beam;
    end else if (cb_wr || cb_rd_req) begin
      macro_addr <= cb_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_wr) begin
      macro_wdata <= cb_wdata;
    end
  end

  // macros
  logic [127:0] macro_rdata [3];

  for (genvar p = 0; p < 3; p++) begin : g_macro
    bcc_sram_256x128 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (macro_ce[p]),
      .we        (macro_we),
      .addr      (macro_addr),
      .wdata     (macro_wdata),
      .rdata     (macro_rdata[p])
    );
  end

  // read pipeline
  logic [2:0] read_capture;
  logic [1:0] load_stage;
  logic [2:0] read_stage;
  logic [1:0] read_part [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_capture <= 3'b000;
      load_stage <= 2'b00;
      read_stage <= 3'b000;
    end else begin
      read_capture <= macro_ce & {3{~macro_we}};
      load_stage <= {load_stage[0], cb_load};
      read_stage <= {read_stage[1:0], cb_rd_req & ~cb_load};
    end
  end

  always_ff @(posedge clk) begin
    read_part[0] <= cb_part;
    read_part[1] <= read_part[0];
    read_part[2] <= read_part[1];
  end

  // word register, which is also the macros' output register
  for (genvar p = 0; p < 3; p++) begin : g_word
    always_ff @(posedge clk) begin
      if (read_capture[p]) begin
        cb_word[128*p +: 128] <= macro_rdata[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_load_done <= 1'b0;
    end else begin
      cb_load_done <= load_stage[1];
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      case (read_part[2])
        2'd0: cb_rd_data <= cb_word[127:0];
        2'd1: cb_rd_data <= cb_word[255:128];
        default: cb_rd_data <= cb_word[383:256];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_rd_valid <= 1'b0;
    end else begin
      cb_rd_valid <= read_stage[2];
    end
  end

endmodule
