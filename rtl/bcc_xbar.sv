module bcc_xbar #(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0]       lane_rd,
  input  logic [LANES-1:0][2:0]  lane_rd_bank,
  input  logic [LANES-1:0][7:0]  lane_rd_word,
  input  logic [LANES-1:0]       lane_wr,
  input  logic [LANES-1:0][2:0]  lane_wr_bank,
  input  logic [LANES-1:0][7:0]  lane_wr_word,
  input  logic [LANES-1:0][63:0] lane_wr_data,
  input  logic [LANES-1:0][2:0]  lane_ret_bank,

  input  logic [7:0]             ctl_banks,
  input  logic                   ctl_we,
  input  logic [7:0]             ctl_word,
  input  logic [63:0]            ctl_data,
  input  logic [2:0]             ctl_ret_bank,

  output logic [7:0]             bank_ce,
  output logic [7:0]             bank_we,
  output logic [7:0][7:0]        bank_addr,
  output logic [7:0][63:0]       bank_wdata,
  input  logic [7:0][63:0]       bank_rdata,

  output logic [LANES-1:0][63:0] lane_rdata,
  output logic [63:0]            ctl_rdata
);

  // lane to bank, one-hot by schedule
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ce[b] = ctl_banks[b];
      bank_we[b] = ctl_banks[b] & ctl_we;
      bank_addr[b] = ctl_banks[b] ? ctl_word : 8'd0;
      bank_wdata[b] = (ctl_banks[b] & ctl_we) ? ctl_data : 64'd0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_rd[l] && lane_rd_bank[l] == 3'(b)) begin
          bank_ce[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | lane_rd_word[l];
        end
        if (lane_wr[l] && lane_wr_bank[l] == 3'(b)) begin
          bank_ce[b] = 1'b1;
          bank_we[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | lane_wr_word[l];
          bank_wdata[b] = bank_wdata[b] | lane_wr_data[l];
        end
      end
    end
  end

  // bank to lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rdata[l] = bank_rdata[lane_ret_bank[l]];
    end
    ctl_rdata = bank_rdata[ctl_ret_bank];
  end

endmodule
