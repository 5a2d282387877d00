// Four-element SIMD execute pipeline from the operand registers to the result register.
module dsc_lane_execute (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        operand_valid,
  input  logic [2:0]  operand_op,
  input  logic [3:0]  operand_shift,
  input  logic [5:0]  operand_target,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic [63:0] operand_c,

  output logic [3:0]  stage2_target,     // input queues that the result register writes next cycle
  output logic        result_valid,
  output logic [5:0]  result_target,
  output logic [63:0] result_data,
  output logic        retire,
  output logic        busy
);

  logic       stage1_valid;
  logic [5:0] stage1_target;
  logic       stage2_valid;
  logic [5:0] stage2_target_all;

  // ELEMENTS
  for (genvar e = 0; e < 4; e++) begin : g_element
    dsc_lane_mac u_mac (
      .clk    (clk),
      .op     (operand_op),
      .shift  (operand_shift),
      .a      (operand_a[16 * e +: 16]),
      .b      (operand_b[16 * e +: 16]),
      .c      (operand_c[16 * e +: 16]),
      .result (result_data[16 * e +: 16])
    );
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid      <= 1'b0;
      stage1_target     <= '0;
      stage2_valid      <= 1'b0;
      stage2_target_all <= '0;
      result_valid      <= 1'b0;
      result_target     <= '0;
    end else begin
      stage1_valid      <= operand_valid;
      stage1_target     <= operand_target;
      stage2_valid      <= stage1_valid;
      stage2_target_all <= stage1_target;
      result_valid      <= stage2_valid;
      result_target     <= stage2_target_all;
    end
  end

  assign stage2_target = stage2_target_all[3:0];
  assign retire        = result_valid;
  assign busy          = operand_valid || stage1_valid || stage2_valid || result_valid;

endmodule
