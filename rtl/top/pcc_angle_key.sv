// Angle tie-break key: of two equal magnitudes the lower key wins.
module pcc_angle_key (
  input  logic [6:0] angle,
  output logic [7:0] key          // one bit wider than the angle
);

  assign key = {1'b0, angle};

endmodule
