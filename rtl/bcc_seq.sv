module bcc_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic         cmd_sweep,
  input  logic         cmd_solve,
  input  logic         cmd_abort,
  input  logic [8:0]   sweep_beams,
  input  logic [30:0]  probe_seed,
  input  logic [15:0]  threshold_cfg,
  input  logic [31:0]  noise_floor_cfg,
  input  logic [31:0]  pivot_floor_cfg,

  output logic [1:0]   state,
  output logic [11:0]  status,
  output logic [8:0]   records_taken,
  output logic [8:0]   kept_count,
  output logic [23:0]  sum_w,
  output logic [15:0]  perf_beam_cycles,
  output logic [15:0]  perf_solve_cycles,
  output logic [7:0]   info_sol_exp,
  output logic [5:0]   info_fail_col,
  output logic [4:0]   info_norm_s,
  output logic [5:0]   info_rhs_t,

  input  logic         smp_active,

  output logic         run,
  output logic [3:0]   run_id,
  output logic [8:0]   run_beams,
  output logic [30:0]  run_seed,
  input  logic         run_ack,

  output logic         sweep_active,
  output logic [3:0]   sweep_id,
  output logic [8:0]   expect_seq,
  output logic [15:0]  threshold,
  output logic [31:0]  noise_floor,
  input  logic         rec_valid,
  input  logic         rec_taken,
  input  logic         rec_bad,
  input  logic [8:0]   rec_seq,
  input  logic         rec_overrun,
  input  logic         beam_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   beam_seq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         beam_keep,
  input  logic [15:0]  beam_w,
  input  logic [17:0]  beam_wy_i,
  input  logic [17:0]  beam_wy_q,

  output logic         cb_load,
  output logic [7:0]   cb_load_beam,
  input  logic         cb_load_done,

  output logic         clear_start,
  output logic         beam_start,
  output logic [15:0]  acc_w,
  output logic [17:0]  acc_wy_i,
  output logic [17:0]  acc_wy_q,
  output logic         solve_start,
  output logic [31:0]  pivot_floor,
  output logic         lane_abort,
  input  logic         busy,
  output logic         draining,
  input  logic         solve_end,
  input  logic         solve_fail,
  input  logic [5:0]   fail_col,
  input  logic [7:0]   sol_exp,
  input  logic [4:0]   norm_s,
  input  logic [5:0]   rhs_t,
  input  logic [15:0]  beam_cycles
);

  typedef enum logic [2:0] {
    M_IDLE,
    M_SWEEP_WAIT,
    M_SWEEP_ARM,
    M_SWEEP,
    M_SOLVE,
    M_SOLVE_END
  } main_state_t;

  typedef enum logic [1:0] {
    L_NONE,
    L_CLEAR,
    L_BEAM,
    L_SOLVE
  } lane_op_t;

  main_state_t main_state;
  lane_op_t    lane_op;
  logic        lane_seen_busy;
  logic        lanes_idle;
  logic        beam_finished;
  logic        sample_beam_cycles;

  assign threshold = threshold_cfg;
  assign noise_floor = noise_floor_cfg;
  assign pivot_floor = pivot_floor_cfg;

  always_comb begin
    case (main_state)
      M_IDLE: state = 2'd0;
      M_SOLVE, M_SOLVE_END: state = 2'd2;
      default: state = 2'd1;
    endcase
  end

  // status flags
  logic data_valid;
  logic sweep_done;
  logic sweep_error;
  logic solve_done;
  logic solve_failed;
  logic aborted;
  logic smp_reset_seen;
  logic seq_error;
  logic overrun;

  assign status = {smp_active, overrun, seq_error, smp_reset_seen, aborted, solve_failed, solve_done, sweep_error, sweep_done, data_valid, state};

  // sweep events
  logic       in_sweep;
  logic       in_solve;
  logic       solving;
  logic       solve_finish;
  logic       hold_valid;
  logic [7:0] hold_beam;
  logic [15:0] hold_w;
  logic [17:0] hold_wy_i;
  logic [17:0] hold_wy_q;
  logic       issue_loading;
  logic [8:0] beams_received;
  logic [8:0] sweep_length;
  logic       hold_overflow;
  logic       sweep_fail;
  logic       sweep_complete;
  logic       stop_sweep;
  logic       stop_solve;
  logic       issue_now;

  assign in_sweep = (main_state == M_SWEEP_WAIT) || (main_state == M_SWEEP_ARM) || (main_state == M_SWEEP);
  assign in_solve = (main_state == M_SOLVE);
  assign solving = (main_state == M_SOLVE) || (main_state == M_SOLVE_END);
  assign hold_overflow = beam_valid & beam_keep & hold_valid & ~issue_now;
  assign sweep_fail = in_sweep & (rec_bad | ~smp_active | hold_overflow);
  assign sweep_complete = (main_state == M_SWEEP) & run_ack & (beams_received == sweep_length) & ~hold_valid & ~issue_loading & lanes_idle & ~sample_beam_cycles;
  assign stop_sweep = in_sweep & (cmd_abort | sweep_fail);
  assign stop_solve = solving & cmd_abort;
  assign solve_finish = (main_state == M_SOLVE_END) & lanes_idle;

  // A stopped sweep or solve is idle at once while the lanes still drain, so
  // the next request waits until they are idle and then sees the block idle.
  assign draining = (main_state == M_IDLE) & busy;

  assign sweep_active = in_sweep;

  // main state
  always_ff @(posedge clk) begin
    if (rst) begin
      main_state <= M_IDLE;
    end else begin
      case (main_state)
        M_IDLE: begin
          if (cmd_sweep) begin
            main_state <= M_SWEEP_WAIT;
          end else if (cmd_solve) begin
            main_state <= M_SOLVE;
          end
        end
        M_SWEEP_WAIT: begin
          if (stop_sweep) begin
            main_state <= M_IDLE;
          end else if (!run && !run_ack) begin
            main_state <= M_SWEEP_ARM;
          end
        end
        M_SWEEP_ARM: begin
          if (stop_sweep) begin
            main_state <= M_IDLE;
          end else begin
            main_state <= M_SWEEP;
          end
        end
        M_SWEEP: begin
          if (stop_sweep || sweep_complete) begin
            main_state <= M_IDLE;
          end
        end
        M_SOLVE: begin
          if (stop_solve) begin
            main_state <= M_IDLE;
          end else if (solve_end) begin
            main_state <= M_SOLVE_END;
          end
        end
        default: begin
          if (stop_solve || lanes_idle) begin
            main_state <= M_IDLE;
          end
        end
      endcase
    end
  end

  // handshake to the sample side
  logic [3:0] next_id;

  assign next_id = (sweep_id == 4'd15) ? 4'd1 : sweep_id + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_id <= 4'd0;
      sweep_length <= 9'd0;
    end else if ((main_state == M_IDLE) && cmd_sweep) begin
      sweep_id <= next_id;
      sweep_length <= sweep_beams;
    end
  end

  // A stopped sweep is idle at once, but run falls only after the sample side
  // has acknowledged it, so that a short run can never merge with the next.
  logic run_release;
  logic run_drop;

  assign run_drop = run & (run_ack | ~smp_active) & (run_release | stop_sweep | sweep_complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      run_release <= 1'b0;
    end else if (run_drop) begin
      run <= 1'b0;
      run_release <= 1'b0;
    end else if ((main_state == M_SWEEP_ARM) && !stop_sweep) begin
      run <= 1'b1;
    end else if (run && (stop_sweep || sweep_complete)) begin
      run_release <= 1'b1;
    end
  end

  // the fields settle a cycle before run rises and stay until the next sweep
  always_ff @(posedge clk) begin
    if ((main_state == M_SWEEP_WAIT) && !run && !run_ack) begin
      run_id <= sweep_id;
      run_beams <= sweep_length;
      run_seed <= probe_seed;
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_seq <= 9'd0;
      records_taken <= 9'd0;
    end else if ((main_state == M_IDLE) && cmd_sweep) begin
      expect_seq <= 9'd0;
      records_taken <= 9'd0;
    end else if (in_sweep && rec_taken) begin
      expect_seq <= expect_seq + 9'd1;
      records_taken <= records_taken + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beams_received <= 9'd0;
      kept_count <= 9'd0;
      sum_w <= 24'd0;
    end else if ((main_state == M_IDLE) && cmd_sweep) begin
      beams_received <= 9'd0;
      kept_count <= 9'd0;
      sum_w <= 24'd0;
    end else if (in_sweep && beam_valid) begin
      beams_received <= beams_received + 9'd1;
      if (beam_keep) begin
        kept_count <= kept_count + 9'd1;
        sum_w <= sum_w + {8'd0, beam_w};
      end
    end
  end

  // cause of a bad record, taken with the record as the weighting does
  logic record_out_of_order;
  logic record_overrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_out_of_order <= 1'b0;
      record_overrun <= 1'b0;
    end else if (rec_valid) begin
      record_out_of_order <= (rec_seq != expect_seq);
      record_overrun <= rec_overrun;
    end
  end

  // holding register for a beam that arrives while the lanes are busy
  assign issue_now = (main_state == M_SWEEP) & hold_valid & ~issue_loading & lanes_idle & ~sample_beam_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (!in_sweep || stop_sweep) begin
      hold_valid <= 1'b0;
    end else if (beam_valid && beam_keep) begin
      hold_valid <= 1'b1;
    end else if (issue_now) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_valid && beam_keep && (!hold_valid || issue_now)) begin
      hold_beam <= beam_seq[7:0];
      hold_w <= beam_w;
      hold_wy_i <= beam_wy_i;
      hold_wy_q <= beam_wy_q;
    end
  end

  // codebook load and beam issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_loading <= 1'b0;
      cb_load <= 1'b0;
      beam_start <= 1'b0;
    end else begin
      cb_load <= issue_now & ~stop_sweep;
      beam_start <= issue_loading & cb_load_done & ~stop_sweep;
      if (stop_sweep || !in_sweep) begin
        issue_loading <= 1'b0;
      end else if (issue_now) begin
        issue_loading <= 1'b1;
      end else if (cb_load_done) begin
        issue_loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      cb_load_beam <= hold_beam;
      acc_w <= hold_w;
      acc_wy_i <= hold_wy_i;
      acc_wy_q <= hold_wy_q;
    end
  end

  // lane array operations
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start <= 1'b0;
      solve_start <= 1'b0;
      lane_abort <= 1'b0;
    end else begin
      clear_start <= (main_state == M_IDLE) & cmd_sweep;
      solve_start <= (main_state == M_IDLE) & ~cmd_sweep & cmd_solve;
      lane_abort <= stop_sweep | stop_solve;
    end
  end

  // busy may rise a cycle or more after a start pulse, so an operation counts
  // as finished only once busy has been seen high and then low again
  assign beam_finished = (lane_op == L_BEAM) & lane_seen_busy & ~busy;
  assign lanes_idle = (lane_op == L_NONE) & ~busy & ~clear_start & ~beam_start & ~solve_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_op <= L_NONE;
      lane_seen_busy <= 1'b0;
    end else if (clear_start) begin
      lane_op <= L_CLEAR;
      lane_seen_busy <= busy;
    end else if (beam_start) begin
      lane_op <= L_BEAM;
      lane_seen_busy <= busy;
    end else if (solve_start) begin
      lane_op <= L_SOLVE;
      lane_seen_busy <= busy;
    end else if (stop_sweep || stop_solve) begin
      lane_op <= L_NONE;
      lane_seen_busy <= 1'b0;
    end else if (lane_seen_busy && !busy) begin
      lane_op <= L_NONE;
      lane_seen_busy <= 1'b0;
    end else if (busy) begin
      lane_seen_busy <= 1'b1;
    end
  end

  // beam and solve cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_beam_cycles <= 1'b0;
    end else begin
      sample_beam_cycles <= beam_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_beam_cycles <= 16'd0;
    end else if ((main_state == M_IDLE) && cmd_sweep) begin
      perf_beam_cycles <= 16'd0;
    end else if (sample_beam_cycles && (beam_cycles > perf_beam_cycles)) begin
      perf_beam_cycles <= beam_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_solve_cycles <= 16'd0;
    end else if ((main_state == M_IDLE) && !cmd_sweep && cmd_solve) begin
      perf_solve_cycles <= 16'd0;
    end else if (in_solve && !stop_solve && (perf_solve_cycles != 16'hFFFF)) begin
      perf_solve_cycles <= perf_solve_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_sol_exp <= 8'd0;
      info_fail_col <= 6'd0;
      info_norm_s <= 5'd0;
      info_rhs_t <= 6'd0;
    end else if ((main_state == M_IDLE) && !cmd_sweep && cmd_solve) begin
      info_sol_exp <= 8'd0;
      info_fail_col <= 6'd0;
      info_norm_s <= 5'd0;
      info_rhs_t <= 6'd0;
    end else if (solve_finish && !stop_solve) begin
      info_sol_exp <= sol_exp;
      info_fail_col <= fail_col;
      info_norm_s <= norm_s;
      info_rhs_t <= rhs_t;
    end
  end

  // status flags
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      sweep_done <= 1'b0;
      sweep_error <= 1'b0;
      solve_done <= 1'b0;
      solve_failed <= 1'b0;
      aborted <= 1'b0;
      smp_reset_seen <= 1'b0;
      seq_error <= 1'b0;
      overrun <= 1'b0;
    end else if ((main_state == M_IDLE) && cmd_sweep) begin
      data_valid <= 1'b0;
      sweep_done <= 1'b0;
      sweep_error <= 1'b0;
      solve_done <= 1'b0;
      solve_failed <= 1'b0;
      aborted <= 1'b0;
      smp_reset_seen <= 1'b0;
      seq_error <= 1'b0;
      overrun <= 1'b0;
    end else if ((main_state == M_IDLE) && cmd_solve) begin
      data_valid <= 1'b0;
      solve_done <= 1'b0;
      solve_failed <= 1'b0;
      aborted <= 1'b0;
    end else if (stop_sweep || stop_solve) begin
      data_valid <= 1'b0;
      if (cmd_abort) begin
        aborted <= 1'b1;
      end else begin
        sweep_error <= 1'b1;
        smp_reset_seen <= ~smp_active;
        seq_error <= rec_bad & (record_out_of_order | ~record_overrun);
        overrun <= (rec_bad & record_overrun) | hold_overflow;
      end
    end else if (sweep_complete) begin
      data_valid <= 1'b1;
      sweep_done <= 1'b1;
    end else if (solve_finish) begin
      solve_done <= ~solve_fail;
      solve_failed <= solve_fail;
    end
  end

endmodule
