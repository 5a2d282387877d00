// Stream lane: micro-op decode, stream buffers, register queues, execute and commit.
module dsc_lane #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // MICRO-OP BROADCAST
  input  logic         uop_valid,
  input  logic [63:0]  uop_data,
  output logic         uop_credit,
  output logic         uop_done,

  // FABRIC
  output logic         fab_req_valid,
  output logic         fab_req_write,
  output logic [1:0]   fab_req_stream,
  output logic [33:0]  fab_req_line,
  input  logic         fab_req_credit,
  output logic         fab_wd_valid,
  output logic [127:0] fab_wd_data,
  input  logic         fab_wd_credit,
  input  logic         fab_rd_valid,
  input  logic [1:0]   fab_rd_stream,
  input  logic [127:0] fab_rd_data,
  input  logic         fab_rd_error,
  input  logic         fab_wr_done,
  input  logic [1:0]   fab_wr_stream,
  input  logic         fab_wr_error,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // PORT REGISTERS
  logic         reset_n;
  logic         uop_in_valid;
  logic [38:0]  uop_in_fields;
  logic         credit_out;
  logic         done_out;
  logic         request_out_valid;
  logic         request_out_write;
  logic [1:0]   request_out_stream;
  logic [33:0]  request_out_line;
  logic         request_credit_in;
  logic         write_data_out_valid;
  logic [127:0] write_data_out;
  logic         write_credit_in;
  logic         fill_valid;
  logic [1:0]   fill_stream;
  logic [127:0] fill_data;
  logic         fill_error;
  logic         response_valid;
  logic [1:0]   response_stream;
  logic         response_error;
  logic         cfg_in_valid;
  logic         cfg_in_write;
  logic [5:0]   cfg_in_addr;
  logic [31:0]  cfg_in_wdata;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;

  dsc_lane_ports u_ports (
    .clk                  (clk),
    .rst_n                (rst_n),
    .uop_valid            (uop_valid),
    .uop_data             (uop_data),
    .uop_credit           (uop_credit),
    .uop_done             (uop_done),
    .fab_req_valid        (fab_req_valid),
    .fab_req_write        (fab_req_write),
    .fab_req_stream       (fab_req_stream),
    .fab_req_line         (fab_req_line),
    .fab_req_credit       (fab_req_credit),
    .fab_wd_valid         (fab_wd_valid),
    .fab_wd_data          (fab_wd_data),
    .fab_wd_credit        (fab_wd_credit),
    .fab_rd_valid         (fab_rd_valid),
    .fab_rd_stream        (fab_rd_stream),
    .fab_rd_data          (fab_rd_data),
    .fab_rd_error         (fab_rd_error),
    .fab_wr_done          (fab_wr_done),
    .fab_wr_stream        (fab_wr_stream),
    .fab_wr_error         (fab_wr_error),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .reset_n              (reset_n),
    .uop_in_valid         (uop_in_valid),
    .uop_in_fields        (uop_in_fields),
    .credit_out           (credit_out),
    .done_out             (done_out),
    .request_out_valid    (request_out_valid),
    .request_out_write    (request_out_write),
    .request_out_stream   (request_out_stream),
    .request_out_line     (request_out_line),
    .request_credit_in    (request_credit_in),
    .write_data_out_valid (write_data_out_valid),
    .write_data_out       (write_data_out),
    .write_credit_in      (write_credit_in),
    .fill_valid           (fill_valid),
    .fill_stream          (fill_stream),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .response_valid       (response_valid),
    .response_stream      (response_stream),
    .response_error       (response_error),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_write         (cfg_in_write),
    .cfg_in_addr          (cfg_in_addr),
    .cfg_in_wdata         (cfg_in_wdata),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_data         (cfg_out_data)
  );

  // TEST
  // Scan chains are stitched after placement.
  logic unused_test_inputs;

  assign unused_test_inputs = ^{test_mode, scan_in};
  assign scan_out           = 4'd0;

  // KERNEL STATE
  logic        begin_go;
  logic        end_active;
  logic        end_go;
  logic        lane_quiet;
  logic        kernel_busy;
  logic [31:0] retired;
  logic        retire;
  logic        fabric_error;

  // CONFIGURATION
  logic [3:0][9:0]  ctrl;
  logic [3:0][31:0] base_low;
  logic [3:0][7:0]  base_high;
  logic [3:0][15:0] stride0;
  logic [3:0][15:0] count0;
  logic [3:0][31:0] stride1;
  logic [3:0][15:0] count1;
  logic [3:0][15:0] moved;

  dsc_lane_config u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_write  (cfg_in_write),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_wdata  (cfg_in_wdata),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .moved         (moved),
    .retired       (retired),
    .busy          (kernel_busy),
    .error         (fabric_error),
    .ctrl          (ctrl),
    .base_low      (base_low),
    .base_high     (base_high),
    .stride0       (stride0),
    .count0        (count0),
    .stride1       (stride1),
    .count1        (count1)
  );

  // MICRO-OP BUFFER
  logic        take;
  logic        head_valid;
  logic [38:0] head_fields;

  dsc_lane_uop_buffer u_uop_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .uop_in_valid (uop_in_valid),
    .uop_in_fields (uop_in_fields),
    .take         (take),
    .head_valid   (head_valid),
    .head_fields  (head_fields),
    .credit_out   (credit_out)
  );

  // ISSUE
  logic [5:0][63:0] queue_head;
  logic [5:0]       queue_nonempty;
  logic [5:0]       queue_room;
  logic [5:0]       empty_if_hold;
  logic [5:0]       empty_if_pop;
  logic [5:0]       prefetch_free;
  logic [5:0][1:0]  moved_words;
  logic [5:4]       intake_pop;
  logic [3:0]       pop_issue;
  logic [5:0]       reserve;
  logic             result_valid;
  logic [5:0]       result_target;
  logic [63:0]      result_data;
  logic [3:0]       stage2_target;
  logic             operand_valid;
  logic [2:0]       operand_op;
  logic [3:0]       operand_shift;
  logic [5:0]       operand_target;
  logic [63:0]      operand_a;
  logic [63:0]      operand_b;
  logic [63:0]      operand_c;
  logic             execute_busy;

  dsc_lane_issue u_issue (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (head_valid),
    .head_fields    (head_fields),
    .take           (take),
    .queue_head     (queue_head[3:0]),
    .queue_nonempty (queue_nonempty[3:0]),
    .queue_room     (queue_room),
    .intake_pop     (intake_pop),
    .empty_if_hold  (empty_if_hold[3:0]),
    .empty_if_pop   (empty_if_pop[3:0]),
    .pop_issue      (pop_issue),
    .reserve        (reserve),
    .result_valid   (result_valid),
    .result_target  (result_target[3:0]),
    .result_data    (result_data),
    .stage2_target  (stage2_target),
    .lane_quiet     (lane_quiet),
    .begin_go       (begin_go),
    .end_active     (end_active),
    .end_go         (end_go),
    .operand_valid  (operand_valid),
    .operand_op     (operand_op),
    .operand_shift  (operand_shift),
    .operand_target (operand_target),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c)
  );

  // EXECUTE
  dsc_lane_execute u_execute (
    .clk            (clk),
    .rst_n          (reset_n),
    .operand_valid  (operand_valid),
    .operand_op     (operand_op),
    .operand_shift  (operand_shift),
    .operand_target (operand_target),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .stage2_target  (stage2_target),
    .result_valid   (result_valid),
    .result_target  (result_target),
    .result_data    (result_data),
    .retire         (retire),
    .busy           (execute_busy)
  );

  // STREAM SIGNALS
  logic [3:0]       output_queue;
  logic [3:0][1:0]  index_queue;
  logic [3:0]       stream_quiet;
  logic [3:0]       index_pop;
  logic [3:0]       refill_request;
  logic [3:0]       refill_even_enable;
  logic [3:0]       refill_odd_enable;
  logic [3:0][6:0]  refill_even_row;
  logic [3:0][6:0]  refill_odd_row;
  logic [3:0]       landing;
  logic [3:0][1:0]  landing_count;
  logic [3:0]       landing_first_odd;
  logic [3:0][6:0]  fill_row;
  logic [3:0]       read_line_request;
  logic [3:0][33:0] line_address;
  logic [3:0]       read_line_grant;
  logic [3:0]       write_line_ready;
  logic [3:0][4:0]  drain_slot;
  logic [3:0]       write_line_claim;
  logic [3:0]       drain_beat;
  logic [3:0]       write_response;
  logic [3:0]       fill_beat;
  logic [3:0]       intake_ready;
  logic [3:0][7:0]  intake_word;
  logic [3:0]       intake_wait;
  logic [3:0]       intake_grant;
  logic [3:0][1:0]  committed_words;
  logic [4:0]       read_grant;
  logic [1:0][63:0] pair_even_data;
  logic [1:0][63:0] pair_odd_data;

  // REGISTER QUEUES
  // Q0 to Q3 take refills through their prefetch registers, Q4 and Q5 feed the commit unit.
  for (genvar q = 0; q < 6; q++) begin : g_queue
    logic         pop_other;
    logic         pop_by_issue;
    logic [127:0] landing_data;

    if (q < 4) begin : g_input
      logic [63:0] even_word;
      logic [63:0] odd_word;

      assign even_word    = pair_even_data[q % 2];
      assign odd_word     = pair_odd_data[q % 2];
      assign landing_data = landing_first_odd[q] ? {even_word, odd_word} : {odd_word, even_word};
      assign pop_by_issue = pop_issue[q];
      assign pop_other    = ((index_pop[0] && index_queue[0] == 2'(q))
                          || (index_pop[1] && index_queue[1] == 2'(q))
                          || (index_pop[2] && index_queue[2] == 2'(q))
                          || (index_pop[3] && index_queue[3] == 2'(q)));
    end else begin : g_output
      assign landing_data = '0;
      assign pop_by_issue = 1'b0;
      assign pop_other    = intake_pop[q];
    end

    dsc_lane_queue #(
      .DEPTH    (QUEUE_DEPTH),
      .PREFETCH (q < 4)
    ) u_queue (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .flush               (end_go),
      .result_push         (result_target[q]),
      .result_data         (result_data),
      .reserve             (reserve[q]),
      .prefetch_load       ((q < 4) ? landing[q % 4] : 1'b0),
      .prefetch_load_count ((q < 4) ? landing_count[q % 4] : 2'd0),
      .prefetch_load_data  (landing_data),
      .pop_issue           (pop_by_issue),
      .pop_other           (pop_other),
      .head_data           (queue_head[q]),
      .nonempty            (queue_nonempty[q]),
      .room                (queue_room[q]),
      .empty_if_hold       (empty_if_hold[q]),
      .empty_if_pop        (empty_if_pop[q]),
      .prefetch_free       (prefetch_free[q]),
      .moved_words         (moved_words[q])
    );
  end

  // STREAMS
  logic [3:0]       input_nonempty;
  logic [3:0][63:0] input_head;
  logic             unused_output_status;

  assign input_nonempty = queue_nonempty[3:0];
  assign input_head     = queue_head[3:0];

  // Output queues have no prefetch register and no micro-op reads them.
  assign unused_output_status = ^{empty_if_hold[5:4], empty_if_pop[5:4], prefetch_free[5:4], moved_words[5:4]};

  for (genvar s = 0; s < 4; s++) begin : g_stream
    dsc_lane_stream u_stream (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .begin_go           (begin_go),
      .end_go             (end_go),
      .stopping           (end_active),
      .ctrl               (ctrl[s]),
      .base_low           (base_low[s]),
      .base_high          (base_high[s]),
      .stride0            (stride0[s]),
      .count0             (count0[s]),
      .stride1            (stride1[s]),
      .count1             (count1[s]),
      .output_queue       (output_queue[s]),
      .index_queue        (index_queue[s]),
      .quiet              (stream_quiet[s]),
      .moved              (moved[s]),
      .index_nonempty     (input_nonempty[index_queue[s]]),
      .index_head         (input_head[index_queue[s]]),
      .index_pop          (index_pop[s]),
      .prefetch_free      (prefetch_free[s]),
      .prefetch_moved     (moved_words[s]),
      .refill_grant       (read_grant[s]),
      .refill_request     (refill_request[s]),
      .refill_even_enable (refill_even_enable[s]),
      .refill_odd_enable  (refill_odd_enable[s]),
      .refill_even_row    (refill_even_row[s]),
      .refill_odd_row     (refill_odd_row[s]),
      .landing            (landing[s]),
      .landing_count      (landing_count[s]),
      .landing_first_odd  (landing_first_odd[s]),
      .fill_beat          (fill_beat[s]),
      .fill_row           (fill_row[s]),
      .read_line_request  (read_line_request[s]),
      .line_address       (line_address[s]),
      .read_line_grant    (read_line_grant[s]),
      .write_line_ready   (write_line_ready[s]),
      .drain_slot         (drain_slot[s]),
      .write_line_claim   (write_line_claim[s]),
      .drain_beat         (drain_beat[s]),
      .write_response     (write_response[s]),
      .intake_ready       (intake_ready[s]),
      .intake_word        (intake_word[s]),
      .intake_wait        (intake_wait[s]),
      .intake_grant       (intake_grant[s]),
      .committed_words    (committed_words[s])
    );
  end

  // COMMIT UNIT
  logic [1:0]  fill_busy;
  logic [1:0]  commit_request;
  logic [1:0]  commit_write;
  logic        commit_even_enable;
  logic        commit_odd_enable;
  logic [7:0]  commit_even_address;
  logic [7:0]  commit_odd_address;
  logic [63:0] commit_even_data;
  logic [63:0] commit_odd_data;
  logic        commit_empty;

  assign fill_busy = fill_valid ? {fill_stream[0], !fill_stream[0]} : 2'd0;

  dsc_lane_commit u_commit (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .intake_ready        (intake_ready),
    .intake_word         (intake_word),
    .intake_wait         (intake_wait),
    .output_queue        (output_queue),
    .queue_nonempty      (queue_nonempty[5:4]),
    .queue_head          (queue_head[5:4]),
    .result_target       (result_target[5:4]),
    .result_data         (result_data),
    .intake_grant        (intake_grant),
    .intake_pop          (intake_pop),
    .fill_busy           (fill_busy),
    .commit_request      (commit_request),
    .commit_write        (commit_write),
    .commit_even_enable  (commit_even_enable),
    .commit_odd_enable   (commit_odd_enable),
    .commit_even_address (commit_even_address),
    .commit_odd_address  (commit_odd_address),
    .commit_even_data    (commit_even_data),
    .commit_odd_data     (commit_odd_data),
    .committed_words     (committed_words),
    .empty               (commit_empty)
  );

  // READ GRANT
  logic       drain_request;
  logic       drain_pair;
  logic       drain_half;
  logic [6:0] drain_row;

  dsc_lane_read_grant u_read_grant (
    .clk            (clk),
    .rst_n          (reset_n),
    .fill_busy      (fill_busy),
    .commit_request (commit_request),
    .refill_request (refill_request),
    .drain_request  (drain_request),
    .drain_pair     (drain_pair),
    .read_grant     (read_grant)
  );

  // SRAM PAIRS
  for (genvar p = 0; p < 2; p++) begin : g_pair
    dsc_lane_pair u_pair (
      .clk                 (clk),
      .rst_n               (reset_n),
      .fill_write          (fill_busy[p]),
      .fill_half           (fill_stream[1]),
      .fill_row            (fill_row[fill_stream]),
      .fill_data           (fill_data),
      .commit_write        (commit_write[p]),
      .commit_even_enable  (commit_even_enable),
      .commit_odd_enable   (commit_odd_enable),
      .commit_even_address (commit_even_address),
      .commit_odd_address  (commit_odd_address),
      .commit_even_data    (commit_even_data),
      .commit_odd_data     (commit_odd_data),
      .refill_grant        ({read_grant[p + 2], read_grant[p]}),
      .refill_even_enable  ({refill_even_enable[p + 2], refill_even_enable[p]}),
      .refill_odd_enable   ({refill_odd_enable[p + 2], refill_odd_enable[p]}),
      .refill_even_row     ({refill_even_row[p + 2], refill_even_row[p]}),
      .refill_odd_row      ({refill_odd_row[p + 2], refill_odd_row[p]}),
      .drain_grant         (read_grant[4] && drain_pair == 1'(p)),
      .drain_half          (drain_half),
      .drain_row           (drain_row),
      .even_data           (pair_even_data[p]),
      .odd_data            (pair_odd_data[p])
    );
  end

  // FABRIC INTERFACE
  logic fabric_idle;

  dsc_lane_fabric u_fabric (
    .clk                  (clk),
    .rst_n                (reset_n),
    .begin_go             (begin_go),
    .request_credit_in    (request_credit_in),
    .write_credit_in      (write_credit_in),
    .request_out_valid    (request_out_valid),
    .request_out_write    (request_out_write),
    .request_out_stream   (request_out_stream),
    .request_out_line     (request_out_line),
    .write_data_out_valid (write_data_out_valid),
    .write_data_out       (write_data_out),
    .fill_valid           (fill_valid),
    .fill_stream          (fill_stream),
    .fill_error           (fill_error),
    .response_valid       (response_valid),
    .response_stream      (response_stream),
    .response_error       (response_error),
    .read_line_request    (read_line_request),
    .line_address         (line_address),
    .read_line_grant      (read_line_grant),
    .write_line_ready     (write_line_ready),
    .drain_slot           (drain_slot),
    .write_line_claim     (write_line_claim),
    .drain_beat           (drain_beat),
    .write_response       (write_response),
    .fill_beat            (fill_beat),
    .drain_request        (drain_request),
    .drain_pair           (drain_pair),
    .drain_half           (drain_half),
    .drain_row            (drain_row),
    .drain_grant          (read_grant[4]),
    .pair_even_data       (pair_even_data),
    .pair_odd_data        (pair_odd_data),
    .idle                 (fabric_idle),
    .error                (fabric_error)
  );

  // KERNEL STATUS
  // END waits for a quiet lane, taken from registers one cycle old.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_quiet  <= 1'b0;
      kernel_busy <= 1'b0;
      retired     <= '0;
      done_out    <= 1'b0;
    end else begin
      lane_quiet <= !execute_busy && stream_quiet == 4'hf && commit_empty && fabric_idle;
      if (begin_go) begin
        kernel_busy <= 1'b1;
      end else if (end_go) begin
        kernel_busy <= 1'b0;
      end
      if (begin_go) begin
        retired <= '0;
      end else if (retire) begin
        retired <= retired + 32'd1;
      end
      done_out <= end_go;
    end
  end

  // FILL LATENCY
  // A beat at the pins is in the fill register one edge later and drives its pair's write in that cycle.
  fill_registered: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !$past(reset_n) || !$past(fab_rd_valid)
    || (fill_valid && fill_busy[fill_stream[0]]
        && fill_stream == $past(fab_rd_stream) && fill_data == $past(fab_rd_data)));

endmodule
