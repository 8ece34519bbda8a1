// Coefficient storage and the antenna steppers that prepare the lane seeds of the next batch.
module pcc_seed_unit
  import pcc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // COEFFICIENTS
  input  logic                                        cfg_we,
  input  logic [6:0]                                  cfg_addr,      // {word, ring}
  input  logic [31:0]                                 cfg_data,

  // SEQUENCE
  input  logic                                        fetch,
  input  logic                                        fetch_last,

  // SEEDS
  output logic [RINGS-1:0][BATCH-1:0][PHASE_BITS-1:0] seed_p,
  output logic [RINGS-1:0][BATCH-1:0][PHASE_BITS-1:0] seed_d,
  output logic [RINGS-1:0][BATCH-1:0][PHASE_BITS-1:0] seed_q
);

  localparam int QUANTITIES = 3;                   // p0, d0 and q

  logic                                                  cfg_we_q;
  logic [6:0]                                            cfg_addr_q;
  logic [31:0]                                           cfg_data_q;

  logic [RINGS-1:0][COEF_WORDS-1:0][PHASE_BITS-1:0]      coef;

  logic                                                  advance;
  logic                                                  advance_last;
  logic [$clog2(BATCH+1)-1:0]                            emits_left;
  logic                                                  restart;
  logic                                                  emit;
  logic                                                  stepper_clk;

  logic [RINGS-1:0][QUANTITIES-1:0][BATCH-1:0][PHASE_BITS-1:0] seeds;
  logic [RINGS-1:0][QUANTITIES-1:0][PHASE_BITS-1:0]      diff;

  // COEFFICIENT CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we_q <= 1'b0;
    end else begin
      cfg_we_q <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // COEFFICIENT STORAGE
  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      for (int w = 0; w < COEF_WORDS; w++) begin
        if (cfg_we_q && cfg_addr_q == {4'(w), 3'(r)}) begin
          coef[r][w] <= cfg_data_q;
        end
      end
    end
  end

  // STEPPER CONTROL
  // Each batch load starts B steps that fill the seeds of the next batch.
  // After the last batch, a reset or a coefficient write, the steppers start
  // again from antenna 0 and have the seeds of batch 0 ready B cycles later.
  // A symbol must therefore start at least B cycles after the last
  // coefficient write, which the first pilot vector of a search always allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    advance_last <= fetch_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_we_q) begin
      emits_left <= ($clog2(BATCH+1))'(BATCH);
      restart    <= 1'b1;
    end else if (advance) begin
      emits_left <= ($clog2(BATCH+1))'(BATCH);
      restart    <= advance_last;
    end else if (emit) begin
      emits_left <= emits_left - 1'b1;
      restart    <= 1'b0;
    end
  end

  assign emit = emits_left != '0;

  pcc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (stepper_clk)
  );

  // STEPPERS
  always_ff @(posedge stepper_clk) begin
    for (int r = 0; r < RINGS; r++) begin
      for (int x = 0; x < QUANTITIES; x++) begin
        seeds[r][x][BATCH-2:0] <= seeds[r][x][BATCH-1:1];
        if (restart) begin
          seeds[r][x][BATCH-1] <= coef[r][3*x];
          diff[r][x]           <= coef[r][3*x + 1];
        end else begin
          seeds[r][x][BATCH-1] <= seeds[r][x][BATCH-1] + diff[r][x];
          diff[r][x]           <= diff[r][x] + coef[r][3*x + 2];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      seed_p[r] = seeds[r][0];
      seed_d[r] = seeds[r][1];
      seed_q[r] = seeds[r][2];
    end
  end

endmodule
