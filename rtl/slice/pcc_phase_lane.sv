// Phase of one antenna lane, stepped once per angle.
module pcc_phase_lane
  import pcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  load_clk,      // edge at each batch load only
  input  logic                  load,
  input  logic [PHASE_BITS-1:0] seed_p,
  input  logic [PHASE_BITS-1:0] seed_d,
  input  logic [PHASE_BITS-1:0] seed_q,
  output logic [PHASE_BITS-1:0] p
);

  logic [PHASE_BITS-1:0] d;
  logic [PHASE_BITS-1:0] dd;

  always_ff @(posedge clk) begin
    if (load) begin
      p <= seed_p;
      d <= seed_d;
    end else begin
      p <= p + d;
      d <= d + dd;
    end
  end

  always_ff @(posedge load_clk) begin
    dd <= seed_q;
  end

endmodule
