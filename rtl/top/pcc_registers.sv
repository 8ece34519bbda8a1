// AXI4-Lite register slave on axil_clk and its end of the write crossing.
module pcc_registers
  import pcc_pkg::*;
(
  input  logic        axil_clk,
  input  logic        s_axil_aresetn,

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,     // bits 1:0 ignored
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // CLK DOMAIN
  input  logic        clk_reset_n,       // the top's rst_n register
  output logic        axil_reset_n,      // s_axil_aresetn one axil_clk cycle later
  output logic        enable,
  output logic [6:0]  symbols,           // S - 1
  output logic        write_request,     // toggles once for each crossing write
  output logic        write_status,      // STATUS, else COEF
  output logic [9:0]  write_address,     // word address
  output logic [31:0] write_data,
  input  logic        write_ack,         // follows write_request
  input  logic        idle,
  input  logic        frame_error
);

  localparam logic [9:0] CTRL_WORD    = 10'h3C0;
  localparam logic [9:0] SYMBOLS_WORD = 10'h3C1;
  localparam logic [9:0] STATUS_WORD  = 10'h3C2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic is_coef(input logic [9:0] word_address);
    return word_address < 10'(COEF_WORDS * SLICES * RINGS);
  endfunction

  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];

  logic idle_seen;
  logic frame_error_seen;
  logic clk_ready;                       // rst_n released for a full axil_clk cycle
  logic write_pending;

  // WRITE DECODE
  logic write_crosses;
  logic write_crosses_q;
  logic awready_q;
  logic write_accept;
  logic write_allowed;
  logic strobe_ok;
  logic enable_write;

  assign write_crosses = is_coef(write_word) || write_word == STATUS_WORD;
  assign write_accept  = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign write_allowed = !enable && idle_seen;
  assign strobe_ok     = s_axil_wstrb == 4'hF;
  assign enable_write  = write_accept && strobe_ok && write_word == CTRL_WORD;

  // clk_reset_n can fall at the clk edge between two axil_clk edges, after awready_q has risen, so it
  // also holds awready low for a crossing write. awaddr is held until the write is taken, so the
  // decode registered beside awready_q belongs to that write.
  assign s_axil_awready = awready_q && (clk_reset_n || !write_crosses_q);
  assign s_axil_wready  = s_axil_awready;

  // WRITE CHANNEL
  always_ff @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      axil_reset_n     <= 1'b0;
      clk_ready        <= 1'b0;
      idle_seen        <= 1'b0;
      frame_error_seen <= 1'b0;
      enable           <= 1'b0;
      symbols          <= '0;
      awready_q        <= 1'b0;
      s_axil_bvalid    <= 1'b0;
      write_pending    <= 1'b0;
      write_request    <= 1'b0;
    end else begin
      axil_reset_n     <= 1'b1;
      clk_ready        <= clk_reset_n;
      frame_error_seen <= frame_error;

      // Setting enable clears the local copy of idle at once so no write can slip past it
      idle_seen <= idle && !(enable_write && s_axil_wdata[0]);

      // awready and wready rise together, and a crossing write waits for the clk domain
      awready_q <= s_axil_awvalid && s_axil_wvalid && !awready_q
                   && !write_pending && !s_axil_bvalid
                   && (!write_crosses || (clk_ready && clk_reset_n));

      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (write_accept) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= SLVERR;
        if (strobe_ok) begin
          if (write_word == CTRL_WORD) begin
            enable        <= s_axil_wdata[0];
            s_axil_bresp  <= OKAY;
          end else if (write_word == SYMBOLS_WORD && write_allowed) begin
            symbols       <= s_axil_wdata[6:0];
            s_axil_bresp  <= OKAY;
          end else if (clk_reset_n && write_crosses
                       && (write_word == STATUS_WORD || write_allowed)) begin
            s_axil_bvalid <= 1'b0;
            write_pending <= 1'b1;
            write_request <= !write_request;
          end
        end
      end

      if (write_pending) begin
        if (!clk_reset_n) begin
          write_pending <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= SLVERR;
        end else if (write_ack == write_request) begin
          write_pending <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= OKAY;
        end
      end

      // Both ends of the crossing restart from zero after a clk-domain reset
      if (!clk_reset_n) begin
        write_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    write_crosses_q <= write_crosses;
    if (write_accept) begin
      write_status  <= write_word == STATUS_WORD;
      write_address <= write_word;
      write_data    <= s_axil_wdata;
    end
  end

  // READ CHANNEL
  logic        read_accept;
  logic [31:0] read_value;
  logic        read_error;

  assign read_accept = s_axil_arready && s_axil_arvalid;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_word == CTRL_WORD) begin
      read_value[0] = enable;
    end else if (read_word == SYMBOLS_WORD) begin
      read_value[6:0] = symbols;
    end else if (read_word == STATUS_WORD) begin
      read_value[1:0] = {frame_error_seen, idle_seen};
    end else if (!is_coef(read_word)) begin
      read_error = 1'b1;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
      if (read_accept) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
