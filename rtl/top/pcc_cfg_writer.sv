// Clock-domain end of the register write crossing for coefficient writes and STATUS clears.
module pcc_cfg_writer
  import pcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axil_reset_n,

  // CROSSING
  input  logic              write_request,
  input  logic              write_status,
  input  logic [9:0]        write_address,    // {word, slice, ring}
  input  logic [31:0]       write_data,
  output logic              write_ack,

  // SLICES
  output logic [SLICES-1:0] cfg_we,
  output logic [6:0]        cfg_addr,         // {word, ring}
  output logic [31:0]       cfg_data,

  // STATUS
  output logic              frame_error_clear
);

  logic new_write;

  assign new_write = write_request != write_ack;

  // Either reset clears this end, so both ends restart from zero together
  always_ff @(posedge clk) begin
    if (!rst_n || !axil_reset_n) begin
      write_ack         <= 1'b0;
      cfg_we            <= '0;
      frame_error_clear <= 1'b0;
    end else begin
      write_ack         <= write_request;
      cfg_we            <= new_write && !write_status ? SLICES'(1) << write_address[5:3] : '0;
      frame_error_clear <= new_write && write_status && write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= {write_address[9:6], write_address[2:0]};
    cfg_data <= write_data;
  end

endmodule
