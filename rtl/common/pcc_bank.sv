// One accumulator bank: 128 words of 44 bits in a 128 x 64 register-file macro.
module pcc_bank (
  input  logic        clk,
  input  logic        rst_n,        // for the check only
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [43:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [43:0] write_data
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  ({20'd0, write_data}),
    .wmask_in  ({20'd0, {44{1'b1}}})
  );

  assign read_data = macro_rdata[43:0];

  // Read and write of one word in one cycle is undefined in the macro. The check starts with the
  // first reset, since the state before it is unknown (gate simulation starts from random values).
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(read_en && write_en && read_addr == write_addr))
        else $error("pcc_bank: word %0d read and written in one cycle", read_addr);
    end
  end

endmodule
