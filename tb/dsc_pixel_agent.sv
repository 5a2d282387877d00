`timescale 1ns/1ps
module dsc_pixel_agent (
  input  logic         clk,
  output logic         pix_in_valid,
  output logic         pix_in_last,
  output logic [255:0] pix_in_data,
  input  logic         pix_out_valid,
  input  logic         pix_out_last,
  input  logic [255:0] pix_out_data
);

  localparam int STAGES = 3;

  int valid_percent = 70;
  int tile_beats    = 16;

  typedef struct {
    logic         valid;
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t  sent [$];                     // what was on the input before each edge
  int     errors;
  longint beats_in;
  longint beats_out;
  int     tile_position;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t pixel bus: %s", $realtime, text);
  endfunction

  initial begin
    pix_in_valid = 1'b0;
    pix_in_last = 1'b0;
    pix_in_data = '0;
    errors = 0;
    beats_in = 0;
    beats_out = 0;
    tile_position = 0;
  end

  // The input is driven from time zero on, resets included, so the output must be known three
  // cycles later.
  always @(posedge clk) begin
    beat_t now;
    now.valid = pix_in_valid;
    now.last = pix_in_last;
    now.data = pix_in_data;
    sent.push_back(now);
    if (now.valid) beats_in++;

    if (sent.size() > STAGES) begin
      automatic beat_t due = sent.pop_front();
      if (pix_out_valid !== due.valid) begin
        fail($sformatf("pix_out_valid %b, expected %b", pix_out_valid, due.valid));
      end else if (due.valid) begin
        beats_out++;
        if (pix_out_last !== due.last) fail($sformatf("pix_out_last %b, expected %b", pix_out_last, due.last));
        if (pix_out_data !== due.data) fail("pix_out_data differs from the beat sent three cycles earlier");
      end
    end

    if ($urandom_range(0, 99) < valid_percent) begin
      logic [255:0] data;
      for (int k = 0; k < 8; k++) data[32*k +: 32] = $urandom();
      tile_position = (tile_position + 1) % tile_beats;
      pix_in_valid <= 1'b1;
      pix_in_last <= (tile_position == 0);
      pix_in_data <= data;
    end else begin
      pix_in_valid <= 1'b0;
      pix_in_last <= 1'($urandom());
      pix_in_data <= {8{$urandom()}};
    end
  end

endmodule
