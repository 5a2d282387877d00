package dsc_model_pkg;

  // ARCHITECTURE CONSTANTS
  localparam int LANES        = 4;
  localparam int STREAMS      = 4;
  localparam int QUEUES       = 6;
  localparam int BUFFER_WORDS = 256;
  localparam int STORE_WORDS  = 128;
  localparam int QUEUE_DEPTH  = 4;

  localparam bit [31:0] SPINE_ID = 32'h05C0_0100;

  // COMMANDS AND MICRO-OPS
  localparam bit [3:0] CMD_LOAD  = 4'h1;
  localparam bit [3:0] CMD_START = 4'h2;

  localparam bit [3:0] OP_NOP  = 4'd0;
  localparam bit [3:0] OP_MUL  = 4'd1;
  localparam bit [3:0] OP_MAC  = 4'd2;
  localparam bit [3:0] OP_ADD  = 4'd3;
  localparam bit [3:0] OP_SUB  = 4'd4;
  localparam bit [3:0] OP_MAX  = 4'd5;
  localparam bit [3:0] OP_MIN  = 4'd6;
  localparam bit [3:0] OP_PASS = 4'd7;

  localparam bit [2:0] SRC_IMM  = 3'd4;
  localparam bit [2:0] SRC_ZERO = 3'd5;
  localparam bit [2:0] DST_Q4   = 3'd4;
  localparam bit [2:0] DST_Q5   = 3'd5;
  localparam bit [2:0] DST_NONE = 3'd6;

  // REGISTER MAP
  localparam int TARGET_SPINE = 4;

  localparam int REG_ID            = 'h00;
  localparam int REG_STATUS        = 'h01;
  localparam int REG_KERNEL_CYCLES = 'h02;

  localparam int REG_CTRL        = 0;
  localparam int REG_BASE_LO     = 1;
  localparam int REG_BASE_HI     = 2;
  localparam int REG_STRIDE0     = 3;
  localparam int REG_COUNT0      = 4;
  localparam int REG_STRIDE1     = 5;
  localparam int REG_COUNT1      = 6;
  localparam int REG_MOVED       = 7;
  localparam int REG_LANE_STATUS = 'h20;
  localparam int REG_RETIRED     = 'h21;

  localparam bit [31:0] DESCRIPTOR_MASK [7] = '{
    32'h0000_03FF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_FFFF,
    32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF
  };

  localparam int MODE_OFF      = 0;
  localparam int MODE_RESIDENT = 1;
  localparam int MODE_STRIDED  = 2;
  localparam int MODE_INDIRECT = 3;

  // One stream descriptor as the ring writes it.
  typedef struct {
    bit [31:0] ctrl;
    bit [31:0] base_lo;
    bit [31:0] base_hi;
    bit [31:0] stride0;
    bit [31:0] count0;
    bit [31:0] stride1;
    bit [31:0] count1;
  } descriptor_t;

  // Working state of one stream during a kernel.
  typedef struct {
    int        mode;
    bit        write;
    int        out_queue;
    int        index_queue;
    int        scale;
    bit [39:0] line_base;
    bit [39:0] row_stride;
    int        base_word;
    int        stride0;
    int        stride1;
    longint    count0;
    longint    count1;
    longint    length;
    longint    position;
    longint    consumed;
    bit [63:0] index_word;
  } stream_t;

  // WORD HELPERS
  function automatic bit [63:0] make_uop(bit [3:0] op, bit [2:0] src_a, bit [2:0] src_b, bit [2:0] src_c,
                                         bit [2:0] dst, bit pop_a, bit pop_b, bit pop_c,
                                         bit [3:0] shift, bit [15:0] imm);
    return {op, src_a, src_b, src_c, dst, pop_a, pop_b, pop_c, shift, 1'b0, imm, 24'h0};
  endfunction

  function automatic bit [63:0] make_load(int first, int count);
    bit [63:0] word = '0;
    word[63:60] = CMD_LOAD;
    word[38:32] = 7'(first);
    word[7:0]   = 8'(count);
    return word;
  endfunction

  function automatic bit [63:0] make_start(int first, int last, bit [31:0] iterations);
    bit [63:0] word = '0;
    word[63:60] = CMD_START;
    word[6:0]   = 7'(first);
    word[14:8]  = 7'(last);
    word[47:16] = iterations;
    return word;
  endfunction

  function automatic descriptor_t make_descriptor(bit [31:0] ctrl, bit [39:0] base, int stride0,
                                                  int count0, bit [31:0] stride1, int count1);
    descriptor_t d;
    d.ctrl    = ctrl;
    d.base_lo = base[31:0];
    d.base_hi = {24'h0, base[39:32]};
    d.stride0 = {16'h0, 16'(stride0)};
    d.count0  = {16'h0, 16'(count0)};
    d.stride1 = stride1;
    d.count1  = {16'h0, 16'(count1)};
    return d;
  endfunction

  function automatic bit [31:0] make_ctrl(int mode, bit write, int out_queue = 4, int scale = 0,
                                          int index_queue = 0);
    return {22'h0, 2'(index_queue), 4'(scale), out_queue == 5, write, 2'(mode)};
  endfunction

  // Contents of memory that nothing has written.
  function automatic bit [63:0] memory_pattern(bit [36:0] word_address);
    bit [63:0] x;
    x = {27'h0, word_address} * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  // ELEMENT ARITHMETIC
  function automatic bit [15:0] saturate(longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic bit [63:0] execute_uop(bit [3:0] op, bit [63:0] a, bit [63:0] b, bit [63:0] c,
                                            int shift);
    bit [63:0] result = '0;
    for (int e = 0; e < 4; e++) begin
      longint ea = longint'(signed'(a[16*e +: 16]));
      longint eb = longint'(signed'(b[16*e +: 16]));
      longint ec = longint'(signed'(c[16*e +: 16]));
      longint product = ea * eb;
      bit [15:0] r;
      case (op)
        OP_MUL:  r = saturate(product >>> shift);
        OP_MAC:  r = saturate((product >>> shift) + ec);
        OP_ADD:  r = saturate(ea + eb);
        OP_SUB:  r = saturate(ea - eb);
        OP_MAX:  r = (ea > eb) ? ea[15:0] : eb[15:0];
        OP_MIN:  r = (ea < eb) ? ea[15:0] : eb[15:0];
        default: r = ea[15:0];
      endcase
      result[16*e +: 16] = r;
    end
    return result;
  endfunction

  // REFERENCE MODEL
  class dsc_model;

    bit [63:0] store [STORE_WORDS];
    bit        store_known [STORE_WORDS];

    bit [63:0] buffer [LANES][STREAMS][BUFFER_WORDS];
    bit        buffer_known [LANES][STREAMS][BUFFER_WORDS];

    descriptor_t shadow [LANES][STREAMS];
    descriptor_t working [LANES][STREAMS];
    stream_t     stream [LANES][STREAMS];

    bit [15:0] moved [LANES][STREAMS];
    bit        moved_exact [LANES][STREAMS];
    bit [31:0] retired [LANES];
    bit        lane_error [LANES];

    bit [63:0] memory [bit [36:0]];
    bit        memory_unknown [bit [36:0]];

    // Indices that an indirect stream will use, known at BEGIN.
    bit [15:0] indices [LANES][STREAMS][$];

    // Register queues of the lane being run. The array has eight entries for the six queues
    // because Verilator loses queue contents in arrays of queues whose size is not a power of two.
    bit [63:0] queues [8][$];

    // What the last kernel touched, for the checks and for a reset that cuts it.
    bit [36:0] written_words [$];
    int        touched_buffer [LANES][STREAMS][$];

    string failure;

    function new();
      for (int a = 0; a < STORE_WORDS; a++) store_known[a] = 0;
      for (int l = 0; l < LANES; l++) begin
        retired[l] = 0;
        lane_error[l] = 0;
        for (int s = 0; s < STREAMS; s++) begin
          shadow[l][s] = '{default: 0};
          working[l][s] = '{default: 0};
          moved[l][s] = 0;
          moved_exact[l][s] = 1;
          for (int w = 0; w < BUFFER_WORDS; w++) buffer_known[l][s][w] = 0;
        end
      end
    endfunction

    // COMMANDS
    function void load(int first, bit [63:0] words [$]);
      for (int k = 0; k < words.size(); k++) begin
        store[(first + k) % STORE_WORDS] = words[k];
        store_known[(first + k) % STORE_WORDS] = 1;
      end
    endfunction

    // REGISTERS
    function void write_register(int target, int address, bit [31:0] value);
      int s = address / 8;
      int r = address % 8;
      if (target >= LANES) return;
      if (address >= 32 || r == REG_MOVED) return;
      case (r)
        REG_CTRL:    shadow[target][s].ctrl    = value & DESCRIPTOR_MASK[r];
        REG_BASE_LO: shadow[target][s].base_lo = value & DESCRIPTOR_MASK[r];
        REG_BASE_HI: shadow[target][s].base_hi = value & DESCRIPTOR_MASK[r];
        REG_STRIDE0: shadow[target][s].stride0 = value & DESCRIPTOR_MASK[r];
        REG_COUNT0:  shadow[target][s].count0  = value & DESCRIPTOR_MASK[r];
        REG_STRIDE1: shadow[target][s].stride1 = value & DESCRIPTOR_MASK[r];
        default:     shadow[target][s].count1  = value & DESCRIPTOR_MASK[r];
      endcase
    endfunction

    function bit [31:0] descriptor_field(descriptor_t d, int r);
      case (r)
        REG_CTRL:    return d.ctrl;
        REG_BASE_LO: return d.base_lo;
        REG_BASE_HI: return d.base_hi;
        REG_STRIDE0: return d.stride0;
        REG_COUNT0:  return d.count0;
        REG_STRIDE1: return d.stride1;
        default:     return d.count1;
      endcase
    endfunction

    // Lane register value while no kernel runs. The spine registers depend on timing and are
    // predicted by the bench. Returns 0 in exact where the value depends on timing.
    function bit [31:0] lane_register(int target, int address, output bit exact);
      exact = 1;
      if (target >= LANES) return 0;
      if (address < 32) begin
        int s = address / 8;
        int r = address % 8;
        if (r == REG_MOVED) begin
          exact = moved_exact[target][s];
          return {16'h0, moved[target][s]};
        end
        return descriptor_field(shadow[target][s], r);
      end
      if (address == REG_LANE_STATUS) return {30'h0, lane_error[target], 1'b0};
      if (address == REG_RETIRED) return retired[target];
      return 0;
    endfunction

    // MEMORY
    function bit [63:0] read_memory(bit [36:0] word_address);
      if (memory.exists(word_address)) return memory[word_address];
      return memory_pattern(word_address);
    endfunction

    function void write_memory(bit [36:0] word_address, bit [63:0] value);
      memory[word_address] = value;
      if (memory_unknown.exists(word_address)) memory_unknown.delete(word_address);
    endfunction

    function bit memory_known(bit [36:0] word_address);
      return !memory_unknown.exists(word_address);
    endfunction

    // RESETS
    // A core reset clears every lane. If it cut a kernel, the words that kernel writes are unknown.
    function void core_reset(bit kernel_cut);
      if (kernel_cut) begin
        foreach (written_words[k]) memory_unknown[written_words[k]] = 1;
        for (int l = 0; l < LANES; l++)
          for (int s = 0; s < STREAMS; s++)
            for (int k = 0; k < touched_buffer[l][s].size(); k++) buffer_known[l][s][touched_buffer[l][s][k]] = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        retired[l] = 0;
        lane_error[l] = 0;
        for (int s = 0; s < STREAMS; s++) begin
          shadow[l][s] = '{default: 0};
          working[l][s] = '{default: 0};
          moved[l][s] = 0;
          moved_exact[l][s] = 1;
        end
      end
    endfunction

    // STREAM ADDRESSES
    function void decode_stream(int lane, int s);
      descriptor_t d = working[lane][s];
      stream_t st;
      st.mode        = int'(d.ctrl[1:0]);
      st.write       = d.ctrl[2];
      st.out_queue   = d.ctrl[3] ? 5 : 4;
      st.scale       = (d.ctrl[7:4] < 6) ? 6 : int'(d.ctrl[7:4]);
      st.index_queue = int'(d.ctrl[9:8]);
      st.line_base   = {d.base_hi[7:0], d.base_lo[31:6], 6'h0};
      st.row_stride  = {8'h0, d.stride1[31:6], 6'h0};
      st.base_word   = int'(d.base_lo[7:0]);
      st.stride0     = int'(signed'(d.stride0[15:0]));
      st.stride1     = int'(signed'(d.stride1[15:0]));
      st.count0      = longint'(d.count0[15:0]);
      st.count1      = longint'(d.count1[15:0]);
      st.position    = 0;
      st.consumed    = 0;
      st.index_word  = 0;
      if (st.write && st.mode == MODE_INDIRECT) st.mode = MODE_OFF;
      case (st.mode)
        MODE_RESIDENT: st.length = st.count0 * st.count1;
        MODE_STRIDED:  st.length = 8 * st.count0 * st.count1;
        MODE_INDIRECT: st.length = 8 * st.count0;
        default:       st.length = 0;
      endcase
      stream[lane][s] = st;
    endfunction

    function int resident_address(int lane, int s, longint k);
      stream_t st = stream[lane][s];
      longint row = k / st.count0;
      longint column = k % st.count0;
      longint address = st.base_word + row * st.stride1 + column * st.stride0;
      return int'(address & 255);
    endfunction

    // Byte address of line n of a memory stream.
    function bit [39:0] line_address(int lane, int s, longint n);
      stream_t st = stream[lane][s];
      if (st.mode == MODE_INDIRECT) begin
        bit [39:0] offset = {24'h0, indices[lane][s][n]} << st.scale;
        return st.line_base + offset;
      end
      begin
        longint row = n / st.count0;
        longint column = n % st.count0;
        return st.line_base + 40'(row) * st.row_stride + 40'(64 * column);
      end
    endfunction

    function bit is_memory_read(int lane, int s);
      return !stream[lane][s].write &&
             (stream[lane][s].mode == MODE_STRIDED || stream[lane][s].mode == MODE_INDIRECT);
    endfunction

    function bit is_memory_write(int lane, int s);
      return stream[lane][s].write && stream[lane][s].mode == MODE_STRIDED;
    endfunction

    // Lines the stream may fetch or write, and lines that the kernel's consumption needs.
    function longint line_count(int lane, int s);
      if (stream[lane][s].mode == MODE_INDIRECT) return indices[lane][s].size();
      return stream[lane][s].length / 8;
    endfunction

    function longint lines_needed(int lane, int s);
      return (stream[lane][s].consumed + 7) / 8;
    endfunction

    // Word k of a read stream, without side effects other than the known check.
    function bit [63:0] stream_word(int lane, int s, longint k);
      stream_t st = stream[lane][s];
      if (st.mode == MODE_RESIDENT) begin
        int w = resident_address(lane, s, k);
        if (!buffer_known[lane][s][w] && failure == "")
          failure = $sformatf("lane %0d stream %0d reads buffer word %0d, which is not known", lane, s, w);
        return buffer[lane][s][w];
      end
      begin
        bit [39:0] line = line_address(lane, s, k / 8);
        bit [36:0] word_address = line[39:3] + 37'(k % 8);
        if (!memory_known(word_address) && failure == "")
          failure = $sformatf("lane %0d stream %0d reads memory word 0x%0h, which is not known",
                              lane, s, word_address);
        return read_memory(word_address);
      end
    endfunction

    // Indices of an indirect stream come from the read stream that fills its index queue.
    function void collect_indices(int lane, int s);
      stream_t st = stream[lane][s];
      int source = st.index_queue;
      stream_t feed = stream[lane][source];
      longint words = (st.count0 + 3) / 4;
      indices[lane][s].delete();
      if (source == s || feed.write || feed.mode == MODE_OFF) begin
        if (st.count0 > 0 && failure == "")
          failure = $sformatf("lane %0d stream %0d has no read stream on its index queue", lane, s);
        return;
      end
      if (feed.mode == MODE_INDIRECT) begin
        if (failure == "") failure = "an index queue fed by another indirect stream is not modelled";
        return;
      end
      if (words > feed.length) words = feed.length;
      for (longint k = 0; k < words; k++) begin
        bit [63:0] word = stream_word(lane, source, k);
        for (int e = 0; e < 4; e++)
          if (indices[lane][s].size() < st.count0) indices[lane][s].push_back(word[16*e +: 16]);
      end
    endfunction

    // KERNEL EXECUTION
    // Runs a kernel to completion. Returns 0 when a lane would wait for ever, or when the
    // kernel reads words that the model does not know; failure then says why.
    function bit run_kernel(int first, int last, bit [31:0] iterations);
      int body [$];
      int address = first;
      failure = "";
      forever begin
        body.push_back(address);
        if (address == last) break;
        address = (address + 1) % STORE_WORDS;
      end
      foreach (body[k])
        if (!store_known[body[k]] && iterations != 0) begin
          failure = $sformatf("micro-op %0d was never loaded", body[k]);
          return 0;
        end
      written_words.delete();
      for (int l = 0; l < LANES; l++) begin
        retired[l] = 0;
        lane_error[l] = 0;
        for (int s = 0; s < STREAMS; s++) begin
          working[l][s] = shadow[l][s];
          touched_buffer[l][s].delete();
          decode_stream(l, s);
        end
        for (int s = 0; s < STREAMS; s++)
          if (stream[l][s].mode == MODE_INDIRECT) collect_indices(l, s);
      end
      for (int l = 0; l < LANES; l++)
        if (!run_lane(l, body, iterations)) return 0;
      return failure == "";
    endfunction

    function bit run_lane(int lane, int body [$], bit [31:0] iterations);
      longint total = longint'(body.size()) * longint'(iterations);
      longint executed = 0;
      for (int q = 0; q < QUEUES; q++) queues[q].delete();

      // Memory streams use their buffer as staging, so its contents are lost.
      for (int s = 0; s < STREAMS; s++)
        if ((stream[lane][s].mode == MODE_STRIDED || stream[lane][s].mode == MODE_INDIRECT) &&
            stream[lane][s].length > 0)
          for (int w = 0; w < BUFFER_WORDS; w++) buffer_known[lane][s][w] = 0;

      forever begin
        bit progress = 0;
        bit writes_done = 1;

        // read streams fill their queues
        for (int s = 0; s < STREAMS; s++) begin
          if (stream[lane][s].write || stream[lane][s].mode == MODE_OFF) continue;
          while (queues[s].size() < QUEUE_DEPTH && stream[lane][s].position < stream[lane][s].length) begin
            longint k = stream[lane][s].position;
            if (stream[lane][s].mode == MODE_INDIRECT && k % 32 == 0) begin
              int source = stream[lane][s].index_queue;
              if (queues[source].size() == 0) break;
              stream[lane][s].index_word = queues[source].pop_front();
              stream[lane][source].consumed++;
              for (int e = 0; e < 4; e++)
                if (k / 8 + e < indices[lane][s].size() &&
                    indices[lane][s][k / 8 + e] != stream[lane][s].index_word[16*e +: 16] && failure == "")
                  failure = $sformatf("lane %0d stream %0d takes index words that its feed did not make", lane, s);
            end
            queues[s].push_back(stream_word(lane, s, k));
            stream[lane][s].position++;
            progress = 1;
          end
        end

        // micro-ops in order
        while (executed < total) begin
          bit [63:0] uop = store[body[executed % body.size()]];
          if (!issue_uop(lane, uop)) break;
          executed++;
          progress = 1;
        end

        // write streams drain their output queues
        for (int s = 0; s < STREAMS; s++) begin
          stream_t st = stream[lane][s];
          if (!st.write || st.mode == MODE_OFF || st.mode == MODE_INDIRECT) continue;
          while (stream[lane][s].position < st.length && queues[st.out_queue].size() > 0) begin
            write_stream_word(lane, s, queues[st.out_queue].pop_front());
            progress = 1;
          end
          if (stream[lane][s].position < st.length) writes_done = 0;
        end

        if (executed == total && writes_done) break;
        if (!progress) begin
          if (failure == "")
            failure = $sformatf({"lane %0d waits for ever after %0d of %0d micro-ops, with queues ",
                                 "of %0d %0d %0d %0d %0d %0d words and streams at %0d %0d %0d %0d"},
                                lane, executed, total, queues[0].size(), queues[1].size(), queues[2].size(),
                                queues[3].size(), queues[4].size(), queues[5].size(), stream[lane][0].position,
                                stream[lane][1].position, stream[lane][2].position, stream[lane][3].position);
          return 0;
        end
      end

      // counters
      retired[lane] = 32'(total);
      for (int s = 0; s < STREAMS; s++) begin
        stream_t st = stream[lane][s];
        if (st.write) begin
          moved[lane][s] = 16'(st.position);
          moved_exact[lane][s] = 1;
        end else begin
          moved[lane][s] = 16'(st.length);
          moved_exact[lane][s] = (st.mode == MODE_OFF) || (st.consumed == st.length);
          if (st.mode == MODE_OFF) moved[lane][s] = 0;
        end
      end
      return 1;
    endfunction

    // Executes one micro-op if its queues allow it. Returns 0 when it must wait.
    function bit issue_uop(int lane, bit [63:0] uop);
      bit [3:0] op = uop[63:60];
      bit [2:0] source [3] = '{uop[59:57], uop[56:54], uop[53:51]};
      bit       pop [3] = '{uop[47], uop[46], uop[45]};
      bit [2:0] dst = uop[50:48];
      int       shift = int'(uop[44:41]);
      bit [63:0] immediate = {4{uop[39:24]}};
      bit [63:0] operand [3];
      bit        reads [3];
      bit        pop_queue [4];
      bit        active = (op >= OP_MUL && op <= OP_PASS);

      // which sources are read
      reads[0] = active;
      reads[1] = active && op != OP_PASS;
      reads[2] = (op == OP_MAC);
      for (int q = 0; q < 4; q++) pop_queue[q] = 0;
      for (int k = 0; k < 3; k++) begin
        if (!reads[k]) continue;
        if (source[k] < 4) begin
          if (queues[source[k]].size() == 0) return 0;
          if (pop[k]) pop_queue[source[k]] = 1;
        end
      end
      if (active && dst < 6 && queues[dst].size() >= QUEUE_DEPTH) return 0;

      // operands, pops, result
      for (int k = 0; k < 3; k++) begin
        if (!reads[k]) operand[k] = 0;
        else if (source[k] < 4) operand[k] = queues[source[k]][0];
        else if (source[k] == SRC_IMM) operand[k] = immediate;
        else operand[k] = 0;
      end
      for (int q = 0; q < 4; q++)
        if (pop_queue[q]) begin
          void'(queues[q].pop_front());
          stream[lane][q].consumed++;
        end
      if (active && dst < 6) queues[dst].push_back(execute_uop(op, operand[0], operand[1], operand[2], shift));
      return 1;
    endfunction

    function void write_stream_word(int lane, int s, bit [63:0] value);
      longint k = stream[lane][s].position;
      if (stream[lane][s].mode == MODE_RESIDENT) begin
        int w = resident_address(lane, s, k);
        buffer[lane][s][w] = value;
        buffer_known[lane][s][w] = 1;
        touched_buffer[lane][s].push_back(w);
      end else begin
        bit [39:0] line = line_address(lane, s, k / 8);
        bit [36:0] word_address = line[39:3] + 37'(k % 8);
        write_memory(word_address, value);
        written_words.push_back(word_address);
      end
      stream[lane][s].position++;
      stream[lane][s].consumed++;
    endfunction

  endclass

endpackage
