module fillet_bcc #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,

  input  logic [63:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_tuser,
  output logic        smp_tready,

  input  logic [63:0] pkt_in_tdata,
  input  logic        pkt_in_tvalid,
  input  logic        pkt_in_tlast,
  output logic        pkt_in_tready,

  output logic [63:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic core_rst;
  logic smp_rst;
  logic core_xrst;
  logic smp_xrst;
  logic smp_active;

  bcc_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  bcc_rst_sync u_smp_rst (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .scan_mode (scan_mode),
    .rst       (smp_rst)
  );

  bcc_xrst u_xrst (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .smp_clk    (smp_clk),
    .smp_rst    (smp_rst),
    .core_xrst  (core_xrst),
    .smp_xrst   (smp_xrst),
    .smp_active (smp_active)
  );

  // sample domain
  logic             beat_valid;
  logic             beat_user;
  logic [63:0]      beat_data;
  logic             s_run;
  logic [3:0]       s_id;
  logic [8:0]       s_beams;
  logic [30:0]      s_seed;
  logic             probe_first;
  logic             probe_step;
  logic [1:0]       symbol_0;
  logic [1:0]       symbol_1;
  logic             dwell_end;
  logic [8:0]       dwell_seq;
  logic             dwell_user;
  logic [7:0][27:0] corr_sum_i;
  logic [7:0][27:0] corr_sum_q;
  logic             send;
  logic [3:0]       send_id;
  logic [8:0]       send_seq;
  logic [2:0]       send_lag;
  logic             send_user;
  logic [23:0]      send_yi;
  logic [23:0]      send_yq;
  logic [31:0]      send_ppeak;
  logic [31:0]      send_noise;

  // the sample port also stays closed while the crossing logic is in reset
  logic smp_port_rst;

  assign smp_port_rst = smp_rst | smp_xrst;

  bcc_smp_in u_smp_in (
    .clk        (smp_clk),
    .rst        (smp_port_rst),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tuser  (smp_tuser),
    .smp_tready (smp_tready),
    .beat_valid (beat_valid),
    .beat_user  (beat_user),
    .beat_data  (beat_data)
  );

  bcc_probe_gen u_probe_gen (
    .clk      (smp_clk),
    .seed     (s_seed),
    .first    (probe_first),
    .step     (probe_step),
    .symbol_0 (symbol_0),
    .symbol_1 (symbol_1)
  );

  bcc_corr u_corr (
    .clk        (smp_clk),
    .rst        (smp_xrst),
    .s_run      (s_run),
    .s_beams    (s_beams),
    .beat_valid (beat_valid),
    .beat_user  (beat_user),
    .beat_data  (beat_data),
    .symbol_0   (symbol_0),
    .symbol_1   (symbol_1),
    .first      (probe_first),
    .step       (probe_step),
    .dwell_end  (dwell_end),
    .dwell_seq  (dwell_seq),
    .dwell_user (dwell_user),
    .sum_i      (corr_sum_i),
    .sum_q      (corr_sum_q)
  );

  bcc_peak u_peak (
    .clk        (smp_clk),
    .rst        (smp_xrst),
    .scan_en    (scan_en),
    .dwell_end  (dwell_end),
    .dwell_seq  (dwell_seq),
    .dwell_user (dwell_user),
    .s_run      (s_run),
    .s_id       (s_id),
    .sum_i      (corr_sum_i),
    .sum_q      (corr_sum_q),
    .send       (send),
    .send_id    (send_id),
    .send_seq   (send_seq),
    .send_lag   (send_lag),
    .send_user  (send_user),
    .send_yi    (send_yi),
    .send_yq    (send_yq),
    .send_ppeak (send_ppeak),
    .send_noise (send_noise)
  );

  // crossings
  logic        rec_valid;
  logic [3:0]  rec_id;
  logic [8:0]  rec_seq;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]  rec_lag;
  logic [1:0]  rec_flags;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] rec_yi;
  logic [23:0] rec_yq;
  logic [31:0] rec_ppeak;
  logic [31:0] rec_noise;
  logic        run;
  logic [3:0]  run_id;
  logic [8:0]  run_beams;
  logic [30:0] run_seed;
  logic        run_ack;

  bcc_beam_cdc u_beam_cdc (
    .smp_clk    (smp_clk),
    .smp_xrst   (smp_xrst),
    .scan_en    (scan_en),
    .send       (send),
    .send_id    (send_id),
    .send_seq   (send_seq),
    .send_lag   (send_lag),
    .send_user  (send_user),
    .send_yi    (send_yi),
    .send_yq    (send_yq),
    .send_ppeak (send_ppeak),
    .send_noise (send_noise),
    .core_clk   (core_clk),
    .core_xrst  (core_xrst),
    .rec_valid  (rec_valid),
    .rec_id     (rec_id),
    .rec_seq    (rec_seq),
    .rec_lag    (rec_lag),
    .rec_flags  (rec_flags),
    .rec_yi     (rec_yi),
    .rec_yq     (rec_yq),
    .rec_ppeak  (rec_ppeak),
    .rec_noise  (rec_noise)
  );

  bcc_cfg_cdc u_cfg_cdc (
    .core_clk  (core_clk),
    .core_xrst (core_xrst),
    .scan_en   (scan_en),
    .run       (run),
    .run_id    (run_id),
    .run_beams (run_beams),
    .run_seed  (run_seed),
    .run_ack   (run_ack),
    .smp_clk   (smp_clk),
    .smp_xrst  (smp_xrst),
    .s_run     (s_run),
    .s_id      (s_id),
    .s_beams   (s_beams),
    .s_seed    (s_seed)
  );

  // beam weighting
  logic        sweep_active;
  logic [3:0]  sweep_id;
  logic [8:0]  expect_seq;
  logic [15:0] threshold;
  logic [31:0] noise_floor;
  logic        rec_taken;
  logic        rec_bad;
  logic        beam_valid;
  logic [8:0]  beam_seq;
  logic        beam_keep;
  logic [15:0] beam_w;
  logic [17:0] beam_wy_i;
  logic [17:0] beam_wy_q;
  logic        beam_rd_req;
  logic [7:0]  beam_rd_addr;
  logic        beam_rd_valid;
  logic [63:0] beam_rd_data;

  bcc_weight u_weight (
    .clk           (core_clk),
    .rst           (core_rst),
    .xrst          (core_xrst),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_id        (rec_id),
    .rec_seq       (rec_seq),
    .rec_overrun   (rec_flags[0]),
    .rec_yi        (rec_yi),
    .rec_yq        (rec_yq),
    .rec_ppeak     (rec_ppeak),
    .rec_noise     (rec_noise),
    .sweep_active  (sweep_active),
    .sweep_id      (sweep_id),
    .expect_seq    (expect_seq),
    .threshold     (threshold),
    .noise_floor   (noise_floor),
    .rec_taken     (rec_taken),
    .rec_bad       (rec_bad),
    .beam_valid    (beam_valid),
    .beam_seq      (beam_seq),
    .beam_keep     (beam_keep),
    .beam_w        (beam_w),
    .beam_wy_i     (beam_wy_i),
    .beam_wy_q     (beam_wy_q),
    .beam_rd_req   (beam_rd_req),
    .beam_rd_addr  (beam_rd_addr),
    .beam_rd_valid (beam_rd_valid),
    .beam_rd_data  (beam_rd_data)
  );

  // sequencer
  logic         cmd_sweep;
  logic         cmd_solve;
  logic         cmd_abort;
  logic [8:0]   sweep_beams;
  logic [30:0]  probe_seed;
  logic [15:0]  threshold_cfg;
  logic [31:0]  noise_floor_cfg;
  logic [31:0]  pivot_floor_cfg;
  logic [1:0]   state;
  logic [11:0]  status;
  logic [8:0]   records_taken;
  logic [8:0]   kept_count;
  logic [23:0]  sum_w;
  logic [15:0]  perf_beam_cycles;
  logic [15:0]  perf_solve_cycles;
  logic [7:0]   info_sol_exp;
  logic [5:0]   info_fail_col;
  logic [4:0]   info_norm_s;
  logic [5:0]   info_rhs_t;
  logic         cb_load;
  logic [7:0]   cb_load_beam;
  logic         cb_load_done;
  logic [383:0] cb_word;
  logic         clear_start;
  logic         beam_start;
  logic [15:0]  acc_w;
  logic [17:0]  acc_wy_i;
  logic [17:0]  acc_wy_q;
  logic         solve_start;
  logic [31:0]  pivot_floor;
  logic         lane_abort;
  logic         lanes_busy;
  logic         draining;
  logic         solve_end;
  logic         solve_fail;
  logic [5:0]   fail_col;
  logic [7:0]   sol_exp;
  logic [4:0]   norm_s;
  logic [5:0]   rhs_t;
  logic [15:0]  beam_cycles;

  bcc_seq u_seq (
    .clk               (core_clk),
    .rst               (core_rst),
    .cmd_sweep         (cmd_sweep),
    .cmd_solve         (cmd_solve),
    .cmd_abort         (cmd_abort),
    .sweep_beams       (sweep_beams),
    .probe_seed        (probe_seed),
    .threshold_cfg     (threshold_cfg),
    .noise_floor_cfg   (noise_floor_cfg),
    .pivot_floor_cfg   (pivot_floor_cfg),
    .state             (state),
    .status            (status),
    .records_taken     (records_taken),
    .kept_count        (kept_count),
    .sum_w             (sum_w),
    .perf_beam_cycles  (perf_beam_cycles),
    .perf_solve_cycles (perf_solve_cycles),
    .info_sol_exp      (info_sol_exp),
    .info_fail_col     (info_fail_col),
    .info_norm_s       (info_norm_s),
    .info_rhs_t        (info_rhs_t),
    .smp_active        (smp_active),
    .run               (run),
    .run_id            (run_id),
    .run_beams         (run_beams),
    .run_seed          (run_seed),
    .run_ack           (run_ack),
    .sweep_active      (sweep_active),
    .sweep_id          (sweep_id),
    .expect_seq        (expect_seq),
    .threshold         (threshold),
    .noise_floor       (noise_floor),
    .rec_valid         (rec_valid),
    .rec_taken         (rec_taken),
    .rec_bad           (rec_bad),
    .rec_seq           (rec_seq),
    .rec_overrun       (rec_flags[0]),
    .beam_valid        (beam_valid),
    .beam_seq          (beam_seq),
    .beam_keep         (beam_keep),
    .beam_w            (beam_w),
    .beam_wy_i         (beam_wy_i),
    .beam_wy_q         (beam_wy_q),
    .cb_load           (cb_load),
    .cb_load_beam      (cb_load_beam),
    .cb_load_done      (cb_load_done),
    .clear_start       (clear_start),
    .beam_start        (beam_start),
    .acc_w             (acc_w),
    .acc_wy_i          (acc_wy_i),
    .acc_wy_q          (acc_wy_q),
    .solve_start       (solve_start),
    .pivot_floor       (pivot_floor),
    .lane_abort        (lane_abort),
    .busy              (lanes_busy),
    .draining          (draining),
    .solve_end         (solve_end),
    .solve_fail        (solve_fail),
    .fail_col          (fail_col),
    .sol_exp           (sol_exp),
    .norm_s            (norm_s),
    .rhs_t             (rhs_t),
    .beam_cycles       (beam_cycles)
  );

  // codebook
  logic         cb_wr;
  logic         cb_rd_req;
  logic [7:0]   cb_beam;
  logic [1:0]   cb_part;
  logic [127:0] cb_wdata;
  logic         cb_rd_valid;
  logic [127:0] cb_rd_data;

  bcc_codebook u_codebook (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_mode    (scan_mode),
    .cb_wr        (cb_wr),
    .cb_rd_req    (cb_rd_req),
    .cb_beam      (cb_beam),
    .cb_part      (cb_part),
    .cb_wdata     (cb_wdata),
    .cb_rd_valid  (cb_rd_valid),
    .cb_rd_data   (cb_rd_data),
    .cb_load      (cb_load),
    .cb_load_beam (cb_load_beam),
    .cb_load_done (cb_load_done),
    .cb_word      (cb_word)
  );

  // lanes
  logic        rd_req;
  logic        rd_rf;
  logic [10:0] rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;

  bcc_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .clear_start (clear_start),
    .beam_start  (beam_start),
    .acc_w       (acc_w),
    .acc_wy_i    (acc_wy_i),
    .acc_wy_q    (acc_wy_q),
    .cb_word     (cb_word),
    .solve_start (solve_start),
    .sum_w       (sum_w),
    .pivot_floor (pivot_floor),
    .abort       (lane_abort),
    .busy        (lanes_busy),
    .solve_end   (solve_end),
    .solve_fail  (solve_fail),
    .fail_col    (fail_col),
    .sol_exp     (sol_exp),
    .norm_s      (norm_s),
    .rhs_t       (rhs_t),
    .beam_cycles (beam_cycles),
    .rd_req      (rd_req),
    .rd_rf       (rd_rf),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // packet interface
  logic         rq_valid;
  logic [7:0]   rq_status;
  logic [7:0]   rq_opcode;
  logic [7:0]   rq_tag;
  logic [15:0]  rq_addr;
  logic [127:0] rq_payload;
  logic         rq_pop;
  logic         resp_push;
  logic [63:0]  resp_header;
  logic [63:0]  resp_data0;
  logic [63:0]  resp_data1;
  logic         resp_full;
  logic         resp_full_next;

  bcc_pkt_rx u_pkt_rx (
    .clk            (core_clk),
    .rst            (core_rst),
    .pkt_in_tdata   (pkt_in_tdata),
    .pkt_in_tvalid  (pkt_in_tvalid),
    .pkt_in_tlast   (pkt_in_tlast),
    .pkt_in_tready  (pkt_in_tready),
    .resp_full_next (resp_full_next),
    .rq_valid       (rq_valid),
    .rq_status      (rq_status),
    .rq_opcode      (rq_opcode),
    .rq_tag         (rq_tag),
    .rq_addr        (rq_addr),
    .rq_payload     (rq_payload),
    .rq_pop         (rq_pop)
  );

  bcc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .rq_valid          (rq_valid),
    .rq_status         (rq_status),
    .rq_opcode         (rq_opcode),
    .rq_tag            (rq_tag),
    .rq_addr           (rq_addr),
    .rq_payload        (rq_payload),
    .rq_pop            (rq_pop),
    .resp_push         (resp_push),
    .resp_header       (resp_header),
    .resp_data0        (resp_data0),
    .resp_data1        (resp_data1),
    .resp_full         (resp_full),
    .sweep_beams       (sweep_beams),
    .probe_seed        (probe_seed),
    .threshold         (threshold_cfg),
    .noise_floor       (noise_floor_cfg),
    .pivot_floor       (pivot_floor_cfg),
    .state             (state),
    .draining          (draining),
    .status            (status),
    .records_taken     (records_taken),
    .kept_count        (kept_count),
    .sum_w             (sum_w),
    .perf_beam_cycles  (perf_beam_cycles),
    .perf_solve_cycles (perf_solve_cycles),
    .info_sol_exp      (info_sol_exp),
    .info_fail_col     (info_fail_col),
    .info_norm_s       (info_norm_s),
    .info_rhs_t        (info_rhs_t),
    .cmd_sweep         (cmd_sweep),
    .cmd_solve         (cmd_solve),
    .cmd_abort         (cmd_abort),
    .cb_wr             (cb_wr),
    .cb_rd_req         (cb_rd_req),
    .cb_beam           (cb_beam),
    .cb_part           (cb_part),
    .cb_wdata          (cb_wdata),
    .cb_rd_valid       (cb_rd_valid),
    .cb_rd_data        (cb_rd_data),
    .beam_rd_req       (beam_rd_req),
    .beam_rd_addr      (beam_rd_addr),
    .beam_rd_valid     (beam_rd_valid),
    .beam_rd_data      (beam_rd_data),
    .rd_req            (rd_req),
    .rd_rf             (rd_rf),
    .rd_addr           (rd_addr),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data)
  );

  bcc_pkt_tx u_pkt_tx (
    .clk            (core_clk),
    .rst            (core_rst),
    .resp_push      (resp_push),
    .resp_header    (resp_header),
    .resp_data0     (resp_data0),
    .resp_data1     (resp_data1),
    .resp_full      (resp_full),
    .resp_full_next (resp_full_next),
    .pkt_out_tdata  (pkt_out_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tready (pkt_out_tready)
  );

endmodule
