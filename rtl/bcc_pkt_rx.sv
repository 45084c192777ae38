module bcc_pkt_rx (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  pkt_in_tdata,
  input  logic         pkt_in_tvalid,
  input  logic         pkt_in_tlast,
  output logic         pkt_in_tready,

  input  logic         resp_full_next,

  output logic         rq_valid,
  output logic [7:0]   rq_status,
  output logic [7:0]   rq_opcode,
  output logic [7:0]   rq_tag,
  output logic [15:0]  rq_addr,
  output logic [127:0] rq_payload,
  input  logic         rq_pop
);

  localparam int DEPTH = 4;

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

  typedef enum logic [1:0] {
    F_HEADER,
    F_PAYLOAD,
    F_DROP
  } frame_state_t;

  // port registers
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        ready_q;

  always_ff @(posedge clk) begin
    in_data <= pkt_in_tdata;
    in_last <= pkt_in_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pkt_in_tvalid & ready_q;
    end
  end

  assign pkt_in_tready = ready_q;

  // header fields
  logic [15:0] hdr_marker;
  logic [7:0]  hdr_opcode;
  logic [7:0]  hdr_tag;
  logic [7:0]  hdr_count;
  logic [15:0] hdr_addr;
  logic        opcode_known;
  logic [1:0]  opcode_count;

  assign hdr_marker = in_data[63:48];
  assign hdr_opcode = in_data[47:40];
  assign hdr_tag = in_data[39:32];
  assign hdr_count = in_data[31:24];
  assign hdr_addr = in_data[15:0];

  always_comb begin
    opcode_known = 1'b1;
    opcode_count = 2'd0;
    case (hdr_opcode)
      OP_REG_WR: opcode_count = 2'd1;
      OP_CB_WR: opcode_count = 2'd2;
      OP_REG_RD, OP_CB_RD, OP_CMD, OP_BEAM_RD, OP_GRAM_RD, OP_SOL_RD: opcode_count = 2'd0;
      default: opcode_known = 1'b0;
    endcase
  end

  // framer
  frame_state_t state;
  frame_state_t state_next;
  logic [7:0]   held_opcode;
  logic [7:0]   held_tag;
  logic [15:0]  held_addr;
  logic [1:0]   held_count;
  logic [1:0]   beat_index;
  logic [63:0]  held_beat;
  logic         push;
  logic [7:0]   push_status;
  logic [7:0]   push_opcode;
  logic [7:0]   push_tag;
  logic [15:0]  push_addr;
  logic         take_header;
  logic         take_payload;

  always_comb begin
    state_next = state;
    push = 1'b0;
    push_status = ST_OK;
    push_opcode = held_opcode;
    push_tag = held_tag;
    push_addr = held_addr;
    take_header = 1'b0;
    take_payload = 1'b0;

    if (in_valid) begin
      case (state)
        F_HEADER: begin
          push_opcode = hdr_opcode;
          push_tag = hdr_tag;
          push_addr = hdr_addr;
          if (hdr_marker != MARKER) begin
            push = 1'b1;
            push_status = ST_BAD_MARKER;
            push_opcode = 8'h00;
            push_tag = 8'h00;
            push_addr = 16'h0000;
            if (!in_last) begin
              state_next = F_DROP;
            end
          end else if (!opcode_known) begin
            push = 1'b1;
            push_status = ST_BAD_OPCODE;
            if (!in_last) begin
              state_next = F_DROP;
            end
          end else if (hdr_count != {6'd0, opcode_count}) begin
            push = 1'b1;
            push_status = ST_BAD_LENGTH;
            if (!in_last) begin
              state_next = F_DROP;
            end
          end else if (opcode_count == 2'd0) begin
            push = 1'b1;
            push_status = in_last ? ST_OK : ST_BAD_LENGTH;
            if (!in_last) begin
              state_next = F_DROP;
            end
          end else if (in_last) begin
            push = 1'b1;
            push_status = ST_BAD_LENGTH;
          end else begin
            take_header = 1'b1;
            state_next = F_PAYLOAD;
          end
        end

        F_PAYLOAD: begin
          if (beat_index == held_count) begin
            push = 1'b1;
            push_status = in_last ? ST_OK : ST_BAD_LENGTH;
            if (in_last) begin
              state_next = F_HEADER;
            end else begin
              state_next = F_DROP;
            end
          end else if (in_last) begin
            push = 1'b1;
            push_status = ST_BAD_LENGTH;
            state_next = F_HEADER;
          end else begin
            take_payload = 1'b1;
          end
        end

        default: begin
          if (in_last) begin
            state_next = F_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= F_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      held_opcode <= hdr_opcode;
      held_tag <= hdr_tag;
      held_addr <= hdr_addr;
      held_count <= opcode_count;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      beat_index <= 2'd1;
    end else if (take_payload) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // only CB_WR has a second payload beat, so one holding word is enough
  always_ff @(posedge clk) begin
    if (take_payload) begin
      held_beat <= in_data;
    end
  end

  // request queue
  logic [7:0]   queue_status [DEPTH];
  logic [7:0]   queue_opcode [DEPTH];
  logic [7:0]   queue_tag [DEPTH];
  logic [15:0]  queue_addr [DEPTH];
  logic [127:0] queue_payload [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [127:0] push_payload;

  assign push_payload = (held_count == 2'd2) ? {in_data, held_beat} : {64'd0, in_data};

  always_ff @(posedge clk) begin
    if (push) begin
      queue_status[write_pointer] <= push_status;
      queue_opcode[write_pointer] <= push_opcode;
      queue_tag[write_pointer] <= push_tag;
      queue_addr[write_pointer] <= push_addr;
      queue_payload[write_pointer] <= push_payload;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !rq_pop) begin
      count_next = count + 3'd1;
    end else if (!push && rq_pop) begin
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
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (rq_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  assign rq_valid = (count != 3'd0);
  assign rq_status = queue_status[read_pointer];
  assign rq_opcode = queue_opcode[read_pointer];
  assign rq_tag = queue_tag[read_pointer];
  assign rq_addr = queue_addr[read_pointer];
  assign rq_payload = queue_payload[read_pointer];

  // ready leaves room for the beat in the port register and one more in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ({1'b0, count_next} + {3'd0, ready_q} + 4'd1 <= 4'(DEPTH)) & ~resp_full_next;
    end
  end

endmodule
