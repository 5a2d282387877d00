// Kernel sequencer with the micro-op store, fetch and the credit-paced broadcast to the lanes.
module dsc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMANDS
  input  logic        store_write,
  input  logic [6:0]  store_address,
  input  logic [63:0] store_data,
  input  logic        start,
  input  logic [6:0]  start_first,
  input  logic [6:0]  start_last,
  input  logic [31:0] start_iterations,
  output logic        kernel_complete,

  // BROADCAST
  output logic        issue,
  output logic [63:0] issue_data,
  output logic        begin_issued,
  input  logic [3:0]  lane_credit,
  input  logic [3:0]  lane_done
);

  localparam logic [63:0] BEGIN_WORD = {4'hE, 60'd0};
  localparam logic [63:0] END_WORD   = {4'hF, 60'd0};
  localparam int          CREDITS    = 8;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_BEGIN,
    FETCH_BODY,
    FETCH_END
  } fetch_state_t;

  fetch_state_t fetch_state;
  fetch_state_t pending_kind;          // what the fetch of the previous cycle produced

  logic [6:0]   body_first;
  logic [6:0]   body_last;
  logic [6:0]   fetch_address;
  logic [31:0]  iterations_left;
  logic         last_iteration;
  logic         no_iterations;
  logic         pending_valid;
  logic         fetch_room;
  logic         fetch;
  logic         store_read;
  logic [63:0]  store_rdata;
  logic [63:0]  fetched_word;

  logic         queue_valid;
  logic [2:0]   queue_count;
  logic [63:0]  queue_head;

  logic [3:0][3:0] credit_count;
  logic [3:0]      credit_ready;
  logic            all_credits;
  logic            waiting_done;
  logic [3:0]      done_seen;

  // FETCH
  // The count of queued and in-flight words is taken before this cycle's issue, which keeps
  // the decision on registers at the cost of one spare entry.
  assign fetch_room = ({1'b0, queue_count} + {3'd0, pending_valid}) < 4'd4;
  assign fetch      = fetch_room && (fetch_state != FETCH_IDLE);
  assign store_read = fetch && (fetch_state == FETCH_BODY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state   <= FETCH_IDLE;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= fetch;
      if (start) begin
        fetch_state <= FETCH_BEGIN;
      end else if (fetch) begin
        case (fetch_state)
          FETCH_BEGIN: begin
            fetch_state <= no_iterations ? FETCH_END : FETCH_BODY;
          end
          FETCH_BODY: begin
            if (fetch_address == body_last && last_iteration) begin
              fetch_state <= FETCH_END;
            end
          end
          default: begin
            fetch_state <= FETCH_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      body_first      <= start_first;
      body_last       <= start_last;
      fetch_address   <= start_first;
      iterations_left <= start_iterations;
      last_iteration  <= (start_iterations == 32'd1);
      no_iterations   <= (start_iterations == 32'd0);
    end else if (store_read) begin
      if (fetch_address == body_last) begin
        fetch_address   <= body_first;
        iterations_left <= iterations_left - 32'd1;
        last_iteration  <= (iterations_left == 32'd2);
      end else begin
        fetch_address <= fetch_address + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      pending_kind <= fetch_state;
    end
  end

  // MICRO-OP STORE
  dsc_sram_128x64 u_store (
    .clk   (clk),
    .ce    (store_write || store_read),
    .we    (store_write),
    .addr  (store_write ? store_address : fetch_address),
    .wdata (store_data),
    .rdata (store_rdata)
  );

  // Stored ops 8 to 15 become NOP, so that only the sequencer sends op 14 and op 15.
  always_comb begin
    case (pending_kind)
      FETCH_BEGIN: fetched_word = BEGIN_WORD;
      FETCH_END:   fetched_word = END_WORD;
      default:     fetched_word = {store_rdata[63] ? 4'h0 : store_rdata[63:60], store_rdata[59:0]};
    endcase
  end

  // ISSUE QUEUE
  dsc_sync_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_issue_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (pending_valid),
    .push_data  (fetched_word),
    .pop        (issue),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // CREDITS
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign credit_ready[lane] = (credit_count[lane] != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[lane] <= 4'(CREDITS);
      end else if (issue && !lane_credit[lane]) begin
        credit_count[lane] <= credit_count[lane] - 4'd1;
      end else if (!issue && lane_credit[lane]) begin
        credit_count[lane] <= credit_count[lane] + 4'd1;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[lane] <= 4'(CREDITS));
  end

  assign all_credits  = &credit_ready;
  assign issue        = queue_valid && all_credits;
  assign issue_data   = queue_head;
  assign begin_issued = issue && (queue_head[63:60] == 4'hE);

  // COMPLETION
  assign kernel_complete = waiting_done && (&(done_seen | lane_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_done <= 1'b0;
      done_seen    <= 4'd0;
    end else if (kernel_complete) begin
      waiting_done <= 1'b0;
      done_seen    <= 4'd0;
    end else begin
      if (issue && queue_head[63:60] == 4'hF) begin
        waiting_done <= 1'b1;
      end
      done_seen <= done_seen | lane_done;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> fetch_state == FETCH_IDLE && !waiting_done);

endmodule
