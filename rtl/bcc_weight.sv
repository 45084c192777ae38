module bcc_weight (
  input  logic        clk,
  input  logic        rst,
  input  logic        xrst,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [3:0]  rec_id,
  input  logic [8:0]  rec_seq,
  input  logic        rec_overrun,
  input  logic [23:0] rec_yi,
  input  logic [23:0] rec_yq,
  input  logic [31:0] rec_ppeak,
  input  logic [31:0] rec_noise,

  input  logic        sweep_active,
  input  logic [3:0]  sweep_id,
  input  logic [8:0]  expect_seq,
  input  logic [15:0] threshold,
  input  logic [31:0] noise_floor,
  output logic        rec_taken,
  output logic        rec_bad,
  output logic        beam_valid,
  output logic [8:0]  beam_seq,
  output logic        beam_keep,
  output logic [15:0] beam_w,
  output logic [17:0] beam_wy_i,
  output logic [17:0] beam_wy_q,

  input  logic        beam_rd_req,
  input  logic [7:0]  beam_rd_addr,
  output logic        beam_rd_valid,
  output logic [63:0] beam_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    FLOOR,
    DIVIDE,
    KEEP,
    MULTIPLY,
    DONE
  } phase_t;

  phase_t      phase;
  logic        own;
  logic        in_order;
  logic        take;
  logic        hold_clk;
  logic [8:0]  seq;
  logic [23:0] yi;
  logic [23:0] yq;
  logic [31:0] ppeak;
  logic [31:0] noise;
  logic [31:0] nf;
  logic [15:0] thr;
  logic [4:0]  count;
  logic [63:0] division;
  logic [32:0] difference;
  logic [31:0] quotient;
  logic        keep;
  logic [15:0] w;
  logic [15:0] w_bits;
  logic [24:0] high_i;
  logic [24:0] high_q;
  logic [24:0] step_i;
  logic [24:0] step_q;
  logic        write_pending;
  logic        read_pending;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_rdata;

  // record check
  assign own = rec_valid & sweep_active & (rec_id == sweep_id);
  assign in_order = (rec_seq == expect_seq) & ~rec_overrun & (phase == IDLE) & ~write_pending;
  assign take = own & in_order;

  always_ff @(posedge clk) begin
    if (xrst) begin
      rec_taken <= 1'b0;
      rec_bad <= 1'b0;
    end else begin
      rec_taken <= take;
      rec_bad <= own & ~in_order;
    end
  end

  // The record is copied on arrival, because the sample side may replace the
  // held record soon after the acknowledge.
  bcc_icg u_hold_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    seq <= rec_seq;
    yi <= rec_yi;
    yq <= rec_yq;
    ppeak <= rec_ppeak;
    noise <= rec_noise;
  end

  // Restoring division, one quotient bit a cycle. The partial remainder stays
  // below 2 * nf, so bit 32 of the 33-bit difference is the borrow.
  assign difference = division[63:31] - {1'b0, nf};
  assign quotient = division[31:0];

  // w * y, one weight bit a cycle from the lsb; the bits shifted out lie
  // below bit 16 of the product and are dropped
  assign step_i = high_i + (w_bits[0] ? {yi[23], yi} : 25'd0);
  assign step_q = high_q + (w_bits[0] ? {yq[23], yq} : 25'd0);

  // (w * y) >>> 18 clipped to 18 bits, from the product shifted by 16
  function automatic logic [17:0] saturate_wy(input logic [24:0] value);
    if (value[24:19] == {6{value[24]}}) begin
      saturate_wy = value[19:2];
    end else begin
      saturate_wy = {value[24], {17{~value[24]}}};
    end
  endfunction

  // sequence
  // a record in work when its sweep stops is dropped with the sweep
  always_ff @(posedge clk) begin
    if (xrst || !sweep_active) begin
      phase <= IDLE;
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (take) begin
            phase <= FLOOR;
          end
        end
        FLOOR: begin
          phase <= DIVIDE;
        end
        DIVIDE: begin
          if (count == 5'd31) begin
            phase <= KEEP;
          end
        end
        KEEP: begin
          phase <= MULTIPLY;
        end
        MULTIPLY: begin
          if (count == 5'd15) begin
            phase <= DONE;
          end
        end
        DONE: begin
          beam_valid <= 1'b1;
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (phase)
      FLOOR: begin
        if (noise_floor == '0 || noise > noise_floor) begin
          nf <= (noise == '0) ? 32'd1 : noise;
        end else begin
          nf <= noise_floor;
        end
        thr <= (threshold == '0) ? 16'd1 : threshold;
        division <= {32'd0, ppeak};
        count <= '0;
      end
      DIVIDE: begin
        if (difference[32]) begin
          division <= {division[62:0], 1'b0};
        end else begin
          division <= {difference[31:0], division[30:0], 1'b1};
        end
        count <= count + 5'd1;
      end
      KEEP: begin
        // ppeak >= thr * nf holds exactly when floor(ppeak / nf) >= thr
        keep <= (quotient >= 32'(thr));
        if (quotient < 32'(thr)) begin
          w <= '0;
          w_bits <= '0;
        end else if (quotient[31:16] != '0) begin
          w <= '1;
          w_bits <= '1;
        end else begin
          w <= quotient[15:0];
          w_bits <= quotient[15:0];
        end
        high_i <= '0;
        high_q <= '0;
        count <= '0;
      end
      MULTIPLY: begin
        high_i <= 25'(signed'(step_i) >>> 1);
        high_q <= 25'(signed'(step_q) >>> 1);
        w_bits <= {1'b0, w_bits[15:1]};
        count <= count + 5'd1;
      end
      DONE: begin
        beam_seq <= seq;
        beam_keep <= keep;
        beam_w <= w;
        beam_wy_i <= saturate_wy(high_i);
        beam_wy_q <= saturate_wy(high_q);
      end
      default: begin
      end
    endcase
  end

  // per-beam memory; a read takes the port and a waiting write goes next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      beam_rd_valid <= 1'b0;
    end else begin
      if (phase == DONE && !xrst) begin
        write_pending <= 1'b1;
      end else if (!beam_rd_req) begin
        write_pending <= 1'b0;
      end
      read_pending <= beam_rd_req;
      beam_rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      beam_rd_data <= mem_rdata;
    end
  end

  assign mem_ce = beam_rd_req | write_pending;
  assign mem_we = ~beam_rd_req;
  assign mem_addr = beam_rd_req ? beam_rd_addr : beam_seq[7:0];

  bcc_sram_256x64 u_beam_mem (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (mem_ce),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     ({yi, yq, beam_w}),
    .rdata     (mem_rdata)
  );

endmodule
