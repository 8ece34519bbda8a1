// Original and mutated sample store of one slice, fed by the top's pilot input and sequencers.
module pilot_path_miter
  import pcc_pkg::*;
#(
  parameter int SLICE = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BEAT_BITS-1:0] s_axis_pilot_tdata,
  input  logic                 s_axis_pilot_tvalid,
  input  logic                 s_axis_pilot_tlast,
  input  logic                 enable,
  input  logic [6:0]           symbols,
  input  logic                 frame_error_clear,
  input  logic                 result_free,
  input  logic                 far_done,
  input  logic [6:0]           window_start,
  input  logic                 search_end,

  // PROBES
  // These inputs stand for nets inside the copies, so the invariants below can name them.
  input  logic [1279:0]        gold_slots,        // buffers, 160 bits for each buffer and beat
  input  logic [1279:0]        gate_slots,
  input  logic [7:0]           gold_writes,       // clock gate enable of each buffer and beat
  input  logic [7:0]           gate_writes,
  input  logic [163:0]         gold_held,         // pil_valid_q, pil_buf_q, pil_beat_q, pil_data_q
  input  logic [162:0]         gate_held,         // without pil_valid_q
  input  logic [SLICES-1:0]    north_valid,       // a slice's pilot set takes a beat
  input  logic [167:0]         gold_batch_regs,   // sample_i, sample_q, batch_sum, batch_diff
  input  logic [167:0]         gate_batch_regs,
  output logic                 differ,
  output logic                 lemma_fails,
  output logic                 bad,
  output logic                 outputs_fail
);

  localparam int BATCH_BITS = BATCH * (2 * SAMPLE_BITS + 2 * ROT_BITS + 2);

  // TOP
  logic                             rst_n_q;
  logic                             tready;
  logic                             frame_error;
  logic                             buffer_release;
  logic                             search_start;
  logic                             vector_done;
  logic                             vector_buf;
  logic                             vector_first;
  logic                             vector_last;
  logic [SLICES-1:0]                pil_valid;
  logic [SLICES-1:0]                pil_buf;
  logic [SLICES-1:0][1:0]           pil_beat;
  logic [SLICES-1:0][BEAT_BITS-1:0] pil_data;
  logic                             ctl_start;
  logic                             ctl_first;
  logic                             ctl_buf;
  logic                             rdo_req;
  logic [2:0]                       rdo_ring;
  logic [6:0]                       rdo_angle;
  logic                             rdo_first;
  logic                             rdo_last;
  logic                             rdo_window;
  logic                             idle;

  logic                             pilot_reset_q;
  logic                             tready_register;

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    pilot_reset_q <= !rst_n;
  end

  pcc_pilot_input u_pilot_input (
    .clk, .rst_n(rst_n_q), .reset_active(pilot_reset_q), .s_axis_pilot_tdata, .s_axis_pilot_tvalid, .s_axis_pilot_tlast,
    .s_axis_pilot_tready(tready), .tready_register, .enable, .symbols, .frame_error_clear, .frame_error, .buffer_release,
    .search_start, .vector_done, .vector_buf, .vector_first, .vector_last, .pil_valid, .pil_buf, .pil_beat,
    .pil_data
  );

  pcc_sequencer u_sequencer (
    .clk, .rst_n(rst_n_q), .enable(enable || tready_register), .search_start, .vector_done, .vector_buf, .vector_first,
    .vector_last, .buffer_release, .ctl_start, .ctl_first, .ctl_buf, .rdo_req, .rdo_ring, .rdo_angle, .rdo_first,
    .rdo_last, .rdo_window, .result_free, .far_done, .window_start, .search_end, .idle
  );

  // SLICE
  logic                       slice_rst_n;
  logic                       fetch;
  logic                       fetch_buf;
  logic [$clog2(BATCHES)-1:0] fetch_batch;
  logic                       fetch_last;
  logic                       step_valid;
  logic [6:0]                 step_angle;
  logic                       step_clear;
  logic                       engine_clock_enable;
  logic [BATCH_BITS-1:0]      gold_batch;
  logic [BATCH_BITS-1:0]      gate_batch;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n_q;
  end

  pcc_slice_sequencer u_slice_sequencer (
    .clk, .rst_n(slice_rst_n), .ctl_start, .ctl_first, .ctl_buf, .fetch, .fetch_buf, .fetch_batch, .fetch_last,
    .step_valid, .step_angle, .step_clear, .engine_clock_enable
  );

  pcc_sample_store gold (
    .clk, .rst_n(slice_rst_n), .scan_en(1'b0), .pil_valid(pil_valid[SLICE]), .pil_buf(pil_buf[SLICE]),
    .pil_beat(pil_beat[SLICE]), .pil_data(pil_data[SLICE]), .fetch, .fetch_buf, .fetch_batch,
    .sample_i   (gold_batch[0 +: BATCH*SAMPLE_BITS]),
    .sample_q   (gold_batch[BATCH*SAMPLE_BITS +: BATCH*SAMPLE_BITS]),
    .scaled_sum (gold_batch[2*BATCH*SAMPLE_BITS +: BATCH*ROT_BITS]),
    .scaled_diff(gold_batch[2*BATCH*SAMPLE_BITS + BATCH*ROT_BITS +: BATCH*ROT_BITS]),
    .sum_exact  (gold_batch[BATCH_BITS-2*BATCH +: BATCH]),
    .diff_exact (gold_batch[BATCH_BITS-BATCH +: BATCH])
  );

  pcc_sample_store_mutant gate (
    .clk, .rst_n(slice_rst_n), .scan_en(1'b0), .pil_valid(pil_valid[SLICE]), .pil_buf(pil_buf[SLICE]),
    .pil_beat(pil_beat[SLICE]), .pil_data(pil_data[SLICE]), .fetch, .fetch_buf, .fetch_batch,
    .sample_i   (gate_batch[0 +: BATCH*SAMPLE_BITS]),
    .sample_q   (gate_batch[BATCH*SAMPLE_BITS +: BATCH*SAMPLE_BITS]),
    .scaled_sum (gate_batch[2*BATCH*SAMPLE_BITS +: BATCH*ROT_BITS]),
    .scaled_diff(gate_batch[2*BATCH*SAMPLE_BITS + BATCH*ROT_BITS +: BATCH*ROT_BITS]),
    .sum_exact  (gate_batch[BATCH_BITS-2*BATCH +: BATCH]),
    .diff_exact (gate_batch[BATCH_BITS-BATCH +: BATCH])
  );

  assign differ = gold_batch != gate_batch;

  // INVARIANTS
  // A slot is stale after a write that leaves the copies apart, until both write it again. A write
  // of the held beat leaves them alike while the original copy holds that beat already (fresh). The
  // held beat changes one edge after the spine set of a lower-row slice loads, and then is not fresh
  // until the original copy writes it.
  logic                 held_valid;
  logic                 held_buf;
  logic [1:0]           held_beat;
  logic [BEAT_BITS-1:0] held_data;
  logic                 spine_loaded;
  logic                 fresh;
  logic [7:0]           stale;
  logic                 lemma_broken;
  logic                 holds;

  assign {held_data, held_beat, held_buf, held_valid} = gold_held;

  always_ff @(posedge clk) begin
    spine_loaded <= north_valid[SLICE];
    fresh        <= !spine_loaded && (fresh || held_valid);
    for (int slot = 0; slot < 8; slot++) begin
      if (gold_writes[slot] && gate_writes[slot]) stale[slot] <= 1'b0;
      else if (gold_writes[slot]) stale[slot] <= 1'b1;
      else if (gate_writes[slot]) stale[slot] <= !fresh;
    end
  end

  // The lemma needs no sample data, so it is proved on its own first: no fetch reads a buffer with a
  // stale slot.
  always_comb begin
    lemma_fails = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      if (stale[slot] && fetch && fetch_buf == 1'(slot / 4)) lemma_fails = 1'b1;
    end
  end

  // With the lemma taken as given, the buffers agree wherever no slot is stale, a fresh held beat
  // stands in the original copy's buffer, and the held registers follow the spine set. The batch
  // registers are compared instead of the outputs, so the induction need not match the two copies'
  // scaling logic. That the outputs follow from equal batch registers is proved on its own
  // (outputs_fail), for any register values.
  always_ff @(posedge clk) begin
    lemma_broken <= lemma_broken || lemma_fails;
  end

  always_comb begin
    holds = gold_batch_regs == gate_batch_regs
            && gold_held[163:1] == gate_held
            && (!fresh || gold_slots[160*(4*held_buf + held_beat) +: 160] == held_data)
            && (spine_loaded || {held_data, held_beat, held_buf} == {pil_data[SLICE], pil_beat[SLICE],
                                                                      pil_buf[SLICE]});
    for (int slot = 0; slot < 8; slot++) begin
      if (!stale[slot] && gold_slots[160*slot +: 160] != gate_slots[160*slot +: 160]) holds = 1'b0;
    end
  end

  assign bad          = !lemma_broken && !lemma_fails && !holds;
  assign outputs_fail = gold_batch_regs == gate_batch_regs && differ;

endmodule
