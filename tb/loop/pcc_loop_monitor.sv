// Readout-loop monitor for the project's own figure. It is bound into pcc_sequencer by the own
// build in flow/check/targets.mk, never by the sign-off bench, which does not reach inside the design.
// The loop runs from the last far-pass request (rdo_last, not rdo_window) to the next window request;
// the specification's Top timing section holds it to 16 cycles, as does the sequencer's assertion.
module pcc_loop_monitor (
  input logic clk,
  input logic rst_n,
  input logic rdo_req,
  input logic rdo_window,
  input logic rdo_last
);
  int cycle = 0;
  int start = -1;
  int longest = 0;
  int loops = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      start <= -1;
    end else if (rdo_req && !rdo_window && rdo_last) begin
      start <= cycle;
    end else if (rdo_req && rdo_window && start >= 0) begin
      loops <= loops + 1;
      if (cycle - start > longest) longest <= cycle - start;
      start <= -1;
    end
  end

  final begin
    $display("LOOPS readout %0d", loops);
    if (loops > 0) $display("FIGURE readout_loop_cycles %0d", longest);
  end
endmodule

bind pcc_sequencer pcc_loop_monitor u_loop_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .rdo_req   (rdo_req),
  .rdo_window(rdo_window),
  .rdo_last  (rdo_last)
);
