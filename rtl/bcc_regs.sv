module bcc_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rq_valid,
  input  logic [7:0]   rq_status,
  input  logic [7:0]   rq_opcode,
  input  logic [7:0]   rq_tag,
  input  logic [15:0]  rq_addr,
  input  logic [127:0] rq_payload,
  output logic         rq_pop,

  output logic         resp_push,
  output logic [63:0]  resp_header,
  output logic [63:0]  resp_data0,
  output logic [63:0]  resp_data1,
  input  logic         resp_full,

  output logic [8:0]   sweep_beams,
  output logic [30:0]  probe_seed,
  output logic [15:0]  threshold,
  output logic [31:0]  noise_floor,
  output logic [31:0]  pivot_floor,

  input  logic [1:0]   state,
  input  logic         draining,
  input  logic [11:0]  status,
  input  logic [8:0]   records_taken,
  input  logic [8:0]   kept_count,
  input  logic [23:0]  sum_w,
  input  logic [15:0]  perf_beam_cycles,
  input  logic [15:0]  perf_solve_cycles,
  input  logic [7:0]   info_sol_exp,
  input  logic [5:0]   info_fail_col,
  input  logic [4:0]   info_norm_s,
  input  logic [5:0]   info_rhs_t,
  output logic         cmd_sweep,
  output logic         cmd_solve,
  output logic         cmd_abort,

  output logic         cb_wr,
  output logic         cb_rd_req,
  output logic [7:0]   cb_beam,
  output logic [1:0]   cb_part,
  output logic [127:0] cb_wdata,
  input  logic         cb_rd_valid,
  input  logic [127:0] cb_rd_data,

  output logic         beam_rd_req,
  output logic [7:0]   beam_rd_addr,
  input  logic         beam_rd_valid,
  input  logic [63:0]  beam_rd_data,

  output logic         rd_req,
  output logic         rd_rf,
  output logic [10:0]  rd_addr,
  input  logic         rd_valid,
  input  logic [63:0]  rd_data
);

  localparam logic [15:0] MARKER = 16'hBCC5;

  localparam logic [7:0] OP_REG_WR = 8'h01;
  localparam logic [7:0] OP_REG_RD = 8'h02;
  localparam logic [7:0] OP_CB_WR = 8'h03;
  localparam logic [7:0] OP_CB_RD = 8'h04;
  localparam logic [7:0] OP_CMD = 8'h05;
  localparam logic [7:0] OP_BEAM_RD = 8'h06;
  localparam logic [7:0] OP_GRAM_RD = 8'h07;
  localparam logic [7:0] OP_SOL_RD = 8'h08;

  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BUSY = 8'h04;
  localparam logic [7:0] ST_REFUSED = 8'h05;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h06;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0001;
  localparam logic [15:0] A_SWEEP_CFG = 16'h0002;
  localparam logic [15:0] A_PROBE_SEED = 16'h0003;
  localparam logic [15:0] A_THRESHOLD = 16'h0004;
  localparam logic [15:0] A_NOISE_FLOOR = 16'h0005;
  localparam logic [15:0] A_PIVOT_FLOOR = 16'h0006;
  localparam logic [15:0] A_SWEEP_INFO = 16'h0007;
  localparam logic [15:0] A_SOLVE_INFO = 16'h0008;
  localparam logic [15:0] A_PERF = 16'h0009;

  localparam logic [15:0] C_SWEEP = 16'h0001;
  localparam logic [15:0] C_SOLVE = 16'h0002;
  localparam logic [15:0] C_ABORT = 16'h0003;

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_SWEEP = 2'd1;

  typedef enum logic [1:0] {
    E_READY,
    E_WAIT,
    E_SETTLE
  } exec_state_t;

  typedef enum logic [1:0] {
    R_CODEBOOK,
    R_BEAM,
    R_LANES
  } read_source_t;

  // configuration registers
  logic [8:0]  cfg_sweep_beams;
  logic [30:0] cfg_probe_seed;
  logic [15:0] cfg_threshold;
  logic [31:0] cfg_noise_floor;
  logic [31:0] cfg_pivot_floor;

  assign sweep_beams = cfg_sweep_beams;
  assign probe_seed = (cfg_probe_seed == 31'd0) ? 31'd1 : cfg_probe_seed;
  assign threshold = (cfg_threshold == 16'd0) ? 16'd1 : cfg_threshold;
  assign noise_floor = (cfg_noise_floor == 32'd0) ? 32'd1 : cfg_noise_floor;
  assign pivot_floor = (cfg_pivot_floor == 32'd0) ? 32'd1 : cfg_pivot_floor;

  // register read
  logic [63:0] reg_value;
  logic        reg_known;

  always_comb begin
    reg_known = 1'b1;
    reg_value = 64'd0;
    case (rq_addr)
      A_ID: reg_value = {32'd0, 16'hBCC0, 8'(LANES), 8'h01};
      A_STATUS: reg_value = {52'd0, status};
      A_SWEEP_CFG: reg_value = {55'd0, cfg_sweep_beams};
      A_PROBE_SEED: reg_value = {33'd0, cfg_probe_seed};
      A_THRESHOLD: reg_value = {48'd0, cfg_threshold};
      A_NOISE_FLOOR: reg_value = {32'd0, cfg_noise_floor};
      A_PIVOT_FLOOR: reg_value = {32'd0, cfg_pivot_floor};
      A_SWEEP_INFO: reg_value = {8'd0, sum_w, 7'd0, kept_count, 7'd0, records_taken};
      A_SOLVE_INFO: reg_value = {34'd0, info_rhs_t, 3'd0, info_norm_s, 2'd0, info_fail_col, info_sol_exp};
      A_PERF: reg_value = {16'd0, perf_solve_cycles, 16'd0, perf_beam_cycles};
      default: reg_known = 1'b0;
    endcase
  end

  // request decode
  logic         is_config;
  logic         idle;
  logic         sweeping;
  logic [1:0]   request_part;
  logic [7:0]   decode_status;
  logic [7:0]   decode_count;
  logic         decode_read;
  read_source_t decode_source;
  logic         do_reg_write;
  logic         do_cb_write;
  logic         do_sweep;
  logic         do_solve;
  logic         do_abort;

  assign is_config = (rq_addr >= A_SWEEP_CFG) && (rq_addr <= A_PIVOT_FLOOR);
  assign idle = (state == S_IDLE);
  assign sweeping = (state == S_SWEEP);
  assign request_part = rq_addr[9:8];

  always_comb begin
    decode_status = ST_OK;
    decode_count = 8'd0;
    decode_read = 1'b0;
    decode_source = R_LANES;
    do_reg_write = 1'b0;
    do_cb_write = 1'b0;
    do_sweep = 1'b0;
    do_solve = 1'b0;
    do_abort = 1'b0;

    if (rq_status != ST_OK) begin
      decode_status = rq_status;
    end else begin
      case (rq_opcode)
        OP_REG_WR: begin
          if (!is_config) begin
            decode_status = ST_BAD_ADDRESS;
          end else if (!idle) begin
            decode_status = ST_BUSY;
          end else begin
            do_reg_write = 1'b1;
          end
        end

        OP_REG_RD: begin
          if (!reg_known) begin
            decode_status = ST_BAD_ADDRESS;
          end else begin
            decode_count = 8'd1;
          end
        end

        OP_CB_WR: begin
          if (sweeping) begin
            decode_status = ST_BUSY;
          end else if ((request_part == 2'd3) || (rq_addr[15:10] != 6'd0)) begin
            decode_status = ST_BAD_ADDRESS;
          end else begin
            do_cb_write = 1'b1;
          end
        end

        OP_CB_RD: begin
          if (sweeping) begin
            decode_status = ST_BUSY;
          end else if ((request_part == 2'd3) || (rq_addr[15:10] != 6'd0)) begin
            decode_status = ST_BAD_ADDRESS;
          end else begin
            decode_count = 8'd2;
            decode_read = 1'b1;
            decode_source = R_CODEBOOK;
          end
        end

        OP_CMD: begin
          if (rq_addr == C_SWEEP) begin
            if (!idle) begin
              decode_status = ST_BUSY;
            end else if ((cfg_sweep_beams < 9'd64) || (cfg_sweep_beams > 9'd256)) begin
              decode_status = ST_REFUSED;
            end else begin
              do_sweep = 1'b1;
            end
          end else if (rq_addr == C_SOLVE) begin
            if (!idle) begin
              decode_status = ST_BUSY;
            end else if (!status[2] || (kept_count < 9'd64)) begin
              decode_status = ST_REFUSED;
            end else begin
              do_solve = 1'b1;
            end
          end else if (rq_addr == C_ABORT) begin
            do_abort = !idle;
          end else begin
            decode_status = ST_BAD_ADDRESS;
          end
        end

        OP_BEAM_RD: begin
          if (sweeping) begin
            decode_status = ST_BUSY;
          end else if (rq_addr[15:8] != 8'd0) begin
            decode_status = ST_BAD_ADDRESS;
          end else begin
            decode_count = 8'd1;
            decode_read = 1'b1;
            decode_source = R_BEAM;
          end
        end

        OP_GRAM_RD: begin
          if (!idle) begin
            decode_status = ST_BUSY;
          end else if (rq_addr[15:11] != 5'd0) begin
            decode_status = ST_BAD_ADDRESS;
          end else begin
            decode_count = 8'd1;
            decode_read = 1'b1;
          end
        end

        OP_SOL_RD: begin
          if (!idle) begin
            decode_status = ST_BUSY;
          end else if (rq_addr[15:6] != 10'd0) begin
            decode_status = ST_BAD_ADDRESS;
          end else begin
            decode_count = 8'd1;
            decode_read = 1'b1;
          end
        end

        default: decode_status = ST_BAD_ADDRESS;
      endcase
    end
  end

  // executor
  exec_state_t  exec_state;
  read_source_t read_source;
  logic         start;
  logic         read_done;
  logic [63:0]  header;
  logic [7:0]   read_count;

  assign start = (exec_state == E_READY) & rq_valid & ~resp_full & ~draining;

  always_comb begin
    case (read_source)
      R_CODEBOOK: read_done = cb_rd_valid;
      R_BEAM: read_done = beam_rd_valid;
      default: read_done = rd_valid;
    endcase
  end

  assign read_count = (read_source == R_CODEBOOK) ? 8'd2 : 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state <= E_READY;
    end else begin
      case (exec_state)
        E_READY: begin
          if (start && decode_read) begin
            exec_state <= E_WAIT;
          end else if (start && (do_sweep || do_solve || do_abort)) begin
            exec_state <= E_SETTLE;
          end
        end
        E_WAIT: begin
          if (read_done) begin
            exec_state <= E_READY;
          end
        end
        default: exec_state <= E_READY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && decode_read) begin
      read_source <= decode_source;
    end
  end

  // the command takes effect in the sequencer one cycle after the pulse, so the
  // settle state keeps the next request from being decoded on the old state
  assign rq_pop = (start & ~decode_read) | ((exec_state == E_WAIT) & read_done);

  // response
  always_comb begin
    if (exec_state == E_WAIT) begin
      header = {MARKER, rq_opcode, rq_tag, read_count, ST_OK, rq_addr};
    end else begin
      header = {MARKER, rq_opcode, rq_tag, decode_count, decode_status, rq_addr};
    end
  end

  assign resp_push = rq_pop;
  assign resp_header = header;

  always_comb begin
    resp_data0 = reg_value;
    resp_data1 = 64'd0;
    if (exec_state == E_WAIT) begin
      case (read_source)
        R_CODEBOOK: begin
          resp_data0 = cb_rd_data[63:0];
          resp_data1 = cb_rd_data[127:64];
        end
        R_BEAM: resp_data0 = beam_rd_data;
        default: resp_data0 = rd_data;
      endcase
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_sweep_beams <= 9'd256;
      cfg_probe_seed <= 31'd1;
      cfg_threshold <= 16'd4;
      cfg_noise_floor <= 32'd1;
      cfg_pivot_floor <= 32'h0010_0000;
    end else if (start && do_reg_write) begin
      case (rq_addr)
        A_SWEEP_CFG: cfg_sweep_beams <= rq_payload[8:0];
        A_PROBE_SEED: cfg_probe_seed <= rq_payload[30:0];
        A_THRESHOLD: cfg_threshold <= rq_payload[15:0];
        A_NOISE_FLOOR: cfg_noise_floor <= rq_payload[31:0];
        default: cfg_pivot_floor <= rq_payload[31:0];
      endcase
    end
  end

  // unit requests
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_sweep <= 1'b0;
      cmd_solve <= 1'b0;
      cmd_abort <= 1'b0;
      cb_wr <= 1'b0;
      cb_rd_req <= 1'b0;
      beam_rd_req <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      cmd_sweep <= start & do_sweep;
      cmd_solve <= start & do_solve;
      cmd_abort <= start & do_abort;
      cb_wr <= start & do_cb_write;
      cb_rd_req <= start & decode_read & (decode_source == R_CODEBOOK);
      beam_rd_req <= start & decode_read & (decode_source == R_BEAM);
      rd_req <= start & decode_read & (decode_source == R_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cb_beam <= rq_addr[7:0];
      cb_part <= request_part;
      cb_wdata <= rq_payload;
      beam_rd_addr <= rq_addr[7:0];
      rd_rf <= (rq_opcode == OP_SOL_RD);
      rd_addr <= rq_addr[10:0];
    end
  end

endmodule
