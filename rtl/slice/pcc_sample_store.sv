// Double-buffered pilot samples of the slice and the batch register that feeds the ring engines.
module pcc_sample_store
  import pcc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // PILOTS
  input  logic                               pil_valid,
  input  logic                               pil_buf,
  input  logic [1:0]                         pil_beat,
  input  logic [BEAT_BITS-1:0]               pil_data,

  // FETCH
  input  logic                               fetch,
  input  logic                               fetch_buf,
  input  logic [$clog2(BATCHES)-1:0]         fetch_batch,

  // BATCH
  output logic [BATCH-1:0][SAMPLE_BITS-1:0]  sample_i,
  output logic [BATCH-1:0][SAMPLE_BITS-1:0]  sample_q,
  output logic [BATCH-1:0][ROT_BITS-1:0]     scaled_sum,
  output logic [BATCH-1:0][ROT_BITS-1:0]     scaled_diff,
  output logic [BATCH-1:0]                   sum_exact,
  output logic [BATCH-1:0]                   diff_exact
);

  localparam int SAMPLE_WORD = 2 * SAMPLE_BITS;
  localparam int SLOTS       = 2 ** $clog2(BATCHES);

  logic                                           pil_valid_q;
  logic                                           pil_buf_q;
  logic [1:0]                                     pil_beat_q;
  logic [BEAT_BITS-1:0]                           pil_data_q;

  logic [1:0][ANTENNAS-1:0][SAMPLE_WORD-1:0]      samples;
  logic [BATCH-1:0][1:0][SLOTS-1:0][SAMPLE_WORD-1:0] candidates;
  logic [BATCH-1:0][SAMPLE_WORD-1:0]              chosen;

  logic [BATCH-1:0][ROT_BITS-1:0]                 batch_sum;
  logic [BATCH-1:0][ROT_BITS-1:0]                 batch_diff;

  function automatic logic [ROT_BITS-1:0] scale(input logic signed [ROT_BITS-1:0] v);
    logic signed [ROT_BITS+8:0] product;
    product = (ROT_BITS+9)'(v) * (ROT_BITS+9)'(SCALE_45) + (ROT_BITS+9)'(128);
    return ROT_BITS'(product >>> 8);
  endfunction

  // PILOT CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pil_valid_q <= 1'b0;
    end else begin
      pil_valid_q <= pil_valid;
    end
  end

  always_ff @(posedge clk) begin
    pil_buf_q  <= pil_buf;
    pil_beat_q <= pil_beat;
    pil_data_q <= pil_data;
  end

  // BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar beat = 0; beat < SLICE_BEATS; beat++) begin : g_beat
      logic                                     beat_clk;
      logic [BEAT_SAMPLES-1:0][SAMPLE_WORD-1:0] beat_samples;

      pcc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pil_valid_q && pil_buf_q == 1'(b) && pil_beat_q == 2'(beat)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_samples <= pil_data_q;
      end

      assign samples[b][beat*BEAT_SAMPLES +: BEAT_SAMPLES] = beat_samples;
    end
  end

  // BATCH SELECT
  // Lanes past the last antenna read a zero sample.
  always_comb begin
    candidates = '0;
    for (int j = 0; j < BATCH; j++) begin
      for (int b = 0; b < BATCHES; b++) begin
        if (BATCH * b + j < ANTENNAS) begin
          candidates[j][0][b] = samples[0][BATCH*b + j];
          candidates[j][1][b] = samples[1][BATCH*b + j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      chosen[j] = candidates[j][fetch_buf][fetch_batch];
    end
  end

  // BATCH REGISTER
  always_ff @(posedge clk) begin
    if (fetch) begin
      for (int j = 0; j < BATCH; j++) begin
        sample_i[j]   <= chosen[j][SAMPLE_BITS-1:0];
        sample_q[j]   <= chosen[j][SAMPLE_WORD-1:SAMPLE_BITS];
        batch_sum[j]  <= ROT_BITS'(signed'(chosen[j][SAMPLE_BITS-1:0]))
                       + ROT_BITS'(signed'(chosen[j][SAMPLE_WORD-1:SAMPLE_BITS]));
        batch_diff[j] <= ROT_BITS'(signed'(chosen[j][SAMPLE_BITS-1:0]))
                       - ROT_BITS'(signed'(chosen[j][SAMPLE_WORD-1:SAMPLE_BITS]));
      end
    end
  end

  // SCALED SUMS
  // These do not depend on the phase, so they are formed once here for all
  // rings.
  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      scaled_sum[j]  = scale(batch_sum[j]);
      scaled_diff[j] = scale(batch_diff[j]);
      sum_exact[j]   = batch_sum[j][7:0] == 8'h80;     // 181 v + 128 is a multiple of 256
      diff_exact[j]  = batch_diff[j][7:0] == 8'h80;
    end
  end

endmodule
