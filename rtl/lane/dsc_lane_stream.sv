// Address generator, buffer reservation and word counts of one stream.
module dsc_lane_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // KERNEL CONTROL
  input  logic        begin_go,
  input  logic        end_go,
  input  logic        stopping,

  // DESCRIPTOR
  input  logic [9:0]  ctrl,
  input  logic [31:0] base_low,
  input  logic [7:0]  base_high,
  input  logic [15:0] stride0,
  input  logic [15:0] count0,
  input  logic [31:0] stride1,
  input  logic [15:0] count1,

  // STATUS
  output logic        output_queue,          // 0 for Q4, 1 for Q5
  output logic [1:0]  index_queue,
  output logic        quiet,
  output logic [15:0] moved,

  // INDEX QUEUE
  input  logic        index_nonempty,
  input  logic [63:0] index_head,
  output logic        index_pop,

  // QUEUE REFILL
  input  logic        prefetch_free,
  input  logic [1:0]  prefetch_moved,
  input  logic        refill_grant,
  output logic        refill_request,
  output logic        refill_even_enable,
  output logic        refill_odd_enable,
  output logic [6:0]  refill_even_row,
  output logic [6:0]  refill_odd_row,
  output logic        landing,               // refill data leaves the SRAMs this cycle
  output logic [1:0]  landing_count,
  output logic        landing_first_odd,

  // FILLS
  input  logic        fill_beat,
  output logic [6:0]  fill_row,

  // LINE REQUESTS
  output logic        read_line_request,
  output logic [33:0] line_address,
  input  logic        read_line_grant,
  output logic        write_line_ready,
  output logic [4:0]  drain_slot,
  input  logic        write_line_claim,
  input  logic        drain_beat,
  input  logic        write_response,

  // COMMIT INTAKE
  output logic        intake_ready,
  output logic [7:0]  intake_word,
  output logic        intake_wait,
  input  logic        intake_grant,
  input  logic [1:0]  committed_words
);

  // WORKING DESCRIPTOR
  logic        active;
  logic        write_stream;
  logic        indirect;
  logic        memory;
  logic [3:0]  index_shift;
  logic [33:0] step0;
  logic [33:0] step1;
  logic [15:0] row_length;

  // ADDRESS GENERATOR
  logic [33:0] address;
  logic [33:0] row_address;
  logic [15:0] column_left;
  logic [15:0] row_left;
  logic        generated;
  logic        line_valid;
  logic [1:0]  element;
  logic        index_ready;
  logic [24:0] index_offset;
  logic        index_line;
  logic        step;
  logic        column_end;               // column_left is zero
  logic        row_end;                  // row_left is zero
  logic        last_address;

  // RESIDENT READ ADDRESSES
  logic [2:0][7:0] pending_word;
  logic [2:0][7:0] pending_next;
  logic [1:0]      pending_kept;
  logic [2:0]      pending_count;
  logic            pending_push;

  // BUFFER ACCOUNTING
  logic [8:0]  free_words;
  logic [8:0]  filled_words;
  logic [7:0]  read_word;
  logic [1:0]  fill_beat_count;
  logic [5:0]  lines_outstanding;
  logic [8:0]  committed;
  logic [1:0]  committed_recent;
  logic [7:0]  write_position;
  logic [7:0]  writes_outstanding;
  logic [2:0]  intake_column;
  logic [15:0] intake_column_left;
  logic [15:0] intake_row_left;
  logic        intake_done;

  // REFILL SELECTION
  logic        refill_two;
  logic        refill_one;
  logic        first_odd;
  logic [1:0]  refill_count;
  logic        resident_read;
  logic        memory_read;
  logic        resident_write;
  logic        memory_write;
  logic        index_generate;
  logic [15:0] index_value;

  assign resident_read  = active && !write_stream && !memory;
  assign memory_read    = active && !write_stream && memory;
  assign resident_write = active && write_stream && !memory;
  assign memory_write   = active && write_stream && memory;

  // DESCRIPTOR LOAD AT BEGIN
  logic        load_active;
  logic        load_memory;
  logic        load_indirect;
  logic [33:0] load_base;

  assign load_active   = ctrl[1:0] != 2'd0 && !(ctrl[1:0] == 2'd3 && ctrl[2]);
  assign load_memory   = ctrl[1];
  assign load_indirect = ctrl[1:0] == 2'd3;
  assign load_base     = load_memory ? {base_high, base_low[31:6]} : 34'(base_low[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || end_go) begin
      active       <= 1'b0;
      write_stream <= 1'b0;
      memory       <= 1'b0;
      indirect     <= 1'b0;
      output_queue <= 1'b0;
      index_queue  <= '0;
    end else if (begin_go) begin
      active       <= load_active;
      write_stream <= ctrl[2];
      memory       <= load_memory;
      indirect     <= load_indirect;
      output_queue <= ctrl[3];
      index_queue  <= ctrl[9:8];
    end
  end

  logic descriptor_clock;

  dsc_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (begin_go),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    index_shift <= (ctrl[7:4] < 4'd6) ? 4'd0 : ctrl[7:4] - 4'd6;
    step0       <= load_memory ? 34'd1 : 34'(signed'(stride0));
    step1       <= load_memory ? 34'(stride1[31:6]) : 34'(signed'(stride1[15:0]));
    row_length  <= count0;
  end

  // ADDRESS GENERATOR
  // Strided streams step one word or one line at a time. An indirect stream instead forms one line
  // address from each index and keeps the base line in the row address.
  assign last_address = column_end && row_end;
  assign index_value  = index_head[16 * element +: 16];

  always_comb begin
    step = 1'b0;
    if (resident_read) begin
      step = pending_push;
    end else if (resident_write) begin
      step = intake_grant;
    end else if (memory_read && !indirect) begin
      step = read_line_grant;
    end else if (memory_write) begin
      step = write_line_claim;
    end
  end

  // An indirect stream first takes one index, scaled to lines, into index_offset and forms its line
  // address in the next cycle, so that the queue read and the address sum fall in separate cycles.
  assign index_generate = memory_read && indirect && !index_ready && !generated && index_nonempty && !stopping;
  assign index_pop      = index_generate && (element == 2'd3 || column_end);
  assign index_line     = index_ready && !line_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || end_go || begin_go) begin
      index_ready <= 1'b0;
    end else if (index_generate) begin
      index_ready <= 1'b1;
    end else if (index_line) begin
      index_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (index_generate) begin
      index_offset <= 25'(index_value) << index_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || end_go) begin
      generated  <= 1'b1;
      line_valid <= 1'b0;
      element    <= '0;
    end else if (begin_go) begin
      generated  <= !load_active || count0 == 16'd0 || (!load_indirect && count1 == 16'd0);
      line_valid <= 1'b0;
      element    <= '0;
    end else begin
      if (index_generate) begin
        generated <= column_end;
        element   <= index_pop ? 2'd0 : element + 2'd1;
      end
      if (index_line) begin
        line_valid <= 1'b1;
      end else if (read_line_grant) begin
        line_valid <= 1'b0;
      end
      if (step && last_address) begin
        generated <= 1'b1;
      end
    end
  end

  // The end flags are kept beside the counts, so that no count compare sits behind a grant.
  always_ff @(posedge clk) begin
    if (begin_go) begin
      address     <= load_base;
      row_address <= load_base;
      column_left <= count0 - 16'd1;
      column_end  <= count0 == 16'd1;
      row_left    <= load_indirect ? 16'd0 : count1 - 16'd1;
      row_end     <= load_indirect || count1 == 16'd1;
    end else if (index_line) begin
      address <= row_address + 34'(index_offset);
    end else if (index_generate) begin
      column_left <= column_left - 16'd1;
      column_end  <= column_left == 16'd1;
    end else if (step && !column_end) begin
      address     <= address + step0;
      column_left <= column_left - 16'd1;
      column_end  <= column_left == 16'd1;
    end else if (step && !last_address) begin
      address     <= row_address + step1;
      row_address <= row_address + step1;
      column_left <= row_length - 16'd1;
      column_end  <= row_length == 16'd1;
      row_left    <= row_left - 16'd1;
      row_end     <= row_left == 16'd1;
    end
  end

  // RESIDENT READ ADDRESSES
  // The generator keeps up to three word addresses ahead of the refill, so that a refill can take
  // two words whenever the pair grants it.
  assign pending_push = resident_read && !generated && pending_count <= 3'd2 && !stopping;

  always_ff @(posedge clk) begin
    if (!rst_n || end_go || begin_go) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + 3'(pending_push) - (refill_grant && resident_read ? 3'(refill_count) : 3'd0);
    end
  end

  always_comb begin
    pending_next = pending_word;
    pending_kept = pending_count[1:0];
    if (refill_grant && refill_count == 2'd2) begin
      pending_next = {16'd0, pending_word[2]};
      pending_kept = pending_count[1:0] - 2'd2;
    end else if (refill_grant) begin
      pending_next = {8'd0, pending_word[2:1]};
      pending_kept = pending_count[1:0] - 2'd1;
    end
    for (int i = 0; i < 3; i++) begin
      if (pending_push && pending_kept == 2'(i)) begin
        pending_next[i] = address[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= pending_next;
  end

  // REFILL SELECTION
  // Memory streams read their buffer in order, so the second word of a refill is the next row of
  // the even macro when the first word is odd.
  always_comb begin
    if (memory) begin
      refill_two      = filled_words >= 9'd2;
      refill_one      = filled_words == 9'd1;
      first_odd       = read_word[0];
      refill_even_row = first_odd ? read_word[7:1] + 7'd1 : read_word[7:1];
      refill_odd_row  = read_word[7:1];
    end else begin
      refill_two      = pending_count >= 3'd2 && pending_word[0][0] != pending_word[1][0];
      refill_one      = pending_count != 3'd0 && !refill_two && (pending_count >= 3'd2 || generated);
      first_odd       = pending_word[0][0];
      refill_even_row = first_odd ? pending_word[1][7:1] : pending_word[0][7:1];
      refill_odd_row  = first_odd ? pending_word[0][7:1] : pending_word[1][7:1];
    end
  end

  assign refill_count       = refill_two ? 2'd2 : 2'd1;
  assign refill_request     = active && !write_stream && !stopping && prefetch_free && !landing
                           && (refill_two || refill_one);
  assign refill_even_enable = refill_two || !first_odd;
  assign refill_odd_enable  = refill_two || first_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || end_go) begin
      landing <= 1'b0;
    end else begin
      landing <= refill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_grant) begin
      landing_count     <= refill_count;
      landing_first_odd <= first_odd;
    end
  end

  // BUFFER ACCOUNTING
  // free_words is the space that line requests (read) or the intake (write) may still claim.
  assign read_line_request = memory_read && !stopping && free_words >= 9'd8 && (indirect ? line_valid : !generated);
  assign line_address      = address;

  // Freed space returns a cycle late, which is safe and keeps the grants off the sum.
  logic [1:0] freed;
  logic [8:0] claimed;

  always_comb begin
    claimed = '0;
    if (read_line_grant) begin
      claimed = 9'd8;
    end
    if (intake_grant && memory) begin
      claimed = 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || end_go || begin_go) begin
      freed      <= '0;
      free_words <= 9'd256;
    end else begin
      if (drain_beat) begin
        freed <= 2'd2;
      end else if (refill_grant && memory) begin
        freed <= refill_count;
      end else begin
        freed <= 2'd0;
      end
      free_words <= free_words + 9'(freed) - claimed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || end_go || begin_go) begin
      filled_words      <= '0;
      read_word         <= '0;
      fill_row          <= '0;
      fill_beat_count   <= '0;
      lines_outstanding <= '0;
    end else begin
      filled_words <= filled_words + (fill_beat ? 9'd2 : 9'd0) - (refill_grant && memory ? 9'(refill_count) : 9'd0);
      if (refill_grant && memory) begin
        read_word <= read_word + 8'(refill_count);
      end
      if (fill_beat) begin
        fill_row        <= fill_row + 7'd1;
        fill_beat_count <= fill_beat_count + 2'd1;
      end
      lines_outstanding <= lines_outstanding + 6'(read_line_grant) - 6'(fill_beat && fill_beat_count == 2'd3);
    end
  end

  // MEMORY WRITE ACCOUNTING
  assign write_line_ready = memory_write && committed >= 9'd8 && !generated;

  // Committed words count a cycle late, which only delays a drain and keeps the commit decision off the sum.
  always_ff @(posedge clk) begin
    if (!rst_n || end_go || begin_go) begin
      committed          <= '0;
      committed_recent   <= '0;
      write_position     <= '0;
      drain_slot         <= '0;
      writes_outstanding <= '0;
    end else begin
      committed_recent <= committed_words;
      committed        <= committed + 9'(committed_recent) - (write_line_claim ? 9'd8 : 9'd0);
      if (intake_grant) begin
        write_position <= write_position + 8'd1;
      end
      if (write_line_claim) begin
        drain_slot <= drain_slot + 5'd1;
      end
      writes_outstanding <= writes_outstanding + 8'(write_line_claim) - 8'(write_response);
    end
  end

  // MEMORY WRITE INTAKE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || end_go) begin
      intake_done <= 1'b1;
    end else if (begin_go) begin
      intake_done <= count0 == 16'd0 || count1 == 16'd0;
    end else if (intake_grant && memory && intake_column == 3'd7
                 && intake_column_left == 16'd0 && intake_row_left == 16'd0) begin
      intake_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_go) begin
      intake_column      <= '0;
      intake_column_left <= count0 - 16'd1;
      intake_row_left    <= count1 - 16'd1;
    end else if (intake_grant && memory) begin
      intake_column <= intake_column + 3'd1;
      if (intake_column == 3'd7 && intake_column_left != 16'd0) begin
        intake_column_left <= intake_column_left - 16'd1;
      end else if (intake_column == 3'd7) begin
        intake_column_left <= row_length - 16'd1;
        intake_row_left    <= intake_row_left - 16'd1;
      end
    end
  end

  // COMMIT INTAKE
  // A word waits in the commit unit for the next word of its stream when the two can share one
  // access of the pair. A line's last word never waits, so a full buffer cannot hold back a drain.
  always_comb begin
    if (memory) begin
      intake_ready = memory_write && !intake_done && free_words != 9'd0;
      intake_word  = write_position;
      intake_wait  = !write_position[0];
    end else begin
      intake_ready = resident_write && !generated;
      intake_word  = address[7:0];
      intake_wait  = !last_address && ((column_end ? row_address[0] ^ step1[0] : address[0] ^ step0[0]) != address[0]);
    end
  end

  // END OF KERNEL
  always_comb begin
    quiet = 1'b1;
    if (active && !write_stream) begin
      quiet = !landing && lines_outstanding == 6'd0;
    end else if (resident_write) begin
      quiet = generated;
    end else if (memory_write) begin
      quiet = intake_done && committed == 9'd0 && committed_recent == 2'd0 && writes_outstanding == 8'd0;
    end
  end

  // MOVED WORDS
  always_ff @(posedge clk) begin
    if (!rst_n || begin_go) begin
      moved <= '0;
    end else if (active && !write_stream) begin
      moved <= moved + 16'(prefetch_moved);
    end else if (active) begin
      moved <= moved + 16'(intake_grant);
    end
  end

endmodule
