`timescale 1ns/1ps

module fillet_bcc_tb;

  localparam real SMP_PERIOD = 2.034;
  localparam real CORE_RESET_MIN = 10.0;
  localparam real SMP_RESET_MIN = 17.0;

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
  localparam logic [7:0] ST_BAD_MARKER = 8'h01;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h02;
  localparam logic [7:0] ST_BAD_LENGTH = 8'h03;
  localparam logic [7:0] ST_BUSY = 8'h04;
  localparam logic [7:0] ST_REFUSED = 8'h05;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h06;

  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_STATUS = 16'h0001;
  localparam logic [15:0] R_SWEEP_CFG = 16'h0002;
  localparam logic [15:0] R_PROBE_SEED = 16'h0003;
  localparam logic [15:0] R_THRESHOLD = 16'h0004;
  localparam logic [15:0] R_NOISE_FLOOR = 16'h0005;
  localparam logic [15:0] R_PIVOT_FLOOR = 16'h0006;
  localparam logic [15:0] R_SWEEP_INFO = 16'h0007;
  localparam logic [15:0] R_SOLVE_INFO = 16'h0008;
  localparam logic [15:0] R_PERF = 16'h0009;

  localparam logic [15:0] CMD_SWEEP = 16'd1;
  localparam logic [15:0] CMD_SOLVE = 16'd2;
  localparam logic [15:0] CMD_ABORT = 16'd3;

  localparam logic [63:0] S_DATA_VALID = 64'h004;
  localparam logic [63:0] S_SWEEP_DONE = 64'h008;
  localparam logic [63:0] S_SWEEP_ERROR = 64'h010;
  localparam logic [63:0] S_SOLVE_DONE = 64'h020;
  localparam logic [63:0] S_SOLVE_FAIL = 64'h040;
  localparam logic [63:0] S_ABORTED = 64'h080;
  localparam logic [63:0] S_SMP_RESET = 64'h100;
  localparam logic [63:0] S_SEQ_ERROR = 64'h200;
  localparam logic [63:0] S_OVERRUN = 64'h400;
  localparam logic [63:0] S_SMP_ACTIVE = 64'h800;

  // clocks
  real core_period = 1.111;
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // design
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic [63:0] smp_tdata = '0;
  logic smp_tvalid = 1'b0;
  logic smp_tuser = 1'b0;
  logic smp_tready;
  logic [63:0] pkt_in_tdata = '0;
  logic pkt_in_tvalid = 1'b0;
  logic pkt_in_tlast = 1'b0;
  logic pkt_in_tready;
  logic [63:0] pkt_out_tdata;
  logic pkt_out_tvalid;
  logic pkt_out_tlast;
  logic pkt_out_tready = 1'b0;
  logic [7:0] scan_out;

  fillet_bcc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_tdata(smp_tdata),
    .smp_tvalid(smp_tvalid),
    .smp_tuser(smp_tuser),
    .smp_tready(smp_tready),
    .pkt_in_tdata(pkt_in_tdata),
    .pkt_in_tvalid(pkt_in_tvalid),
    .pkt_in_tlast(pkt_in_tlast),
    .pkt_in_tready(pkt_in_tready),
    .pkt_out_tdata(pkt_out_tdata),
    .pkt_out_tvalid(pkt_out_tvalid),
    .pkt_out_tlast(pkt_out_tlast),
    .pkt_out_tready(pkt_out_tready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // reporting
  string test = "workload";
  int errors = 0;
  int print_limit = 40;
  int seed = 1;

  task automatic fail(input string msg);
    errors++;
    if (errors <= print_limit) $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test, msg);
  endtask

  task automatic check_eq(input logic [63:0] got, input logic [63:0] want, input string what);
    if (got !== want) fail($sformatf("%s: got %h, expected %h", what, got, want));
  endtask

  // a port check that fails on consecutive edges is reported once
  bit port_failing [8] = '{default: 1'b0};

  task automatic port_check(input int index, input bit ok, input string msg);
    if (!ok && !port_failing[index]) fail(msg);
    port_failing[index] = !ok;
  endtask

  task automatic note(input string msg);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test, msg);
  endtask

  // bench random numbers, independent of $urandom so that a run repeats exactly
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // reset state
  bit judge_core = 0;
  bit judge_smp = 0;
  bit host_reset = 0;
  int core_low = 0;
  int core_high = 0;
  int smp_low = 0;
  int smp_high = 0;
  int tready_rise_edge = -1;
  int smp_tready_rise_edge = -1;

  // ports in and around reset
  always @(posedge core_clk) begin
    bit ok;
    if (!core_rst_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
    end else begin
      core_high <= core_high + 1;
      core_low <= 0;
    end
    if (judge_core) begin
      port_check(0, core_rst_n || core_low < 3 || pkt_in_tready === 1'b0, "pkt_in_tready high in core reset");
      port_check(1, core_rst_n || core_low < 3 || pkt_out_tvalid === 1'b0, "pkt_out_tvalid high in core reset");
      // a message is formatted only on a failure, since formatting at every
      // edge slows the long runs
      ok = !core_rst_n || core_high >= 2 || pkt_in_tready === 1'b0;
      port_check(2, ok, ok ? "" : $sformatf("pkt_in_tready high at edge %0d after core reset release", core_high + 1));
      if (core_rst_n && core_high < 8 && pkt_in_tready === 1'b1 && tready_rise_edge < 0) tready_rise_edge = core_high + 1;
      port_check(3, !core_rst_n || core_high != 4 || pkt_in_tready === 1'b1, "pkt_in_tready still low four edges after core reset release");
    end
  end

  // a core reset reaches smp_tready through the crossing reset, so its bounds add both synchronizers
  realtime core_edge_time = 0;
  realtime smp_edge_time = 0;
  logic core_pin_seen = 1'b0;
  logic smp_pin_seen = 1'b0;

  always @(posedge smp_clk) begin
    realtime core_for;
    realtime smp_for;
    bit ok;
    if (!smp_rst_n) begin
      smp_low <= smp_low + 1;
      smp_high <= 0;
    end else begin
      smp_high <= smp_high + 1;
      smp_low <= 0;
    end
    if (core_rst_n !== core_pin_seen) core_edge_time = $realtime;
    if (smp_rst_n !== smp_pin_seen) smp_edge_time = $realtime;
    core_pin_seen = core_rst_n;
    smp_pin_seen = smp_rst_n;
    core_for = $realtime - core_edge_time;
    smp_for = $realtime - smp_edge_time;
    if (judge_smp) begin
      port_check(4, smp_rst_n || smp_low < 3 || smp_tready === 1'b0, "smp_tready high in sample reset");
      ok = core_rst_n || core_for < 4 * core_period + 5 * SMP_PERIOD || smp_tready === 1'b0;
      port_check(5, ok, ok ? "" : $sformatf("smp_tready high %.1f ns into a core reset", core_for));
      port_check(6, !smp_rst_n || smp_high >= 2 || smp_tready === 1'b0, "smp_tready high right after sample reset release");
      if (smp_rst_n && smp_high < 8 && smp_tready === 1'b1 && smp_tready_rise_edge < 0) smp_tready_rise_edge = smp_high + 1;
      ok = !(smp_rst_n && smp_for >= 5 * SMP_PERIOD && core_rst_n && core_for >= 4 * core_period + 6 * SMP_PERIOD) || smp_tready === 1'b1;
      port_check(7, ok, ok ? "" : $sformatf("smp_tready low %.1f ns after sample reset and %.1f ns after core reset", smp_for, core_for));
    end
  end

  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_smp_reset(input real length);
    smp_rst_n = 1'b0;
    #(length);
    smp_rst_n = 1'b1;
  endtask

  // packet output monitor
  logic [63:0] rx_data [$];
  bit rx_last [$];
  int out_ready_pct = 100;
  bit out_hold = 0;
  bit out_stalled = 0;
  logic [63:0] out_prev_data;
  logic out_prev_last;
  longint in_beats = 0;
  longint out_beats = 0;
  int in_gap_pct = 0;

  always @(negedge core_clk) begin
    pkt_out_tready = !out_hold && (out_ready_pct >= 100 || rnd_range(0, 99) < out_ready_pct);
  end

  always @(posedge core_clk) begin
    if (judge_core && core_rst_n && core_high >= 2) begin
      if (out_stalled) begin
        if (pkt_out_tvalid !== 1'b1) fail("pkt_out_tvalid fell before the beat was taken");
        else if (pkt_out_tdata !== out_prev_data || pkt_out_tlast !== out_prev_last) fail("pkt_out beat changed while stalled");
      end
      if (pkt_out_tvalid === 1'b1 && pkt_out_tready) begin
        rx_data.push_back(pkt_out_tdata);
        rx_last.push_back(pkt_out_tlast);
        out_beats++;
      end
      out_stalled = pkt_out_tvalid === 1'b1 && !pkt_out_tready;
      out_prev_data = pkt_out_tdata;
      out_prev_last = pkt_out_tlast;
    end else begin
      out_stalled = 0;
    end
    if (pkt_in_tvalid && pkt_in_tready === 1'b1) in_beats++;
  end

  task automatic flush_rx();
    rx_data.delete();
    rx_last.delete();
  endtask

  // packet driver, entered and left at a falling core edge
  logic [63:0] tx_data [$];
  bit tx_last [$];
  int next_tag = 1;

  task automatic put_beat(input logic [63:0] data, input bit last);
    while (in_gap_pct > 0 && rnd_range(0, 99) < in_gap_pct) @(negedge core_clk);
    pkt_in_tdata = data;
    pkt_in_tlast = last;
    pkt_in_tvalid = 1'b1;
    while (pkt_in_tready !== 1'b1) begin
      @(negedge core_clk);
      if (host_reset) begin
        pkt_in_tvalid = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
  endtask

  task automatic send_queue();
    while (tx_data.size() > 0) begin
      put_beat(tx_data.pop_front(), tx_last.pop_front());
      if (host_reset) begin
        tx_data.delete();
        tx_last.delete();
      end
    end
  endtask

  function automatic logic [63:0] header(input logic [7:0] op, input logic [7:0] tag, input int count, input logic [15:0] addr);
    return {MARKER, op, tag, 8'(count), 8'h00, addr};
  endfunction

  function automatic int data_count(input logic [7:0] op);
    case (op)
      OP_REG_RD, OP_BEAM_RD, OP_GRAM_RD, OP_SOL_RD: return 1;
      OP_CB_RD: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int op_count(input logic [7:0] op);
    case (op)
      OP_REG_WR: return 1;
      OP_CB_WR: return 2;
      default: return 0;
    endcase
  endfunction

  // response checker
  int resp_timeout = 4000;
  bit accept_busy = 0;
  logic [63:0] resp_word [2];
  logic [7:0] resp_status;
  logic [63:0] resp_header;

  task automatic get_beat(output logic [63:0] data, output bit last, output bit ok);
    int waited = 0;
    ok = 1;
    while (rx_data.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > resp_timeout) begin
        ok = 0;
        data = '0;
        last = 0;
        return;
      end
    end
    data = rx_data.pop_front();
    last = rx_last.pop_front();
  endtask

  // send and receive servers: Verilator inlines a task at every call, so the packet code runs in one process each
  bit send_go = 0;
  bit send_done = 1;
  bit recv_go = 0;
  bit recv_done = 1;
  logic [7:0] want_op;
  logic [7:0] want_tag;
  logic [15:0] want_addr;
  logic [7:0] want_status;
  string want_what;

  initial begin
    forever begin
      wait (send_go);
      send_go = 0;
      send_queue();
      send_done = 1;
    end
  end

  initial begin
    forever begin
      wait (recv_go);
      recv_go = 0;
      check_response(want_op, want_tag, want_addr, want_status, want_what);
      recv_done = 1;
    end
  end

  task automatic send_raw();
    send_done = 0;
    send_go = 1;
    wait (send_done);
  endtask

  task automatic expect_resp(input logic [7:0] op, input logic [7:0] tag, input logic [15:0] addr, input logic [7:0] status, input string what);
    want_op = op;
    want_tag = tag;
    want_addr = addr;
    want_status = status;
    want_what = what;
    recv_done = 0;
    recv_go = 1;
    wait (recv_done);
  endtask

  task automatic check_response(input logic [7:0] op, input logic [7:0] tag, input logic [15:0] addr, input logic [7:0] status, input string what);
    logic [63:0] data;
    bit last;
    bit ok;
    int count;
    get_beat(data, last, ok);
    if (!ok) begin
      fail($sformatf("%s: no response", what));
      resp_status = 8'hFF;
      return;
    end
    resp_header = data;
    resp_status = data[23:16];
    count = (data[23:16] == ST_OK) ? data_count(op) : 0;
    if (data[63:48] !== MARKER) fail($sformatf("%s: response marker %h", what, data[63:48]));
    if (data[47:40] !== op || data[39:32] !== tag || data[15:0] !== addr) fail($sformatf("%s: response echo %h, expected op %h tag %h address %h", what, data, op, tag, addr));
    if (data[23:16] !== status && !(accept_busy && data[23:16] == ST_BUSY)) fail($sformatf("%s: status %0d, expected %0d", what, data[23:16], status));
    if (data[31:24] !== 8'(count)) fail($sformatf("%s: response count %0d, expected %0d", what, data[31:24], count));
    if (last !== (count == 0)) fail($sformatf("%s: tlast %0d on the response header", what, last));
    for (int k = 0; k < count; k++) begin
      get_beat(data, last, ok);
      if (!ok) begin
        fail($sformatf("%s: response beat %0d missing", what, k + 1));
        return;
      end
      resp_word[k] = data;
      if (last !== (k == count - 1)) fail($sformatf("%s: tlast %0d on response beat %0d", what, last, k + 1));
    end
  endtask

  task automatic request(input logic [7:0] op, input logic [15:0] addr, input logic [63:0] w0, input logic [63:0] w1, input logic [7:0] status, input string what);
    logic [7:0] tag;
    int count;
    tag = 8'(next_tag);
    next_tag++;
    count = op_count(op);
    tx_data.push_back(header(op, tag, count, addr));
    tx_last.push_back(count == 0);
    if (count > 0) begin
      tx_data.push_back(w0);
      tx_last.push_back(count == 1);
    end
    if (count > 1) begin
      tx_data.push_back(w1);
      tx_last.push_back(1);
    end
    send_raw();
    expect_resp(op, tag, addr, status, what);
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [63:0] value, input logic [7:0] status = ST_OK);
    request(OP_REG_WR, addr, value, 0, status, $sformatf("REG_WR %0d", addr));
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [63:0] value);
    request(OP_REG_RD, addr, 0, 0, ST_OK, $sformatf("REG_RD %0d", addr));
    value = resp_word[0];
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [63:0] want, input logic [63:0] mask = '1);
    logic [63:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== (want & mask)) fail($sformatf("register %0d reads %h, expected %h under mask %h", addr, value, want, mask));
  endtask

  task automatic command(input logic [15:0] code, input logic [7:0] status);
    request(OP_CMD, code, 0, 0, status, $sformatf("CMD %0d", code));
  endtask

  task automatic cb_wr(input int beam, input int part, input logic [127:0] value, input logic [7:0] status = ST_OK);
    request(OP_CB_WR, 16'({part[1:0], beam[7:0]}), value[63:0], value[127:64], status, $sformatf("CB_WR beam %0d part %0d", beam, part));
  endtask

  task automatic cb_rd(input int beam, input int part, output logic [127:0] value, input logic [7:0] status = ST_OK);
    request(OP_CB_RD, 16'({part[1:0], beam[7:0]}), 0, 0, status, $sformatf("CB_RD beam %0d part %0d", beam, part));
    value = {resp_word[1], resp_word[0]};
  endtask

  task automatic mem_rd(input logic [7:0] op, input logic [15:0] addr, output logic [63:0] value, input logic [7:0] status = ST_OK);
    request(op, addr, 0, 0, status, $sformatf("read op %0d address %h", op, addr));
    value = resp_word[0];
  endtask

  task automatic status_rd(output logic [63:0] value);
    reg_rd(R_STATUS, value);
  endtask

  task automatic wait_idle(input int limit, output bit ok);
    logic [63:0] value;
    longint start = core_cycle;
    ok = 0;
    while (core_cycle - start < limit) begin
      status_rd(value);
      if (value[1:0] == 2'd0) begin
        ok = 1;
        return;
      end
      repeat (16) @(negedge core_clk);
    end
    fail($sformatf("block still busy after %0d cycles", limit));
  endtask

  // the weighting of a record ends some cycles after SWEEP_INFO counts it taken
  int settle_cycles = 200;

  task automatic wait_records(input int count, input int limit);
    logic [63:0] value;
    longint start = core_cycle;
    while (core_cycle - start < limit) begin
      reg_rd(R_SWEEP_INFO, value);
      if (value[8:0] >= 9'(count)) begin
        repeat (settle_cycles) @(negedge core_clk);
        return;
      end
      repeat (8) @(negedge core_clk);
    end
    fail($sformatf("%0d records not taken after %0d cycles", count, limit));
  endtask

  task automatic wait_smp_active();
    logic [63:0] value;
    for (int k = 0; k < 100; k++) begin
      status_rd(value);
      if (value[11]) return;
      repeat (8) @(negedge core_clk);
    end
    fail("smp_active not seen after the sample reset");
  endtask

  // abort, then the STATUS that the next request must see
  task automatic abort_check(input logic [63:0] want, input string what);
    logic [63:0] value;
    longint start;
    command(CMD_ABORT, ST_OK);
    start = core_cycle;
    status_rd(value);
    check_eq(value, want, {what, ": STATUS right after abort"});
    while (value[1:0] != 2'd0 && core_cycle - start < 64) status_rd(value);
    if (value[1:0] != 2'd0) fail({what, ": still running 64 cycles after abort"});
    else if (core_cycle - start > 8) note($sformatf("%s: idle %0d cycles after the abort response", what, core_cycle - start));
    check_eq(value, want, {what, ": STATUS after abort"});
  endtask

  // settings as last written
  int unsigned cfg_beams = 256;
  logic [30:0] cfg_seed = 31'd1;
  logic [15:0] cfg_thr = 16'd4;
  logic [31:0] cfg_nf = 32'd1;
  logic [31:0] cfg_pf = 32'h0010_0000;

  task automatic set_config(input int beams, input logic [30:0] probe_seed, input logic [15:0] threshold, input logic [31:0] noise_floor, input logic [31:0] pivot_floor);
    reg_wr(R_SWEEP_CFG, 64'(beams));
    reg_wr(R_PROBE_SEED, 64'(probe_seed));
    reg_wr(R_THRESHOLD, 64'(threshold));
    reg_wr(R_NOISE_FLOOR, 64'(noise_floor));
    reg_wr(R_PIVOT_FLOOR, 64'(pivot_floor));
    cfg_beams = beams;
    cfg_seed = probe_seed;
    cfg_thr = threshold;
    cfg_nf = noise_floor;
    cfg_pf = pivot_floor;
  endtask

  // probe, sample recipe and record model
  int probe_i [1024];
  int probe_q [1024];
  int samp_i [1024];
  int samp_q [1024];
  logic [30:0] probe_made_from = 31'h7FFF_FFFF;
  bit probe_made = 0;

  function automatic void make_probe(input logic [30:0] probe_seed);
    logic [30:0] x;
    logic bit_i;
    logic bit_q;
    x = (probe_seed == 0) ? 31'd1 : probe_seed;
    for (int n = 0; n < 1024; n++) begin
      bit_i = x[30] ^ x[27];
      x = {x[29:0], bit_i};
      bit_q = x[30] ^ x[27];
      x = {x[29:0], bit_q};
      probe_i[n] = bit_i ? -1 : 1;
      probe_q[n] = bit_q ? -1 : 1;
    end
    probe_made_from = probe_seed;
    probe_made = 1;
  endfunction

  // dwell parameters of each beam, as in the stimulus vector
  int dw_yi [260];
  int dw_yq [260];
  int dw_lag [260];
  int dw_bits [260];
  int dw_seed [260];
  int dw_gate [260];
  logic [63:0] gate_rows [64];

  function automatic int noise_value(inout logic [15:0] state, input int bits);
    for (int k = 0; k < 16; k++) state = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
    return int'({16'h0000, state} & ((32'd1 << bits) - 1)) - ((1 << bits) >> 1);
  endfunction

  function automatic void make_dwell(input int beam);
    logic [15:0] state;
    int signal_i;
    int signal_q;
    int lag;
    int row;
    bit gated;
    if (!probe_made || probe_made_from != cfg_seed) make_probe(cfg_seed);
    state = 16'(dw_seed[beam]);
    lag = dw_lag[beam];
    row = dw_gate[beam];
    for (int n = 0; n < 1024; n++) begin
      signal_i = 0;
      signal_q = 0;
      gated = (row != 0) && !gate_rows[16 * (row - 1) + n / 64][n % 64];
      if (n >= lag && !gated) begin
        signal_i = dw_yi[beam] * probe_i[n - lag] - dw_yq[beam] * probe_q[n - lag];
        signal_q = dw_yi[beam] * probe_q[n - lag] + dw_yq[beam] * probe_i[n - lag];
      end
      samp_i[n] = signal_i + noise_value(state, dw_bits[beam]);
      samp_q[n] = signal_q + noise_value(state, dw_bits[beam]);
      if (samp_i[n] > 32767 || samp_i[n] < -32768 || samp_q[n] > 32767 || samp_q[n] < -32768) begin
        $display("BENCH FAIL dwell %0d sample %0d does not fit 16 bits", beam, n);
        errors++;
      end
    end
  endfunction

  // expected records
  longint ex_ppeak [260];
  longint ex_noise [260];
  longint ex_yi [260];
  longint ex_yq [260];
  int ex_lag [260];
  bit ex_keep [260];
  longint ex_w [260];
  logic [63:0] ex_word [260];

  function automatic void model_dwell(input int beam);
    longint acc_i;
    longint acc_q;
    longint c_i [8];
    longint c_q [8];
    longint power [8];
    longint total;
    longint nf;
    longint thr;
    int lag;
    for (int l = 0; l < 8; l++) begin
      acc_i = 0;
      acc_q = 0;
      for (int n = l; n < 1024; n++) begin
        acc_i += longint'(samp_i[n] * probe_i[n - l] + samp_q[n] * probe_q[n - l]);
        acc_q += longint'(samp_q[n] * probe_i[n - l] - samp_i[n] * probe_q[n - l]);
      end
      c_i[l] = acc_i >>> 4;
      c_q[l] = acc_q >>> 4;
      power[l] = (c_i[l] * c_i[l] + c_q[l] * c_q[l]) >> 15;
    end
    lag = 0;
    for (int l = 1; l < 8; l++) if (power[l] > power[lag]) lag = l;
    total = 0;
    for (int l = 0; l < 8; l++) if (l != lag) total += power[l];
    ex_lag[beam] = lag;
    ex_ppeak[beam] = power[lag];
    ex_noise[beam] = total / 7;
    ex_yi[beam] = c_i[lag];
    ex_yq[beam] = c_q[lag];
    nf = longint'(cfg_nf);
    if (nf < 1) nf = 1;
    if (ex_noise[beam] > nf) nf = ex_noise[beam];
    thr = longint'(cfg_thr);
    if (thr < 1) thr = 1;
    ex_keep[beam] = ex_ppeak[beam] >= thr * nf;
    ex_w[beam] = ex_keep[beam] ? ((ex_ppeak[beam] / nf > 65535) ? 65535 : ex_ppeak[beam] / nf) : 0;
    ex_word[beam] = {ex_yi[beam][23:0], ex_yq[beam][23:0], ex_w[beam][15:0]};
  endfunction

  function automatic logic [63:0] sweep_info(input int records);
    longint kept = 0;
    longint sum = 0;
    for (int b = 0; b < records; b++) begin
      if (ex_keep[b]) begin
        kept++;
        sum += ex_w[b];
      end
    end
    return {8'h00, sum[23:0], 7'h00, kept[8:0], 7'h00, 9'(records)};
  endfunction

  // own dwells
  task automatic own_beam(input int beam, input int yi, input int yq, input int lag, input int bits);
    dw_yi[beam] = yi;
    dw_yq[beam] = yq;
    dw_lag[beam] = lag;
    dw_bits[beam] = bits;
    dw_seed[beam] = rnd_range(1, 65535);
    dw_gate[beam] = 0;
  endtask

  task automatic own_random_beams(input int first, input int count);
    for (int b = first; b < first + count; b++) own_beam(b, rnd_range(-9000, 9000), rnd_range(-9000, 9000), rnd_range(0, 7), rnd_range(0, 10));
  endtask

  // sample stream driver
  int dwells_sent = 0;
  bit stream_busy = 0;
  bit stream_stop = 0;
  realtime dwell_end [260];

  task automatic smp_beat(input logic [63:0] data, input bit user);
    smp_tdata = data;
    smp_tuser = user;
    smp_tvalid = 1'b1;
    while (smp_tready !== 1'b1) @(negedge smp_clk);
    @(negedge smp_clk);
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
  endtask

  task automatic stream_dwells(input int first, input int count, input int lead);
    stream_busy = 1;
    @(negedge smp_clk);
    repeat (lead) @(negedge smp_clk);
    for (int b = first; b < first + count && !stream_stop; b++) begin
      make_dwell(b);
      model_dwell(b);
      for (int k = 0; k < 512 && !stream_stop; k++) begin
        smp_beat({samp_q[2 * k + 1][15:0], samp_i[2 * k + 1][15:0], samp_q[2 * k][15:0], samp_i[2 * k][15:0]}, k == 0);
      end
      dwell_end[b] = $realtime;
      dwells_sent++;
    end
    smp_tvalid = 1'b0;
    stream_busy = 0;
  endtask

  int stream_first = 0;
  int stream_count = 0;
  int stream_lead = 0;
  bit stream_go = 0;

  initial begin
    forever begin
      wait (stream_go);
      stream_go = 0;
      stream_dwells(stream_first, stream_count, stream_lead);
    end
  end

  task automatic start_stream(input int first, input int count, input int lead = 64);
    dwells_sent = 0;
    stream_stop = 0;
    stream_busy = 1;
    stream_first = first;
    stream_count = count;
    stream_lead = lead;
    stream_go = 1;
  endtask

  task automatic wait_stream();
    do @(negedge core_clk); while (stream_busy);
  endtask

  // requests must start at a falling core edge, so realign after waiting on the sample side
  task automatic wait_dwells(input int count);
    wait (dwells_sent >= count);
    @(negedge core_clk);
  endtask

  task automatic start_sweep(input int beams);
    logic [63:0] value;
    if (cfg_beams != beams) begin
      reg_wr(R_SWEEP_CFG, 64'(beams));
      cfg_beams = beams;
    end
    command(CMD_SWEEP, ST_OK);
    status_rd(value);
    check_eq(value, 64'h801, "STATUS after start sweep");
  endtask

  // back-to-back reads
  logic [15:0] burst_addr [2048];
  logic [63:0] burst_data [2048];

  task automatic read_burst(input logic [7:0] op, input int count, input string what);
    int tag;
    tag = next_tag;
    next_tag += count;
    for (int k = 0; k < count; k++) begin
      tx_data.push_back(header(op, 8'(tag + k), 0, burst_addr[k]));
      tx_last.push_back(1);
    end
    send_done = 0;
    send_go = 1;
    for (int k = 0; k < count; k++) begin
      expect_resp(op, 8'(tag + k), burst_addr[k], ST_OK, $sformatf("%s %0d", what, k));
      burst_data[k] = resp_word[0];
    end
    wait (send_done);
  endtask

  task automatic check_beams(input int count);
    for (int b = 0; b < count; b++) burst_addr[b] = 16'(b);
    read_burst(OP_BEAM_RD, count, "BEAM_RD");
    for (int b = 0; b < count; b++) check_eq(burst_data[b], ex_word[b], $sformatf("BEAM_RD %0d", b));
  endtask

  // short aborted sweep
  task automatic quick_sweep(input int count, input string what);
    logic [63:0] value;
    own_random_beams(0, count);
    start_sweep(64);
    start_stream(0, count);
    wait_stream();
    wait_records(count, 3000);
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, sweep_info(count), {what, ": SWEEP_INFO"});
    status_rd(value);
    check_eq(value, 64'h801, {what, ": STATUS during the sweep"});
    abort_check(64'h880, what);
    check_beams(count);
  endtask

  // model vectors of one case
  logic [31:0] v_params [5];
  logic [127:0] v_codebook [768];
  logic [63:0] v_stimulus [256];
  logic [63:0] v_gate [64];
  logic [127:0] v_record [256];
  logic [63:0] v_beam [256];
  logic [63:0] v_gram_sweep [2048];
  logic [63:0] v_proj [64];
  logic [63:0] v_gram_solve [2048];
  logic [63:0] v_sol [64];
  logic [63:0] v_expect [6];
  int v_beams = 0;
  string v_case = "";

  task automatic load_case(input string name);
    string base;
    base = {"tb/vectors/", name, "_"};
    v_params[0] = '0;
    v_expect[2] = '1;
    $readmemh({base, "params.hex"}, v_params);
    $readmemh({base, "codebook.hex"}, v_codebook);
    $readmemh({base, "stimulus.hex"}, v_stimulus);
    $readmemh({base, "gate.hex"}, v_gate);
    $readmemh({base, "record.hex"}, v_record);
    $readmemh({base, "beam.hex"}, v_beam);
    $readmemh({base, "gram_sweep.hex"}, v_gram_sweep);
    $readmemh({base, "proj_sweep.hex"}, v_proj);
    $readmemh({base, "expect.hex"}, v_expect);
    v_beams = int'(v_params[0]);
    if (v_beams < 64 || v_beams > 256 || v_expect[2] === '1) begin
      fail($sformatf("vectors of case %s not read", name));
      v_beams = 64;
    end
    if (v_expect[2][31:0] == 32'h3F1F_3FFF) begin
      $readmemh({base, "gram_solve.hex"}, v_gram_solve);
      $readmemh({base, "sol.hex"}, v_sol);
    end
    v_case = name;
    for (int k = 0; k < 64; k++) gate_rows[k] = v_gate[k];
    for (int b = 0; b < v_beams; b++) begin
      dw_yi[b] = int'(signed'(v_stimulus[b][15:0]));
      dw_yq[b] = int'(signed'(v_stimulus[b][31:16]));
      dw_seed[b] = int'(v_stimulus[b][47:32]);
      dw_lag[b] = int'(v_stimulus[b][50:48]);
      dw_bits[b] = int'(v_stimulus[b][55:52]);
      dw_gate[b] = int'(v_stimulus[b][63:56]);
    end
  endtask

  task automatic load_codebook(input int beams);
    for (int b = 0; b < beams; b++) begin
      for (int part = 0; part < 3; part++) cb_wr(b, part, v_codebook[3 * b + part]);
    end
  endtask

  // the bench's own record model against the reference model's records
  task automatic check_bench_model(input int beams);
    int bad = 0;
    for (int b = 0; b < beams; b++) begin
      if (ex_ppeak[b] != longint'(v_record[b][127:96]) || ex_noise[b] != longint'(v_record[b][95:64]) || ex_word[b][63:16] != v_record[b][63:16] || ex_keep[b] != v_record[b][8] || ex_lag[b] != int'(v_record[b][2:0]) || ex_word[b] != v_beam[b]) bad++;
    end
    if (bad > 0) fail($sformatf("bench record model disagrees with the reference model on %0d beams of case %s", bad, v_case));
  endtask

  task automatic check_gram(input bit after_solve, input int step);
    logic [63:0] value;
    logic [63:0] want;
    int bad = 0;
    int count = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word += step) begin
        burst_addr[count] = 16'({bank[2:0], word[7:0]});
        count++;
      end
    end
    read_burst(OP_GRAM_RD, count, "GRAM_RD");
    count = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word += step) begin
        want = after_solve ? v_gram_solve[256 * bank + word] : v_gram_sweep[256 * bank + word];
        value = burst_data[count];
        count++;
        if (value !== want) begin
          bad++;
          if (bad <= 5) fail($sformatf("%s GRAM_RD bank %0d word %0d: got %h, expected %h", v_case, bank, word, value, want));
        end
      end
    end
    if (bad > 5) fail($sformatf("%s: %0d Gram words wrong %s", v_case, bad, after_solve ? "after the solve" : "after the sweep"));
  endtask

  task automatic check_projection(input bit after_solve);
    logic [63:0] value;
    int bad = 0;
    for (int m = 0; m < 64; m++) burst_addr[m] = 16'(m);
    read_burst(OP_SOL_RD, 64, "SOL_RD");
    for (int m = 0; m < 64; m++) begin
      value = burst_data[m];
      if (value !== (after_solve ? v_sol[m] : v_proj[m])) begin
        bad++;
        if (bad <= 5) fail($sformatf("%s SOL_RD %0d: got %h, expected %h", v_case, m, value, after_solve ? v_sol[m] : v_proj[m]));
      end
    end
    if (bad > 5) fail($sformatf("%s: %0d projection words wrong", v_case, bad));
  endtask

  // vector case sweep and readback
  longint sweep_started = 0;
  longint sweep_ended = 0;

  // dwells sent after the last beam must be ignored, so the bench waits for a record of theirs
  task automatic sweep_case(input string name, input int gram_step, input int extra = 0);
    logic [63:0] value;
    bit ok;
    load_case(name);
    set_config(v_beams, v_params[1][30:0], v_params[2][15:0], v_params[3], v_params[4]);
    load_codebook(v_beams);
    own_random_beams(v_beams, extra);
    start_sweep(v_beams);
    sweep_started = core_cycle;
    start_stream(0, v_beams + extra);
    wait_stream();
    if (extra > 0) repeat (1500) @(negedge core_clk);
    wait_idle(20000, ok);
    sweep_ended = core_cycle;
    status_rd(value);
    check_eq(value, v_expect[4], {name, ": STATUS after the sweep"});
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, v_expect[0], {name, ": SWEEP_INFO"});
    check_bench_model(v_beams);
    check_beams(v_beams);
    check_gram(0, gram_step);
    check_projection(0);
  endtask

  // vector case solve
  task automatic solve_case(input int gram_step, output longint cycles);
    logic [63:0] value;
    longint start;
    bit ok;
    cycles = 0;
    request(OP_CMD, CMD_SOLVE, 0, 0, v_expect[3][7:0], {v_case, ": start solve"});
    if (v_expect[3][7:0] != ST_OK) begin
      status_rd(value);
      check_eq(value, v_expect[5], {v_case, ": STATUS after a refused solve"});
      return;
    end
    start = core_cycle;
    status_rd(value);
    check_eq(value, (v_expect[4] & ~S_DATA_VALID) | 64'h2, {v_case, ": STATUS right after start solve"});
    wait_idle(60000, ok);
    cycles = core_cycle - start;
    status_rd(value);
    check_eq(value, v_expect[5], {v_case, ": STATUS after the solve"});
    reg_rd(R_SOLVE_INFO, value);
    check_eq(value & v_expect[2], v_expect[1] & v_expect[2], {v_case, ": SOLVE_INFO"});
    if (v_expect[2][31:0] == 32'h3F1F_3FFF) begin
      check_gram(1, gram_step);
      check_projection(1);
    end
  endtask

  // workload
  task automatic test_workload();
    logic [63:0] value;
    logic [127:0] part;
    longint seen;
    longint beam_cycles;
    longint solve_cycles;
    bit ok;
    sweep_case("workload", 1);
    reg_rd(R_PERF, value);
    beam_cycles = longint'(value[15:0]);
    $display("FIGURE beam_cycles %0d", beam_cycles);
    if (beam_cycles == 0 || beam_cycles > 536) fail($sformatf("beam_cycles %0d outside 1 to 536", beam_cycles));
    request(OP_CMD, CMD_SOLVE, 0, 0, ST_OK, "workload: start solve");
    seen = core_cycle;

    // units that a solve does not use are served, the others are busy
    status_rd(value);
    check_eq(value, 64'h80A, "workload: STATUS during the solve");
    mem_rd(OP_BEAM_RD, 16'd3, value);
    check_eq(value, v_beam[3], "workload: BEAM_RD during the solve");
    cb_rd(7, 1, part);
    check_eq(part[63:0], v_codebook[22][63:0], "workload: CB_RD during the solve (low)");
    check_eq(part[127:64], v_codebook[22][127:64], "workload: CB_RD during the solve (high)");
    mem_rd(OP_GRAM_RD, 16'h0105, value, ST_BUSY);
    mem_rd(OP_SOL_RD, 16'd2, value, ST_BUSY);
    reg_wr(R_THRESHOLD, 64'd9, ST_BUSY);
    command(CMD_SWEEP, ST_BUSY);
    command(CMD_SOLVE, ST_BUSY);

    wait_idle(60000, ok);
    seen = core_cycle - seen;
    status_rd(value);
    check_eq(value, v_expect[5], "workload: STATUS after the solve");
    reg_rd(R_SOLVE_INFO, value);
    check_eq(value & v_expect[2], v_expect[1] & v_expect[2], "workload: SOLVE_INFO");
    reg_rd(R_PERF, value);
    solve_cycles = longint'(value[47:32]);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    if (solve_cycles == 0 || solve_cycles > 28000) fail($sformatf("solve_cycles %0d outside 1 to 28000", solve_cycles));
    if (solve_cycles > seen + 20) fail($sformatf("PERF solve cycles %0d exceed the %0d cycles seen by the bench", solve_cycles, seen));
    note($sformatf("sweep of %0d beams took %0d core cycles, solve seen as %0d cycles", v_beams, sweep_ended - sweep_started, seen));
    reg_rd(R_THRESHOLD, value);
    check_eq(value, 64'd4, "workload: THRESHOLD after a busy write");
    check_gram(1, 1);
    check_projection(1);

    // the same data are never solved twice
    command(CMD_SOLVE, ST_REFUSED);
    status_rd(value);
    check_eq(value, v_expect[5], "workload: STATUS after a second solve");
  endtask

  // weights
  task automatic weight_sweep(input int count, input string what);
    logic [63:0] value;
    start_sweep(64);
    start_stream(0, count);
    wait_stream();
    wait_records(count, 3000);
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, sweep_info(count), {what, ": SWEEP_INFO"});
    abort_check(64'h880, what);
    check_beams(count);
  endtask

  task automatic test_weights();
    logic [63:0] value;
    longint cycles;
    sweep_case("dynamic", 1);
    if (ex_w[9] != 65535 || v_beam[9][15:0] != 16'hFFFF || ex_keep[5]) fail("dynamic case lost its saturated or its dropped beam");
    solve_case(1, cycles);

    // settings of 0 act as 1, so every beam with any signal is kept
    set_config(64, 31'd0, 16'd0, 32'd0, 32'h1000);
    reg_expect(R_PROBE_SEED, 64'd0);
    reg_expect(R_THRESHOLD, 64'd0);
    reg_expect(R_NOISE_FLOOR, 64'd0);
    own_beam(0, 0, 0, 0, 0);
    own_beam(1, 0, 0, 0, 9);
    own_beam(2, 11000, -7000, 7, 3);
    own_beam(3, 1, 0, 3, 0);
    own_beam(4, 0, 0, 0, 1);
    own_beam(5, -12000, 12000, 0, 12);
    own_random_beams(6, 2);
    weight_sweep(8, "settings at 0");
    if (ex_keep[0] || !ex_keep[1] || !ex_keep[2]) fail("settings at 0: stimulus does not give the intended keep pattern");

    // threshold near the peak-to-noise ratio of clean beams
    set_config(64, 31'h1234_5678, 16'd800, 32'd1, 32'h1000);
    for (int b = 0; b < 10; b++) own_beam(b, rnd_range(-12000, 12000), rnd_range(-12000, 12000), rnd_range(0, 7), rnd_range(0, 6));
    weight_sweep(10, "threshold 800");

    // a noise floor over the measured noise sets the weight
    set_config(64, 31'h5A5A_0F0F, 16'd4, 32'h0010_0000, 32'h1000);
    own_random_beams(0, 6);
    own_beam(6, 12000, 12000, 5, 0);
    weight_sweep(7, "noise floor 2^20");

    // the largest noise floor drops every beam
    set_config(64, 31'h7FFF_FFFF, 16'hFFFF, 32'hFFFF_FFFF, 32'h1000);
    own_random_beams(0, 3);
    own_beam(3, 12000, -12000, 0, 0);
    weight_sweep(4, "largest settings");
    for (int b = 0; b < 4; b++) if (ex_keep[b]) fail("largest settings: a beam was expected to drop");
    status_rd(value);
    check_eq(value, 64'h880, "STATUS after the aborted weight sweeps");
  endtask

  // solve refusals and failures
  task automatic test_solve_refusal();
    logic [63:0] value;
    longint cycles;

    // rank-deficient codebook stops at a pivot; its data are not solved again
    sweep_case("rank", 4);
    solve_case(4, cycles);
    command(CMD_SOLVE, ST_REFUSED);
    status_rd(value);
    check_eq(value, v_expect[5], "rank: STATUS after a second solve");

    // every beam dropped: the banks and the projection must have been cleared
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    for (int b = 0; b < 64; b++) own_beam(b, 0, 0, 0, 0);
    start_sweep(64);
    start_stream(0, 64);
    wait_stream();
    begin
      bit ok;
      wait_idle(20000, ok);
    end
    status_rd(value);
    check_eq(value, 64'h80C, "all dropped: STATUS after the sweep");
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, 64'h40, "all dropped: SWEEP_INFO");
    command(CMD_SOLVE, ST_REFUSED);
    status_rd(value);
    check_eq(value, 64'h80C, "all dropped: STATUS after the refused solve");
    v_case = "all dropped";
    for (int k = 0; k < 2048; k++) v_gram_sweep[k] = '0;
    for (int k = 0; k < 64; k++) v_proj[k] = '0;
    check_gram(0, 1);
    check_projection(0);

    // an aborted sweep leaves nothing to solve
    quick_sweep(1, "aborted sweep");
    command(CMD_SOLVE, ST_REFUSED);
    status_rd(value);
    check_eq(value, 64'h880, "STATUS after a solve following an aborted sweep");

    // 256 beams and two dwells more, then a solve whose pivots fall to 2^15 and
    // whose solution overflows Q3.28 both ways at elements 10 and 11
    sweep_case("pivots", 1, 2);
    if (v_sol[10] != 64'h7FFF_FFFF_7FFF_FFFF || v_sol[11] != 64'h8000_0000_8000_0000) fail("pivots case lost its saturated solution");
    solve_case(1, cycles);
  endtask

  // packet framing, registers and request order
  task automatic raw_packet(input logic [63:0] beats [$], input bit lasts [$]);
    for (int k = 0; k < beats.size(); k++) begin
      tx_data.push_back(beats[k]);
      tx_last.push_back(lasts[k]);
    end
    send_raw();
  endtask

  task automatic test_registers();
    logic [63:0] value;
    int bad_counts [4] = '{0, 63, 257, 511};
    logic [15:0] read_only [5] = '{R_ID, R_STATUS, R_SWEEP_INFO, R_SOLVE_INFO, R_PERF};
    logic [15:0] unknown [4] = '{16'h000A, 16'h00FF, 16'h0102, 16'h8002};
    reg_rd(R_ID, value);
    check_eq(value[31:16], 16'hBCC0, "ID [31:16]");
    check_eq(value[7:0], 8'h01, "ID version");
    if (value[15:8] != 8'd4 && value[15:8] != 8'd3) fail($sformatf("ID lane count %0d", value[15:8]));
    check_eq(value[63:32], 32'h0, "ID upper bits");
    reg_expect(R_STATUS, 64'h800);
    reg_expect(R_SWEEP_CFG, 64'd256);
    reg_expect(R_PROBE_SEED, 64'd1);
    reg_expect(R_THRESHOLD, 64'd4);
    reg_expect(R_NOISE_FLOOR, 64'd1);
    reg_expect(R_PIVOT_FLOOR, 64'h0010_0000);
    reg_expect(R_SWEEP_INFO, 64'd0);
    reg_expect(R_SOLVE_INFO, 64'd0);
    reg_expect(R_PERF, 64'd0);

    // fields mask the written word
    reg_wr(R_SWEEP_CFG, '1);
    reg_expect(R_SWEEP_CFG, 64'h1FF);
    reg_wr(R_PROBE_SEED, '1);
    reg_expect(R_PROBE_SEED, 64'h7FFF_FFFF);
    reg_wr(R_THRESHOLD, '1);
    reg_expect(R_THRESHOLD, 64'hFFFF);
    reg_wr(R_NOISE_FLOOR, '1);
    reg_expect(R_NOISE_FLOOR, 64'hFFFF_FFFF);
    reg_wr(R_PIVOT_FLOOR, '1);
    reg_expect(R_PIVOT_FLOOR, 64'hFFFF_FFFF);
    reg_wr(R_SWEEP_CFG, 64'hDEAD_0000_0000_0080);
    reg_expect(R_SWEEP_CFG, 64'h80);

    // beam counts outside 64 to 256 are refused
    foreach (bad_counts[k]) begin
      reg_wr(R_SWEEP_CFG, 64'(bad_counts[k]));
      command(CMD_SWEEP, ST_REFUSED);
      reg_expect(R_STATUS, 64'h800);
    end

    // read-only and unknown registers
    foreach (read_only[k]) reg_wr(read_only[k], 64'h55, ST_BAD_ADDRESS);
    reg_expect(R_ID, 64'h0000_0000_BCC0_0001, 64'hFFFF_FFFF_FFFF_00FF);
    reg_expect(R_PERF, 64'd0);
    foreach (unknown[k]) begin
      reg_wr(unknown[k], 64'h1, ST_BAD_ADDRESS);
      request(OP_REG_RD, unknown[k], 0, 0, ST_BAD_ADDRESS, "REG_RD of an unknown register");
    end
    set_config(64, 31'h0BAD_CAFE, 16'd7, 32'd33, 32'h2000);
    reg_expect(R_SWEEP_CFG, 64'd64);
    reg_expect(R_PROBE_SEED, 64'h0BAD_CAFE);
    reg_expect(R_THRESHOLD, 64'd7);
    reg_expect(R_NOISE_FLOOR, 64'd33);
    reg_expect(R_PIVOT_FLOOR, 64'h2000);

    // commands while idle
    command(CMD_ABORT, ST_OK);
    reg_expect(R_STATUS, 64'h800);
    command(CMD_SOLVE, ST_REFUSED);
    command(16'd0, ST_BAD_ADDRESS);
    command(16'd4, ST_BAD_ADDRESS);
    command(16'h0101, ST_BAD_ADDRESS);
    reg_expect(R_STATUS, 64'h800);

    // addresses outside the memories
    cb_wr(1, 0, 128'h0F0F_0F0F_0F0F_0F0F_0F0F_0F0F_0F0F_0F0F);
    request(OP_CB_WR, 16'h0305, 64'h1, 64'h2, ST_BAD_ADDRESS, "CB_WR part 3");
    request(OP_CB_RD, 16'h0305, 0, 0, ST_BAD_ADDRESS, "CB_RD part 3");
    request(OP_SOL_RD, 16'd64, 0, 0, ST_BAD_ADDRESS, "SOL_RD element 64");
    request(OP_SOL_RD, 16'h0100, 0, 0, ST_BAD_ADDRESS, "SOL_RD element 256");
    request(OP_GRAM_RD, 16'h0800, 0, 0, ST_BAD_ADDRESS, "GRAM_RD above bank 7");
    request(OP_GRAM_RD, 16'h8000, 0, 0, ST_BAD_ADDRESS, "GRAM_RD with bit 15");
    request(OP_BEAM_RD, 16'h0100, 0, 0, ST_BAD_ADDRESS, "BEAM_RD with bit 8");
    request(OP_CB_RD, 16'h0400, 0, 0, ST_BAD_ADDRESS, "CB_RD with bit 10");
    request(OP_CB_WR, 16'h2001, 64'h1, 64'h2, ST_BAD_ADDRESS, "CB_WR with bit 13");
    request(OP_CB_RD, 16'h0001, 0, 0, ST_OK, "CB_RD after writes to bad addresses");
    check_eq(resp_word[0], 64'h0F0F_0F0F_0F0F_0F0F, "codebook after writes to bad addresses (low)");
    check_eq(resp_word[1], 64'h0F0F_0F0F_0F0F_0F0F, "codebook after writes to bad addresses (high)");
  endtask

  task automatic test_framing();
    logic [63:0] value;
    logic [127:0] part;
    logic [127:0] old_part;
    logic [7:0] tag;
    int accepted;
    longint beats_before;
    longint stall_from;
    logic [7:0] bad_ops [4] = '{8'h00, 8'h09, 8'h7F, 8'hFF};
    logic [15:0] settings [5] = '{R_SWEEP_CFG, R_PROBE_SEED, R_THRESHOLD, R_NOISE_FLOOR, R_PIVOT_FLOOR};

    test_registers();
    cb_wr(9, 2, 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
    old_part = 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978;

    // header without the marker, alone and with beats up to tlast
    raw_packet('{header(OP_REG_RD, 8'h21, 0, R_ID) ^ 64'h0001_0000_0000_0000}, '{1});
    expect_resp(8'h00, 8'h00, 16'h0000, ST_BAD_MARKER, "missing marker");
    raw_packet('{64'h0000_0505_0000_0001, header(OP_CMD, 8'h22, 0, CMD_SWEEP), 64'h1}, '{0, 0, 1});
    expect_resp(8'h00, 8'h00, 16'h0000, ST_BAD_MARKER, "missing marker with beats");
    request(OP_REG_RD, R_STATUS, 0, 0, ST_OK, "read after a dropped packet");
    check_eq(resp_word[0], 64'h800, "STATUS after a dropped packet");

    // unknown opcodes
    foreach (bad_ops[k]) begin
      tag = 8'(next_tag++);
      raw_packet('{header(bad_ops[k], tag, 0, 16'h1234)}, '{1});
      expect_resp(bad_ops[k], tag, 16'h1234, ST_BAD_OPCODE, "unknown opcode");
    end
    tag = 8'(next_tag++);
    raw_packet('{header(8'h0A, tag, 2, 16'h0002), 64'h40, 64'h40}, '{0, 0, 1});
    expect_resp(8'h0A, tag, 16'h0002, ST_BAD_OPCODE, "unknown opcode with beats");

    // count field that is not the opcode's
    tag = 8'(next_tag++);
    raw_packet('{header(OP_REG_RD, tag, 1, R_ID), 64'h0}, '{0, 1});
    expect_resp(OP_REG_RD, tag, R_ID, ST_BAD_LENGTH, "REG_RD with count 1");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_REG_WR, tag, 0, R_THRESHOLD)}, '{1});
    expect_resp(OP_REG_WR, tag, R_THRESHOLD, ST_BAD_LENGTH, "REG_WR with count 0");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_CB_WR, tag, 1, 16'h0209), 64'h0}, '{0, 1});
    expect_resp(OP_CB_WR, tag, 16'h0209, ST_BAD_LENGTH, "CB_WR with count 1");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_REG_WR, tag, 2, R_THRESHOLD), 64'h99, 64'h99}, '{0, 0, 1});
    expect_resp(OP_REG_WR, tag, R_THRESHOLD, ST_BAD_LENGTH, "REG_WR with count 2");
    reg_expect(R_THRESHOLD, 64'd7);

    // short and long writes apply nothing
    tag = 8'(next_tag++);
    raw_packet('{header(OP_REG_WR, tag, 1, R_THRESHOLD)}, '{1});
    expect_resp(OP_REG_WR, tag, R_THRESHOLD, ST_BAD_LENGTH, "short REG_WR");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_REG_WR, tag, 1, R_THRESHOLD), 64'h11, 64'h12}, '{0, 0, 1});
    expect_resp(OP_REG_WR, tag, R_THRESHOLD, ST_BAD_LENGTH, "long REG_WR");
    reg_expect(R_THRESHOLD, 64'd7);
    tag = 8'(next_tag++);
    raw_packet('{header(OP_CB_WR, tag, 2, 16'h0209), 64'hFFFF_FFFF_FFFF_FFFF}, '{0, 1});
    expect_resp(OP_CB_WR, tag, 16'h0209, ST_BAD_LENGTH, "short CB_WR");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_CB_WR, tag, 2, 16'h0209), 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, header(OP_CMD, 8'h00, 0, CMD_SWEEP)}, '{0, 0, 0, 1});
    expect_resp(OP_CB_WR, tag, 16'h0209, ST_BAD_LENGTH, "long CB_WR");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_CB_WR, tag, 2, 16'h0209), 64'h0, 64'h0, 64'h0, 64'h0, 64'h0}, '{0, 0, 0, 0, 0, 1});
    expect_resp(OP_CB_WR, tag, 16'h0209, ST_BAD_LENGTH, "much longer CB_WR");
    cb_rd(9, 2, part);
    check_eq(part[63:0], old_part[63:0], "codebook after short and long writes (low)");
    check_eq(part[127:64], old_part[127:64], "codebook after short and long writes (high)");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_REG_RD, tag, 0, R_ID), 64'h0}, '{0, 1});
    expect_resp(OP_REG_RD, tag, R_ID, ST_BAD_LENGTH, "long REG_RD");
    tag = 8'(next_tag++);
    raw_packet('{header(OP_CMD, tag, 0, CMD_SWEEP), header(OP_CMD, 8'h00, 0, CMD_SWEEP)}, '{0, 1});
    expect_resp(OP_CMD, tag, CMD_SWEEP, ST_BAD_LENGTH, "long CMD");
    reg_expect(R_STATUS, 64'h800);

    // requests sent back to back run in order
    tag = 8'(next_tag);
    next_tag += 4;
    raw_packet('{header(OP_CB_WR, tag, 2, 16'h0111), 64'hAAAA_5555_0000_FFFF, 64'h1357_9BDF_2468_ACE0, header(OP_CB_RD, tag + 1, 0, 16'h0111), header(OP_REG_WR, tag + 2, 1, R_THRESHOLD), 64'd321, header(OP_REG_RD, tag + 3, 0, R_THRESHOLD)}, '{0, 0, 1, 1, 0, 1, 1});
    expect_resp(OP_CB_WR, tag, 16'h0111, ST_OK, "pipelined CB_WR");
    expect_resp(OP_CB_RD, tag + 1, 16'h0111, ST_OK, "pipelined CB_RD");
    check_eq(resp_word[0], 64'hAAAA_5555_0000_FFFF, "read after write of a codebook part (low)");
    check_eq(resp_word[1], 64'h1357_9BDF_2468_ACE0, "read after write of a codebook part (high)");
    expect_resp(OP_REG_WR, tag + 2, R_THRESHOLD, ST_OK, "pipelined REG_WR");
    expect_resp(OP_REG_RD, tag + 3, R_THRESHOLD, ST_OK, "pipelined REG_RD");
    check_eq(resp_word[0], 64'd321, "read after write of a register");
    reg_wr(R_THRESHOLD, 64'd7);

    // back-pressure on pkt_out stops pkt_in and loses nothing
    out_hold = 1;
    beats_before = in_beats;
    tag = 8'(next_tag);
    next_tag += 200;
    fork
      begin
        for (int k = 0; k < 200; k++) begin
          tx_data.push_back(header(OP_REG_RD, 8'(tag + k), 0, (k % 2) ? R_THRESHOLD : R_ID));
          tx_last.push_back(1);
        end
        send_raw();
      end
    join_none
    repeat (600) @(negedge core_clk);
    accepted = int'(in_beats - beats_before);
    stall_from = in_beats;
    repeat (200) @(negedge core_clk);
    if (in_beats != stall_from) fail("pkt_in still taking beats with pkt_out held");
    if (accepted >= 200) fail("pkt_in took every request with pkt_out held");
    if (pkt_in_tready !== 1'b0) fail("pkt_in_tready high with the response queue full");
    note($sformatf("pkt_in stopped after %0d requests with pkt_out held", accepted));
    out_hold = 0;
    out_ready_pct = 40;
    for (int k = 0; k < 200; k++) begin
      expect_resp(OP_REG_RD, 8'(tag + k), (k % 2) ? R_THRESHOLD : R_ID, ST_OK, "back-pressured REG_RD");
      check_eq(resp_word[0] & 64'hFFFF_FFFF_FFFF_00FF, (k % 2) ? 64'd7 : 64'hBCC0_0001, "back-pressured read data");
    end
    while (tx_data.size() != 0) @(negedge core_clk);

    // random gaps and back-pressure on both streams
    in_gap_pct = 30;
    for (int k = 0; k < 20; k++) begin
      cb_wr(k + 40, k % 3, {rnd(), rnd(), rnd(), rnd()});
      cb_rd(k + 40, k % 3, part);
    end
    in_gap_pct = 0;
    out_ready_pct = 100;

    // busy responses during a sweep apply nothing
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 3);
    start_sweep(64);
    start_stream(0, 3);
    foreach (settings[k]) reg_wr(settings[k], 64'h77, ST_BUSY);
    cb_wr(9, 2, '1, ST_BUSY);
    cb_rd(9, 2, part, ST_BUSY);
    mem_rd(OP_BEAM_RD, 16'd0, value, ST_BUSY);
    mem_rd(OP_GRAM_RD, 16'h0000, value, ST_BUSY);
    mem_rd(OP_SOL_RD, 16'd0, value, ST_BUSY);
    command(CMD_SWEEP, ST_BUSY);
    command(CMD_SOLVE, ST_BUSY);
    reg_expect(R_STATUS, 64'h801);
    wait_stream();
    wait_records(3, 3000);
    reg_expect(R_SWEEP_INFO, sweep_info(3));
    abort_check(64'h880, "busy test");
    reg_expect(R_SWEEP_CFG, 64'd64);
    reg_expect(R_PROBE_SEED, 64'h1234_5678);
    reg_expect(R_THRESHOLD, 64'd4);
    reg_expect(R_NOISE_FLOOR, 64'd1);
    reg_expect(R_PIVOT_FLOOR, 64'h1000);
    cb_rd(9, 2, part);
    check_eq(part, old_part, "codebook after a busy write");
    check_beams(3);
    command(CMD_SOLVE, ST_REFUSED);
  endtask

  // sram
  task automatic test_sram();
    logic [127:0] part;
    logic [127:0] mirror [768];
    int bad = 0;
    for (int b = 0; b < 256; b++) begin
      for (int p = 0; p < 3; p++) cb_wr(b, p, '1);
    end
    for (int b = 0; b < 256; b++) begin
      for (int p = 0; p < 3; p++) begin
        mirror[3 * b + p] = {rnd(), rnd(), rnd(), rnd()} & {4{rnd()}};
        cb_wr(b, p, mirror[3 * b + p]);
      end
    end
    cb_wr(0, 0, 128'h1);
    mirror[0] = 128'h1;
    cb_wr(255, 2, 128'h0);
    mirror[767] = 128'h0;
    for (int b = 0; b < 256; b++) begin
      for (int p = 0; p < 3; p++) begin
        cb_rd(b, p, part);
        if (part !== mirror[3 * b + p]) begin
          bad++;
          if (bad <= 5) fail($sformatf("CB_RD beam %0d part %0d: got %h, expected %h", b, p, part, mirror[3 * b + p]));
        end
      end
    end
    if (bad > 5) fail($sformatf("%0d codebook parts wrong after overwrite", bad));

    // a second sweep of smaller words replaces the first one's per-beam words
    set_config(64, 31'h0246_8ACE, 16'd1, 32'd1, 32'h1000);
    for (int b = 0; b < 8; b++) own_beam(b, 12000 - b, -12000 + b, b, 0);
    weight_sweep(8, "sram: large beams");
    for (int b = 0; b < 8; b++) own_beam(b, 3 + b, -2, 7 - b, 0);
    weight_sweep(8, "sram: small beams");
  endtask

  // sweep identifier
  task automatic test_sweep_id();
    logic [63:0] value;
    bit ok;
    load_case("refuse");
    set_config(v_beams, v_params[1][30:0], v_params[2][15:0], v_params[3], v_params[4]);
    load_codebook(v_beams);
    start_sweep(64);
    for (int round = 0; round < 3; round++) begin
      own_beam(0, 11000 - 3000 * round, 9000, 3 + round, 2);
      start_stream(0, 1);
      if (round == 0) begin
        wait (smp_tuser);
        #500;
        stream_stop = 1;
        wait_stream();
      end else begin
        wait_dwells(1);
        repeat (40 * (round - 1)) @(negedge core_clk);
      end
      abort_check(64'h880, $sformatf("abort in dwell 0, round %0d", round));
      if (round < 2) start_sweep(64);
    end

    // a new sweep at once, which must take only its own records and ignore two dwells more
    load_case("refuse");
    own_random_beams(v_beams, 2);
    start_sweep(v_beams);
    start_stream(0, v_beams + 2);
    wait_stream();
    repeat (1500) @(negedge core_clk);
    wait_idle(20000, ok);
    status_rd(value);
    check_eq(value, v_expect[4], "sweep after aborts: STATUS");
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, v_expect[0], "sweep after aborts: SWEEP_INFO");
    check_bench_model(v_beams);
    check_beams(v_beams);
    check_gram(0, 1);
    check_projection(0);

    // fewer than 64 kept beams
    begin
      longint cycles;
      solve_case(1, cycles);
    end

    // a sweep that ends during a further dwell, and a new sweep started at once
    set_config(64, 31'h3141_5926, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 65);
    start_sweep(64);
    start_stream(0, 65);
    wait (dwells_sent >= 64);
    @(negedge core_clk);
    begin
      longint start = core_cycle;
      longint ended;
      value = 64'h801;
      while (value[1:0] != 2'd0 && core_cycle - start < 5000) status_rd(value);
      ended = core_cycle;
      check_eq(value, 64'h80C, "sweep ended during a further dwell: STATUS");
      reg_rd(R_SWEEP_INFO, value);
      check_eq(value, sweep_info(64), "sweep ended during a further dwell: SWEEP_INFO");
      start_sweep(64);
      note($sformatf("sweep ended %0d cycles after the last configured dwell, next sweep started %0d cycles later", ended - start, core_cycle - ended));
    end
    wait_stream();
    own_random_beams(0, 2);
    start_stream(0, 2);
    wait_stream();
    wait_records(2, 3000);
    repeat (1500) @(negedge core_clk);
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, sweep_info(2), "sweep started at once: SWEEP_INFO");
    status_rd(value);
    check_eq(value, 64'h801, "sweep started at once: STATUS");
    abort_check(64'h880, "sweep started at once");
    check_beams(2);
  endtask

  // sweep identifier wrap
  localparam int WRAP_STARTS = 15;

  task automatic test_sweep_wrap();
    logic [63:0] value;
    logic [15:0] code;
    realtime take_time;
    realtime crossed;
    realtime last_start;
    longint start;
    longint ended;
    int count;
    int tag;
    set_config(64, 31'h2718_2818, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 65);
    start_sweep(64);
    start_stream(0, 65);

    // record transfer time
    wait_dwells(1);
    take_time = 0;
    for (int k = 0; k < 400 && take_time == 0; k++) begin
      reg_rd(R_SWEEP_INFO, value);
      if (value[8:0] >= 1) take_time = $realtime - dwell_end[0];
    end
    if (take_time == 0) fail("record of dwell 0 not taken");

    // end of the first sweep
    wait_dwells(64);
    start = core_cycle;
    value = 64'h801;
    while (value[1:0] != 2'd0 && core_cycle - start < 5000) status_rd(value);
    ended = core_cycle;
    check_eq(value, 64'h80C, "sweep before the wrap: STATUS");

    // starts and aborts back to back
    count = 2 * WRAP_STARTS - 1;
    tag = next_tag;
    next_tag += count;
    for (int k = 0; k < count; k++) begin
      tx_data.push_back(header(OP_CMD, 8'(tag + k), 0, (k % 2 == 0) ? CMD_SWEEP : CMD_ABORT));
      tx_last.push_back(1);
    end
    send_done = 0;
    send_go = 1;
    for (int k = 0; k < count; k++) begin
      code = (k % 2 == 0) ? CMD_SWEEP : CMD_ABORT;
      expect_resp(OP_CMD, 8'(tag + k), code, ST_OK, $sformatf("wrap command %0d", k));
    end
    wait (send_done);
    last_start = $realtime;
    wait_stream();
    crossed = dwell_end[64] + take_time;
    note($sformatf("sweep ended %0d cycles after its last dwell; start %0d answered %0d cycles later, %.1f ns before a record of the further dwell could reach the core (record transfer %.1f ns)", ended - start, WRAP_STARTS, core_cycle - ended, crossed - last_start, take_time));
    if (last_start >= crossed) fail($sformatf("start %0d answered %.1f ns after a record of the further dwell could reach the core", WRAP_STARTS, last_start - crossed));

    // own records of the last sweep
    while ($realtime < crossed + 500.0) @(negedge core_clk);
    status_rd(value);
    check_eq(value, 64'h801, "sweep after the wrap: STATUS before its dwells");
    own_random_beams(0, 2);
    start_stream(0, 2);
    wait_stream();
    wait_records(2, 3000);
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, sweep_info(2), "sweep after the wrap: SWEEP_INFO");
    status_rd(value);
    check_eq(value, 64'h801, "sweep after the wrap: STATUS");
    abort_check(64'h880, "sweep after the wrap");
    check_beams(2);
  endtask

  // record overrun at a slow core clock
  task automatic test_overrun();
    logic [63:0] value;
    bit ok;
    int spaced_lead;
    int close_lead;
    realtime take_time;
    longint take_cycle;
    int held_cycles;
    if (3.0 * core_period + 4.0 * SMP_PERIOD <= 512.0 * SMP_PERIOD) begin
      fail($sformatf("a core clock of %.3f ns takes every record within a dwell, so no overrun can occur", core_period));
      return;
    end
    set_config(64, 31'h0F0F_1234, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 8);
    start_sweep(64);
    start_stream(0, 8);
    wait_stream();
    wait_idle(2000, ok);

    // seq_error may be set as well, since the record after a dropped one is also out of sequence
    status_rd(value);
    check_eq(value & ~S_SEQ_ERROR, S_SMP_ACTIVE | S_SWEEP_ERROR | S_OVERRUN, "STATUS after an overrun");
    note($sformatf("STATUS %h after an overrun at a core clock of %.1f ns", value, core_period));
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value[8:0], 64'd1, "records taken before the overrun");

    // a new sweep clears the error bits
    start_sweep(64);
    abort_check(64'h880, "sweep after an overrun");

    // Dwells are spaced so that each record is taken and weighted before the
    // next arrives. The further dwell follows the last one once the record
    // handshake is free, so that a record of it would reach the core while the
    // last record is still weighted.
    for (int b = 0; b < 65; b++) own_beam(b, 0, 0, 0, 0);
    spaced_lead = int'($ceil(56.0 * core_period / SMP_PERIOD));
    close_lead = int'($ceil(8.0 * core_period / SMP_PERIOD));
    start_sweep(64);
    for (int b = 0; b < 65; b++) begin
      start_stream(b, 1, (b == 64) ? close_lead : spaced_lead);
      wait_stream();

      // record transfer time
      if (b == 0) begin
        take_time = 0;
        for (int k = 0; k < 100 && take_time == 0; k++) begin
          reg_rd(R_SWEEP_INFO, value);
          if (value[8:0] >= 1) take_time = $realtime - dwell_end[0];
        end
        if (take_time == 0) fail("spaced dwells: record of dwell 0 not taken");
      end
    end

    // the sweep must still run when a record of the further dwell could arrive
    while ($realtime < dwell_end[64] + take_time) @(negedge core_clk);
    status_rd(value);
    check_eq(value, 64'h801, "spaced dwells: STATUS when a record of the further dwell could reach the core");
    note($sformatf("further dwell %.1f ns after the last, its record could reach the core %.1f ns after the last record (record transfer %.1f ns)", dwell_end[64] - dwell_end[63] - 512.0 * SMP_PERIOD, dwell_end[64] - dwell_end[63], take_time));
    wait_idle(2000, ok);
    status_rd(value);
    check_eq(value, 64'h80C, "spaced dwells: STATUS after the sweep");
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, sweep_info(64), "spaced dwells: SWEEP_INFO");

    // Abort while a kept beam waits for the lanes. With the core clock below
    // its rating a beam takes far longer than a dwell, so the record of dwell 1
    // is weighted while beam 0 still accumulates (536 cycles) and waits for the
    // lanes (a record behind it would be dropped with overrun, Specification,
    // Interface, Registers). Dwell 0 follows the bank clear of
    // start sweep (256 cycles), which would hold beam 0 back as well. The abort
    // ends the sweep with the waiting beam unused; the next start sweep clears
    // the Gram banks and the projection memory, and a sweep aborted before it
    // takes a record, after the clear and a beam's time, must leave them clear
    // (Specification, Interface, Sweep).
    own_beam(0, 8000, -6000, 0, 0);
    own_beam(1, -7000, 5000, 0, 0);
    start_sweep(64);
    repeat (300) @(negedge core_clk);
    start_stream(0, 1, spaced_lead);
    wait_stream();
    start_stream(1, 1, spaced_lead);
    value = 0;
    take_cycle = core_cycle;
    while (value[8:0] == 0 && core_cycle - take_cycle < 3000) reg_rd(R_SWEEP_INFO, value);
    if (value[8:0] == 0) fail("held beam: record of dwell 0 not taken");
    take_cycle = core_cycle;
    wait_stream();
    while (value[24:16] < 9'd2 && core_cycle - take_cycle < 400) reg_rd(R_SWEEP_INFO, value);
    if (!ex_keep[0] || !ex_keep[1]) fail("held beam: the bench's record model does not keep both beams");
    check_eq(value, sweep_info(2), "held beam: SWEEP_INFO with both beams weighted");
    held_cycles = int'(core_cycle - take_cycle);
    if (held_cycles > 450) fail($sformatf("held beam: abort %0d cycles after record 0 was seen taken, beam 0 may have ended", held_cycles));
    abort_check(64'h880, "abort with beam 1 waiting for the lanes");
    note($sformatf("abort %0d cycles after record 0 was seen taken, with beam 1 weighted", held_cycles));
    start_sweep(64);
    repeat (900) @(negedge core_clk);
    abort_check(64'h880, "sweep after an abort with a waiting beam");
    for (int k = 0; k < 32; k++) burst_addr[k] = 16'({k[4:2], k[1:0], 6'h00});
    read_burst(OP_GRAM_RD, 32, "held beam: GRAM_RD");
    for (int k = 0; k < 32; k++) begin
      if (burst_data[k] !== 64'd0) fail($sformatf("sweep after an abort with a waiting beam: GRAM_RD bank %0d word %0d reads %h, expected 0 (no record taken since the banks were cleared)", k / 4, 64 * (k % 4), burst_data[k]));
    end
    for (int m = 0; m < 16; m++) burst_addr[m] = 16'(4 * m);
    read_burst(OP_SOL_RD, 16, "held beam: SOL_RD");
    for (int m = 0; m < 16; m++) begin
      if (burst_data[m] !== 64'd0) fail($sformatf("sweep after an abort with a waiting beam: SOL_RD %0d reads %h, expected 0 (no record taken since the projection memory was cleared)", 4 * m, burst_data[m]));
    end
  endtask

  // resets in mid-traffic
  task automatic release_and_read(input real length, output int waited);
    logic [7:0] tag;
    longint start;
    core_rst_n = 1'b0;
    host_reset = 1;
    out_hold = 0;
    #(length);
    @(negedge core_clk);
    host_reset = 0;
    flush_rx();
    tag = 8'(next_tag++);
    core_rst_n = 1'b1;
    start = core_cycle;
    tready_rise_edge = -1;
    put_beat(header(OP_REG_RD, tag, 0, R_STATUS), 1);
    waited = int'(core_cycle - start);
    expect_resp(OP_REG_RD, tag, R_STATUS, ST_OK, "first request after core reset");
    check_eq(resp_word[0] & 64'h7FF, 64'h0, "STATUS in the first request after core reset");
  endtask

  task automatic check_defaults(input string what);
    reg_expect(R_SWEEP_CFG, 64'd256);
    reg_expect(R_PROBE_SEED, 64'd1);
    reg_expect(R_THRESHOLD, 64'd4);
    reg_expect(R_NOISE_FLOOR, 64'd1);
    reg_expect(R_PIVOT_FLOOR, 64'h0010_0000);
    reg_expect(R_SWEEP_INFO, 64'd0);
    reg_expect(R_SOLVE_INFO, 64'd0);
    reg_expect(R_PERF, 64'd0);
    cfg_beams = 256;
    cfg_seed = 31'd1;
    cfg_thr = 16'd4;
    cfg_nf = 32'd1;
    cfg_pf = 32'h0010_0000;
  endtask

  task automatic test_resets();
    logic [63:0] value;
    logic [127:0] part;
    int waited;

    // core reset during a sweep
    cb_wr(3, 0, 128'hFEDC_BA98_7654_3210_0011_2233_4455_6677);
    set_config(64, 31'h1357_2468, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 6);
    start_sweep(64);
    start_stream(0, 6);
    wait_dwells(3);
    #300;
    @(negedge core_clk);
    release_and_read(30.0, waited);
    note($sformatf("request after core reset waited %0d cycles, pkt_in_tready rose at edge %0d", waited, tready_rise_edge));
    check_defaults("after core reset in a sweep");
    wait_smp_active();
    cb_rd(3, 0, part);
    check_eq(part, 128'hFEDC_BA98_7654_3210_0011_2233_4455_6677, "codebook kept through core reset");
    command(CMD_SOLVE, ST_REFUSED);
    wait_stream();
    repeat (200) @(negedge core_clk);
    reg_expect(R_STATUS, 64'h800);
    reg_expect(R_SWEEP_INFO, 64'd0);
    quick_sweep(2, "sweep after core reset in a sweep");

    // core reset inside a codebook write: the held beat after reset is no header
    tx_data.push_back(header(OP_CB_WR, 8'h5A, 2, 16'h0003));
    tx_last.push_back(0);
    tx_data.push_back(64'h1111_1111_1111_1111);
    tx_last.push_back(0);
    send_raw();
    core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    pkt_in_tdata = {16'hBCC4, OP_CMD, 8'h00, 8'h00, 8'h00, CMD_SWEEP};
    pkt_in_tlast = 1'b1;
    pkt_in_tvalid = 1'b1;
    #(20.0);
    @(negedge core_clk);
    flush_rx();
    core_rst_n = 1'b1;
    while (pkt_in_tready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    expect_resp(8'h00, 8'h00, 16'h0000, ST_BAD_MARKER, "payload beat held through core reset");
    cb_rd(3, 0, part);
    check_eq(part, 128'hFEDC_BA98_7654_3210_0011_2233_4455_6677, "codebook after a write cut by core reset");
    reg_expect(R_STATUS, 64'h800);

    // core reset while a response is held: it is cut off and never resumes
    out_hold = 1;
    tx_data.push_back(header(OP_CB_RD, 8'h66, 0, 16'h0003));
    tx_last.push_back(1);
    send_raw();
    while (pkt_out_tvalid !== 1'b1) @(negedge core_clk);
    out_hold = 0;
    @(negedge core_clk);
    out_hold = 1;
    release_and_read(CORE_RESET_MIN, waited);
    out_hold = 0;
    repeat (40) @(negedge core_clk);
    if (rx_data.size() != 0) fail("beats of a cut-off response appeared after core reset");
    out_hold = 0;

    // sample reset during a sweep; packets are served meanwhile
    set_config(64, 31'h2468_1357, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 5);
    start_sweep(64);
    start_stream(0, 5);
    wait_dwells(2);
    wait_records(2, 3000);
    #400;
    fork
      pulse_smp_reset(40.0);
    join_none
    repeat (20) @(negedge core_clk);
    reg_expect(R_THRESHOLD, 64'd4);
    wait (smp_rst_n);
    smp_tready_rise_edge = -1;
    wait_stream();
    note($sformatf("smp_tready rose at edge %0d after sample reset", smp_tready_rise_edge));
    repeat (100) @(negedge core_clk);
    reg_expect(R_STATUS, S_SMP_ACTIVE | S_SWEEP_ERROR | S_SMP_RESET);
    reg_expect(R_SWEEP_INFO, sweep_info(2));
    check_beams(2);
    quick_sweep(2, "sweep after sample reset");
  endtask

  // random traffic
  bit traffic_on = 0;
  bit traffic_running = 0;

  task automatic random_traffic();
    logic [7:0] op;
    traffic_running = 1;
    while (traffic_on) begin
      if (host_reset) begin
        @(negedge core_clk);
        continue;
      end
      case (rnd_range(0, 7))
        0: begin
          tx_data.push_back(header(OP_REG_WR, 8'(rnd()), 1, 16'(rnd_range(2, 6))));
          tx_last.push_back(0);
          tx_data.push_back({rnd(), rnd()});
          tx_last.push_back(1);
        end
        1: begin
          tx_data.push_back(header(OP_CB_WR, 8'(rnd()), 2, 16'(rnd_range(0, 767))));
          tx_last.push_back(0);
          tx_data.push_back({rnd(), rnd()});
          tx_last.push_back(0);
          tx_data.push_back({rnd(), rnd()});
          tx_last.push_back(1);
        end
        2: begin
          tx_data.push_back({rnd(), rnd()});
          tx_last.push_back(rnd_range(0, 1));
        end
        default: begin
          op = 8'(rnd_range(2, 8));
          if (op == OP_CMD) op = OP_REG_RD;
          tx_data.push_back(header(op, 8'(rnd()), 0, 16'(rnd())));
          tx_last.push_back(1);
        end
      endcase
      send_raw();
      repeat (rnd_range(0, 3)) @(negedge core_clk);
    end
    traffic_running = 0;
  endtask

  task automatic traffic_then_reset(input int which, input string what);
    logic [63:0] value;
    real offset;
    set_config(64, 31'(rnd()), 16'(rnd_range(1, 8)), 32'(rnd_range(1, 50)), 32'h1000);
    own_random_beams(0, 3);
    for (int b = 0; b < 3; b++) dw_bits[b] = 12;
    start_sweep(64);
    start_stream(0, 3);
    out_ready_pct = 50;
    in_gap_pct = 20;
    traffic_on = 1;
    traffic_running = 1;
    fork
      random_traffic();
    join_none
    offset = 200.0 + real'(rnd_range(0, 1500));
    #(offset);
    if (which != 1) host_reset = 1;
    fork
      if (which != 1) pulse_core_reset(CORE_RESET_MIN);
      if (which != 0) pulse_smp_reset(SMP_RESET_MIN);
    join
    traffic_on = 0;
    @(negedge core_clk);
    host_reset = 0;
    while (traffic_running) @(negedge core_clk);
    repeat (60) @(negedge core_clk);
    out_ready_pct = 100;
    in_gap_pct = 0;
    stream_stop = 1;
    wait_stream();
    repeat (100) @(negedge core_clk);
    flush_rx();
    if (which == 1) begin
      // writes that land after the sweep has ended change the settings, so set them again
      reg_expect(R_STATUS, S_SMP_ACTIVE | S_SWEEP_ERROR | S_SMP_RESET);
      set_config(256, 31'd1, 16'd4, 32'd1, 32'h0010_0000);
    end else begin
      reg_expect(R_STATUS, 64'h800);
      check_defaults(what);
    end
    quick_sweep(2, {what, ": sweep afterwards"});
  endtask

  // a sample reset may stop the weighting of a record that SWEEP_INFO already counts, which leaves
  // the old per-beam word; the record is then neither used nor shifted, so the bench accepts it
  int trial_count = 0;
  int weighting_cut = 0;
  real cut_first = 0;
  real cut_last = 0;

  task automatic offset_trial(input int which, input int dwell, input real offset);
    logic [63:0] value;
    logic [63:0] old_word [2];
    int taken;
    int counted;
    trial_count++;
    mem_rd(OP_BEAM_RD, 16'd0, old_word[0]);
    mem_rd(OP_BEAM_RD, 16'd1, old_word[1]);
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    for (int b = 0; b < 2; b++) own_beam(b, 2000 + 37 * trial_count + 900 * b, -3000 - 11 * trial_count, (trial_count + b) % 8, 1);
    start_sweep(64);
    start_stream(0, 2);
    wait (dwells_sent == dwell + 1);
    #(offset);
    fork
      if (which != 1) pulse_core_reset(CORE_RESET_MIN);
      if (which != 0) pulse_smp_reset(SMP_RESET_MIN);
    join
    if (which != 1) begin
      @(negedge core_clk);
      while (pkt_in_tready !== 1'b1) @(negedge core_clk);
    end
    stream_stop = 1;
    wait_stream();
    repeat (250) @(negedge core_clk);
    if (which == 1) begin
      reg_rd(R_SWEEP_INFO, value);
      taken = int'(value[8:0]);
      counted = taken;
      if (taken > 0 && value[63:9] != sweep_info(taken) >> 9 && value[63:9] == sweep_info(taken - 1) >> 9) counted = taken - 1;
      if (taken < dwell || taken > dwell + 1 || value[63:9] != sweep_info(counted) >> 9) fail($sformatf("trial %0d: SWEEP_INFO %h after sample reset %.3f ns from dwell %0d", trial_count, value, offset, dwell));
      reg_expect(R_STATUS, S_SMP_ACTIVE | S_SWEEP_ERROR | S_SMP_RESET);
      for (int b = 0; b < taken && b < 2; b++) begin
        mem_rd(OP_BEAM_RD, 16'(b), value);
        if (b < counted) check_eq(value, ex_word[b], $sformatf("trial %0d: BEAM_RD %0d after sample reset", trial_count, b));
        else check_eq(value, old_word[b], $sformatf("trial %0d: BEAM_RD %0d of a record whose weighting was cut", trial_count, b));
      end
      if (counted != taken) begin
        if (weighting_cut == 0) cut_first = offset;
        cut_last = offset;
        weighting_cut++;
      end
    end else begin
      reg_expect(R_STATUS, 64'h800);
      reg_expect(R_SWEEP_INFO, 64'd0);
    end
  endtask

  task automatic test_reset_min();
    logic [63:0] value;
    realtime take_time;
    real window_start;
    real window_end;
    real step;

    traffic_then_reset(0, "core reset at minimum length");
    traffic_then_reset(1, "sample reset at minimum length");
    traffic_then_reset(2, "both resets at minimum length");

    // record transfer time
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    own_random_beams(0, 2);
    start_sweep(64);
    start_stream(0, 2);
    wait_dwells(1);
    take_time = 0;
    for (int k = 0; k < 400; k++) begin
      reg_rd(R_SWEEP_INFO, value);
      if (value[8:0] >= 1) begin
        take_time = $realtime - dwell_end[0];
        break;
      end
    end
    if (take_time == 0) fail("record of dwell 0 not taken");
    stream_stop = 1;
    wait_stream();
    abort_check(64'h880, "calibration sweep");
    note($sformatf("record taken %.1f ns after the last beat of its dwell", take_time));

    // resets across the record transfer
    window_start = take_time - 24.0;
    if (window_start < 0) window_start = 0;
    window_end = take_time + 8.0;
    for (int which = 0; which < 3; which++) begin
      step = (which == 0) ? core_period : SMP_PERIOD;
      if (which == 2) step = 3.0;
      for (int dwell = 0; dwell < 2; dwell++) begin
        offset_trial(which, dwell, take_time - 200.0);
        offset_trial(which, dwell, take_time - 60.0);
        for (real offset = window_start; offset <= window_end; offset += step) offset_trial(which, dwell, offset);
      end
    end
    note($sformatf("%0d reset trials from %.1f to %.1f ns after a dwell", trial_count, window_start, window_end));
    if (weighting_cut > 0) note($sformatf("in %0d sample reset trials (%.1f to %.1f ns) the last record was counted taken but not weighted", weighting_cut, cut_first, cut_last));
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    quick_sweep(2, "sweep after the reset trials");
  endtask

  // requests sent back to back
  logic [7:0] batch_op [32];
  logic [15:0] batch_addr [32];
  logic [63:0] batch_word [32];
  logic [7:0] batch_status [32];
  int batch_size = 0;
  bit port_lost = 0;

  task automatic batch_add(input logic [7:0] op, input logic [15:0] addr);
    batch_op[batch_size] = op;
    batch_addr[batch_size] = addr;
    batch_size++;
  endtask

  // a request left unanswered holds every later one, so the rest are not awaited and a core reset frees the port
  bit batch_go = 0;
  bit batch_done = 1;
  string batch_what;

  initial begin
    forever begin
      int tag;
      int waited;
      wait (batch_go);
      batch_go = 0;
      tag = next_tag;
      next_tag += batch_size;
      for (int k = 0; k < batch_size; k++) begin
        tx_data.push_back(header(batch_op[k], 8'(tag + k), 0, batch_addr[k]));
        tx_last.push_back(1);
      end
      send_done = 0;
      send_go = 1;
      port_lost = 0;
      for (int k = 0; k < batch_size && !port_lost; k++) begin
        expect_resp(batch_op[k], 8'(tag + k), batch_addr[k], ST_OK, $sformatf("%s: request %0d", batch_what, k));
        batch_word[k] = resp_word[0];
        batch_status[k] = resp_status;
        if (resp_status == 8'hFF) port_lost = 1;
      end
      batch_size = 0;
      if (port_lost) begin
        note($sformatf("%s: core reset to free the packet port", batch_what));
        release_and_read(CORE_RESET_MIN, waited);
        check_defaults(batch_what);
        wait_smp_active();
      end
      wait (send_done);
      batch_done = 1;
    end
  end

  task automatic batch_send(input string what);
    batch_what = what;
    batch_done = 0;
    batch_go = 1;
    wait (batch_done);
  endtask

  // the sweep after a restart must hold the sums of its own fresh dwells and nothing else
  task automatic restart_check(input string what);
    logic [63:0] value;
    string name;
    bit ok;
    start_stream(0, v_beams);
    wait_stream();
    wait_idle(20000, ok);
    status_rd(value);
    check_eq(value, v_expect[4], {what, ": STATUS"});
    reg_rd(R_SWEEP_INFO, value);
    check_eq(value, v_expect[0], {what, ": SWEEP_INFO"});
    name = v_case;
    v_case = what;
    check_beams(v_beams);
    check_gram(0, 8);
    check_projection(0);
    v_case = name;
  endtask

  task automatic load_setup(input string name);
    load_case(name);
    set_config(v_beams, v_params[1][30:0], v_params[2][15:0], v_params[3], v_params[4]);
    load_codebook(v_beams);
  endtask

  // requests right after a stop, while the lanes may still be busy
  task automatic test_drain();
    logic [7:0] op;
    int delay;
    string what;

    // abort in the bank clear of a start sweep
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    for (int k = 0; k < 5; k++) begin
      delay = 10 + 25 * k;
      what = $sformatf("abort %0d cycles after start sweep", delay);
      command(CMD_SWEEP, ST_OK);
      repeat (delay) @(negedge core_clk);
      batch_add(OP_CMD, CMD_ABORT);
      batch_add(OP_GRAM_RD, 16'({3'(k), 8'(51 * k)}));
      batch_add(OP_REG_RD, R_STATUS);
      batch_send(what);
      if (!port_lost) check_eq(batch_word[2], 64'h880, {what, ": STATUS"});
    end

    // sample reset while a beam accumulates, and a read that may still find the sweep running
    set_config(64, 31'h1234_5678, 16'd4, 32'd1, 32'h1000);
    for (delay = 2; delay <= 11; delay++) begin
      what = $sformatf("read %0d cycles after smp_rst_n falls", delay);
      op = (delay % 2) ? OP_SOL_RD : OP_GRAM_RD;
      own_random_beams(0, 1);
      start_sweep(64);
      start_stream(0, 1);
      wait_stream();
      wait_records(1, 3000);

      // the pin falls just before a rising edge, so the read arrives whole cycles later
      @(negedge core_clk);
      #(core_period / 2.0 - 0.1);
      fork
        pulse_smp_reset(SMP_RESET_MIN);
      join_none
      repeat (delay) @(negedge core_clk);
      batch_add(op, 16'(3 * delay));
      batch_add(OP_REG_RD, R_STATUS);
      accept_busy = 1;
      batch_send(what);
      accept_busy = 0;
      if (!port_lost && batch_status[0] == ST_BUSY) note({what, ": BUSY, the sweep still ran"});
      if (!port_lost) begin
        wait (smp_rst_n);
        @(negedge core_clk);
        batch_add(OP_REG_RD, R_STATUS);
        batch_add(op, 16'(3 * delay));
        batch_send({what, ", then again"});
        if (!port_lost) check_eq(batch_word[0] & ~S_SMP_ACTIVE, S_SWEEP_ERROR | S_SMP_RESET, {what, ": STATUS"});
      end
      wait_smp_active();
    end

    // abort and start sweep while a beam accumulates
    load_setup("dynamic");
    own_random_beams(v_beams, 3);
    start_sweep(v_beams);
    start_stream(v_beams, 3);
    wait_records(2, 6000);
    batch_add(OP_CMD, CMD_ABORT);
    batch_add(OP_CMD, CMD_SWEEP);
    batch_add(OP_REG_RD, R_STATUS);
    batch_send("restart in beam 1");
    if (!port_lost) check_eq(batch_word[2], 64'h801, "restart in beam 1: STATUS");
    wait_stream();
    restart_check("dynamic after a restart in beam 1");

    // abort and start sweep in a running solve
    command(CMD_SOLVE, ST_OK);
    repeat (3000) @(negedge core_clk);
    batch_add(OP_CMD, CMD_ABORT);
    batch_add(OP_CMD, CMD_SWEEP);
    batch_add(OP_REG_RD, R_STATUS);
    batch_send("restart in a solve");
    if (!port_lost) check_eq(batch_word[2], 64'h801, "restart in a solve: STATUS");
    restart_check("dynamic after a restart in a solve");

    // abort in a running solve, then reads at once
    command(CMD_SOLVE, ST_OK);
    repeat (400) @(negedge core_clk);
    batch_add(OP_CMD, CMD_ABORT);
    batch_add(OP_SOL_RD, 16'd7);
    batch_add(OP_GRAM_RD, 16'h0312);
    batch_add(OP_REG_RD, R_STATUS);
    batch_send("abort in a solve");
    if (!port_lost) check_eq(batch_word[3], 64'h888, "abort in a solve: STATUS");
  endtask

  // STATUS read back to back from a start solve to its end
  task automatic status_to_solve_end(input logic [63:0] running, input logic [63:0] ended, input string what);
    logic [63:0] value;
    int reads = 0;
    int seen = 0;
    int bad = 0;
    bit over = 0;
    for (int k = 0; k < 256; k++) burst_addr[k] = R_STATUS;
    while (!over && reads < 40000) begin
      read_burst(OP_REG_RD, 256, what);
      for (int k = 0; k < 256; k++) begin
        value = burst_data[k];
        if (!over && value == running) begin
          seen++;
        end else if (value == ended) begin
          over = 1;
        end else begin
          bad++;
          if (bad <= 3) fail($sformatf("%s: read %0d gave %h, expected %h while the solve runs and %h after it", what, reads + k, value, running, ended));
        end
      end
      reads += 256;
    end
    if (!over) fail($sformatf("%s: solve still running after %0d reads", what, reads));
    note($sformatf("%s: %0d reads while the solve ran, %0d wrong", what, seen, bad));
  endtask

  // sweeps and solves after a stopped sweep or a failed solve
  task automatic test_restart();
    logic [63:0] value;
    longint cycles;
    longint ended;
    bit ok;

    // end of a solve seen by STATUS
    sweep_case("dynamic", 8);
    request(OP_CMD, CMD_SOLVE, 0, 0, ST_OK, "dynamic: start solve");
    status_to_solve_end(64'h80A, v_expect[5], "dynamic: STATUS across the end of the solve");
    reg_rd(R_SOLVE_INFO, value);
    check_eq(value & v_expect[2], v_expect[1] & v_expect[2], "dynamic: SOLVE_INFO");
    check_gram(1, 8);
    check_projection(1);

    // fifteen restarts before the record of dwell 0 arrives bring its identifier back
    load_setup("rank");
    own_random_beams(v_beams, 1);
    start_sweep(v_beams);
    start_stream(v_beams, 1);
    wait_dwells(1);
    ended = core_cycle;
    repeat (100) @(negedge core_clk);
    for (int k = 0; k < 15; k++) begin
      batch_add(OP_CMD, CMD_ABORT);
      batch_add(OP_CMD, CMD_SWEEP);
    end
    batch_send("fifteen restarts");
    note($sformatf("fifteen restarts answered %0d cycles after the last beat of dwell 0", core_cycle - ended));
    restart_check("rank after fifteen restarts");

    // pivot failure at column 1
    solve_case(8, cycles);

    // restart while the record of dwell 0 is weighted
    own_random_beams(v_beams, 1);
    start_sweep(v_beams);
    start_stream(v_beams, 1);
    wait_dwells(1);
    ended = core_cycle;
    value = 0;
    while (value[8:0] == 0 && core_cycle - ended < 3000) reg_rd(R_SWEEP_INFO, value);
    if (value[8:0] == 0) fail("record of dwell 0 not taken");
    batch_add(OP_CMD, CMD_ABORT);
    batch_add(OP_CMD, CMD_SWEEP);
    batch_send("restart in the weighting");
    note($sformatf("restart %0d cycles after the last beat of dwell 0", core_cycle - ended));
    restart_check("rank after a restart in the weighting");

    // pivot failure at column 0, then a good solve on new data
    reg_wr(R_PIVOT_FLOOR, 64'h7FFF_FFFF);
    command(CMD_SOLVE, ST_OK);
    wait_idle(60000, ok);
    reg_expect(R_STATUS, 64'h848);
    reg_expect(R_SOLVE_INFO, 64'h0, 64'h3F00);
    sweep_case("dynamic", 8);
    solve_case(8, cycles);
  endtask

  // run selection and watchdog
  real limit_ns = 2_000_000.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print=%d", print_limit));
    rng_state = 32'h9E37_79B9 ^ 32'(seed);
    case (test)
      "framing", "resets": limit_ns = 100_000.0;
      "sram": limit_ns = 150_000.0;
      "sweep_id": limit_ns = 450_000.0;
      "sweep_wrap": limit_ns = 400_000.0;
      "overrun": limit_ns = 4_000_000.0;
      "workload", "weights": limit_ns = 450_000.0;
      "solve_refusal": limit_ns = 1_000_000.0;
      "drain": limit_ns = 400_000.0;
      "restart": limit_ns = 600_000.0;
      default: limit_ns = 700_000.0;
    endcase
    #(limit_ns);
    $display("BENCH FAIL watchdog: [%s] still running at %0.1f ns", test, $realtime);
    $finish;
  end

  initial begin
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #50;

    // minimum reset lengths in cycles, which a slow core clock stretches
    while (core_cycle < 4) @(negedge core_clk);
    smp_rst_n = 1'b1;
    #5;
    while (core_cycle < 8) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    judge_core = 1;
    judge_smp = 1;
    repeat (8) @(negedge core_clk);
    @(negedge core_clk);
    case (test)
      "workload": test_workload();
      "weights": test_weights();
      "solve_refusal": test_solve_refusal();
      "framing": test_framing();
      "sram": test_sram();
      "sweep_id": test_sweep_id();
      "sweep_wrap": test_sweep_wrap();
      "overrun": test_overrun();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "drain": test_drain();
      "restart": test_restart();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(negedge core_clk);
    if (errors == 0) begin
      $display("[%s] %0d core cycles, %0.1f ns", test, core_cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test, errors);
    end
    $finish;
  end

endmodule
