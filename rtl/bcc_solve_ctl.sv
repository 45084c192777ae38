module bcc_solve_ctl #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic                   abort,
  input  logic [23:0]            sum_w,
  input  logic [31:0]            pivot_floor,
  output logic                   busy,
  output logic                   solve_end,
  output logic                   solve_fail,
  output logic [5:0]             fail_col,
  output logic [7:0]             sol_exp,
  output logic [4:0]             norm_s,
  output logic [5:0]             rhs_t,

  output logic [LANES-1:0]       op_valid,
  output logic [LANES-1:0][3:0]  op_kind,
  output logic [LANES-1:0][2:0]  op_bank,
  output logic [LANES-1:0][7:0]  op_word,
  output logic [LANES-1:0][5:0]  op_flags,
  output logic [35:0]            bc,
  output logic [35:0]            piv,
  output logic [LANES-1:0][35:0] rowop,
  output logic [16:0]            rm,
  output logic [3:0]             re,

  input  logic [LANES-1:0]       scale_valid,
  input  logic [LANES-1:0][63:0] lane_result,
  input  logic [LANES-1:0][47:0] lane_acc_i,
  input  logic [LANES-1:0][47:0] lane_acc_q,
  input  logic [LANES-1:0]       lane_rd,
  input  logic [LANES-1:0][2:0]  lane_rd_bank,
  input  logic [LANES-1:0]       lane_wr,
  input  logic [LANES-1:0][2:0]  lane_wr_bank,

  output logic [7:0]             ctl_banks,
  output logic                   ctl_we,
  output logic [7:0]             ctl_word,
  output logic [63:0]            ctl_data,
  output logic [2:0]             ctl_ret_bank,
  input  logic [63:0]            ctl_rdata,

  output logic                   rf_ren,
  output logic [5:0]             rf_raddr,
  output logic                   rf_wen,
  output logic [5:0]             rf_waddr,
  output logic [63:0]            rf_wdata,
  input  logic [63:0]            rf_out,
  output logic                   norm_start,
  input  logic                   norm_done
);

  localparam logic [3:0] KIND_SCALE = 4'd4;
  localparam logic [3:0] KIND_TRAIL_A = 4'd5;
  localparam logic [3:0] KIND_TRAIL_B = 4'd6;
  localparam logic [3:0] KIND_PIV_A = 4'd7;
  localparam logic [3:0] KIND_PIV_B = 4'd8;
  localparam logic [3:0] KIND_SUB_A = 4'd9;
  localparam logic [3:0] KIND_SUB_B = 4'd10;

  localparam int FLAG_SHIFT = 0;
  localparam int FLAG_HIGH = 1;
  localparam int FLAG_LOW = 2;
  localparam int FLAG_LOAD = 3;
  localparam int FLAG_FIRST = 4;
  localparam int FLAG_BACK = 5;

  // first entry index of each row, and of the rows of each quad
  function automatic logic [63:0][10:0] row_table();
    logic [63:0][10:0] table_value;
    for (int r = 0; r < 64; r++) begin
      table_value[r] = 11'(r * (r - 1) / 2);
    end
    return table_value;
  endfunction

  function automatic logic [3:0][15:0][10:0] quad_table();
    logic [3:0][15:0][10:0] table_value;
    for (int l = 0; l < 4; l++) begin
      for (int q = 0; q < 16; q++) begin
        table_value[l][q] = 11'((4 * q + l + 1) * (4 * q + l) / 2);
      end
    end
    return table_value;
  endfunction

  localparam logic [63:0][10:0] ROW_START = row_table();
  localparam logic [3:0][15:0][10:0] QUAD_START = quad_table();

  function automatic logic [4:0] msb24(input logic [23:0] x);
    logic [4:0] found;
    found = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (x[b]) begin
        found = 5'(b);
      end
    end
    return found;
  endfunction

  function automatic logic [4:0] msb32(input logic [31:0] x);
    logic [4:0] found;
    found = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (x[b]) begin
        found = 5'(b);
      end
    end
    return found;
  endfunction

  typedef enum logic [3:0] {
    S_IDLE,
    S_INIT,
    S_WAIT_R,
    S_SCALE,
    S_SCALE_GAP,
    S_TRAIL,
    S_TRAIL_GAP,
    S_SUB_WAIT,
    S_FWD,
    S_FWD_END,
    S_BACK,
    S_BACK_END,
    S_NORM,
    S_END
  } state_t;

  state_t      state;
  logic [1:0]  end_wait;
  logic [5:0]  col;
  logic [3:0]  count;
  logic [4:0]  shift_s;
  logic [31:0] pivot_start;
  logic [31:0] limit;

  assign norm_s = shift_s;
  assign busy = (state != S_IDLE);

  // operand, reduction and fin registers run only during a solve
  logic sclk;

  bcc_icg u_solve_icg (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (sclk)
  );

  // column buffer and r table
  logic [63:0][35:0] buffer;
  logic [63:0][16:0] r_table_m;
  logic [63:0][3:0]  r_table_e;

  // quad of the scale results now leaving the lanes
  logic [11:1][3:0] scale_pipe;
  logic [3:0]      scale_quad;

  // fin results, written into the buffer
  logic        fin_write;
  logic [5:0]  fin_row;
  logic [63:0] fin_value;

  // scale results and fin results never arrive together, so each owner lane
  // has one write bus
  logic [LANES-1:0][35:0] write_bus;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_bus[l] = fin_write ? {fin_value[63:46], fin_value[31:14]} : {lane_result[l][63:46], lane_result[l][31:14]};
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_buffer
    localparam int OWNER = (e + 3) % 4;
    localparam logic [3:0] QUAD_OF = 4'((e + 3) / 4 - 1);
    logic entry_scale;
    logic entry_fin;
    logic entry_clk;
    logic [35:0] entry_q;

    assign entry_scale = (e != 0) & scale_valid[OWNER] & (scale_pipe[11] == QUAD_OF);
    assign entry_fin = fin_write & (fin_row == 6'(e));

    bcc_icg u_entry_icg (
      .clk     (clk),
      .en      (entry_scale | entry_fin),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_bus[OWNER];
    end

    assign buffer[e] = entry_q;
  end

  // rsqrt of the pivots
  logic        diag_pending;
  logic [3:0]  diag_wait;
  logic [5:0]  diag_col;
  logic        diag_issue;
  logic [5:1]  diag_pipe;
  logic signed [31:0] pivot_next;
  logic signed [31:0] pivot;
  logic        pivot_low;
  logic        low_even;
  logic        low_odd;
  logic        rsqrt_in;
  logic        rsqrt_out;
  logic [16:0] rsqrt_rm;
  logic [3:0]  rsqrt_e;
  logic        r_ready;
  logic        rsqrt_busy;
  logic        fail_pending;
  logic [5:0]  fail_pending_col;
  logic [7:0]  lane_busy_banks;
  logic [4:0]  diag_q;

  always_comb begin
    lane_busy_banks = 8'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_rd[l]) begin
        lane_busy_banks[lane_rd_bank[l]] = 1'b1;
      end
      if (lane_wr[l]) begin
        lane_busy_banks[lane_wr_bank[l]] = 1'b1;
      end
    end
  end

  assign diag_q = diag_col[5:1];
  assign diag_issue = diag_pending & (diag_wait == 4'd0) & ~lane_busy_banks[diag_q[2:0]] & (state != S_INIT);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      diag_pipe <= '0;
    end else begin
      diag_pipe <= {diag_pipe[4:1], diag_issue};
    end
  end

  // the diagonal word is registered as it is read and both of its pivots
  // are compared with the floor a cycle later, so that the bank return
  // select and the compare are not in one cycle
  logic [63:0] diag_word;

  always_ff @(posedge sclk) begin
    if (diag_pipe[3]) begin
      diag_word <= ctl_rdata;
    end
  end

  assign pivot_next = diag_col[0] ? diag_word[31:0] : diag_word[63:32];

  always_ff @(posedge sclk) begin
    if (diag_pipe[4]) begin
      pivot <= pivot_next;
      low_even <= $signed(diag_word[63:32]) < $signed(limit);
      low_odd <= $signed(diag_word[31:0]) < $signed(limit);
    end
  end

  assign pivot_low = diag_col[0] ? low_odd : low_even;
  assign rsqrt_in = diag_pipe[5] & ~pivot_low;

  // a column's first scale issue is timed so that rm reaches the lanes as
  // that issue reads it, which is a cycle after the root enters
  logic rsqrt_started;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      rsqrt_started <= 1'b0;
    end else begin
      rsqrt_started <= rsqrt_in;
    end
  end

  bcc_rsqrt u_rsqrt (
    .clk       (clk),
    .in_valid  (rsqrt_in),
    .d         (pivot),
    .out_valid (rsqrt_out),
    .rm        (rsqrt_rm),
    .e         (rsqrt_e)
  );

  logic [63:0] r_write;
  logic        r_clk_en;

  always_comb begin
    r_write = 64'd0;
    r_write[diag_col] = rsqrt_out & (state != S_IDLE);
  end

  for (genvar e = 0; e < 64; e++) begin : g_r_table
    logic        entry_clk;
    logic [16:0] entry_m;
    logic [3:0]  entry_e;

    bcc_icg u_entry_icg (
      .clk     (clk),
      .en      (r_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_m <= rsqrt_rm;
      entry_e <= rsqrt_e;
    end

    assign r_table_m[e] = entry_m;
    assign r_table_e[e] = entry_e;
  end

  assign r_clk_en = rsqrt_out & (state != S_IDLE);

  always_ff @(posedge clk) begin
    if (r_clk_en) begin
      rm <= rsqrt_rm;
      re <= rsqrt_e;
    end
  end

  // projection maximum for t
  logic [6:0]  scan_count;
  logic [5:1]  scan_pipe;
  logic [31:0] largest;
  logic [31:0] scan_max;
  logic        scan_done;
  logic signed [6:0] rhs_shift;
  logic [31:0] abs_i;
  logic [31:0] abs_q;
  logic [31:0] abs_max;

  always_ff @(posedge sclk) begin
    abs_i <= rf_out[63] ? 32'd0 - rf_out[63:32] : rf_out[63:32];
    abs_q <= rf_out[31] ? 32'd0 - rf_out[31:0] : rf_out[31:0];
  end

  assign abs_max = (abs_i > abs_q) ? abs_i : abs_q;

  always_ff @(posedge clk) begin
    if (rst || abort || state == S_IDLE) begin
      scan_pipe <= '0;
    end else begin
      scan_pipe <= {scan_pipe[4:1], (state != S_IDLE) && !scan_count[6]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      scan_count <= 7'd0;
      largest <= 32'd0;
    end else begin
      if (!scan_count[6]) begin
        scan_count <= scan_count + 7'd1;
      end
      if (scan_pipe[5] && scan_max > largest) begin
        largest <= scan_max;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_max <= abs_max;
  end

  // t is registered from the running maximum, which settles long before the
  // substitutions and the solve end read it
  always_ff @(posedge sclk) begin
    rhs_shift <= (largest == 32'd0) ? 7'sd0 : 7'sd29 - $signed({2'b00, msb32(largest)});
  end

  assign scan_done = scan_count[6] & ~(|scan_pipe);

  // column schedule state
  logic [4:0]  quad_pos;
  logic [3:0]  quad;
  logic [5:0]  step;
  logic        phase_b;
  logic [3:0]  trail_first_quad;
  logic [3:0]  scale_first_quad;
  logic [4:0]  scale_start_pos;
  logic        scale_tail;

  assign scale_first_quad = col[5:2];
  assign trail_first_quad = 4'((7'(col) + 7'd1) >> 2);

  // the first quad's place in its block; a quad 3 of a block goes last
  always_comb begin
    case (col[3:2])
      2'd0: scale_start_pos = {1'b0, col[5:4], 2'b00};
      2'd1: scale_start_pos = {1'b0, col[5:4], 2'b01};
      2'd2: scale_start_pos = {1'b0, col[5:4], 2'b10};
      default: scale_start_pos = {1'b0, col[5:4], 2'b00} + 5'd4;
    endcase
  end

  // quad of a scale slot, blocks of four in the order 0 1 3 2. The banks of a
  // quad's four rows are one of two fixed sets (quads 0 and 3 of a block in
  // one, 1 and 2 in the other), so the order alternates the sets and the
  // reads of a slot never meet the writes nine cycles later
  assign scale_quad = scale_tail ? scale_first_quad : {quad_pos[3:2], quad_pos[1], quad_pos[1] ^ quad_pos[0]};

  always_ff @(posedge sclk) begin
    scale_pipe <= {scale_pipe[10:1], scale_quad};
  end

  // rows and triangle indices of the scale quad
  logic [3:0]            cur_quad;
  logic [LANES-1:0][6:0] quad_row;
  logic [LANES-1:0][10:0] quad_tri;

  assign cur_quad = scale_quad;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      quad_row[l] = {1'b0, cur_quad, 2'b00} + 7'(l + 1);
      quad_tri[l] = QUAD_START[l][cur_quad];
    end
  end

  // shape of the next trailing quad, registered when the quad starts
  logic [3:0]  next_quad;
  logic [6:0]  max_trail_row;
  logic        shape_partial;
  logic [5:0]  shape_walk;
  logic [6:0]  shape_w2_step;
  logic [1:0]  shape_w1_mask;
  logic [1:0]  shape_w2_mask;
  logic [LANES-1:0]       shape_trail;
  logic [LANES-1:0][6:0]  shape_lane_steps;
  logic [LANES-1:0][10:0] shape_base;
  logic        shape_load;
  logic [5:0]  last_step;

  assign next_quad = (state == S_TRAIL) ? quad + 4'd1 : trail_first_quad;
  assign shape_load = ((state == S_SCALE_GAP) & (count == 4'd9))
                      | ((state == S_TRAIL) & phase_b & (step == last_step) & (quad != 4'd15));

  always_comb begin
    max_trail_row = (next_quad == 4'd15) ? 7'd63 : {1'b0, next_quad, 2'b00} + 7'd4;
    shape_walk = (max_trail_row >= 7'(col) + 7'd2) ? 6'(max_trail_row - 7'(col) - 7'd1) : 6'd0;
    shape_partial = (7'(col) > {1'b0, next_quad, 2'b00});
    shape_w1_mask = {{1'b0, next_quad, 2'b00} > 7'(col), {1'b0, next_quad, 2'b01} > 7'(col)};
    shape_w2_mask = {{1'b0, next_quad, 2'b10} > 7'(col), {1'b0, next_quad, 2'b11} > 7'(col)};
    if (shape_partial) begin
      shape_w2_step = 7'(shape_walk);
    end else if (next_quad[0]) begin
      shape_w2_step = {1'b0, next_quad, 2'b01} - 7'(col) - 7'd1;
    end else begin
      shape_w2_step = {1'b0, next_quad, 2'b10} - 7'(col) - 7'd1;
    end
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] row;
      row = {1'b0, next_quad, 2'b00} + 7'(l + 1);
      shape_trail[l] = (row >= 7'(col) + 7'd2) && (row <= 7'd63);
      shape_lane_steps[l] = row - 7'(col) - 7'd1;
      shape_base[l] = QUAD_START[l][next_quad] + 11'(col) + 11'd1;
    end
  end

  logic       partial_quad;
  logic [6:0] w2_step;
  logic [1:0] w1_mask;
  logic [1:0] w2_mask;
  logic       w1_present;
  logic       w2_present;
  logic [LANES-1:0]       lane_trail;
  logic [LANES-1:0][6:0]  lane_steps;
  logic [LANES-1:0][10:0] trail_base;

  always_ff @(posedge sclk) begin
    if (shape_load) begin
      partial_quad <= shape_partial;
      last_step <= shape_walk + 6'(shape_partial) - 6'd1;
      w2_step <= shape_w2_step;
      w1_mask <= shape_w1_mask;
      w2_mask <= shape_w2_mask;
      lane_trail <= shape_trail;
      lane_steps <= shape_lane_steps;
      trail_base <= shape_base;
    end
  end

  assign w1_present = |w1_mask;
  assign w2_present = |w2_mask;

  // substitution rows and groups
  logic [5:0] sub_row;
  logic [4:0] group;
  logic [4:0] group_last;
  logic [63:0] announced;
  logic [LANES-1:0][6:0] group_k;
  logic [LANES-1:0]      group_active;
  logic                  group_ready;
  logic [10:0]           row_tri;
  // back is kept as a flop equal to state == S_BACK, so that the state
  // decode does not feed the index adders
  logic                  back;

  assign row_tri = ROW_START[sub_row];

  always_comb begin
    if (back) begin
      group_last = 5'(sub_row[5:2]);
    end else begin
      group_last = (sub_row == 6'd0) ? 5'd0 : 5'((7'(sub_row) + 7'd2) >> 2);
    end
    for (int l = 0; l < LANES; l++) begin
      if (back) begin
        group_k[l] = {1'b0, 4'(group), 2'b00} + 7'(l + 1);
        group_active[l] = (group_k[l] > 7'(sub_row)) && (group_k[l] <= 7'd63);
      end else begin
        group_k[l] = {group, 2'b00} - 7'd3 + 7'(l);
        group_active[l] = ({group, 2'b00} + 7'(l) >= 7'd3) && (group_k[l] < 7'(sub_row));
      end
    end
    group_ready = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (group_active[l] && !announced[group_k[l][5:0]]) begin
        group_ready = 1'b0;
      end
    end
  end

  // bank places of the slot's entries
  logic [LANES-1:0][10:0] scale_idx;
  logic [LANES-1:0][10:0] trail_idx;
  logic [LANES-1:0][10:0] sub_idx;
  logic [LANES-1:0]       trail_active;
  logic                   w1_now;
  logic                   w2_now;
  logic                   w2_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scale_idx[l] = quad_tri[l] + 11'(col);
      trail_idx[l] = trail_base[l] + 11'(step);
      sub_idx[l] = back ? QUAD_START[l][group[3:0]] + 11'(sub_row) : row_tri + 11'(group_k[l]);
      trail_active[l] = lane_trail[l] && (7'(step) < lane_steps[l]);
    end
  end

  // pivot words go to lanes that have left the walk. The word of rows 4q and
  // 4q+1 takes the last step, where its bank is always free; the word of
  // rows 4q+2 and 4q+3 takes step 4q+2 on an even quad and 4q+1 on an odd
  // one, and a step of its own in a quad that the column enters part way
  assign w1_now = w1_present & ~partial_quad & (step == last_step);
  assign w2_now = w2_present & (7'(step) == w2_step);
  assign w2_lane = partial_quad | ~quad[0];

  // decisions
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0][3:0]  next_kind;
  logic [LANES-1:0][2:0]  next_bank;
  logic [LANES-1:0][7:0]  next_word;
  logic [LANES-1:0][5:0]  next_flags;
  logic                   issue_group;
  logic                   row_end;
  logic [LANES-1:0]       row_mask_next;
  logic [LANES-1:0]       row_mask;

  always_comb begin
    next_valid = '0;
    next_kind = '0;
    next_bank = '0;
    next_word = '0;
    next_flags = '0;
    issue_group = 1'b0;
    row_end = 1'b0;
    row_mask_next = row_mask;
    case (state)
      S_SCALE: begin
        for (int l = 0; l < LANES; l++) begin
          if (quad_row[l] > 7'(col) && quad_row[l] <= 7'd63) begin
            next_valid[l] = 1'b1;
            next_kind[l] = KIND_SCALE;
            next_bank[l] = scale_idx[l][2:0];
            next_word[l] = scale_idx[l][10:3];
            next_flags[l][FLAG_SHIFT] = (col == 6'd0);
          end
        end
      end
      S_TRAIL: begin
        begin
          for (int l = 0; l < LANES; l++) begin
            if (trail_active[l]) begin
              next_valid[l] = 1'b1;
              next_kind[l] = phase_b ? KIND_TRAIL_B : KIND_TRAIL_A;
              next_bank[l] = trail_idx[l][2:0];
              next_word[l] = trail_idx[l][10:3];
              next_flags[l][FLAG_SHIFT] = (col == 6'd0);
              next_flags[l][FLAG_LOAD] = (step == 6'd0);
            end
          end
          if (w1_now) begin
            next_valid[0] = 1'b1;
            next_kind[0] = phase_b ? KIND_PIV_B : KIND_PIV_A;
            next_bank[0] = {quad[1:0], 1'b0};
            next_word[0] = 8'd252 + {6'd0, quad[3:2]};
            next_flags[0][FLAG_HIGH] = w1_mask[1];
            next_flags[0][FLAG_LOW] = w1_mask[0];
          end
          if (w2_now) begin
            next_valid[{1'b0, w2_lane}] = 1'b1;
            next_kind[{1'b0, w2_lane}] = phase_b ? KIND_PIV_B : KIND_PIV_A;
            next_bank[{1'b0, w2_lane}] = {quad[1:0], 1'b1};
            next_word[{1'b0, w2_lane}] = 8'd252 + {6'd0, quad[3:2]};
            next_flags[{1'b0, w2_lane}][FLAG_HIGH] = w2_mask[1];
            next_flags[{1'b0, w2_lane}][FLAG_LOW] = w2_mask[0];
          end
        end
      end
      S_FWD, S_BACK: begin
        if (group_ready) begin
          issue_group = 1'b1;
          for (int l = 0; l < LANES; l++) begin
            if (group_active[l]) begin
              next_valid[l] = 1'b1;
              next_kind[l] = phase_b ? KIND_SUB_B : KIND_SUB_A;
              next_bank[l] = sub_idx[l][2:0];
              next_word[l] = sub_idx[l][10:3];
              next_flags[l][FLAG_FIRST] = ~row_mask[l];
              next_flags[l][FLAG_BACK] = back;
              if (phase_b) begin
                row_mask_next[l] = 1'b1;
              end
            end
          end
          row_end = phase_b & (group == group_last);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      op_valid <= '0;
    end else begin
      op_valid <= next_valid;
    end
  end

  always_ff @(posedge sclk) begin
    op_kind <= next_kind;
    op_bank <= next_bank;
    op_word <= next_word;
    op_flags <= next_flags;
  end

  // operand buses
  logic [2:1][5:0] bc_sel;
  logic [2:1][2:0] piv_sel;
  logic [2:0]      piv_now;
  logic [3:0][3:0] class_addr;
  logic [3:0][35:0] class_out;
  logic [3:1][LANES-1:0][3:0] sub_addr;
  logic [3:0][35:0] piv_reg;
  logic            piv_load;
  logic            piv_wait;
  logic            piv0_load;

  always_comb begin
    piv_now = 3'd0;
    if (state == S_TRAIL) begin
      if (w1_now) begin
        piv_now = {1'b1, 1'b0, phase_b};
      end
      if (w2_now) begin
        piv_now = {1'b1, 1'b1, phase_b};
      end
    end
  end

  // the broadcast value is read once a step through the class muxes, which
  // the latch and pivot loads use only at the start of a quad
  logic [2:1] bc_pick;

  always_ff @(posedge sclk) begin
    bc_sel <= {bc_sel[1], 6'(7'(col) + 7'd1 + 7'(step))};
    bc_pick <= {bc_pick[1], (state == S_TRAIL) & ~phase_b};
    piv_sel <= {piv_sel[1], piv_now};
    if (bc_pick[2]) begin
      bc <= class_out[bc_sel[2][1:0]];
    end
    piv <= piv_reg[piv_sel[2][1:0]];
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    assign class_out[c] = buffer[{class_addr[c], 2'(c)}];
  end

  logic trail_load;

  assign trail_load = (state == S_TRAIL) & (step == 6'd0) & ~phase_b;

  always_ff @(posedge sclk) begin
    for (int l = 0; l < LANES; l++) begin
      sub_addr[1][l] <= group_k[l][5:2];
    end
    sub_addr[3:2] <= sub_addr[2:1];
    if (state == S_FWD || state == S_BACK || state == S_FWD_END || state == S_BACK_END) begin
      for (int l = 0; l < LANES; l++) begin
        class_addr[(l + 1) % 4] <= sub_addr[3][l];
      end
    end else if (trail_load) begin
      class_addr[1] <= quad;
      class_addr[2] <= quad;
      class_addr[3] <= quad;
      class_addr[0] <= quad + 4'd1;
    end else if (bc_pick[1]) begin
      class_addr[bc_sel[1][1:0]] <= bc_sel[1][5:2];
    end else if (piv_wait) begin
      class_addr[0] <= quad;
    end
    piv_load <= trail_load;
    piv_wait <= piv_load;
    piv0_load <= piv_wait;
    for (int l = 0; l < LANES; l++) begin
      rowop[l] <= class_out[(l + 1) % 4];
    end
    if (piv_load) begin
      piv_reg[1] <= class_out[1];
      piv_reg[2] <= class_out[2];
      piv_reg[3] <= class_out[3];
    end
    if (piv0_load) begin
      piv_reg[0] <= class_out[0];
    end
  end

  // reduction and fin
  logic [12:1]       end_pipe;
  logic [12:1][5:0]  end_row;
  logic [10:1][LANES-1:0] end_mask;
  logic [47:0]      init_i;
  logic [47:0]      init_q;
  logic [LANES-1:0][47:0] masked_i;
  logic [LANES-1:0][47:0] masked_q;
  logic [47:0]      first_i;
  logic [47:0]      first_carry_i;
  logic [47:0]      first_q;
  logic [47:0]      first_carry_q;
  logic [47:0]      second_i;
  logic [47:0]      second_carry_i;
  logic [47:0]      second_q;
  logic [47:0]      second_carry_q;
  logic [47:0]      red_sum_i;
  logic [47:0]      red_carry_i;
  logic [47:0]      red_sum_q;
  logic [47:0]      red_carry_q;
  logic [47:0]      total_i;
  logic [47:0]      total_q;
  logic             red1_valid;
  logic [5:0]       red1_row;
  logic             red2_valid;
  logic [5:0]       red2_row;
  logic             red3_valid;
  logic [5:0]       red3_row;
  logic signed [17:0] fin_i;
  logic signed [17:0] fin_q;
  logic             mul1_valid;
  logic [5:0]       mul1_row;
  logic             mul2_valid;
  logic [5:0]       mul2_row;
  logic             fin_valid;
  logic [5:0]       fin_row_q;
  logic [63:0]      fin_value_q;
  logic signed [35:0] fin_p_i;
  logic signed [35:0] fin_p_q;
  logic [16:0]      fin_rm;
  logic [3:0]       fin_re;
  logic [3:0]       fin_re_1;
  logic [3:0]       fin_re_2;

  function automatic logic signed [17:0] sat18(input logic signed [47:0] x);
    logic signed [47:0] y;
    y = x >>> 16;
    if (y > 48'sd131071) begin
      return 18'sd131071;
    end else if (y < -48'sd131072) begin
      return -18'sd131072;
    end
    return y[17:0];
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [51:0] x);
    if (x > 52'sh0_0000_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (x < -52'sh0_0000_8000_0000) begin
      return -32'sh8000_0000;
    end
    return x[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      end_pipe <= '0;
    end else begin
      end_pipe <= {end_pipe[11:1], row_end};
    end
  end

  always_ff @(posedge sclk) begin
    end_row <= {end_row[11:1], sub_row};
    end_mask <= {end_mask[9:1], row_mask_next};
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      masked_i[l] = end_mask[10][l] ? lane_acc_i[l] : 48'd0;
      masked_q[l] = end_mask[10][l] ? lane_acc_q[l] : 48'd0;
    end
  end

  // the four lane sums and the start value are reduced to two in carry-save
  // form, added a stage later and saturated a stage after that
  always_comb begin
    first_i = masked_i[0] ^ masked_i[1] ^ masked_i[2];
    first_carry_i = ((masked_i[0] & masked_i[1]) | (masked_i[0] & masked_i[2]) | (masked_i[1] & masked_i[2])) << 1;
    first_q = masked_q[0] ^ masked_q[1] ^ masked_q[2];
    first_carry_q = ((masked_q[0] & masked_q[1]) | (masked_q[0] & masked_q[2]) | (masked_q[1] & masked_q[2])) << 1;
    second_i = first_i ^ first_carry_i ^ masked_i[3];
    second_carry_i = ((first_i & first_carry_i) | (first_i & masked_i[3]) | (first_carry_i & masked_i[3])) << 1;
    second_q = first_q ^ first_carry_q ^ masked_q[3];
    second_carry_q = ((first_q & first_carry_q) | (first_q & masked_q[3]) | (first_carry_q & masked_q[3])) << 1;
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      red1_valid <= 1'b0;
      red2_valid <= 1'b0;
      red3_valid <= 1'b0;
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
      fin_valid <= 1'b0;
    end else begin
      red1_valid <= end_pipe[10];
      red2_valid <= red1_valid;
      red3_valid <= red2_valid;
      mul1_valid <= red3_valid;
      mul2_valid <= mul1_valid;
      fin_valid <= mul2_valid;
    end
  end

  always_ff @(posedge sclk) begin
    red1_row <= end_row[10];
    red_sum_i <= second_i ^ second_carry_i ^ init_i;
    red_carry_i <= ((second_i & second_carry_i) | (second_i & init_i) | (second_carry_i & init_i)) << 1;
    red_sum_q <= second_q ^ second_carry_q ^ init_q;
    red_carry_q <= ((second_q & second_carry_q) | (second_q & init_q) | (second_carry_q & init_q)) << 1;
    red2_row <= red1_row;
    total_i <= red_sum_i + red_carry_i;
    total_q <= red_sum_q + red_carry_q;
    red3_row <= red2_row;
    fin_i <= sat18($signed(total_i));
    fin_q <= sat18($signed(total_q));
    fin_rm <= r_table_m[red2_row];
    fin_re <= r_table_e[red2_row];
    mul1_row <= red3_row;
    mul2_row <= mul1_row;
    fin_re_1 <= fin_re;
    fin_re_2 <= fin_re_1;
  end

  bcc_mac u_fin_mac (
    .clk  (sclk),
    .a0   (fin_i),
    .b0   ($signed({1'b0, fin_rm})),
    .neg0 (1'b0),
    .a1   (fin_q),
    .b1   ($signed({1'b0, fin_rm})),
    .neg1 (1'b0),
    .p0   (fin_p_i),
    .p1   (fin_p_q)
  );

  // the saturated result is registered before it fans out to the 64 buffer
  // entries and the register file, because the shift and saturation alone
  // take most of a cycle
  always_ff @(posedge sclk) begin
    fin_row_q <= mul2_row;
    fin_value_q <= {sat32(($signed(52'(fin_p_i)) <<< fin_re_2) >>> 2), sat32(($signed(52'(fin_p_q)) <<< fin_re_2) >>> 2)};
  end

  assign fin_write = fin_valid;
  assign fin_row = fin_row_q;
  assign fin_value = fin_value_q;

  // right-hand side and back-substitution start values
  logic       init_req;
  logic [5:0] init_row;
  logic       init_back;
  logic [3:1] init_pipe;
  logic signed [31:0] rf_hi;
  logic signed [31:0] rf_lo;

  assign rf_hi = rf_out[63:32];
  assign rf_lo = rf_out[31:0];

  always_comb begin
    init_req = 1'b0;
    init_row = 6'd0;
    if (state == S_SUB_WAIT && scan_done) begin
      init_req = 1'b1;
      init_row = 6'd0;
    end else if (state == S_FWD_END && end_wait == 2'd1) begin
      init_req = 1'b1;
      init_row = 6'd63;
    end else if (end_pipe[10] && back && end_row[10] != 6'd0) begin
      init_req = 1'b1;
      init_row = end_row[10] - 6'd1;
    end else if (end_pipe[10] && !back && end_row[10] != 6'd63) begin
      init_req = 1'b1;
      init_row = end_row[10] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      init_pipe <= '0;
    end else begin
      init_pipe <= {init_pipe[2:1], init_req};
    end
  end

  always_ff @(posedge sclk) begin
    if (init_req) begin
      init_back <= (state == S_FWD_END) || back;
    end
    if (init_pipe[3]) begin
      if (init_back) begin
        init_i <= 48'(rf_hi) <<< 2;
        init_q <= 48'(rf_lo) <<< 2;
      end else if (rhs_shift < 0) begin
        init_i <= 48'(rf_hi) >>> 1;
        init_q <= 48'(rf_lo) >>> 1;
      end else begin
        init_i <= 48'(rf_hi) <<< rhs_shift[4:0];
        init_q <= 48'(rf_lo) <<< rhs_shift[4:0];
      end
    end
  end

  assign rf_ren = init_req | ((state != S_IDLE) & ~scan_count[6]);
  assign rf_raddr = init_req ? init_row : scan_count[5:0];
  assign rf_wen = fin_write;
  assign rf_waddr = fin_row;
  assign rf_wdata = fin_value;

  // bank control port
  always_comb begin
    ctl_banks = 8'd0;
    ctl_we = 1'b0;
    ctl_word = 8'd252 + {6'd0, diag_q[4:3]};
    ctl_data = {pivot_start, pivot_start};
    if (state == S_INIT) begin
      ctl_banks = 8'hff;
      ctl_we = 1'b1;
      ctl_word = 8'd252 + {4'd0, count};
    end else if (diag_issue) begin
      ctl_banks[diag_q[2:0]] = 1'b1;
    end
  end

  assign ctl_ret_bank = diag_q[2:0];

  // control state
  logic [4:0] start_msb;
  logic [4:0] start_shift;
  logic [31:0] floor_limit;

  assign start_msb = msb24(sum_w);
  assign start_shift = 5'd23 - start_msb;
  assign floor_limit = ($signed(pivot_floor) < 32'sd1) ? 32'd1 : pivot_floor;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= S_IDLE;
      back <= 1'b0;
      solve_end <= 1'b0;
      diag_pending <= 1'b0;
      r_ready <= 1'b0;
      rsqrt_busy <= 1'b0;
      fail_pending <= 1'b0;
    end else begin
      solve_end <= 1'b0;
      if (diag_issue) begin
        diag_pending <= 1'b0;
      end
      if (diag_wait != 4'd0) begin
        diag_wait <= diag_wait - 4'd1;
      end
      if (rsqrt_started) begin
        rsqrt_busy <= 1'b1;
      end
      // the rsqrt pipeline has no reset, so a result still in flight after
      // an abort arrives in S_IDLE and is dropped
      if (rsqrt_out && state != S_IDLE) begin
        r_ready <= 1'b1;
        rsqrt_busy <= 1'b0;
      end
      if (diag_pipe[5] && pivot_low) begin
        fail_pending <= 1'b1;
        fail_pending_col <= diag_col;
      end
      // a row is announced four cycles before its fin result reaches the
      // buffer, which is the least time from a group issue to its operand read
      if (end_pipe[12]) begin
        announced[end_row[12]] <= 1'b1;
      end
      if (issue_group) begin
        row_mask <= row_mask_next;
      end
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_INIT;
            r_ready <= 1'b0;
            rsqrt_busy <= 1'b0;
            fail_pending <= 1'b0;
            count <= 4'd0;
            col <= 6'd0;
            shift_s <= start_shift;
            pivot_start <= {2'b00, sum_w, 6'd0} << start_shift;
            limit <= floor_limit;
            solve_fail <= 1'b0;
            fail_col <= 6'd0;
          end
        end
        S_INIT: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            state <= S_WAIT_R;
            diag_pending <= 1'b1;
            diag_col <= 6'd0;
            diag_wait <= 4'd0;
          end
        end
        S_WAIT_R: begin
          if (fail_pending) begin
            state <= (fail_pending_col == 6'd0) ? S_NORM : S_END;
            solve_fail <= 1'b1;
            fail_col <= fail_pending_col;
          end else if (r_ready || rsqrt_busy) begin
            if (col == 6'd63) begin
              state <= S_SUB_WAIT;
            end else begin
              state <= S_SCALE;
              quad_pos <= scale_start_pos;
              scale_tail <= (scale_start_pos == 5'd16);
            end
          end
        end
        S_SCALE: begin
          if (scale_tail || (quad_pos == 5'd15 && col[3:2] != 2'd3)) begin
            state <= S_SCALE_GAP;
            count <= 4'd0;
          end else if (quad_pos == 5'd15) begin
            scale_tail <= 1'b1;
          end else begin
            quad_pos <= quad_pos + 5'd1;
          end
        end
        S_SCALE_GAP: begin
          count <= count + 4'd1;
          if (count == 4'd9) begin
            state <= S_TRAIL;
            quad <= trail_first_quad;
            step <= 6'd0;
            phase_b <= 1'b0;
          end
        end
        S_TRAIL: begin
          phase_b <= ~phase_b;
          if (phase_b) begin
            if (step == last_step) begin
              step <= 6'd0;
              if (quad == trail_first_quad) begin
                r_ready <= 1'b0;
                diag_pending <= 1'b1;
                diag_col <= col + 6'd1;
                diag_wait <= 4'd10;
              end
              if (quad == 4'd15) begin
                state <= S_TRAIL_GAP;
                count <= 4'd0;
              end else begin
                quad <= quad + 4'd1;
              end
            end else begin
              step <= step + 6'd1;
            end
          end
        end
        S_TRAIL_GAP: begin
          count <= count + 4'd1;
          if (count == 4'd5) begin
            state <= S_WAIT_R;
            col <= col + 6'd1;
          end
        end
        S_SUB_WAIT: begin
          if (scan_done) begin
            state <= S_FWD;
            sub_row <= 6'd0;
            group <= 5'd0;
            phase_b <= 1'b0;
            announced <= 64'd0;
            row_mask <= '0;
          end
        end
        S_FWD, S_BACK: begin
          if (issue_group) begin
            phase_b <= ~phase_b;
            if (phase_b) begin
              if (row_end) begin
                row_mask <= '0;
                if (back) begin
                  group <= 5'd15;
                  if (sub_row == 6'd0) begin
                    state <= S_BACK_END;
                    back <= 1'b0;
                    end_wait <= 2'd0;
                  end else begin
                    sub_row <= sub_row - 6'd1;
                  end
                end else begin
                  group <= 5'd0;
                  if (sub_row == 6'd63) begin
                    state <= S_FWD_END;
                    end_wait <= 2'd0;
                  end else begin
                    sub_row <= sub_row + 6'd1;
                  end
                end
              end else if (back) begin
                group <= group - 5'd1;
              end else begin
                group <= group + 5'd1;
              end
            end
          end
        end
        S_FWD_END: begin
          if (end_wait != 2'd0) begin
            end_wait <= end_wait + 2'd1;
            if (end_wait == 2'd1) begin
              state <= S_BACK;
              back <= 1'b1;
              sub_row <= 6'd63;
              group <= 5'd15;
              phase_b <= 1'b0;
              announced <= 64'd0;
              row_mask <= '0;
            end
          end else if (fin_write && fin_row == 6'd63) begin
            end_wait <= 2'd1;
          end
        end
        S_BACK_END: begin
          if (end_wait != 2'd0) begin
            state <= S_END;
          end else if (fin_write && fin_row == 6'd0) begin
            end_wait <= 2'd1;
          end
        end
        S_NORM: begin
          if (norm_done) begin
            state <= S_END;
          end
        end
        default: begin
          state <= S_IDLE;
          solve_end <= 1'b1;
        end
      endcase
    end
  end

  // a failure at column 0 leaves no entry normalized, so the lanes shift
  // every entry once to leave the banks in the factorization's state
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      norm_start <= 1'b0;
    end else begin
      norm_start <= (state == S_WAIT_R) & fail_pending & (fail_pending_col == 6'd0);
    end
  end

  assign rhs_t = 6'(rhs_shift + 7'sd1);
  assign sol_exp = 8'($signed({3'b000, shift_s}) - 8'(rhs_shift) - 8'sd8);

endmodule
