// Symbol sequencer of the slice: batch and angle counters and the step pipeline.
module pcc_slice_sequencer
  import pcc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // CONTROL
  input  logic                       ctl_start,
  input  logic                       ctl_first,
  input  logic                       ctl_buf,

  // SAMPLE FETCH
  output logic                       fetch,
  output logic                       fetch_buf,
  output logic [$clog2(BATCHES)-1:0] fetch_batch,
  output logic                       fetch_last,

  // STEPS AT THE SECOND ROTATOR STAGE
  output logic                       step_valid,
  output logic [6:0]                 step_angle,
  output logic                       step_clear,

  output logic                       engine_clock_enable
);

  localparam int BATCH_BITS = $clog2(BATCHES);
  localparam logic [BATCH_BITS-1:0] LAST_BATCH = BATCH_BITS'(BATCHES - 1);
  localparam logic [6:0]            LAST_ANGLE = 7'(ANGLES - 1);

  logic                  start;
  logic                  first;

  logic                  stepping;
  logic [6:0]            angle;
  logic [BATCH_BITS-1:0] batch;
  logic [BATCH_BITS-1:0] fetch_index;

  logic                  phase_valid;
  logic [6:0]            phase_angle;
  logic                  phase_clear;
  logic                  rotate_valid;
  logic [6:0]            rotate_angle;
  logic                  rotate_clear;
  logic                  read_valid;
  logic                  engine_busy;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= ctl_start;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_start) begin
      first     <= ctl_first;
      fetch_buf <= ctl_buf;
    end
  end

  // STEP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      angle    <= '0;
      batch    <= '0;
    end else if (start) begin
      stepping <= 1'b1;
      angle    <= '0;
      batch    <= '0;
    end else if (stepping) begin
      angle <= angle + 7'd1;
      if (angle == LAST_ANGLE) begin
        batch <= batch + 1'b1;
        if (batch == LAST_BATCH) begin
          stepping <= 1'b0;
        end
      end
    end
  end

  // SAMPLE FETCH
  // The fetch index is a register of its own, so the buffer select has no
  // logic in front of it. It wraps to 0 after the last batch.
  assign fetch = start || (stepping && angle == LAST_ANGLE && batch != LAST_BATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (fetch) begin
      fetch_index <= fetch_last ? '0 : fetch_index + 1'b1;
    end
  end

  assign fetch_batch = fetch_index;
  assign fetch_last  = fetch_index == LAST_BATCH;

  // STEP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid  <= 1'b0;
      rotate_valid <= 1'b0;
      read_valid   <= 1'b0;
      engine_busy  <= 1'b0;
    end else begin
      phase_valid  <= stepping;
      rotate_valid <= phase_valid;
      read_valid   <= rotate_valid;
      engine_busy  <= start || stepping || phase_valid || rotate_valid || read_valid;
    end
  end

  always_ff @(posedge clk) begin
    phase_angle  <= angle;
    phase_clear  <= first && batch == '0;
    rotate_angle <= phase_angle;
    rotate_clear <= phase_clear;
  end

  assign step_valid = rotate_valid;
  assign step_angle = rotate_angle;
  assign step_clear = rotate_clear;

  // ENGINE CLOCK GATE
  // The gate opens for the edge after the start capture and stays open
  // through the edge of the last bank write.
  assign engine_clock_enable = start || engine_busy;

endmodule
