// Read-after-write compare of the late change, as the lane's layout ECO builds it.
module dsc_lane_read_hold (
  input  logic [7:0]           pend_valid,
  input  logic [7:0][1:0]      pend_buffer,
  input  logic [7:0][7:0]      pend_word,
  input  logic [3:0]           read_memory,
  input  logic [3:0][7:0]      read_next_word,
  input  logic [3:0][1:0][6:0] read_pending_row,
  input  logic [3:0]           read_second,
  input  logic [1:0]           drain_buffer,
  input  logic [6:0]           drain_row,
  output logic [4:0]           read_hold             // streams 0 to 3, then the drain
);

  // CANDIDATE ROWS
  // Each stream's two rows are chosen before the compares, so that a pending commit meets two
  // rows of its stream rather than four. The row after an odd memory word is the second row.
  logic [3:0][6:0] first_row;
  logic [3:0][6:0] second_row;
  logic [3:0][7:0] first_hit;
  logic [3:0][7:0] second_hit;
  logic [7:0]      drain_hit;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first_row[s]  = read_memory[s] ? read_next_word[s][7:1] : read_pending_row[s][0];
      second_row[s] = read_memory[s] ? read_next_word[s][7:1] + 7'(read_next_word[s][0]) : read_pending_row[s][1];
      for (int i = 0; i < 8; i++) begin
        first_hit[s][i]  = pend_valid[i] && pend_buffer[i] == 2'(s) && pend_word[i][7:1] == first_row[s];
        second_hit[s][i] = pend_valid[i] && pend_buffer[i] == 2'(s) && pend_word[i][7:1] == second_row[s];
      end
      read_hold[s] = first_hit[s] != 8'd0 || (read_second[s] && second_hit[s] != 8'd0);
    end
    for (int i = 0; i < 8; i++) begin
      drain_hit[i] = pend_valid[i] && pend_buffer[i] == drain_buffer && pend_word[i][7:1] == drain_row;
    end
    read_hold[4] = drain_hit != 8'd0;
  end

endmodule
