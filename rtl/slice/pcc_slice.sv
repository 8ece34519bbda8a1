// Correlator slice: one 32-antenna subarray, eight ring engines and their banks.
module pcc_slice
  import pcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // PILOTS
  input  logic                 pil_valid,
  input  logic                 pil_buf,
  input  logic [1:0]           pil_beat,
  input  logic [BEAT_BITS-1:0] pil_data,

  // CONTROL
  input  logic                 ctl_start,
  input  logic                 ctl_first,
  input  logic                 ctl_buf,

  // COEFFICIENTS
  input  logic                 cfg_we,
  input  logic [6:0]           cfg_addr,      // {word, ring}
  input  logic [31:0]          cfg_data,

  // READOUT
  input  logic                 rdo_req,
  input  logic [2:0]           rdo_ring,
  input  logic [6:0]           rdo_angle,
  output logic [RDO_BITS-1:0]  rdo_data,

  // DOWNLINK BUS
  input  logic [DL_BITS-1:0]   dl_in,
  output logic [DL_BITS-1:0]   dl_out,

  // SCAN
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  logic                                        rst_n_q;

  logic                                        fetch;
  logic                                        fetch_buf;
  logic [$clog2(BATCHES)-1:0]                  fetch_batch;
  logic                                        fetch_last;
  logic                                        step_valid;
  logic [6:0]                                  step_angle;
  logic                                        step_clear;
  logic                                        engine_clock_enable;

  logic [BATCH-1:0][SAMPLE_BITS-1:0]           sample_i;
  logic [BATCH-1:0][SAMPLE_BITS-1:0]           sample_q;
  logic [BATCH-1:0][ROT_BITS-1:0]              scaled_sum;
  logic [BATCH-1:0][ROT_BITS-1:0]              scaled_diff;
  logic [BATCH-1:0]                            sum_exact;
  logic [BATCH-1:0]                            diff_exact;

  logic [RINGS-1:0][BATCH-1:0][PHASE_BITS-1:0] seed_p;
  logic [RINGS-1:0][BATCH-1:0][PHASE_BITS-1:0] seed_d;
  logic [RINGS-1:0][BATCH-1:0][PHASE_BITS-1:0] seed_q;

  logic [RINGS-1:0]                            read_select;
  logic [6:0]                                  read_angle;
  logic [RINGS-1:0][2*ACC_BITS-1:0]            bank_data;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SEQUENCER
  pcc_slice_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .ctl_start           (ctl_start),
    .ctl_first           (ctl_first),
    .ctl_buf             (ctl_buf),
    .fetch               (fetch),
    .fetch_buf           (fetch_buf),
    .fetch_batch         (fetch_batch),
    .fetch_last          (fetch_last),
    .step_valid          (step_valid),
    .step_angle          (step_angle),
    .step_clear          (step_clear),
    .engine_clock_enable (engine_clock_enable)
  );

  // SAMPLES
  pcc_sample_store u_sample_store (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .pil_valid   (pil_valid),
    .pil_buf     (pil_buf),
    .pil_beat    (pil_beat),
    .pil_data    (pil_data),
    .fetch       (fetch),
    .fetch_buf   (fetch_buf),
    .fetch_batch (fetch_batch),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .scaled_sum  (scaled_sum),
    .scaled_diff (scaled_diff),
    .sum_exact   (sum_exact),
    .diff_exact  (diff_exact)
  );

  // SEEDS
  pcc_seed_unit u_seed_unit (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .fetch      (fetch),
    .fetch_last (fetch_last),
    .seed_p     (seed_p),
    .seed_d     (seed_d),
    .seed_q     (seed_q)
  );

  // RING ENGINES
  for (genvar r = 0; r < RINGS; r++) begin : g_ring_engine
    pcc_ring_engine u_ring_engine (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .scan_en      (scan_en),
      .clock_enable (engine_clock_enable),
      .fetch        (fetch),
      .step_valid   (step_valid),
      .step_angle   (step_angle),
      .step_clear   (step_clear),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .scaled_sum   (scaled_sum),
      .scaled_diff  (scaled_diff),
      .sum_exact    (sum_exact),
      .diff_exact   (diff_exact),
      .seed_p       (seed_p[r]),
      .seed_d       (seed_d[r]),
      .seed_q       (seed_q[r]),
      .rdo_select   (read_select[r]),
      .rdo_angle    (read_angle),
      .bank_data    (bank_data[r])
    );
  end

  // READOUT
  pcc_readout_mux u_readout_mux (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .rdo_req     (rdo_req),
    .rdo_ring    (rdo_ring),
    .rdo_angle   (rdo_angle),
    .rdo_data    (rdo_data),
    .read_select (read_select),
    .read_angle  (read_angle),
    .bank_data   (bank_data)
  );

  // DOWNLINK BUS
  pcc_bus_stage u_bus_stage (
    .clk    (clk),
    .dl_in  (dl_in),
    .dl_out (dl_out)
  );

  // SCAN
  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
