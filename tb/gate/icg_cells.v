// Clock gates of the ASAP7 library for gate-level simulation.
`define PCC_ICG(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always_latch if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
`ifdef PCC_ENABLE_CHECK \
    reg reported = 1'b0; \
    always @(posedge CLK) if (reset_tb.checking && (ENA | SE) !== 1'b0 && (ENA | SE) !== 1'b1) begin \
      if (!reported) $display("FAIL clock enable unknown at %m (ENA %b, SE %b)", ENA, SE); \
      reported = 1'b1; \
      reset_tb.failures = reset_tb.failures + 1; \
    end \
`endif \
  endmodule

`define PCC_ICG_VTS(drive) \
  `PCC_ICG(ICG``drive``_ASAP7_75t_R) \
  `PCC_ICG(ICG``drive``_ASAP7_75t_L) \
  `PCC_ICG(ICG``drive``_ASAP7_75t_SL)

`PCC_ICG_VTS(x1)
`PCC_ICG_VTS(x2)
`PCC_ICG_VTS(x2p67DC)
`PCC_ICG_VTS(x3)
`PCC_ICG_VTS(x4DC)
`PCC_ICG_VTS(x4)
`PCC_ICG_VTS(x5)
`PCC_ICG_VTS(x5p33DC)
`PCC_ICG_VTS(x6p67DC)
`PCC_ICG_VTS(x8DC)
