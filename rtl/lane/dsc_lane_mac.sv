// One 16-bit element of the execute datapath, three stages from the operand registers.
module dsc_lane_mac (
  input  logic               clk,

  input  logic [2:0]         op,
  input  logic [3:0]         shift,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic signed [15:0] c,

  output logic [15:0]        result
);

  localparam logic [2:0] OP_MUL = 3'd1;
  localparam logic [2:0] OP_MAC = 3'd2;
  localparam logic [2:0] OP_ADD = 3'd3;
  localparam logic [2:0] OP_SUB = 3'd4;
  localparam logic [2:0] OP_MAX = 3'd5;
  localparam logic [2:0] OP_MIN = 3'd6;

  logic [8:0][31:0]   partial;
  logic [31:0]        level1_sum [3];
  logic [31:0]        level1_carry [3];
  logic [31:0]        level2_sum [2];
  logic [31:0]        level2_carry [2];
  logic [31:0]        level3_sum;
  logic [31:0]        level3_carry;
  logic [31:0]        level4_sum;
  logic [31:0]        level4_carry;
  logic               a_less;
  logic [15:0]        alternate;
  logic [15:0]        addend;

  logic [31:0]        stage1_sum;
  logic [31:0]        stage1_carry;
  logic               stage1_product;
  logic [3:0]         stage1_shift;
  logic [15:0]        stage1_alternate;
  logic [15:0]        stage1_addend;
  logic               stage1_carry_in;

  logic signed [31:0] product;
  logic signed [31:0] scaled;

  logic signed [31:0] stage2_value;
  logic [1:0]         stage2_shift;
  logic signed [15:0] stage2_addend;
  logic               stage2_carry_in;

  logic signed [31:0] aligned;
  logic signed [33:0] total;

  // CARRY-SAVE ADDER
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // STAGE 1 RADIX-4 BOOTH PARTIAL PRODUCTS
  always_comb begin
    logic [2:0]  digit;
    logic [31:0] magnitude;
    logic [31:0] correction;
    correction = '0;
    for (int i = 0; i < 8; i++) begin
      digit = {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 32'(a);
        3'b011, 3'b100:                 magnitude = 32'(a) << 1;
        default:                        magnitude = '0;
      endcase
      partial[i] = (digit[2] ? ~magnitude : magnitude) << (2 * i);
      correction[2 * i] = digit[2];
    end
    partial[8] = correction;
  end

  // STAGE 1 REDUCTION FROM NINE ROWS TO TWO
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {level1_carry[g], level1_sum[g]} = compress(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
    end
    {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
    {level3_carry, level3_sum}       = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    {level4_carry, level4_sum}       = compress(level3_sum, level3_carry, level2_carry[1]);
  end

  // STAGE 1 OTHER OPERATIONS
  assign a_less = a < b;

  always_comb begin
    case (op)
      OP_MAX:  alternate = a_less ? b : a;
      OP_MIN:  alternate = a_less ? a : b;
      default: alternate = a;
    endcase
    case (op)
      OP_MAC:  addend = c;
      OP_ADD:  addend = b;
      OP_SUB:  addend = ~b;
      default: addend = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    stage1_sum       <= level4_sum;
    stage1_carry     <= level4_carry;
    stage1_product   <= op == OP_MUL || op == OP_MAC;
    stage1_shift     <= shift;
    stage1_alternate <= alternate;
    stage1_addend    <= addend;
    stage1_carry_in  <= op == OP_SUB;
  end

  // STAGE 2 PRODUCT AND COARSE SHIFT
  // The shift is split over stages 2 and 3 to balance the carry-propagate adders on either side.
  assign product = stage1_sum + stage1_carry;
  assign scaled  = product >>> {stage1_shift[3:2], 2'b00};

  always_ff @(posedge clk) begin
    stage2_value    <= stage1_product ? scaled : 32'(signed'(stage1_alternate));
    stage2_shift    <= stage1_product ? stage1_shift[1:0] : 2'd0;
    stage2_addend   <= stage1_addend;
    stage2_carry_in <= stage1_carry_in;
  end

  // STAGE 3 FINE SHIFT, SUM AND SATURATION
  assign aligned = stage2_value >>> stage2_shift;
  assign total   = 34'(aligned) + 34'(stage2_addend) + 34'(stage2_carry_in);

  always_ff @(posedge clk) begin
    if (total > 34'sd32767) begin
      result <= 16'h7fff;
    end else if (total < -34'sd32768) begin
      result <= 16'h8000;
    end else begin
      result <= total[15:0];
    end
  end

endmodule
