// Angle key that breaks ties between equal magnitudes, the lower key winning.
module pcc_angle_key (
  input  logic [6:0] angle,
  output logic [7:0] key          // one bit wider than the angle
);

  assign key = {1'b0, angle};

endmodule
