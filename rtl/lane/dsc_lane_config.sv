// Descriptor shadow registers, lane status and the register read pipeline.
module dsc_lane_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ACCESS
  input  logic              cfg_in_valid,
  input  logic              cfg_in_write,
  input  logic [5:0]        cfg_in_addr,
  input  logic [31:0]       cfg_in_wdata,
  output logic              cfg_out_valid,
  output logic [31:0]       cfg_out_data,

  // STATUS
  input  logic [3:0][15:0]  moved,
  input  logic [31:0]       retired,
  input  logic              busy,
  input  logic              error,

  // DESCRIPTORS
  output logic [3:0][9:0]   ctrl,
  output logic [3:0][31:0]  base_low,
  output logic [3:0][7:0]   base_high,
  output logic [3:0][15:0]  stride0,
  output logic [3:0][15:0]  count0,
  output logic [3:0][31:0]  stride1,
  output logic [3:0][15:0]  count1
);

  logic [3:0][6:0] write_hit;
  logic [3:0][6:0] gated_clock;
  logic [31:0]     read_word;
  logic            read_valid;
  logic [31:0]     read_data;

  // WRITE DECODE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 7; r++) begin
        write_hit[s][r] = cfg_in_valid && cfg_in_write && cfg_in_addr == 6'(8 * s + r);
      end
    end
  end

  // SHADOW REGISTERS
  // Each register has its own gate, and the gates stay open in reset so that the registers clear.
  for (genvar s = 0; s < 4; s++) begin : g_stream
    for (genvar r = 0; r < 7; r++) begin : g_register
      dsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_hit[s][r] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clock[s][r])
      );
    end

    logic [9:0]  ctrl_value;
    logic [31:0] base_low_value;
    logic [7:0]  base_high_value;
    logic [15:0] stride0_value;
    logic [15:0] count0_value;
    logic [31:0] stride1_value;
    logic [15:0] count1_value;

    always_ff @(posedge gated_clock[s][0]) begin
      ctrl_value <= rst_n ? cfg_in_wdata[9:0] : '0;
    end

    always_ff @(posedge gated_clock[s][1]) begin
      base_low_value <= rst_n ? cfg_in_wdata : '0;
    end

    always_ff @(posedge gated_clock[s][2]) begin
      base_high_value <= rst_n ? cfg_in_wdata[7:0] : '0;
    end

    always_ff @(posedge gated_clock[s][3]) begin
      stride0_value <= rst_n ? cfg_in_wdata[15:0] : '0;
    end

    always_ff @(posedge gated_clock[s][4]) begin
      count0_value <= rst_n ? cfg_in_wdata[15:0] : '0;
    end

    always_ff @(posedge gated_clock[s][5]) begin
      stride1_value <= rst_n ? cfg_in_wdata : '0;
    end

    always_ff @(posedge gated_clock[s][6]) begin
      count1_value <= rst_n ? cfg_in_wdata[15:0] : '0;
    end

    assign ctrl[s]      = ctrl_value;
    assign base_low[s]  = base_low_value;
    assign base_high[s] = base_high_value;
    assign stride0[s]   = stride0_value;
    assign count0[s]    = count0_value;
    assign stride1[s]   = stride1_value;
    assign count1[s]    = count1_value;
  end

  // READ SELECT
  always_comb begin
    read_word = '0;
    if (!cfg_in_addr[5]) begin
      case (cfg_in_addr[2:0])
        3'd0:    read_word = 32'(ctrl[cfg_in_addr[4:3]]);
        3'd1:    read_word = base_low[cfg_in_addr[4:3]];
        3'd2:    read_word = 32'(base_high[cfg_in_addr[4:3]]);
        3'd3:    read_word = 32'(stride0[cfg_in_addr[4:3]]);
        3'd4:    read_word = 32'(count0[cfg_in_addr[4:3]]);
        3'd5:    read_word = stride1[cfg_in_addr[4:3]];
        3'd6:    read_word = 32'(count1[cfg_in_addr[4:3]]);
        default: read_word = 32'(moved[cfg_in_addr[4:3]]);
      endcase
    end else if (cfg_in_addr == 6'h20) begin
      read_word = {30'd0, error, busy};
    end else if (cfg_in_addr == 6'h21) begin
      read_word = retired;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= cfg_in_valid && !cfg_in_write;
      if (cfg_in_valid && !cfg_in_write) begin
        read_data <= read_word;
      end
    end
  end

  assign cfg_out_valid = read_valid;
  assign cfg_out_data  = read_data;

endmodule
