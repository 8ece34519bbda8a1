// Readout datapath from the slices' bank words to the result register.
module pcc_readout
  import pcc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // REQUESTS
  input  logic                            rdo_req,
  input  logic                            rdo_first,
  input  logic                            rdo_last,
  input  logic                            rdo_window,
  input  logic [2:0]                      rdo_ring,
  input  logic [6:0]                      rdo_angle,
  input  logic [SLICES-1:0][RDO_BITS-1:0] rdo_data,

  // SEQUENCER
  output logic                            far_done,
  output logic [6:0]                      window_start,
  output logic                            search_end,
  output logic                            result_free,

  // RESULTS
  output logic [31:0]                     res_data,
  output logic                            res_valid,
  input  logic                            res_ready
);

  localparam int COLUMNS      = SLICES / 2;
  localparam int TAG_STAGES   = 11;                     // request at edge 0, magnitude at edge 11
  localparam int PIECE_BITS   = 8;
  localparam int TOP_BITS     = TOTAL_BITS - 2 * PIECE_BITS;
  localparam int PRODUCT_BITS = 2 * (PIECE_BITS + 1);

  typedef struct packed {
    logic       first;
    logic       last;
    logic       window;
    logic [2:0] ring;
    logic [6:0] angle;
  } request_tag_t;

  // REQUEST TAGS
  logic [TAG_STAGES-1:0] tag_valid;
  request_tag_t          tag [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], rdo_req};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= '{first: rdo_first, last: rdo_last, window: rdo_window,
                ring: rdo_ring, angle: rdo_angle};
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // CAPTURE (EDGE 4)
  logic signed [ACC_BITS-1:0] slice_sum [2][SLICES];    // I and Q

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_sum[0][s] <= rdo_data[s][ACC_BITS-1:0];
      slice_sum[1][s] <= rdo_data[s][2*ACC_BITS-1:ACC_BITS];
    end
  end

  // SUMS AND SQUARES (EDGES 5 TO 11)
  logic [MAG_BITS-1:0] square [2];

  // The eight slices are added in three two-input stages, so no stage carries a four-input add
  // across the spine. The west and east halves are summed at edge 6 beside their columns.
  // A total is cut into a signed top piece and two unsigned bytes. Their six products are
  // registered at edge 8 and shifted into place at edges 9 and 10, so no stage holds a 25-bit
  // multiplier. The upper three and lower three products are summed at edge 9 and the two partial
  // sums at edge 10: the six-input sum in one stage was 16 logic levels and missed the placed clock.
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [ACC_BITS:0]       column_sum [COLUMNS];
    logic signed [ACC_BITS+1:0]     half_sum [2];           // west and east columns
    logic signed [TOTAL_BITS-1:0]   total;
    logic signed [TOP_BITS-1:0]     top_piece;
    logic signed [PIECE_BITS:0]     middle_piece;           // zero extended
    logic signed [PIECE_BITS:0]     low_piece;              // zero extended
    logic signed [PRODUCT_BITS-1:0] top_top;
    logic signed [PRODUCT_BITS-1:0] top_middle;
    logic signed [PRODUCT_BITS-1:0] top_low;
    logic signed [PRODUCT_BITS-1:0] middle_middle;
    logic signed [PRODUCT_BITS-1:0] middle_low;
    logic signed [PRODUCT_BITS-1:0] low_low;
    logic        [MAG_BITS-1:0]     upper_sum;
    logic        [MAG_BITS-1:0]     lower_sum;

    assign top_piece    = total[TOTAL_BITS-1:2*PIECE_BITS];
    assign middle_piece = {1'b0, total[2*PIECE_BITS-1:PIECE_BITS]};
    assign low_piece    = {1'b0, total[PIECE_BITS-1:0]};

    always_ff @(posedge clk) begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_sum[column] <= slice_sum[c][column] + slice_sum[c][column+COLUMNS];
      end

      for (int half = 0; half < 2; half++) begin
        half_sum[half] <= (ACC_BITS+2)'(column_sum[2*half]) + (ACC_BITS+2)'(column_sum[2*half+1]);
      end

      total <= TOTAL_BITS'(half_sum[0]) + TOTAL_BITS'(half_sum[1]);

      top_top       <= top_piece * top_piece;
      top_middle    <= top_piece * middle_piece;
      top_low       <= top_piece * low_piece;
      middle_middle <= middle_piece * middle_piece;
      middle_low    <= middle_piece * low_piece;
      low_low       <= low_piece * low_piece;

      upper_sum <= (MAG_BITS'(top_top) << 4*PIECE_BITS)
                   + (MAG_BITS'(top_middle) << 3*PIECE_BITS + 1)
                   + (MAG_BITS'(middle_middle) << 2*PIECE_BITS);
      lower_sum <= (MAG_BITS'(top_low) << 2*PIECE_BITS + 1)
                   + (MAG_BITS'(middle_low) << PIECE_BITS + 1)
                   + MAG_BITS'(low_low);

      square[c] <= upper_sum + lower_sum;
    end
  end

  logic [MAG_BITS-1:0] magnitude;

  always_ff @(posedge clk) begin
    magnitude <= square[0] + square[1];
  end

  // COMPARE (EDGE 12)
  logic [MAG_BITS-1:0] best_magnitude;
  logic [6:0]          best_angle;
  logic [2:0]          best_ring;
  logic                pass_done;
  logic                pass_window;

  pcc_compare u_compare (
    .clk                (clk),
    .candidate_valid    (tag_valid[TAG_STAGES-1]),
    .candidate_first    (tag[TAG_STAGES-1].first),
    .candidate_magnitude(magnitude),
    .candidate_angle    (tag[TAG_STAGES-1].angle),
    .candidate_ring     (tag[TAG_STAGES-1].ring),
    .best_magnitude     (best_magnitude),
    .best_angle         (best_angle),
    .best_ring          (best_ring)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= tag_valid[TAG_STAGES-1] && tag[TAG_STAGES-1].last;
    end
    pass_window <= tag[TAG_STAGES-1].window;
  end

  assign far_done = pass_done && !pass_window;

  // WINDOW START
  always_comb begin
    if (best_angle < 7'd2) begin
      window_start = '0;
    end else if (best_angle > 7'(ANGLES - 3)) begin
      window_start = 7'(ANGLES - 5);
    end else begin
      window_start = best_angle - 7'd2;
    end
  end

  // RESULT FORMAT (EDGES 13 AND 14)
  function automatic logic [5:0] bit_length(input logic [MAG_BITS-1:0] value);
    bit_length = '0;
    for (int i = 0; i < MAG_BITS; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  logic                format_valid;
  logic [5:0]          magnitude_length;
  logic [9:0]          mantissa;
  logic [5:0]          search_count;
  logic                res_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= pass_done && pass_window;
    end
    magnitude_length <= bit_length(best_magnitude);
  end

  // The ten bits after the leading one, which lands on bit 10 before the cut
  assign mantissa = 10'({best_magnitude, 10'b0} >> (magnitude_length - 6'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q  <= 1'b0;
      search_count <= '0;
    end else if (format_valid) begin
      res_valid_q  <= 1'b1;
      search_count <= search_count + 1'b1;
    end else if (res_ready) begin
      res_valid_q  <= 1'b0;
    end
  end

  // res_valid_q clears only at the edge that clears the result register, so rst_n also holds
  // res_valid low to keep that edge from taking the word.
  assign res_valid = res_valid_q && rst_n;

  always_ff @(posedge clk) begin
    if (format_valid) begin
      res_data <= {magnitude_length, mantissa, search_count, best_ring, best_angle};
    end
  end

  assign search_end  = format_valid;
  assign result_free = !res_valid_q || res_ready;

  // CHECKS
  // The checks start with the first reset, since the state before it is unknown (gate simulation
  // starts from random values).
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && format_valid) begin
      assert (!res_valid_q) else $error("pcc_readout: result register still full");
    end
  end

endmodule
