// Codebook correlator top: pilot input, sequencer, readout and registers over eight slices.
module pcc_top
  import pcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axil_clk,
  input  logic                 s_axil_aresetn,

  // PILOT STREAM
  input  logic [BEAT_BITS-1:0] s_axis_pilot_tdata,
  input  logic                 s_axis_pilot_tvalid,
  input  logic                 s_axis_pilot_tlast,
  output logic                 s_axis_pilot_tready,

  // RESULTS
  output logic [31:0]          res_data,
  output logic                 res_valid,
  input  logic                 res_ready,

  // REGISTERS
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // DOWNLINK BUS
  input  logic [DL_BITS-1:0]   dl0_in,
  output logic [DL_BITS-1:0]   dl0_out,
  input  logic [DL_BITS-1:0]   dl1_in,
  output logic [DL_BITS-1:0]   dl1_out,

  // SCAN
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

endmodule
