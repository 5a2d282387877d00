// Decode register, issue check and operand registers with the queue-head bypass.
module dsc_lane_issue (
  input  logic             clk,
  input  logic             rst_n,

  // MICRO-OP BUFFER
  input  logic             head_valid,
  input  logic [38:0]      head_fields,
  output logic             take,

  // QUEUES
  input  logic [3:0][63:0] queue_head,
  input  logic [3:0]       queue_nonempty,
  input  logic [5:0]       queue_room,
  input  logic [5:4]       intake_pop,
  input  logic [3:0]       empty_if_hold,
  input  logic [3:0]       empty_if_pop,
  output logic [3:0]       pop_issue,
  output logic [5:0]       reserve,

  // RESULT AND STAGE 2
  input  logic             result_valid,
  input  logic [3:0]       result_target,
  input  logic [63:0]      result_data,
  input  logic [3:0]       stage2_target,

  // KERNEL CONTROL
  input  logic             lane_quiet,
  output logic             begin_go,
  output logic             end_active,
  output logic             end_go,

  // OPERANDS
  output logic             operand_valid,
  output logic [2:0]       operand_op,
  output logic [3:0]       operand_shift,
  output logic [5:0]       operand_target,
  output logic [63:0]      operand_a,
  output logic [63:0]      operand_b,
  output logic [63:0]      operand_c
);

  typedef struct packed {
    logic       is_begin;
    logic       is_end;
    logic       is_compute;           // operations 1 to 7 and every NOP
    logic [2:0] op;                   // 0 for NOP
    logic [3:0] a_queue;
    logic       a_immediate;
    logic [3:0] b_queue;
    logic       b_immediate;
    logic [3:0] c_queue;
    logic       c_immediate;
    logic [3:0] need;
    logic [3:0] pop;
    logic [5:0] target;
    logic [3:0] shift;
    logic [15:0] immediate;
  } decoded_t;

  decoded_t   head_decoded;
  decoded_t   current;
  logic       current_valid;
  logic       end_armed;
  logic [3:0] available;
  logic [5:0] room_now;
  logic       sources_ready;
  logic       room_ready;
  logic       issue;
  logic       advance;
  logic [3:0] empty_next;
  logic [3:0] next_a_queue;
  logic [3:0] next_b_queue;
  logic [3:0] next_c_queue;
  logic       bypass_a;
  logic       bypass_b;
  logic       bypass_c;
  logic [63:0] immediate_word;
  logic [63:0] select_a;
  logic [63:0] select_b;
  logic [63:0] select_c;

  // DECODE
  function automatic decoded_t decode(input logic [38:0] fields);
    logic [3:0] opcode;
    logic       uses_a;
    logic       uses_b;
    logic       uses_c;
    decoded_t   d;
    opcode        = fields[38:35];
    d             = '0;
    d.is_begin    = opcode == 4'd14;
    d.is_end      = opcode == 4'd15;
    d.is_compute  = opcode < 4'd14;
    d.op          = (opcode[3] || opcode == 4'd0) ? 3'd0 : opcode[2:0];
    uses_a        = d.op != 3'd0;
    uses_b        = d.op != 3'd0 && d.op != 3'd7;
    uses_c        = d.op == 3'd2;
    for (int q = 0; q < 4; q++) begin
      d.a_queue[q] = uses_a && fields[34:32] == 3'(q);
      d.b_queue[q] = uses_b && fields[31:29] == 3'(q);
      d.c_queue[q] = uses_c && fields[28:26] == 3'(q);
    end
    d.a_immediate = uses_a && fields[34:32] == 3'd4;
    d.b_immediate = uses_b && fields[31:29] == 3'd4;
    d.c_immediate = uses_c && fields[28:26] == 3'd4;
    d.need        = d.a_queue | d.b_queue | d.c_queue;
    d.pop         = (fields[22] ? d.a_queue : 4'd0)
                  | (fields[21] ? d.b_queue : 4'd0)
                  | (fields[20] ? d.c_queue : 4'd0);
    for (int q = 0; q < 6; q++) begin
      d.target[q] = d.op != 3'd0 && fields[25:23] == 3'(q);
    end
    d.shift       = fields[19:16];
    d.immediate   = fields[15:0];
    return d;
  endfunction

  assign head_decoded = decode(head_fields);

  // ISSUE CHECK
  assign available     = queue_nonempty | (result_valid ? result_target : 4'd0);
  assign room_now      = queue_room | {intake_pop, 4'd0};
  assign sources_ready = (current.need & ~available) == 4'd0;
  assign room_ready    = (current.target & ~room_now) == 6'd0;
  assign issue         = current_valid && current.is_compute && sources_ready && room_ready;
  assign begin_go      = current_valid && current.is_begin;
  assign end_active    = current_valid && current.is_end;
  assign end_go        = end_active && end_armed && lane_quiet;
  assign advance       = !current_valid || issue || begin_go || end_go;
  assign take          = advance;
  assign pop_issue     = issue ? current.pop : 4'd0;
  assign reserve       = issue ? current.target : 6'd0;

  // DECODE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      end_armed     <= 1'b0;
    end else begin
      if (advance) begin
        current_valid <= head_valid;
      end
      end_armed <= end_active && !end_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current <= head_decoded;
    end
  end

  // BYPASS SELECT FOR THE NEXT CYCLE
  // A source takes the result register when its queue will be empty and the word in stage 2
  // lands in it next cycle. Deciding this a cycle early keeps the bypass a plain mux.
  assign empty_next   = (pop_issue & empty_if_pop) | (~pop_issue & empty_if_hold);
  assign next_a_queue = advance ? head_decoded.a_queue : current.a_queue;
  assign next_b_queue = advance ? head_decoded.b_queue : current.b_queue;
  assign next_c_queue = advance ? head_decoded.c_queue : current.c_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_a <= 1'b0;
      bypass_b <= 1'b0;
      bypass_c <= 1'b0;
    end else begin
      bypass_a <= (next_a_queue & stage2_target & empty_next) != 4'd0;
      bypass_b <= (next_b_queue & stage2_target & empty_next) != 4'd0;
      bypass_c <= (next_c_queue & stage2_target & empty_next) != 4'd0;
    end
  end

  // OPERAND SELECT
  assign immediate_word = {4{current.immediate}};

  always_comb begin
    select_a = current.a_immediate ? immediate_word : '0;
    select_b = current.b_immediate ? immediate_word : '0;
    select_c = current.c_immediate ? immediate_word : '0;
    for (int q = 0; q < 4; q++) begin
      select_a = select_a | (current.a_queue[q] ? queue_head[q] : '0);
      select_b = select_b | (current.b_queue[q] ? queue_head[q] : '0);
      select_c = select_c | (current.c_queue[q] ? queue_head[q] : '0);
    end
  end

  // OPERAND REGISTERS
  // The data registers load every cycle, so that no stall reaches the bypass path.
  always_ff @(posedge clk) begin
    operand_a <= bypass_a ? result_data : select_a;
    operand_b <= bypass_b ? result_data : select_b;
    operand_c <= bypass_c ? result_data : select_c;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      operand_op     <= '0;
      operand_shift  <= '0;
      operand_target <= '0;
    end else begin
      operand_valid  <= issue;
      operand_op     <= current.op;
      operand_shift  <= current.shift;
      operand_target <= issue ? current.target : 6'd0;
    end
  end

endmodule
