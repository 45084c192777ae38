module bcc_lane_array #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         clear_start,
  input  logic         beam_start,
  input  logic [15:0]  acc_w,
  input  logic [17:0]  acc_wy_i,
  input  logic [17:0]  acc_wy_q,
  input  logic [383:0] cb_word,
  input  logic         solve_start,
  input  logic [23:0]  sum_w,
  input  logic [31:0]  pivot_floor,
  input  logic         abort,
  output logic         busy,
  output logic         solve_end,
  output logic         solve_fail,
  output logic [5:0]   fail_col,
  output logic [7:0]   sol_exp,
  output logic [4:0]   norm_s,
  output logic [5:0]   rhs_t,
  output logic [15:0]  beam_cycles,

  input  logic         rd_req,
  input  logic         rd_rf,
  input  logic [10:0]  rd_addr,
  output logic         rd_valid,
  output logic [63:0]  rd_data
);

  if (LANES != 4) begin : g_lane_check
    $error("bcc_lane_array supports LANES = 4 only");
  end

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    BEAM,
    SOLVE
  } state_t;

  state_t      state;
  logic [9:0]  count;
  logic        acc_run;
  logic        acc_norm;
  logic        norm_start;
  logic        norm_done;
  logic        acc_start;
  logic        lanes_active;
  logic        solve_busy;
  logic        solve_go;

  // unit state
  // an abort waits for the lane pipelines to drain, so that no write is left
  // in flight when the next command starts
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acc_run <= 1'b0;
      acc_norm <= 1'b0;
      count <= 10'd0;
    end else if (abort) begin
      state <= (state == IDLE) ? IDLE : BEAM;
      acc_run <= 1'b0;
      acc_norm <= 1'b0;
      count <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          count <= 10'd0;
          if (clear_start) begin
            state <= CLEAR;
          end else if (beam_start) begin
            state <= BEAM;
            acc_run <= 1'b1;
          end else if (solve_start) begin
            state <= SOLVE;
          end
        end
        CLEAR: begin
          count <= count + 10'd1;
          if (count == 10'd255) begin
            state <= IDLE;
          end
        end
        BEAM: begin
          if (acc_run) begin
            count <= count + 10'd1;
            if (count == 10'd535) begin
              acc_run <= 1'b0;
            end
          end else if (!lanes_active) begin
            state <= IDLE;
          end
        end
        default: begin
          if (norm_start) begin
            acc_run <= 1'b1;
            acc_norm <= 1'b1;
            count <= 10'd0;
          end else if (acc_run) begin
            count <= count + 10'd1;
            if (count == 10'd535) begin
              acc_run <= 1'b0;
            end
          end
          if (!solve_busy) begin
            state <= IDLE;
            acc_norm <= 1'b0;
          end
        end
      endcase
    end
  end

  assign acc_start = ((state == IDLE) & beam_start & ~clear_start) | norm_start;
  assign norm_done = acc_norm & ~acc_run & ~norm_start & ~lanes_active;
  assign solve_go = (state == IDLE) & solve_start & ~clear_start & ~beam_start;
  assign busy = (state != IDLE);

  // lanes
  logic [LANES-1:0]       lane_rd;
  logic [LANES-1:0][2:0]  lane_rd_bank;
  logic [LANES-1:0][7:0]  lane_rd_word;
  logic [LANES-1:0]       lane_wr;
  logic [LANES-1:0][2:0]  lane_wr_bank;
  logic [LANES-1:0][7:0]  lane_wr_word;
  logic [LANES-1:0][63:0] lane_wr_data;
  logic [LANES-1:0][2:0]  lane_ret_bank;
  logic [LANES-1:0]       lane_rf_rd;
  logic [LANES-1:0][5:0]  lane_rf_rd_addr;
  logic [LANES-1:0]       lane_rf_wr;
  logic [LANES-1:0][5:0]  lane_rf_wr_addr;
  logic [LANES-1:0][63:0] lane_rdata;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_issue;
  logic [63:0]            rf_out;
  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0][3:0]  op_kind;
  logic [LANES-1:0][2:0]  op_bank;
  logic [LANES-1:0][7:0]  op_word;
  logic [LANES-1:0][5:0]  op_flags;
  logic [35:0]            bc;
  logic [35:0]            piv;
  logic [LANES-1:0][35:0] rowop;
  logic [16:0]            rm;
  logic [3:0]             re;
  logic [LANES-1:0]       scale_valid;
  logic [LANES-1:0][47:0] lane_acc_i;
  logic [LANES-1:0][47:0] lane_acc_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bcc_lane #(
      .LANE (l)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .acc_start  (acc_start),
      .acc_run    (acc_run),
      .acc_norm   (acc_norm),
      .acc_cyc    (count),
      .cb_word    (cb_word),
      .acc_w      (acc_w),
      .acc_wy_i   (acc_wy_i),
      .acc_wy_q   (acc_wy_q),
      .op_valid   (op_valid[l]),
      .op_kind    (op_kind[l]),
      .op_bank    (op_bank[l]),
      .op_word    (op_word[l]),
      .op_flags   (op_flags[l]),
      .bc         (bc),
      .piv        (piv),
      .rowop      (rowop[l]),
      .rm         (rm),
      .re         (re),
      .norm_s     (norm_s),
      .rd         (lane_rd[l]),
      .rd_bank    (lane_rd_bank[l]),
      .rd_word    (lane_rd_word[l]),
      .wr         (lane_wr[l]),
      .wr_bank    (lane_wr_bank[l]),
      .wr_word    (lane_wr_word[l]),
      .wr_data    (lane_wr_data[l]),
      .ret_bank   (lane_ret_bank[l]),
      .rf_rd      (lane_rf_rd[l]),
      .rf_rd_addr (lane_rf_rd_addr[l]),
      .rf_wr      (lane_rf_wr[l]),
      .rf_wr_addr (lane_rf_wr_addr[l]),
      .bank_rdata (lane_rdata[l]),
      .rf_rdata   (rf_out),
      .scale_valid (scale_valid[l]),
      .acc_i      (lane_acc_i[l]),
      .acc_q      (lane_acc_q[l]),
      .issue      (lane_issue[l]),
      .active     (lane_active[l])
    );
  end

  assign lanes_active = |lane_active;

  // beam span from the first to the last lane issue
  logic [15:0] span;
  logic        span_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_run <= 1'b0;
      span <= 16'd0;
      beam_cycles <= 16'd0;
    end else if (acc_start) begin
      span_run <= 1'b0;
      span <= 16'd0;
    end else if (state == BEAM) begin
      if (|lane_issue) begin
        span_run <= 1'b1;
        span <= span + 16'd1;
        beam_cycles <= span + 16'd1;
      end else if (span_run) begin
        span <= span + 16'd1;
      end
    end
  end

  // control port of the banks
  logic [7:0]  ctl_banks;
  logic        ctl_we;
  logic [7:0]  ctl_word;
  logic [63:0] ctl_data;
  logic [2:0]  ctl_ret_bank;
  logic [63:0] ctl_rdata;
  logic        read_bank;

  logic [7:0]  solve_banks;
  logic        solve_we;
  logic [7:0]  solve_word;
  logic [63:0] solve_data;
  logic [2:0]  solve_ret_bank;
  logic        solve_ren;
  logic [5:0]  solve_raddr;
  logic        solve_wen;
  logic [5:0]  solve_waddr;
  logic [63:0] solve_wdata;

  assign read_bank = (state == IDLE) & rd_req & ~rd_rf;

  always_comb begin
    ctl_banks = 8'd0;
    ctl_we = 1'b0;
    ctl_word = 8'd0;
    ctl_data = 64'd0;
    if (state == SOLVE) begin
      ctl_banks = solve_banks;
      ctl_we = solve_we;
      ctl_word = solve_word;
      ctl_data = solve_data;
    end else if (state == CLEAR) begin
      ctl_banks = 8'hff;
      ctl_we = 1'b1;
      ctl_word = count[7:0];
    end else if (read_bank) begin
      ctl_banks = 8'd1 << rd_addr[10:8];
      ctl_word = rd_addr[7:0];
    end
  end

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  bcc_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .lane_rd       (lane_rd),
    .lane_rd_bank  (lane_rd_bank),
    .lane_rd_word  (lane_rd_word),
    .lane_wr       (lane_wr),
    .lane_wr_bank  (lane_wr_bank),
    .lane_wr_word  (lane_wr_word),
    .lane_wr_data  (lane_wr_data),
    .lane_ret_bank (lane_ret_bank),
    .ctl_banks     (ctl_banks),
    .ctl_we        (ctl_we),
    .ctl_word      (ctl_word),
    .ctl_data      (ctl_data),
    .ctl_ret_bank  (ctl_ret_bank),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .lane_rdata    (lane_rdata),
    .ctl_rdata     (ctl_rdata)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bcc_gram_bank u_bank (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_addr[b]),
      .wdata     (bank_wdata[b]),
      .rdata     (bank_rdata[b])
    );
  end

  // projection memory ports
  logic        odd_pending;
  logic [5:0]  odd_waddr;
  logic [63:0] odd_wdata;
  logic        rf_ren;
  logic [5:0]  rf_raddr;
  logic        rf_wen;
  logic [5:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_ren_q;
  logic [5:0]  rf_raddr_q;
  logic        rf_wen_q;
  logic [5:0]  rf_waddr_q;
  logic [63:0] rf_wdata_q;
  logic        rf_read_q;
  logic [63:0] rf_rdata;
  logic        rf_port_clk;
  logic        rf_out_clk;

  always_comb begin
    rf_ren = 1'b0;
    rf_raddr = 6'd0;
    rf_wen = 1'b0;
    rf_waddr = 6'd0;
    rf_wdata = 64'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_rf_rd[l]) begin
        rf_ren = 1'b1;
        rf_raddr = rf_raddr | lane_rf_rd_addr[l];
      end
      if (lane_rf_wr[l] && l % 2 == 0) begin
        rf_wen = 1'b1;
        rf_waddr = rf_waddr | lane_rf_wr_addr[l];
        rf_wdata = rf_wdata | lane_wr_data[l];
      end
    end
    if (odd_pending) begin
      rf_wen = 1'b1;
      rf_waddr = odd_waddr;
      rf_wdata = odd_wdata;
    end
    if (state == SOLVE) begin
      rf_ren = solve_ren;
      rf_raddr = solve_raddr;
      rf_wen = solve_wen;
      rf_waddr = solve_waddr;
      rf_wdata = solve_wdata;
    end
    if (state == CLEAR && count[9:6] == 4'd0) begin
      rf_wen = 1'b1;
      rf_waddr = count[5:0];
    end
    if (state == IDLE && rd_req && rd_rf) begin
      rf_ren = 1'b1;
      rf_raddr = rd_addr[5:0];
    end
  end

  // odd lanes finish a projection element in the same cycle as their even
  // neighbor, so their write waits one cycle for the single write port
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= lane_rf_wr[1] | lane_rf_wr[3];
    end
  end

  logic odd_clk;

  bcc_icg u_odd_icg (
    .clk     (clk),
    .en      (lane_rf_wr[1] | lane_rf_wr[3]),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_waddr <= lane_rf_wr[1] ? lane_rf_wr_addr[1] : lane_rf_wr_addr[3];
    odd_wdata <= lane_rf_wr[1] ? lane_wr_data[1] : lane_wr_data[3];
  end

  always_ff @(posedge clk) begin
    rf_ren_q <= rf_ren;
    rf_wen_q <= rf_wen;
    rf_read_q <= rf_ren_q;
  end

  bcc_icg u_rf_port_icg (
    .clk     (clk),
    .en      (rf_ren | rf_wen),
    .scan_en (scan_en),
    .gclk    (rf_port_clk)
  );

  always_ff @(posedge rf_port_clk) begin
    rf_raddr_q <= rf_raddr;
    rf_waddr_q <= rf_waddr;
    rf_wdata_q <= rf_wdata;
  end

  bcc_rf_64x64 u_rf (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ren       (rf_ren_q),
    .raddr     (rf_raddr_q),
    .rdata     (rf_rdata),
    .wen       (rf_wen_q),
    .waddr     (rf_waddr_q),
    .wdata     (rf_wdata_q)
  );

  bcc_icg u_rf_out_icg (
    .clk     (clk),
    .en      (rf_read_q),
    .scan_en (scan_en),
    .gclk    (rf_out_clk)
  );

  always_ff @(posedge rf_out_clk) begin
    rf_out <= rf_rdata;
  end

  // readback
  logic [4:1] rd_pipe;
  logic [3:1] rd_rf_pipe;
  logic [3:1][2:0] rd_bank_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pipe <= '0;
    end else begin
      rd_pipe <= {rd_pipe[3:1], (state == IDLE) & rd_req};
    end
    rd_rf_pipe <= {rd_rf_pipe[2:1], rd_rf};
    rd_bank_pipe <= {rd_bank_pipe[2:1], rd_addr[10:8]};
  end

  assign ctl_ret_bank = (state == SOLVE) ? solve_ret_bank : rd_bank_pipe[3];

  logic rd_clk;

  bcc_icg u_rd_icg (
    .clk     (clk),
    .en      (rd_pipe[3]),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= rd_rf_pipe[3] ? rf_out : ctl_rdata;
  end

  assign rd_valid = rd_pipe[4];

  // factor and solve
  bcc_solve_ctl #(
    .LANES (LANES)
  ) u_solve (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (solve_go),
    .abort        (abort),
    .sum_w        (sum_w),
    .pivot_floor  (pivot_floor),
    .busy         (solve_busy),
    .solve_end    (solve_end),
    .solve_fail   (solve_fail),
    .fail_col     (fail_col),
    .sol_exp      (sol_exp),
    .norm_s       (norm_s),
    .rhs_t        (rhs_t),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_bank      (op_bank),
    .op_word      (op_word),
    .op_flags     (op_flags),
    .bc           (bc),
    .piv          (piv),
    .rowop        (rowop),
    .rm           (rm),
    .re           (re),
    .scale_valid  (scale_valid),
    .lane_result  (lane_wr_data),
    .lane_acc_i   (lane_acc_i),
    .lane_acc_q   (lane_acc_q),
    .lane_rd      (lane_rd),
    .lane_rd_bank (lane_rd_bank),
    .lane_wr      (lane_wr),
    .lane_wr_bank (lane_wr_bank),
    .ctl_banks    (solve_banks),
    .ctl_we       (solve_we),
    .ctl_word     (solve_word),
    .ctl_data     (solve_data),
    .ctl_ret_bank (solve_ret_bank),
    .ctl_rdata    (ctl_rdata),
    .rf_ren       (solve_ren),
    .rf_raddr     (solve_raddr),
    .rf_wen       (solve_wen),
    .rf_waddr     (solve_waddr),
    .rf_wdata     (solve_wdata),
    .rf_out       (rf_out),
    .norm_start   (norm_start),
    .norm_done    (norm_done)
  );

endmodule
