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

endmodule
