module bcc_pkt_tx (
  input  logic        clk,
  input  logic        rst,

  input  logic        resp_push,
  input  logic [63:0] resp_header,
  input  logic [63:0] resp_data0,
  input  logic [63:0] resp_data1,
  output logic        resp_full,
  output logic        resp_full_next,

  output logic [63:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready
);

  localparam int DEPTH = 4;

  // response queue, one packet an entry
  logic [63:0] queue_header [DEPTH];
  logic [63:0] queue_data0 [DEPTH];
  logic [63:0] queue_data1 [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;

  always_ff @(posedge clk) begin
    if (resp_push) begin
      queue_header[write_pointer] <= resp_header;
      queue_data0[write_pointer] <= resp_data0;
      queue_data1[write_pointer] <= resp_data1;
    end
  end

  always_comb begin
    count_next = count;
    if (resp_push && !pop) begin
      count_next = count + 3'd1;
    end else if (!resp_push && pop) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      count <= count_next;
      if (resp_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  assign resp_full = (count == 3'(DEPTH));
  assign resp_full_next = (count_next == 3'(DEPTH));

  // serializer
  logic [1:0]  beat_index;
  logic [1:0]  beat_count;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        out_advance;
  logic        out_load;

  assign beat_count = queue_header[read_pointer][25:24];
  assign beat_last = (beat_index == beat_count);

  always_comb begin
    case (beat_index)
      2'd0: beat_data = queue_header[read_pointer];
      2'd1: beat_data = queue_data0[read_pointer];
      default: beat_data = queue_data1[read_pointer];
    endcase
  end

  assign out_advance = ~pkt_out_tvalid | pkt_out_tready;
  assign out_load = out_advance & (count != 3'd0);
  assign pop = out_load & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 2'd0;
    end else if (out_load) begin
      beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (out_load) begin
      pkt_out_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_out_tlast <= 1'b0;
    end else if (out_load) begin
      pkt_out_tlast <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_out_tvalid <= 1'b0;
    end else if (out_advance) begin
      pkt_out_tvalid <= (count != 3'd0);
    end
  end

endmodule
