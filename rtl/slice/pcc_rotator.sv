// Rotation of one sample by its phase rounded to eighths of a turn.
module pcc_rotator
  import pcc_pkg::*;
(
  input  logic                        clk,
  input  logic [3:0]                  phase_top,     // phase bits 31:28
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  input  logic signed [ROT_BITS-1:0]  scaled_sum,    // s(I + Q)
  input  logic signed [ROT_BITS-1:0]  scaled_diff,   // s(I - Q)
  input  logic                        sum_exact,
  input  logic                        diff_exact,
  output logic signed [ROT_BITS-1:0]  rot_i,
  output logic signed [ROT_BITS-1:0]  rot_q
);

  logic [2:0]                k;
  logic signed [ROT_BITS-1:0] pick_i;
  logic signed [ROT_BITS-1:0] pick_q;
  logic                      exact_i;
  logic                      exact_q;
  logic                      negate_i;
  logic                      negate_q;

  logic [ROT_BITS-1:0]       flip_i;
  logic [ROT_BITS-1:0]       flip_q;
  logic [1:0]                carry_i;
  logic [1:0]                carry_q;

  // ROTATION INDEX
  assign k = phase_top[3:1] + {2'b00, phase_top[0]};

  // SELECT
  always_comb begin
    unique case (k[1:0])
      2'd0: begin
        pick_i  = ROT_BITS'(sample_i);
        exact_i = 1'b0;
        pick_q  = ROT_BITS'(sample_q);
        exact_q = 1'b0;
      end
      2'd1: begin
        pick_i  = scaled_diff;
        exact_i = diff_exact;
        pick_q  = scaled_sum;
        exact_q = sum_exact;
      end
      2'd2: begin
        pick_i  = ROT_BITS'(sample_q);
        exact_i = 1'b0;
        pick_q  = ROT_BITS'(sample_i);
        exact_q = 1'b0;
      end
      2'd3: begin
        pick_i  = scaled_sum;
        exact_i = sum_exact;
        pick_q  = scaled_diff;
        exact_q = diff_exact;
      end
    endcase
  end

  assign negate_i = k[2] ^ k[1];
  assign negate_q = k[2];

  // STAGE ONE
  // s(-v) is one above -s(v) when 181 v + 128 is a multiple of 256, because
  // the shift rounds toward minus infinity, so an exact scaled value takes
  // one more count when it is negated.
  always_ff @(posedge clk) begin
    flip_i  <= negate_i ? ~pick_i : pick_i;
    flip_q  <= negate_q ? ~pick_q : pick_q;
    carry_i <= negate_i ? {exact_i, ~exact_i} : 2'd0;
    carry_q <= negate_q ? {exact_q, ~exact_q} : 2'd0;
  end

  // STAGE TWO
  always_ff @(posedge clk) begin
    rot_i <= flip_i + ROT_BITS'(carry_i);
    rot_q <= flip_q + ROT_BITS'(carry_q);
  end

endmodule
