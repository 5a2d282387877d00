// One register stage of the pixel-tile bus, without reset.
module dsc_pixel_stage (
  input  logic         clk,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_last  <= in_last;
    out_data  <= in_data;
  end

endmodule
