// Running maximum of the readout candidates by magnitude, angle key and ring.
module pcc_compare
  import pcc_pkg::*;
(
  input  logic                clk,

  // CANDIDATE
  input  logic                candidate_valid,
  input  logic                candidate_first,
  input  logic [MAG_BITS-1:0] candidate_magnitude,
  input  logic [6:0]          candidate_angle,
  input  logic [2:0]          candidate_ring,

  // BEST
  output logic [MAG_BITS-1:0] best_magnitude,
  output logic [6:0]          best_angle,
  output logic [2:0]          best_ring
);

  logic [7:0] candidate_key;
  logic [7:0] best_key;
  logic       better;

  pcc_angle_key u_angle_key (
    .angle(candidate_angle),
    .key  (candidate_key)
  );

  // ORDER
  always_comb begin
    if (candidate_magnitude != best_magnitude) begin
      better = candidate_magnitude > best_magnitude;
    end else if (candidate_key != best_key) begin
      better = candidate_key < best_key;
    end else begin
      better = candidate_ring < best_ring;
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_first || better)) begin
      best_magnitude <= candidate_magnitude;
      best_key       <= candidate_key;
      best_angle     <= candidate_angle;
      best_ring      <= candidate_ring;
    end
  end

endmodule
