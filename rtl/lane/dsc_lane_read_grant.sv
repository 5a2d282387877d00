// Grant point of every stream buffer read.
module dsc_lane_read_grant (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] fill_busy,
  input  logic [1:0] commit_request,
  input  logic [3:0] refill_request,       // stream s reads pair s[0]
  input  logic       drain_request,
  input  logic       drain_pair,
  output logic [4:0] read_grant            // streams 0 to 3, then the drain
);

  logic [1:0] pair_open;
  logic [1:0] favor_upper;                 // streams 2 and 3 go first on their pair
  logic [4:0] read_select;

  // PAIR AVAILABILITY
  assign pair_open = ~fill_busy & ~commit_request;

  // PRIORITY
  // The two refills of a pair alternate when both ask, and a drain takes what they leave.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_select[p]     = refill_request[p] && pair_open[p] && !(refill_request[p + 2] && favor_upper[p]);
      read_select[p + 2] = refill_request[p + 2] && pair_open[p] && !(refill_request[p] && !favor_upper[p]);
    end
    read_select[4] = drain_request && pair_open[drain_pair]
                  && !refill_request[{1'b0, drain_pair}] && !refill_request[{1'b1, drain_pair}];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_upper <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (read_select[p]) begin
          favor_upper[p] <= 1'b1;
        end else if (read_select[p + 2]) begin
          favor_upper[p] <= 1'b0;
        end
      end
    end
  end

  // GRANT
  // Every buffer read is granted here and nowhere else.
  assign read_grant = read_select;

endmodule
