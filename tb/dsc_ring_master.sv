`timescale 1ns/1ps
module dsc_ring_master (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RETURN_LIMIT   = 12;   // ring cycles for a request to come back past the node
  localparam int RESPONSE_LIMIT = 128;
  localparam int ACCESS_LIMIT   = 6000;
  localparam int DELAY_MIN      = 2;    // edges from driving a word to sampling it after the node
  localparam int DELAY_MAX      = 4;    // one cycle of the node and up to two in its pass buffer
  localparam int WINDOW_BEFORE  = 4;    // a request this close to a reset may be refused
  localparam int WINDOW_AFTER   = 40;
  localparam int LOSS_BEFORE    = 4;    // a frame sent this close before a ring reset may be lost

  localparam bit [31:0] STATE_MASK = 32'h6000_0000;

  typedef enum int {
    WORD_IDLE,
    WORD_HEADER,
    WORD_DATA
  } word_t;

  int pass_percent = 0;                 // chance that a free slot carries a frame for another node
  bit trace;                            // prints every word on both ports

  typedef struct {
    bit [31:0] header;
    bit [31:0] data;
    longint    sent;
    bit        own;
  } frame_t;

  longint ring_cycle;
  int     errors;
  frame_t expected [$];

  // RESET HISTORY
  // Intervals in ring cycles during which either reset was seen low, and the ring resets alone
  // with the idle cycle that the node must see before it frames ring_in again (-1 until known).
  longint any_begin [$];
  longint any_end [$];
  longint ring_begin [$];
  longint ring_end [$];
  longint ring_resync [$];
  bit     ring_cut [$];                 // the reset has cut an outgoing frame
  int     ring_reset_cycles;
  bit     receiving;                    // the node's outputs are defined since the first ring reset

  // OWN REQUEST
  bit        request_busy;
  bit        request_send;              // waits for a frame slot
  bit        request_returned;          // the latest copy came back past the node
  bit        request_done;
  bit [31:0] request_header;
  bit [31:0] request_data;
  longint    request_sent;
  longint    request_start;
  bit [14:0] request_tags [$];
  bit [31:0] response_data;
  longint    response_cycle;
  bit [13:0] next_tag;
  bit [13:0] next_pass_tag;
  bit [63:0] sent_request [bit [14:0]]; // header and data of every own request sent, by tag
  longint    sent_cycle [bit [14:0]];
  bit        answered [bit [14:0]];

  // STATISTICS
  int     frames_sent;
  int     pass_frames;
  int     refusals;
  int     losses;
  int     timeouts;
  int     responses;
  int     late_responses;               // answers to an earlier copy of a request
  longint longest_access;
  int     longest_train;
  int     train;

  // RESET COVERAGE
  // What the node first ignored as a ring reset began and first sampled as it ended, the frames
  // that a ring reset cut on ring_out, and those whose data word was the last word out.
  int     reset_on [3];
  int     release_on [3];
  int     cut_responses;
  int     cut_requests;
  int     cut_passing;
  int     whole_responses;
  int     whole_passing;

  bit        sending_data;
  bit [31:0] pending_data;
  word_t     driven;
  bit        have_header;
  bit [31:0] out_header;
  longint    out_cycle;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t ring: %s", $realtime, text);
  endfunction

  function automatic bit in_window(longint t);
    foreach (any_begin[k])
      if (t >= any_begin[k] - WINDOW_BEFORE && (any_end[k] < 0 || t <= any_end[k] + WINDOW_AFTER))
        return 1;
    return 0;
  endfunction

  function automatic bit window_overlaps(longint first, longint last);
    foreach (any_begin[k])
      if (last >= any_begin[k] - WINDOW_BEFORE && (any_end[k] < 0 || first <= any_end[k] + WINDOW_AFTER))
        return 1;
    return 0;
  endfunction

  // A frame sent from shortly before a ring reset up to the idle cycle after it may be lost.
  function automatic bit loss_allowed(longint sent);
    foreach (ring_begin[k])
      if (sent >= ring_begin[k] - LOSS_BEFORE && (ring_resync[k] < 0 || sent <= ring_resync[k])) return 1;
    return 0;
  endfunction

  // A reset low over the whole of [first, last] keeps the node from taking a request.
  function automatic bit reset_throughout(longint first, longint last);
    foreach (any_begin[k])
      if (any_begin[k] <= first && (any_end[k] < 0 || any_end[k] >= last)) return 1;
    return 0;
  endfunction

  function automatic bit [31:0] make_header(bit kind, bit [1:0] state, bit [3:0] hop, bit write,
                                            bit [2:0] target, bit [5:0] register, bit [14:0] tag);
    return {kind, state, hop, write, target, register, tag};
  endfunction

  // ACCESS
  task automatic access(input bit write, input int target, input int register, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    while (request_busy) @(posedge clk_ring);
    request_busy = 1;
    request_header = make_header(1'b0, 2'd0, 4'd0, write, 3'(target), 6'(register), 15'h0);
    request_data = write ? wdata : $urandom();
    request_tags.delete();
    request_done = 0;
    request_start = ring_cycle;
    request_send = 1;
    while (!request_done) begin
      @(posedge clk_ring);
      if (ring_cycle - request_start > ACCESS_LIMIT) begin
        fail($sformatf("access to target %0d register 0x%0h never completed", target, register));
        request_send = 0;
        break;
      end
    end
    if (ring_cycle - request_start > longest_access) longest_access = ring_cycle - request_start;
    rdata = response_data;
    request_busy = 0;
  endtask

  // Frames still expected that no ring reset excuses are lost.
  function automatic void check_drained();
    foreach (expected[k])
      if (!loss_allowed(expected[k].sent) && expected[k].sent < ring_cycle - 2 * DELAY_MAX)
        fail($sformatf("frame 0x%08h sent at ring cycle %0d never came back", expected[k].header,
                       expected[k].sent));
  endfunction

  initial begin
    trace = $test$plusargs("ring_trace");
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_cycle = 0;
    errors = 0;
    ring_reset_cycles = 0;
    receiving = 0;
    request_busy = 0;
    request_send = 0;
    request_returned = 1;
    request_done = 0;
    next_tag = 0;
    next_pass_tag = 0;
    frames_sent = 0;
    pass_frames = 0;
    refusals = 0;
    losses = 0;
    timeouts = 0;
    responses = 0;
    late_responses = 0;
    longest_access = 0;
    longest_train = 0;
    train = 0;
    reset_on = '{0, 0, 0};
    release_on = '{0, 0, 0};
    cut_responses = 0;
    cut_requests = 0;
    cut_passing = 0;
    whole_responses = 0;
    whole_passing = 0;
    sending_data = 0;
    driven = WORD_IDLE;
    have_header = 0;
  end

  // MONITOR
  function automatic bit passes(frame_t e, bit [31:0] header, bit [31:0] data);
    if (data != e.data) return 0;
    if (e.header[31] == 1'b0 && e.header[30:29] == 2'd0) begin
      if (e.header[28:25] != 4'd0) return header == {e.header[31:29], e.header[28:25] - 4'd1, e.header[24:0]};
      return (header & ~STATE_MASK) == e.header && (header[30:29] == 2'd1 || header[30:29] == 2'd2);
    end
    return header == e.header;
  endfunction

  function automatic bit latest_copy(bit [14:0] tag);
    return request_busy && !request_done && request_tags.size() > 0 && tag == request_tags[$];
  endfunction

  function automatic void own_returned(frame_t e, bit [31:0] header);
    if (!latest_copy(e.header[14:0])) return;
    request_returned = 1;
    if (header[30:29] == 2'd1) begin
      if (reset_throughout(e.sent - 1, e.sent + 4))
        fail($sformatf("request 0x%08h was taken while a reset held the node", e.header));
    end else begin
      if (!in_window(e.sent)) fail($sformatf("request 0x%08h was refused with no reset near", e.header));
      refusals++;
      request_send = 1;
    end
  endfunction

  // Every copy of a request gets at most one response, and an earlier copy's may still come
  // after a later one was sent or answered.
  function automatic void response_out(bit [31:0] header, bit [31:0] data);
    bit [14:0] tag = header[14:0];
    bit [31:0] sent_header = sent_request[tag][63:32];
    if (answered.exists(tag)) begin
      fail($sformatf("response 0x%08h 0x%08h answers tag 0x%0h a second time", header, data, tag));
      return;
    end
    answered[tag] = 1;
    if (header[30:25] != 6'd0 || header[24:15] != sent_header[24:15])
      fail($sformatf("response header 0x%08h does not match request 0x%08h", header, sent_header));
    if (sent_header[24] && data != sent_request[tag][31:0])
      fail($sformatf("write response data 0x%08h, expected the written 0x%08h", data, sent_request[tag][31:0]));
    responses++;
    if (request_busy && !request_done) begin
      foreach (request_tags[k])
        if (request_tags[k] == tag) begin
          response_data = data;
          response_cycle = ring_cycle;
          request_done = 1;
          request_send = 0;
          return;
        end
    end
    if (!window_overlaps(sent_cycle[tag], ring_cycle))
      fail($sformatf("response 0x%08h answers a copy that was sent again with no reset near", header));
    late_responses++;
  endfunction

  function automatic void frame_out(bit [31:0] header, bit [31:0] data, longint t);
    if (header[31] && !header[14] && sent_request.exists(header[14:0])) begin
      response_out(header, data);
      return;
    end

    // Frames that pass the node come out in the order sent. A frame matches the first expected
    // frame that it can be, and those before it were lost, which only a ring reset excuses. The
    // search goes past any number of frames that a ring reset may have lost but past only eight
    // others.
    for (int k = 0; k < expected.size(); k++) begin
      if (!passes(expected[k], header, data)) begin
        if (k >= 8 && !loss_allowed(expected[k].sent)) break;
        continue;
      end
      for (int j = 0; j < k; j++) begin
        frame_t lost = expected.pop_front();
        if (!loss_allowed(lost.sent))
          fail($sformatf("frame 0x%08h 0x%08h sent at ring cycle %0d was lost", lost.header, lost.data, lost.sent));
        if (lost.own && latest_copy(lost.header[14:0]) && !request_returned) begin
          losses++;
          request_returned = 1;
        end
      end
      begin
        frame_t e = expected.pop_front();
        longint delay = t - e.sent;
        if (!in_window(e.sent) && (delay < DELAY_MIN || delay > DELAY_MAX))
          fail($sformatf("frame 0x%08h passed in %0d ring cycles", e.header, delay - 1));
        if (e.own) own_returned(e, header);
      end
      return;
    end
    fail($sformatf("unexpected frame 0x%08h 0x%08h, with %0d frames due from 0x%08h 0x%08h", header, data,
                   expected.size(), expected.size() > 0 ? expected[0].header : 0,
                   expected.size() > 0 ? expected[0].data : 0));
  endfunction

  // A header followed by an idle cycle is dropped. Only a ring reset that began two or three ring
  // cycles before the header was sampled may cut a frame, once.
  function automatic void incomplete_out(bit [31:0] header, longint t);
    for (int k = ring_begin.size() - 1; k >= 0; k--)
      if (t - ring_begin[k] >= 2 && t - ring_begin[k] <= 3 && !ring_cut[k]) begin
        ring_cut[k] = 1;
        if (header[14]) cut_passing++;
        else if (header[31]) cut_responses++;
        else cut_requests++;
        return;
      end
    fail($sformatf("header 0x%08h sampled at ring cycle %0d left without its data word", header, t));
  endfunction

  function automatic void monitor();
    if (!receiving) return;
    if (trace && (ring_in_valid || ring_out_valid))
      $display("%0t ring cycle %0d rst_n %b rst_ring_n %b: in %b %08h out %b %08h", $realtime, ring_cycle, rst_n,
               rst_ring_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (ring_reset_cycles > 3 && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while the ring reset is asserted");
    if (ring_out_valid === 1'b1) begin
      train++;
      if (train > longest_train) longest_train = train;
      if (!have_header) begin
        have_header = 1;
        out_header = ring_out_data;
        out_cycle = ring_cycle;
      end else begin
        have_header = 0;
        frame_out(out_header, ring_out_data, out_cycle);
      end
    end else begin
      train = 0;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is unknown");
      if (have_header) begin
        have_header = 0;
        incomplete_out(out_header, out_cycle);
      end
    end
    if (ring_reset_cycles == 3 && ring_out_valid === 1'b1 && !have_header) begin
      if (out_header[14]) whole_passing++;
      else if (out_header[31]) whole_responses++;
    end
  endfunction

  // TRANSMITTER
  // Frames start only at cycles 0 to 28 of every 32, so that cycles 30 and 31 stay idle.
  function automatic void transmit();
    if (sending_data) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= pending_data;
      sending_data = 0;
      driven = WORD_DATA;
    end else if (ring_cycle % 32 <= 28 && (request_send || $urandom_range(0, 99) < pass_percent)) begin
      frame_t frame;
      frame.sent = ring_cycle;
      if (request_send) begin
        automatic bit [14:0] tag = {1'b0, next_tag};
        next_tag++;
        frame.header = request_header | {17'h0, tag};
        frame.data = request_data;
        frame.own = 1;
        request_tags.push_back(tag);
        sent_request[tag] = {frame.header, frame.data};
        sent_cycle[tag] = ring_cycle;
        if (answered.exists(tag)) answered.delete(tag);
        request_sent = ring_cycle;
        request_returned = 0;
        request_send = 0;
      end else begin
        automatic int kind = $urandom_range(0, 9);
        automatic bit [14:0] tag = {1'b1, next_pass_tag};
        next_pass_tag++;
        if (kind < 5)
          frame.header = make_header(1'b0, 2'd0, 4'($urandom_range(1, 15)), 1'($urandom()),
                                     3'($urandom()), 6'($urandom()), tag);
        else if (kind < 7)
          frame.header = make_header(1'b0, 2'($urandom_range(1, 2)), 4'($urandom()), 1'($urandom()),
                                     3'($urandom()), 6'($urandom()), tag);
        else
          frame.header = make_header(1'b1, 2'd0, 4'd0, 1'($urandom()), 3'($urandom()), 6'($urandom()), tag);
        frame.data = $urandom();
        frame.own = 0;
        pass_frames++;
      end
      frames_sent++;
      expected.push_back(frame);
      ring_in_valid <= 1'b1;
      ring_in_data <= frame.header;
      pending_data = frame.data;
      sending_data = 1;
      driven = WORD_HEADER;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      driven = WORD_IDLE;
    end
  endfunction

  // RETRIES
  // A refused copy is sent again as it comes back, and any copy left without a response for 128
  // ring cycles is sent again. A copy that does not come back is only counted.
  function automatic void retry();
    if (!request_busy || request_done || request_send) return;
    if (!request_returned && ring_cycle > request_sent + RETURN_LIMIT) begin
      if (!loss_allowed(request_sent)) fail("a request did not come back past the node");
      losses++;
      request_returned = 1;
    end
    if (ring_cycle > request_sent + RESPONSE_LIMIT) begin
      if (!window_overlaps(request_sent, ring_cycle)) fail("a request got no response in 128 ring cycles");
      timeouts++;
      request_send = 1;
    end
  endfunction

  // The node first ignores the word that it samples at the third edge of its reset, and samples
  // again from the third edge after the reset. Those are the words driven at the second edge that
  // sees the reset low and at the second that sees it high.
  always @(posedge clk_ring) begin
    bit ring_rises;
    ring_cycle++;
    if (!rst_n || !rst_ring_n) begin
      if (any_begin.size() == 0 || any_end[$] >= 0) begin
        any_begin.push_back(ring_cycle);
        any_end.push_back(-1);
      end
    end else if (any_end.size() > 0 && any_end[$] < 0) begin
      any_end[$] = ring_cycle;
    end
    ring_rises = rst_ring_n && ring_reset_cycles > 0;
    if (!rst_ring_n && ring_reset_cycles == 0) begin
      ring_begin.push_back(ring_cycle);
      ring_end.push_back(-1);
      ring_resync.push_back(-1);
      ring_cut.push_back(0);
    end else if (ring_rises) begin
      ring_end[$] = ring_cycle;
    end
    ring_reset_cycles = rst_ring_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles > 3) receiving = 1;

    monitor();
    transmit();
    retry();

    if (ring_reset_cycles == 2) reset_on[int'(driven)]++;
    if (ring_end.size() > 0 && ring_end[$] >= 0 && ring_cycle == ring_end[$] + 1) release_on[int'(driven)]++;
    if (ring_end.size() > 0 && ring_end[$] >= 0 && ring_resync[$] < 0 && driven == WORD_IDLE &&
        ring_cycle >= ring_end[$] + 1)
      ring_resync[$] = ring_cycle;
  end

endmodule
