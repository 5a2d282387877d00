`timescale 1ns/1ps
module dsc_lane_fabric_agent
  import dsc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         fab_req_valid,
  input  logic         fab_req_write,
  input  logic [1:0]   fab_req_stream,
  input  logic [33:0]  fab_req_line,
  output logic         fab_req_credit,
  input  logic         fab_wd_valid,
  input  logic [127:0] fab_wd_data,
  output logic         fab_wd_credit,
  output logic         fab_rd_valid,
  output logic [1:0]   fab_rd_stream,
  output logic [127:0] fab_rd_data,
  output logic         fab_rd_error,
  output logic         fab_wr_done,
  output logic [1:0]   fab_wr_stream,
  output logic         fab_wr_error
);

  // SETTINGS
  int  read_latency         = 6;          // request at the pins to the line's first beat
  int  request_credit_delay = 2;
  int  write_credit_delay   = 2;
  int  write_credit_period  = 0;          // one credit every this many cycles, 0 for no pacing
  bit  write_credits_held   = 1'b0;
  int  response_delay       = 3;
  bit  read_held [4];                     // streams whose beats wait
  longint read_release [4];               // first cycle at which a held stream's beats may go

  // STATE
  typedef struct {
    bit [1:0]  stream;
    bit [33:0] line;
    longint    due;
  } read_line_t;

  typedef struct {
    bit [1:0] stream;
    longint   due;
  } response_t;

  read_line_t  read_lines [$];
  bit [1:0]    write_streams [$];
  bit [33:0]   write_lines [$];
  response_t   responses [$];
  longint      request_credit_due [$];
  longint      write_credit_due [$];
  longint      next_write_credit;
  int          current_read;              // index into read_lines of the line on the bus, -1 between lines
  int          current_beat;
  int          write_beat;
  bit [63:0]   memory [bit [36:0]];

  // LOGS
  bit [33:0] ar_log [4][$];
  bit [33:0] aw_log [4][$];
  longint    ar_cycle [4][$];             // pin cycle of each read request
  longint    beat_cycle [4][$];           // pin cycle of each read beat
  int        read_requests;
  int        write_requests;
  int        request_credits_returned;
  int        read_beats;
  int        write_beats;
  int        write_credits_returned;
  int        write_responses;
  int        beat_run;
  int        longest_beat_run;
  longint    last_request_cycle;
  longint    last_write_beat_cycle;
  int        errors;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t fabric: %s", $realtime, text);
  endfunction

  // MEMORY
  function automatic bit [63:0] peek(bit [36:0] word_address);
    if (memory.exists(word_address)) return memory[word_address];
    return memory_pattern(word_address);
  endfunction

  function automatic bit written(bit [36:0] word_address);
    return memory.exists(word_address);
  endfunction

  function automatic void clear_logs();
    for (int s = 0; s < 4; s++) begin
      ar_log[s].delete();
      aw_log[s].delete();
      ar_cycle[s].delete();
      beat_cycle[s].delete();
    end
    longest_beat_run = 0;
  endfunction

  function automatic int lines_pending();
    return read_lines.size();
  endfunction

  function automatic bit write_idle();
    return write_lines.size() == 0 && responses.size() == 0;
  endfunction

  function automatic void hold_reads(int s);
    read_held[s] = 1'b1;
  endfunction

  function automatic void release_reads(int s, longint at);
    read_held[s] = 1'b0;
    read_release[s] = at;
  endfunction

  // Lines of one stream go in request order, and a held stream blocks only itself.
  function automatic int next_read_line();
    bit blocked [4] = '{default: 1'b0};
    for (int k = 0; k < read_lines.size(); k++) begin
      int s = read_lines[k].stream;
      if (!blocked[s] && !read_held[s] && read_lines[k].due <= cycle && read_release[s] <= cycle) return k;
      blocked[s] = 1'b1;
    end
    return -1;
  endfunction

  // RESPONDER
  always @(posedge clk) begin
    if (!rst_n) begin
      fab_req_credit <= 1'b0;
      fab_wd_credit  <= 1'b0;
      fab_rd_valid   <= 1'b0;
      fab_rd_stream  <= '0;
      fab_rd_data    <= '0;
      fab_rd_error   <= 1'b0;
      fab_wr_done    <= 1'b0;
      fab_wr_stream  <= '0;
      fab_wr_error   <= 1'b0;
      read_lines.delete();
      write_streams.delete();
      write_lines.delete();
      responses.delete();
      request_credit_due.delete();
      write_credit_due.delete();
      next_write_credit = 0;
      current_read = -1;
      current_beat = 0;
      write_beat = 0;
      read_requests = 0;
      write_requests = 0;
      request_credits_returned = 0;
      write_credits_returned = 0;
      read_beats = 0;
      write_beats = 0;
      write_responses = 0;
      beat_run = 0;
    end else begin
      // line requests, under four credits
      if (fab_req_valid) begin
        if (read_requests + write_requests >= 4 + request_credits_returned)
          fail($sformatf("line request for stream %0d without a credit", fab_req_stream));
        last_request_cycle = cycle;
        request_credit_due.push_back(cycle + longint'(request_credit_delay));
        if (fab_req_write) begin
          write_requests++;
          write_streams.push_back(fab_req_stream);
          write_lines.push_back(fab_req_line);
          aw_log[fab_req_stream].push_back(fab_req_line);
        end else begin
          read_requests++;
          read_lines.push_back('{stream: fab_req_stream, line: fab_req_line,
                                 due: cycle + longint'(read_latency)});
          ar_log[fab_req_stream].push_back(fab_req_line);
          ar_cycle[fab_req_stream].push_back(cycle);
        end
      end

      // write beats, under eight credits, four for each write request in request order
      if (fab_wd_valid) begin
        if (write_beats >= 8 + write_credits_returned) fail("write beat without a credit");
        write_beats++;
        last_write_beat_cycle = cycle;
        write_credit_due.push_back(cycle + longint'(write_credit_delay));
        if (write_lines.size() == 0) begin
          fail("write beat without a write request");
        end else begin
          bit [36:0] word;
          word = {write_lines[0], 3'(2 * write_beat)};
          memory[word] = fab_wd_data[63:0];
          memory[word + 37'd1] = fab_wd_data[127:64];
          write_beat++;
          if (write_beat == 4) begin
            responses.push_back('{stream: write_streams[0], due: cycle + longint'(response_delay)});
            void'(write_lines.pop_front());
            void'(write_streams.pop_front());
            write_beat = 0;
          end
        end
      end

      // credits and responses, one of each a cycle
      fab_req_credit <= 1'b0;
      if (request_credit_due.size() > 0 && request_credit_due[0] <= cycle) begin
        fab_req_credit <= 1'b1;
        request_credits_returned++;
        void'(request_credit_due.pop_front());
      end

      fab_wd_credit <= 1'b0;
      if (!write_credits_held && write_credit_due.size() > 0 && write_credit_due[0] <= cycle
          && cycle >= next_write_credit) begin
        fab_wd_credit <= 1'b1;
        write_credits_returned++;
        void'(write_credit_due.pop_front());
        next_write_credit = cycle + longint'(write_credit_period);
      end

      fab_wr_done <= 1'b0;
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        fab_wr_done   <= 1'b1;
        fab_wr_stream <= responses[0].stream;
        write_responses++;
        void'(responses.pop_front());
      end

      // read beats, the next line starting in the cycle after the last beat
      if (current_read < 0) begin
        current_read = next_read_line();
        current_beat = 0;
      end
      if (current_read >= 0) begin
        read_line_t line;
        bit [36:0] word;
        line = read_lines[current_read];
        word = {line.line, 3'(2 * current_beat)};
        fab_rd_valid  <= 1'b1;
        fab_rd_stream <= line.stream;
        fab_rd_data   <= {peek(word + 37'd1), peek(word)};
        beat_cycle[line.stream].push_back(cycle + 1);
        read_beats++;
        beat_run++;
        if (beat_run > longest_beat_run) longest_beat_run = beat_run;
        current_beat++;
        if (current_beat == 4) begin
          read_lines.delete(current_read);
          current_read = -1;
        end
      end else begin
        fab_rd_valid <= 1'b0;
        beat_run = 0;
      end
    end
  end

  initial begin
    errors = 0;
    longest_beat_run = 0;
    last_request_cycle = 0;
    last_write_beat_cycle = 0;
    for (int s = 0; s < 4; s++) begin
      read_held[s] = 1'b0;
      read_release[s] = 0;
    end
  end

endmodule
