// One register stage of the downlink bus across the slice.
module pcc_bus_stage
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic [DL_BITS-1:0] dl_in,
  output logic [DL_BITS-1:0] dl_out
);

  always_ff @(posedge clk) begin
    dl_out <= dl_in;
  end

endmodule
