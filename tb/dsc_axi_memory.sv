`timescale 1ns/1ps
module dsc_axi_memory
  import dsc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // SETTINGS
  int ar_ready_percent  = 100;
  int aw_ready_percent  = 100;
  int w_ready_percent   = 100;
  int r_gap_percent     = 0;
  int b_gap_percent     = 0;
  int read_latency_min  = 6;
  int read_latency_max  = 6;
  int write_latency_min = 4;
  int write_latency_max = 4;
  bit interleave        = 1'b0;
  longint w_hold_after  = -1;             // W beats taken before wready stays low, -1 for none
  int w_ready_period    = 0;              // wready only every this many cycles, 0 for none
  bit aw_waits_for_w    = 1'b0;           // awready only once the burst's W data is offered
  int read_errors [16];                   // bursts of an ID still to answer with SLVERR
  bit read_hold [16];                     // IDs whose R beats wait
  int write_errors [16];

  // STATE
  typedef struct {
    bit [39:0] address;
    longint    due;
    int        beat;
    int        error_beat;
  } read_burst_t;

  typedef struct {
    longint due;
    bit     error;
  } write_response_t;

  read_burst_t     reads [16][$];
  write_response_t responses [16][$];
  bit [3:0]        aw_ids [$];
  bit [39:0]       aw_addresses [$];
  bit [127:0]      w_beats [$];
  int              current_read;          // ID of the burst on R, or -1 between bursts
  bit [63:0]       memory [bit [36:0]];

  // LOGS
  bit [39:0] ar_log [16][$];
  bit [39:0] aw_log [16][$];
  int        read_beats;
  int        write_beats;
  int        error_responses;
  int        interleaved_beats;
  int        beat_run;
  int        longest_beat_run;
  int        last_beat_id;

  // BACKDOOR
  function automatic bit [63:0] peek(bit [36:0] word_address);
    if (memory.exists(word_address)) return memory[word_address];
    return memory_pattern(word_address);
  endfunction

  function automatic void poke(bit [36:0] word_address, bit [63:0] value);
    memory[word_address] = value;
  endfunction

  function automatic void clear_logs();
    for (int id = 0; id < 16; id++) begin
      ar_log[id].delete();
      aw_log[id].delete();
    end
    interleaved_beats = 0;
    longest_beat_run = 0;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic longint latency(int low, int high);
    return longint'($urandom_range(low, high));
  endfunction

  function automatic bit [127:0] read_beat(bit [39:0] line, int beat);
    bit [36:0] word = line[39:3] + 37'(2 * beat);
    return {peek(word + 37'd1), peek(word)};
  endfunction

  // Picks the next R burst: the current one when bursts are not interleaved, else any ID whose
  // oldest burst is due.
  function automatic int next_read();
    int candidates [$];
    if (!interleave && current_read >= 0 && reads[current_read].size() > 0 &&
        reads[current_read][0].beat > 0)
      return current_read;
    for (int id = 0; id < 16; id++)
      if (reads[id].size() > 0 && reads[id][0].due <= cycle && !read_hold[id]) candidates.push_back(id);
    if (candidates.size() == 0) return -1;
    if (!interleave) begin
      int best = candidates[0];
      foreach (candidates[k])
        if (reads[candidates[k]][0].due < reads[best][0].due) best = candidates[k];
      return best;
    end
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  function automatic int next_response();
    int candidates [$];
    for (int id = 0; id < 16; id++)
      if (responses[id].size() > 0 && responses[id][0].due <= cycle) candidates.push_back(id);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    bid = '0;
    bresp = '0;
    current_read = -1;
    last_beat_id = -1;
    for (int id = 0; id < 16; id++) begin
      read_errors[id] = 0;
      write_errors[id] = 0;
      read_hold[id] = 0;
    end
    clear_logs();
    read_beats = 0;
    write_beats = 0;
    error_responses = 0;
  end

  // READ CHANNELS
  // rst_n is the interface reset of both sides, so every open transaction is dropped.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) reads[id].delete();
      current_read = -1;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.address = araddr;
        burst.due = cycle + latency(read_latency_min, read_latency_max);
        burst.beat = 0;
        burst.error_beat = -1;
        if (read_errors[arid] > 0) begin
          read_errors[arid]--;
          burst.error_beat = $urandom_range(0, 3);
        end
        reads[arid].push_back(burst);
        ar_log[arid].push_back(araddr);
      end
      arready <= chance(ar_ready_percent);

      if (rvalid && rready) begin
        read_beats++;
        if (last_beat_id >= 0 && last_beat_id != rid && reads[last_beat_id].size() > 0 &&
            reads[last_beat_id][0].beat > 0)
          interleaved_beats++;
        last_beat_id = rid;
        reads[rid][0].beat++;
        if (reads[rid][0].beat == 4) void'(reads[rid].pop_front());
        current_read = (reads[rid].size() > 0 && reads[rid][0].beat > 0) ? int'(rid) : -1;
        if (rresp != 2'b00) error_responses++;
        beat_run++;
        if (beat_run > longest_beat_run) longest_beat_run = beat_run;
      end else begin
        beat_run = 0;
      end

      if (!rvalid || rready) begin
        automatic int id = chance(r_gap_percent) ? -1 : next_read();
        if (id < 0) begin
          rvalid <= 1'b0;
        end else begin
          automatic int beat = reads[id][0].beat;
          rvalid <= 1'b1;
          rid <= 4'(id);
          rdata <= read_beat(reads[id][0].address, beat);
          rresp <= (beat == reads[id][0].error_beat) ? 2'b10 : 2'b00;
          rlast <= (beat == 3);
          current_read = id;
        end
      end
    end
  end

  // WRITE CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) responses[id].delete();
      aw_ids.delete();
      aw_addresses.delete();
      w_beats.delete();
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        aw_ids.push_back(awid);
        aw_addresses.push_back(awaddr);
        aw_log[awid].push_back(awaddr);
      end
      if (wvalid && wready) begin
        w_beats.push_back(wdata);
        write_beats++;
      end
      // A subordinate may wait for WVALID before it raises AWREADY (AXI4, write transaction
      // dependencies). Beats already taken beyond the addresses received count as seen data.
      awready <= chance(aw_ready_percent) &&
                 (!aw_waits_for_w || wvalid || w_beats.size() > 4 * aw_ids.size());
      wready <= chance(w_ready_percent) && !(w_hold_after >= 0 && write_beats >= w_hold_after)
                && (w_ready_period == 0 || cycle % w_ready_period == 0);

      // A burst is written once its address and all four beats have arrived.
      if (aw_ids.size() > 0 && w_beats.size() >= 4) begin
        automatic bit [3:0] id = aw_ids.pop_front();
        automatic bit [39:0] line = aw_addresses.pop_front();
        write_response_t response;
        for (int beat = 0; beat < 4; beat++) begin
          automatic bit [127:0] data = w_beats.pop_front();
          automatic bit [36:0] word = line[39:3] + 37'(2 * beat);
          memory[word] = data[63:0];
          memory[word + 37'd1] = data[127:64];
        end
        response.due = cycle + latency(write_latency_min, write_latency_max);
        response.error = 1'b0;
        if (write_errors[id] > 0) begin
          write_errors[id]--;
          response.error = 1'b1;
        end
        responses[id].push_back(response);
      end

      if (bvalid && bready) begin
        void'(responses[bid].pop_front());
        if (bresp != 2'b00) error_responses++;
      end
      if (!bvalid || bready) begin
        automatic int id = chance(b_gap_percent) ? -1 : next_response();
        if (id < 0) begin
          bvalid <= 1'b0;
        end else begin
          bvalid <= 1'b1;
          bid <= 4'(id);
          bresp <= responses[id][0].error ? 2'b10 : 2'b00;
        end
      end
    end
  end

endmodule
