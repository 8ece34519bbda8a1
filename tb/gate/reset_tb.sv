// Four-state reset of a netlist with idle inputs, after which no control output may be unknown.
`timescale 1ns/1fs
module reset_tb;

  localparam int RESET_CYCLES      = 8;   // rst_n, clk cycles
  localparam int AXIL_RESET_CYCLES = 4;   // s_axil_aresetn, axil_clk cycles
  localparam int CHECK_CYCLES      = 32;

  real  clk_period;
  real  axil_period;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  bit   checking = 1'b0;
  int   failures = 0;

  // DESIGN
  // Every input is driven and idle, and nothing in the netlist is initialised.
`ifdef PCC_TOP
  wire        s_axis_pilot_tready;
  wire [31:0] res_data;
  wire        res_valid;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;

  pcc_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .axil_clk           (axil_clk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axis_pilot_tdata ('0),
    .s_axis_pilot_tvalid(1'b0),
    .s_axis_pilot_tlast (1'b0),
    .s_axis_pilot_tready(s_axis_pilot_tready),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (1'b1),
    .s_axil_awaddr      ('0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       ('0),
    .s_axil_wstrb       ('0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      ('0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b1),
    .dl0_in             ('0),
    .dl0_out            (),
    .dl1_in             ('0),
    .dl1_out            (),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );
`else
  wire [47:0] rdo_data;

  pcc_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pil_valid(1'b0),
    .pil_buf  (1'b0),
    .pil_beat ('0),
    .pil_data ('0),
    .ctl_start(1'b0),
    .ctl_first(1'b0),
    .ctl_buf  (1'b0),
    .cfg_we   (1'b0),
    .cfg_addr ('0),
    .cfg_data ('0),
    .rdo_req  (1'b0),
    .rdo_ring ('0),
    .rdo_angle('0),
    .rdo_data (rdo_data),
    .dl_in    ('0),
    .dl_out   (),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out ()
  );
`endif

  // CLOCKS
  // Both clocks come from one process, so every rising edge of axil_clk falls on a rising edge of clk
  // in the same time step.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("clk_period=%f", clk_period) || !$value$plusargs("axil_period=%f", axil_period)) begin
      $fatal(1, "FAIL clock periods not given (+clk_period= +axil_period=)");
    end
    if (axil_period < 2 * clk_period - 1e-6 || axil_period > 2 * clk_period + 1e-6) begin
      $fatal(1, "FAIL axil_clk period %f is not twice the clk period %f", axil_period, clk_period);
    end
    forever begin
      #(clk_period / 2);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  string reported [$];

  // Each output is reported once and counted in every cycle. $isunknown is not used because Icarus 13
  // returns 1 for some known expressions.
  task automatic expect_known(string name, logic [47:0] value);
    bit seen_before = 1'b0;
    if (^value === 1'bx) begin
      foreach (reported[i]) if (reported[i] == name) seen_before = 1'b1;
      if (!seen_before) begin
        $display("FAIL %0s is %0b at %t", name, value, $realtime);
        reported.push_back(name);
      end
      failures++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
`ifdef PCC_TOP
      expect_known("s_axis_pilot_tready", s_axis_pilot_tready);
      expect_known("res_valid", res_valid);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1) expect_known("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1) expect_known("s_axil_rresp", s_axil_rresp);
`else
      // The slice has no valid or handshake output. The spare bits of rdo_data are tied low, and the
      // clock gate enables are checked in their models.
      expect_known("rdo_data[47:44]", rdo_data[47:44]);
`endif
    end
  end

  // RESET
  // With +no_reset neither reset is ever asserted, which the check must catch.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n          = 1'b1;
      s_axil_aresetn = 1'b1;
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
      end
    join
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

`ifdef PCC_TOP
    $display("after reset: tready %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
             s_axis_pilot_tready, res_valid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
             s_axil_rvalid);
`else
    $display("after reset: rdo_data %h", rdo_data);
`endif
    if (failures > 0) begin
      $display("reset check: FAIL, %0d unknown values in %0d cycles", failures, CHECK_CYCLES);
      $fatal(1);
    end
    $display("reset check: PASS");
    $finish;
  end

endmodule
