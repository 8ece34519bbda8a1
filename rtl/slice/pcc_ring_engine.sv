// Ring engine: phase lanes, rotators and the read-modify-write of one ring's bank.
module pcc_ring_engine
  import pcc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 clock_enable,

  // SEQUENCE
  input  logic                                 fetch,
  input  logic                                 step_valid,
  input  logic [6:0]                           step_angle,
  input  logic                                 step_clear,

  // BATCH
  input  logic [BATCH-1:0][SAMPLE_BITS-1:0]    sample_i,
  input  logic [BATCH-1:0][SAMPLE_BITS-1:0]    sample_q,
  input  logic [BATCH-1:0][ROT_BITS-1:0]       scaled_sum,
  input  logic [BATCH-1:0][ROT_BITS-1:0]       scaled_diff,
  input  logic [BATCH-1:0]                     sum_exact,
  input  logic [BATCH-1:0]                     diff_exact,

  // SEEDS
  input  logic [BATCH-1:0][PHASE_BITS-1:0]     seed_p,
  input  logic [BATCH-1:0][PHASE_BITS-1:0]     seed_d,
  input  logic [BATCH-1:0][PHASE_BITS-1:0]     seed_q,

  // READOUT
  input  logic                                 rdo_select,
  input  logic [6:0]                           rdo_angle,
  output logic [2*ACC_BITS-1:0]                bank_data
);

  localparam int SUM_BITS = ROT_BITS + $clog2(BATCH);

  logic                                  engine_clk;
  logic                                  load_clk;

  logic                                  load;
  logic                                  read_valid;
  logic [6:0]                            read_angle;
  logic                                  read_clear;
  logic                                  write_valid;
  logic [6:0]                            write_angle;
  logic                                  write_clear;

  logic [BATCH-1:0][SAMPLE_BITS-1:0]     copy_i;
  logic [BATCH-1:0][SAMPLE_BITS-1:0]     copy_q;
  logic [BATCH-1:0][ROT_BITS-1:0]        copy_sum;
  logic [BATCH-1:0][ROT_BITS-1:0]        copy_diff;
  logic [BATCH-1:0]                      copy_sum_exact;
  logic [BATCH-1:0]                      copy_diff_exact;

  logic [BATCH-1:0][PHASE_BITS-1:0]      phase;
  logic [BATCH-1:0][ROT_BITS-1:0]        rot_i;
  logic [BATCH-1:0][ROT_BITS-1:0]        rot_q;

  logic signed [SUM_BITS-1:0]            total_i;
  logic signed [SUM_BITS-1:0]            total_q;
  logic signed [SUM_BITS-1:0]            batch_sum_i;
  logic signed [SUM_BITS-1:0]            batch_sum_q;

  logic                                  read_en;
  logic [6:0]                            read_addr;
  logic [2*ACC_BITS-1:0]                 base;
  logic [ACC_BITS-1:0]                   acc_i;
  logic [ACC_BITS-1:0]                   acc_q;

  // CLOCK GATES
  pcc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  pcc_clock_gate u_load_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load        <= 1'b0;
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      load        <= fetch;
      read_valid  <= step_valid;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_angle  <= step_angle;
    read_clear  <= step_clear;
    write_angle <= read_angle;
    write_clear <= read_clear;
  end

  // SAMPLE COPY
  always_ff @(posedge load_clk) begin
    copy_i          <= sample_i;
    copy_q          <= sample_q;
    copy_sum        <= scaled_sum;
    copy_diff       <= scaled_diff;
    copy_sum_exact  <= sum_exact;
    copy_diff_exact <= diff_exact;
  end

  // LANES
  for (genvar j = 0; j < BATCH; j++) begin : g_lane
    pcc_phase_lane u_phase_lane (
      .clk      (engine_clk),
      .load_clk (load_clk),
      .load     (load),
      .seed_p   (seed_p[j]),
      .seed_d   (seed_d[j]),
      .seed_q   (seed_q[j]),
      .p        (phase[j])
    );

    pcc_rotator u_rotator (
      .clk         (engine_clk),
      .phase_top   (phase[j][PHASE_BITS-1 -: 4]),
      .sample_i    (copy_i[j]),
      .sample_q    (copy_q[j]),
      .scaled_sum  (copy_sum[j]),
      .scaled_diff (copy_diff[j]),
      .sum_exact   (copy_sum_exact[j]),
      .diff_exact  (copy_diff_exact[j]),
      .rot_i       (rot_i[j]),
      .rot_q       (rot_q[j])
    );
  end

  // BATCH SUM
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int j = 0; j < BATCH; j++) begin
      total_i = total_i + SUM_BITS'(signed'(rot_i[j]));
      total_q = total_q + SUM_BITS'(signed'(rot_q[j]));
    end
  end

  always_ff @(posedge engine_clk) begin
    batch_sum_i <= total_i;
    batch_sum_q <= total_q;
  end

  // ACCUMULATE
  // The read data arrives late in the cycle, so only the low SUM_BITS bits
  // take a full adder. The upper bits of the word move by the low carry less
  // the sign of the batch sum, and the three candidates for them are formed
  // beside the low adder.
  function automatic logic [ACC_BITS-1:0] accumulate(input logic [ACC_BITS-1:0] word,
                                                     input logic [SUM_BITS-1:0] sum);
    logic [SUM_BITS:0]            low;
    logic [ACC_BITS-SUM_BITS-1:0] high;
    low  = {1'b0, word[SUM_BITS-1:0]} + {1'b0, sum};
    high = word[ACC_BITS-1:SUM_BITS];
    unique case ({low[SUM_BITS], sum[SUM_BITS-1]})
      2'b10:   return {high + 1'b1, low[SUM_BITS-1:0]};
      2'b01:   return {high - 1'b1, low[SUM_BITS-1:0]};
      default: return {high, low[SUM_BITS-1:0]};
    endcase
  endfunction

  assign base  = write_clear ? '0 : bank_data;
  assign acc_i = accumulate(base[ACC_BITS-1:0], batch_sum_i);
  assign acc_q = accumulate(base[2*ACC_BITS-1:ACC_BITS], batch_sum_q);

  // BANK
  // The readout owns the read port while it requests this bank.
  assign read_en   = rdo_select || (read_valid && !read_clear);
  assign read_addr = rdo_select ? rdo_angle : read_angle;

  pcc_bank u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (bank_data),
    .write_en   (write_valid),
    .write_addr (write_angle),
    .write_data ({acc_q, acc_i})
  );

endmodule
