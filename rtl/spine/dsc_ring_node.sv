// Register ring node with frame handling on clk_ring and register accesses on clk.
module dsc_ring_node (
  input  logic             clk,
  input  logic             rst_n,               // core reset, synchronized to clk
  input  logic             raw_rst_n,           // core reset pin
  input  logic             clk_ring,
  input  logic             rst_ring_n,          // ring reset pin
  input  logic             scan_en,

  // RING
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,

  // LANE CONFIGURATION, TO AND FROM THE LANE PORT REGISTERS
  output logic [3:0]       config_valid,
  output logic             config_write,
  output logic [5:0]       config_address,
  output logic [31:0]      config_data,
  input  logic [3:0]       config_read_valid,
  input  logic [3:0][31:0] config_read_data,

  // SPINE STATUS
  input  logic             kernel_running,
  input  logic             interrupt,
  input  logic             fabric_error,
  input  logic [31:0]      kernel_cycles
);

  localparam int          ENTRY_WIDTH = 57;      // request header [24:0] and data word
  localparam logic [31:0] ID_VALUE    = 32'h05C0_0100;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_WAIT,
    CORE_RESPOND
  } core_state_t;

  typedef enum logic [1:0] {
    INSERT_IDLE,
    INSERT_DATA
  } insert_state_t;

  // RESETS
  // The pass path is reset by the ring reset alone, so frames for other cores keep moving
  // through a core reset. The crossing in both clocks is reset by either reset.
  logic ring_reset_n;
  logic core_reset_at_ring_n;
  logic ring_reset_at_core_n;
  logic crossing_ring_reset_n;
  logic crossing_core_reset_n;

  dsc_sync u_ring_reset_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_reset_n)
  );

  dsc_sync u_core_reset_ring_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (raw_rst_n),
    .q     (core_reset_at_ring_n)
  );

  dsc_sync u_ring_reset_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_reset_at_core_n)
  );

  assign crossing_ring_reset_n = ring_reset_n && core_reset_at_ring_n;
  assign crossing_core_reset_n = rst_n && ring_reset_at_core_n;

  // RING HALF, FRAME DECODE
  // Out of reset the node may see the middle of a frame, so it ignores ring_in until an idle ring
  // cycle. The first valid word after it is then a header.
  logic                   frame_aligned;        // an idle ring cycle was seen since reset
  logic                   in_valid;
  logic                   header_seen;          // the previous word was a header
  logic                   in_header;
  logic                   in_data_word;
  logic                   pending_request;
  logic                   for_this_node;
  logic                   take;
  logic [31:0]            passed_word;
  logic                   take_data;            // the data word of a taken request follows
  logic [24:0]            taken_header;
  logic                   inbound_full;
  logic                   outbound_valid;
  logic [ENTRY_WIDTH-1:0] outbound_entry;

  assign in_valid        = ring_in_valid && frame_aligned;
  assign in_data_word    = in_valid && header_seen;
  assign in_header       = in_valid && !header_seen;
  assign pending_request = in_header && !ring_in_data[31] && (ring_in_data[30:29] == 2'd0);
  assign for_this_node   = pending_request && (ring_in_data[28:25] == 4'd0);
  assign take            = for_this_node && crossing_ring_reset_n && !inbound_full;

  always_comb begin
    passed_word = ring_in_data;
    if (for_this_node) begin
      passed_word[30:29] = take ? 2'd1 : 2'd2;
    end else if (pending_request) begin
      passed_word[28:25] = ring_in_data[28:25] - 4'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      frame_aligned <= 1'b0;
    end else if (!ring_in_valid) begin
      frame_aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      header_seen <= 1'b0;
    end else begin
      header_seen <= in_header;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!crossing_ring_reset_n) begin
      take_data <= 1'b0;
    end else begin
      take_data <= take;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (take) begin
      taken_header <= ring_in_data[24:0];
    end
  end

  // CROSSING FIFOS
  logic                   inbound_valid;
  logic [ENTRY_WIDTH-1:0] inbound_entry;
  logic                   inbound_pop;
  logic                   outbound_push;
  logic                   outbound_full;
  logic                   outbound_pop;
  logic [ENTRY_WIDTH-1:0] response_entry;

  dsc_async_fifo #(
    .WIDTH (ENTRY_WIDTH)
  ) u_inbound_fifo (
    .write_clk   (clk_ring),
    .write_rst_n (crossing_ring_reset_n),
    .write_valid (in_data_word && take_data),
    .write_data  ({taken_header, ring_in_data}),
    .write_full  (inbound_full),
    .read_clk    (clk),
    .read_rst_n  (crossing_core_reset_n),
    .read_pop    (inbound_pop),
    .read_valid  (inbound_valid),
    .read_data   (inbound_entry),
    .scan_en     (scan_en)
  );

  dsc_async_fifo #(
    .WIDTH (ENTRY_WIDTH)
  ) u_outbound_fifo (
    .write_clk   (clk),
    .write_rst_n (crossing_core_reset_n),
    .write_valid (outbound_push),
    .write_data  (response_entry),
    .write_full  (outbound_full),
    .read_clk    (clk_ring),
    .read_rst_n  (crossing_ring_reset_n),
    .read_pop    (outbound_pop),
    .read_valid  (outbound_valid),
    .read_data   (outbound_entry),
    .scan_en     (scan_en)
  );

  // RING HALF, RESPONSE INSERTION AND PASS BUFFER
  // A response goes out only at a frame boundary with the pass buffer empty. Words that arrive
  // while it goes out wait in the two-entry pass buffer, which empties in idle ring cycles.
  // The buffer closes up idle cycles, so a header whose data word never came is dropped from it,
  // and no response starts right behind a header that was passed straight on.
  insert_state_t insert_state;
  logic          insert_start;
  logic [31:0]   response_data;
  logic [1:0]    pass_count;
  logic [31:0]   pass_word [2];
  logic          pass_push;
  logic          pass_pop;
  logic          header_held;                   // the newest word in the pass buffer is a header
  logic          drop_header;

  assign drop_header  = header_held && !ring_in_valid;
  assign insert_start = outbound_valid && (insert_state == INSERT_IDLE) && (pass_count == 2'd0)
                        && !header_seen;
  assign outbound_pop = insert_start;
  assign pass_push    = in_valid && ((insert_state != INSERT_IDLE) || insert_start || (pass_count != 2'd0));
  assign pass_pop     = (insert_state == INSERT_IDLE) && !insert_start && (pass_count != 2'd0)
                        && !(drop_header && (pass_count == 2'd1));

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      insert_state   <= INSERT_IDLE;
      pass_count     <= 2'd0;
      header_held    <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (insert_start) begin
        insert_state <= INSERT_DATA;
      end else begin
        insert_state <= INSERT_IDLE;
      end
      if (drop_header) begin
        pass_count <= pass_count - (pass_pop ? 2'd2 : 2'd1);
      end else if (pass_push && !pass_pop) begin
        pass_count <= pass_count + 2'd1;
      end else if (!pass_push && pass_pop) begin
        pass_count <= pass_count - 2'd1;
      end
      header_held    <= pass_push && in_header;
      ring_out_valid <= insert_start || (insert_state != INSERT_IDLE) || pass_pop || in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (insert_start) begin
      ring_out_data <= {1'b1, 2'd0, 4'd0, outbound_entry[56:32]};
      response_data <= outbound_entry[31:0];
    end else if (insert_state != INSERT_IDLE) begin
      ring_out_data <= response_data;
    end else if (pass_pop) begin
      ring_out_data <= pass_word[0];
    end else begin
      ring_out_data <= passed_word;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (pass_pop) begin
      pass_word[0] <= (pass_count == 2'd2) ? pass_word[1] : passed_word;
      pass_word[1] <= passed_word;
    end else if (pass_push) begin
      if (pass_count == 2'd0) begin
        pass_word[0] <= passed_word;
      end else begin
        pass_word[1] <= passed_word;
      end
    end
  end

  assert property (@(posedge clk_ring) disable iff (ring_reset_n !== 1'b1) pass_count <= 2'd2);
  assert property (@(posedge clk_ring) disable iff (ring_reset_n !== 1'b1) pass_count == 2'd2 |-> !(pass_push && !pass_pop));

  // CORE HALF, REGISTER ACCESS
  core_state_t            core_state;
  logic [ENTRY_WIDTH-1:0] request;
  logic                   request_write;
  logic [2:0]             request_target;
  logic [5:0]             request_register;
  logic [31:0]            request_data;
  logic [31:0]            read_value;
  logic [31:0]            spine_value;

  assign request_write    = request[56];
  assign request_target   = request[55:53];
  assign request_register = request[52:47];
  assign request_data     = request[31:0];
  assign inbound_pop      = (core_state == CORE_IDLE);
  assign outbound_push    = (core_state == CORE_RESPOND);
  assign response_entry   = {request[56:32], read_value};

  always_comb begin
    case (request_register)
      6'h00:   spine_value = ID_VALUE;
      6'h01:   spine_value = {29'd0, fabric_error, interrupt, kernel_running};
      6'h02:   spine_value = kernel_cycles;
      default: spine_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!crossing_core_reset_n) begin
      core_state   <= CORE_IDLE;
      config_valid <= 4'd0;
    end else begin
      config_valid <= 4'd0;
      case (core_state)
        CORE_IDLE: begin
          if (inbound_valid) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (!request_target[2]) begin
            config_valid[request_target[1:0]] <= 1'b1;
          end
          if (!request_target[2] && !request_write) begin
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_RESPOND;
          end
        end
        CORE_WAIT: begin
          if (config_read_valid[request_target[1:0]]) begin
            core_state <= CORE_RESPOND;
          end
        end
        default: begin
          if (!outbound_full) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && inbound_valid) begin
      request <= inbound_entry;
    end
    if (core_state == CORE_EXECUTE) begin
      config_write   <= request_write;
      config_address <= request_register;
      config_data    <= request_data;
      if (request_write) begin
        read_value <= request_data;
      end else if (request_target == 3'd4) begin
        read_value <= spine_value;
      end else begin
        read_value <= 32'd0;
      end
    end
    if (core_state == CORE_WAIT) begin
      read_value <= config_read_data[request_target[1:0]];
    end
  end

endmodule
