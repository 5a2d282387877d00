// Four-way round-robin arbiter whose priority moves past each accepted grant.
module dsc_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       accept,          // the granted request was taken this cycle
  output logic [3:0] grant,
  output logic [1:0] grant_index,
  output logic       grant_valid
);

  logic [1:0] last_index;

  // PRIORITY SEARCH
  always_comb begin
    grant       = 4'b0000;
    grant_index = 2'd0;
    grant_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = last_index + offset[1:0];
      if (request[candidate]) begin
        grant       = 4'b0001 << candidate;
        grant_index = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= 2'd3;
    end else if (accept && grant_valid) begin
      last_index <= grant_index;
    end
  end

endmodule
