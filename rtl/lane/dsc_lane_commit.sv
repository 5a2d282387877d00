// Commit unit with eight pending commits from the output queues to the stream buffers.
module dsc_lane_commit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // INTAKE
  input  logic [3:0]       intake_ready,
  input  logic [3:0][7:0]  intake_word,
  input  logic [3:0]       intake_wait,
  input  logic [3:0]       output_queue,
  input  logic [5:4]       queue_nonempty,
  input  logic [1:0][63:0] queue_head,
  input  logic [5:4]       result_target,
  input  logic [63:0]      result_data,
  output logic [3:0]       intake_grant,
  output logic [5:4]       intake_pop,

  // BUFFER WRITES
  input  logic [1:0]       fill_busy,
  output logic [1:0]       commit_request,
  output logic [1:0]       commit_write,
  output logic             commit_even_enable,
  output logic             commit_odd_enable,
  output logic [7:0]       commit_even_address,
  output logic [7:0]       commit_odd_address,
  output logic [63:0]      commit_even_data,
  output logic [63:0]      commit_odd_data,
  output logic [3:0][1:0]  committed_words,
  output logic             empty
);

  // PENDING COMMITS
  logic [7:0]       pend_valid;
  logic [7:0][1:0]  pend_buffer;
  logic [7:0][7:0]  pend_word;
  logic [7:0]       pend_wait;
  logic [7:0][63:0] pend_data;
  logic [7:0]       pend_clock;
  logic [2:0]       head;
  logic [2:0]       head_next;
  logic [2:0]       tail;

  logic [3:0]       candidate;
  logic             intake;
  logic [1:0]       intake_stream;
  logic             intake_from_q5;
  logic [63:0]      intake_data;
  logic             pairable;
  logic             request;
  logic             commit_pair;
  logic             commit_go;
  logic             first_even;

  // INTAKE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = intake_ready[s] && (output_queue[s] ? (queue_nonempty[5] || result_target[5])
                                                         : (queue_nonempty[4] || result_target[4]));
    end
    intake_stream = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (candidate[s]) begin
        intake_stream = 2'(s);
      end
    end
  end

  assign intake         = candidate != 4'd0 && !pend_valid[tail];
  assign intake_from_q5 = output_queue[intake_stream];
  assign intake_data    = intake_from_q5 ? (queue_nonempty[5] ? queue_head[1] : result_data)
                                         : (queue_nonempty[4] ? queue_head[0] : result_data);
  assign intake_pop     = intake ? {intake_from_q5, !intake_from_q5} : 2'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      intake_grant[s] = intake && intake_stream == 2'(s);
    end
  end

  // PENDING DATA
  for (genvar i = 0; i < 8; i++) begin : g_entry
    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (intake && tail == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (pend_clock[i])
    );

    logic [63:0] data;

    always_ff @(posedge pend_clock[i]) begin
      data <= intake_data;
    end

    assign pend_data[i] = data;
  end

  // COMMIT SELECTION
  // The two oldest commits share one access when they sit on one pair in opposite macros.
  assign head_next   = head + 3'd1;
  assign pairable    = pend_valid[head] && pend_valid[head_next]
                    && pend_buffer[head][0] == pend_buffer[head_next][0]
                    && pend_word[head][0] != pend_word[head_next][0];
  assign request     = pend_valid[head] && (pairable || pend_valid[head_next] || !pend_wait[head]);
  assign commit_pair = pend_buffer[head][0];
  assign commit_go   = request && !fill_busy[commit_pair];
  assign first_even  = !pend_word[head][0];
  assign empty       = !pend_valid[head];

  assign commit_request = request ? {commit_pair, !commit_pair} : 2'd0;
  assign commit_write   = commit_go ? {commit_pair, !commit_pair} : 2'd0;

  assign commit_even_enable  = pairable || first_even;
  assign commit_odd_enable   = pairable || !first_even;
  assign commit_even_address = first_even ? {pend_buffer[head][1], pend_word[head][7:1]}
                                          : {pend_buffer[head_next][1], pend_word[head_next][7:1]};
  assign commit_odd_address  = first_even ? {pend_buffer[head_next][1], pend_word[head_next][7:1]}
                                          : {pend_buffer[head][1], pend_word[head][7:1]};
  assign commit_even_data    = first_even ? pend_data[head] : pend_data[head_next];
  assign commit_odd_data     = first_even ? pend_data[head_next] : pend_data[head];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      committed_words[b] = 2'(commit_go && pend_buffer[head] == 2'(b))
                         + 2'(commit_go && pairable && pend_buffer[head_next] == 2'(b));
    end
  end

  // COMMIT TARGETS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (intake && tail == 3'(i)) begin
        pend_buffer[i] <= intake_stream;
        pend_word[i]   <= intake_word[intake_stream];
        pend_wait[i]   <= intake_wait[intake_stream];
      end
    end
  end

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
      head       <= '0;
      tail       <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (commit_go && head == 3'(i)) begin
          pend_valid[i] <= 1'b0;
        end
        if (commit_go && pairable && head_next == 3'(i)) begin
          pend_valid[i] <= 1'b0;
        end
        if (intake && tail == 3'(i)) begin
          pend_valid[i] <= 1'b1;
        end
      end
      if (commit_go) begin
        head <= pairable ? head + 3'd2 : head_next;
      end
      if (intake) begin
        tail <= tail + 3'd1;
      end
    end
  end

endmodule
