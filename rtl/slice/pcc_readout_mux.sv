// Readout of one bank word, three cycles after the request.
module pcc_readout_mux
  import pcc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                rdo_req,
  input  logic [2:0]                          rdo_ring,
  input  logic [6:0]                          rdo_angle,
  output logic [RDO_BITS-1:0]                 rdo_data,

  // BANKS
  output logic [RINGS-1:0]                    read_select,
  output logic [6:0]                          read_angle,
  input  logic [RINGS-1:0][2*ACC_BITS-1:0]    bank_data
);

  logic                  request;
  logic [2:0]            ring;
  logic                  pending;
  logic [2:0]            pending_ring;
  logic [2*ACC_BITS-1:0] word;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rdo_req;
    end
  end

  always_ff @(posedge clk) begin
    ring       <= rdo_ring;
    read_angle <= rdo_angle;
  end

  // BANK SELECT
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      read_select[r] = request && ring == 3'(r);
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request;
    end
  end

  always_ff @(posedge clk) begin
    pending_ring <= ring;
    if (pending) begin
      word <= bank_data[pending_ring];
    end
  end

  // Bit 44 is the spare overflow bit, 0 in the base design.
  assign rdo_data = {(RDO_BITS - 2*ACC_BITS)'(0), word};

endmodule
