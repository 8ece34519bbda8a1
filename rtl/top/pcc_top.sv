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

  localparam int ROW_SLICES = SLICES / 2;

  // RESET
  // tready must fall in the cycle after rst_n is first sampled low, and its pins are at the north edge,
  // a die's height from the reset pin. The pilot input takes a register of its own for it, placed
  // between the two so that neither path crosses both slice rows. It holds the inverse of rst_n_q, so
  // that synthesis keeps the two registers apart.
  logic rst_n_q;                          // clk-domain reset for the top and the slices
  logic pilot_reset_q;                    // rst_n_q inverted, for tready

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    pilot_reset_q <= !rst_n;
  end

  // REGISTERS
  logic        axil_reset_n;
  logic        enable;
  logic [6:0]  symbols;
  logic        write_request;
  logic        write_status;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        write_ack;
  logic        idle;
  logic        frame_error;
  logic        frame_error_clear;

  pcc_registers u_registers (
    .axil_clk         (axil_clk),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .clk_reset_n      (rst_n_q),
    .axil_reset_n     (axil_reset_n),
    .enable           (enable),
    .symbols          (symbols),
    .write_request    (write_request),
    .write_status     (write_status),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_ack        (write_ack),
    .idle             (idle),
    .frame_error      (frame_error)
  );

  logic [SLICES-1:0] cfg_we;
  logic [6:0]        cfg_addr;
  logic [31:0]       cfg_data;

  pcc_cfg_writer u_cfg_writer (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .axil_reset_n     (axil_reset_n),
    .write_request    (write_request),
    .write_status     (write_status),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_ack        (write_ack),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_error_clear(frame_error_clear)
  );

  // PILOT INPUT
  logic                             tready_register;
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

  pcc_pilot_input u_pilot_input (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .reset_active       (pilot_reset_q),
    .s_axis_pilot_tdata (s_axis_pilot_tdata),
    .s_axis_pilot_tvalid(s_axis_pilot_tvalid),
    .s_axis_pilot_tlast (s_axis_pilot_tlast),
    .s_axis_pilot_tready(s_axis_pilot_tready),
    .tready_register    (tready_register),
    .enable             (enable),
    .symbols            (symbols),
    .frame_error_clear  (frame_error_clear),
    .frame_error        (frame_error),
    .buffer_release     (buffer_release),
    .search_start       (search_start),
    .vector_done        (vector_done),
    .vector_buf         (vector_buf),
    .vector_first       (vector_first),
    .vector_last        (vector_last),
    .pil_valid          (pil_valid),
    .pil_buf            (pil_buf),
    .pil_beat           (pil_beat),
    .pil_data           (pil_data)
  );

  // SEQUENCER
  logic       ctl_start;
  logic       ctl_first;
  logic       ctl_buf;
  logic       rdo_req;
  logic [2:0] rdo_ring;
  logic [6:0] rdo_angle;
  logic       rdo_first;
  logic       rdo_last;
  logic       rdo_window;
  logic       result_free;
  logic       far_done;
  logic [6:0] window_start;
  logic       search_end;
  logic       search_enable;

  // A beat taken while tready is high opens its search one cycle later, so idle also waits for
  // tready to fall. The sequencer reads tready ahead of its reset gate, which stands at the north
  // pins, since the reset clears idle at every edge at which the gate is closed.
  assign search_enable = enable || tready_register;

  pcc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .enable        (search_enable),
    .search_start  (search_start),
    .vector_done   (vector_done),
    .vector_buf    (vector_buf),
    .vector_first  (vector_first),
    .vector_last   (vector_last),
    .buffer_release(buffer_release),
    .ctl_start     (ctl_start),
    .ctl_first     (ctl_first),
    .ctl_buf       (ctl_buf),
    .rdo_req       (rdo_req),
    .rdo_ring      (rdo_ring),
    .rdo_angle     (rdo_angle),
    .rdo_first     (rdo_first),
    .rdo_last      (rdo_last),
    .rdo_window    (rdo_window),
    .result_free   (result_free),
    .far_done      (far_done),
    .window_start  (window_start),
    .search_end    (search_end),
    .idle          (idle)
  );

  // READOUT
  logic [SLICES-1:0][RDO_BITS-1:0] rdo_data;

  pcc_readout u_readout (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .rdo_req     (rdo_req),
    .rdo_first   (rdo_first),
    .rdo_last    (rdo_last),
    .rdo_window  (rdo_window),
    .rdo_ring    (rdo_ring),
    .rdo_angle   (rdo_angle),
    .rdo_data    (rdo_data),
    .far_done    (far_done),
    .window_start(window_start),
    .search_end  (search_end),
    .result_free (result_free),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready)
  );

  // SLICES
  logic [SLICES-1:0][DL_BITS-1:0] dl_west;
  logic [SLICES-1:0][DL_BITS-1:0] dl_east;
  logic [SLICES-1:0][3:0]         slice_scan_in;
  logic [SLICES-1:0][3:0]         slice_scan_out;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    // Downlink bus, west to east in each row
    if (s == 0) begin : g_bus_row0
      assign dl_west[s] = dl0_in;
    end else if (s == ROW_SLICES) begin : g_bus_row1
      assign dl_west[s] = dl1_in;
    end else begin : g_bus_chain
      assign dl_west[s] = dl_east[s-1];
    end

    pcc_slice u_slice (
      .clk      (clk),
      .rst_n    (rst_n_q),
      .pil_valid(pil_valid[s]),
      .pil_buf  (pil_buf[s]),
      .pil_beat (pil_beat[s]),
      .pil_data (pil_data[s]),
      .ctl_start(ctl_start),
      .ctl_first(ctl_first),
      .ctl_buf  (ctl_buf),
      .cfg_we   (cfg_we[s]),
      .cfg_addr (cfg_addr),
      .cfg_data (cfg_data),
      .rdo_req  (rdo_req),
      .rdo_ring (rdo_ring),
      .rdo_angle(rdo_angle),
      .rdo_data (rdo_data[s]),
      .dl_in    (dl_west[s]),
      .dl_out   (dl_east[s]),
      .scan_en  (scan_en),
      .scan_in  (slice_scan_in[s]),
      .scan_out (slice_scan_out[s])
    );
  end

  assign dl0_out = dl_east[ROW_SLICES-1];
  assign dl1_out = dl_east[SLICES-1];

  // SCAN CHAINS
  // Chains never mix clocks, so scan_in[7] and scan_out[7] are kept for the axil_clk flops, which the
  // layout flow stitches there. Chain 6 runs through slices 6 and 7 instead. Each slice's own four
  // chains are joined in series.
  for (genvar s = 0; s < SLICES; s++) begin : g_scan
    logic chain_head;

    if (s == SLICES - 1) begin : g_joined
      assign chain_head = slice_scan_out[s-1][3];
    end else begin : g_own
      assign chain_head = scan_in[s];
    end

    assign slice_scan_in[s] = {slice_scan_out[s][2:0], chain_head};
  end

  for (genvar s = 0; s < SLICES - 2; s++) begin : g_scan_out
    assign scan_out[s] = slice_scan_out[s][3];
  end

  assign scan_out[SLICES-2] = slice_scan_out[SLICES-1][3];
  assign scan_out[SLICES-1] = 1'b0;

endmodule
