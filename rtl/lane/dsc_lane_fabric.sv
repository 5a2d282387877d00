// Fabric interface for line requests, fills, write data and write responses.
module dsc_lane_fabric (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             begin_go,

  // PORT REGISTERS
  input  logic             request_credit_in,
  input  logic             write_credit_in,
  output logic             request_out_valid,
  output logic             request_out_write,
  output logic [1:0]       request_out_stream,
  output logic [33:0]      request_out_line,
  output logic             write_data_out_valid,
  output logic [127:0]     write_data_out,
  input  logic             fill_valid,
  input  logic [1:0]       fill_stream,
  input  logic             fill_error,
  input  logic             response_valid,
  input  logic [1:0]       response_stream,
  input  logic             response_error,

  // STREAMS
  input  logic [3:0]       read_line_request,
  input  logic [3:0][33:0] line_address,
  output logic [3:0]       read_line_grant,
  input  logic [3:0]       write_line_ready,
  input  logic [3:0][4:0]  drain_slot,
  output logic [3:0]       write_line_claim,
  output logic [3:0]       drain_beat,
  output logic [3:0]       write_response,
  output logic [3:0]       fill_beat,

  // DRAIN READS
  output logic             drain_request,
  output logic             drain_pair,
  output logic             drain_half,
  output logic [6:0]       drain_row,
  input  logic             drain_grant,
  input  logic [1:0][63:0] pair_even_data,
  input  logic [1:0][63:0] pair_odd_data,

  output logic             idle,
  output logic             error
);

  logic [2:0] request_credits;
  logic [3:0] write_credits;
  logic [1:0] read_turn;
  logic       claim;
  logic [1:0] claim_stream;
  logic       read_issue;
  logic [1:0] read_stream;
  logic       drain_active;
  logic [1:0] drain_stream;
  logic [4:0] drain_line;
  logic [1:0] drain_step;
  logic       drain_landing;
  logic       drain_landing_pair;

  // WRITE LINE CLAIM
  // A complete line claims the request port first, since its drain also waits for write credits.
  always_comb begin
    claim_stream = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (write_line_ready[s]) begin
        claim_stream = 2'(s);
      end
    end
  end

  assign claim = !drain_active && write_line_ready != 4'd0 && request_credits != 3'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_line_claim[s] = claim && claim_stream == 2'(s);
    end
  end

  // READ LINE REQUESTS
  // Round robin from the stream after the one served last.
  always_comb begin
    logic [1:0] candidate;
    read_stream = read_turn;
    read_issue  = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      candidate = read_turn + 2'(k);
      if (read_line_request[candidate]) begin
        read_stream = candidate;
        read_issue  = !claim && request_credits != 3'd0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      read_line_grant[s] = read_issue && read_stream == 2'(s);
    end
  end

  // REQUEST REGISTER AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_out_valid  <= 1'b0;
      request_out_write  <= 1'b0;
      request_out_stream <= '0;
      request_out_line   <= '0;
      request_credits    <= 3'd4;
      read_turn          <= '0;
    end else begin
      request_out_valid <= claim || read_issue;
      if (claim || read_issue) begin
        request_out_write  <= claim;
        request_out_stream <= claim ? claim_stream : read_stream;
        request_out_line   <= line_address[claim ? claim_stream : read_stream];
      end
      if (read_issue) begin
        read_turn <= read_stream + 2'd1;
      end
      request_credits <= request_credits + 3'(request_credit_in) - 3'(claim || read_issue);
    end
  end

  // DRAIN ENGINE
  assign drain_request = drain_active && write_credits != 4'd0;
  assign drain_pair    = drain_stream[0];
  assign drain_half    = drain_stream[1];
  assign drain_row     = {drain_line, drain_step};
  assign idle          = !drain_active && !drain_landing;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      drain_beat[s] = drain_grant && drain_stream == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active  <= 1'b0;
      drain_step    <= '0;
      drain_landing <= 1'b0;
      write_credits <= 4'd8;
    end else begin
      if (claim) begin
        drain_active <= 1'b1;
        drain_step   <= '0;
      end else if (drain_grant) begin
        drain_active <= drain_step != 2'd3;
        drain_step   <= drain_step + 2'd1;
      end
      drain_landing <= drain_grant;
      write_credits <= write_credits + 4'(write_credit_in) - 4'(drain_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      drain_stream <= claim_stream;
      drain_line   <= drain_slot[claim_stream];
    end
    if (drain_grant) begin
      drain_landing_pair <= drain_stream[0];
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_out_valid <= 1'b0;
      write_data_out       <= '0;
    end else begin
      write_data_out_valid <= drain_landing;
      if (drain_landing) begin
        write_data_out <= {pair_odd_data[drain_landing_pair], pair_even_data[drain_landing_pair]};
      end
    end
  end

  // FILLS AND RESPONSES
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_beat[s]      = fill_valid && fill_stream == 2'(s);
      write_response[s] = response_valid && response_stream == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || begin_go) begin
      error <= 1'b0;
    end else if ((fill_valid && fill_error) || (response_valid && response_error)) begin
      error <= 1'b1;
    end
  end

endmodule
