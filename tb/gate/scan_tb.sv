// Scan shift through every chain of a netlist, against the chain table traced from it.
module scan_tb;

`ifdef PCC_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 64;            // bits checked beyond the longest chain
  localparam time PERIOD = 10ns;          // 100 MHz from the tester

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
  // Both clocks run at the shift rate and rst_n stays inactive, since shifting must not depend on it.
`ifdef PCC_TOP
  pcc_top dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .axil_clk           (clk),
    .s_axil_aresetn     (1'b1),
    .s_axis_pilot_tdata ('0),
    .s_axis_pilot_tvalid(1'b0),
    .s_axis_pilot_tlast (1'b0),
    .s_axis_pilot_tready(),
    .res_data           (),
    .res_valid          (),
    .res_ready          (1'b0),
    .s_axil_awaddr      ('0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (),
    .s_axil_wdata       ('0),
    .s_axil_wstrb       ('0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      ('0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .s_axil_rvalid      (),
    .s_axil_rready      (1'b0),
    .dl0_in             ('0),
    .dl0_out            (),
    .dl1_in             ('0),
    .dl1_out            (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  pcc_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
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
    .rdo_data (),
    .dl_in    ('0),
    .dl_out   (),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAIN TABLE
  int    flops [CHAINS];
  int    inversions [CHAINS];
  string status [CHAINS];
  int    on_chains = -1;
  int    level_flops = -1;
  int    failures = 0;

  task automatic read_table(string path);
    int    file;
    int    index;
    int    count;
    int    steps;
    int    port;
    string word;
    string state;
    for (int c = 0; c < CHAINS; c++) status[c] = "missing";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot read the chain table %s", path);
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "chain" && $fscanf(file, "%d %d %d %d %s", index, count, steps, port, state) == 5
          && index >= 0 && index < CHAINS) begin
        flops[index]      = count;
        inversions[index] = steps;
        status[index]     = state;
      end else if (word == "flops" && $fscanf(file, "%d %d", count, steps) == 2) begin
        on_chains   = count;
        level_flops = steps;
      end else begin
        $fatal(1, "FAIL unparsed word '%s' in the chain table", word);
      end
    end
    $fclose(file);
  endtask

  // SHIFT
  // Each cycle a new random bit enters every chain after the falling edge, and the outputs are
  // sampled just before the next rising edge.
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  task automatic shift(int cycles);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      for (int c = 0; c < CHAINS; c++) sent[c].push_back(scan_in[c]);
      #(PERIOD / 2 - 1ns);
      for (int c = 0; c < CHAINS; c++) seen[c].push_back(scan_out[c]);
    end
  endtask

  // Cycles and polarity at which the output repeats the input, or -1
  function automatic int measure(int c, output bit inverted);
    for (int delay = 0; delay + PATTERN <= seen[c].size(); delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = delay; t < seen[c].size() && match; t++) begin
          match = seen[c][t] == (sent[c][t - delay] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  // CHECK
  initial begin
    string path;
    int    longest;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no +chains= table given");
    read_table(path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (status[c] != "missing" && flops[c] > longest) longest = flops[c];
    end

    shift(longest + PATTERN);

    for (int c = 0; c < CHAINS; c++) begin
      bit inverted;
      bit expect_inverted;
      int measured;
      int errors;
      if (status[c] == "missing") begin
        $display("FAIL chain %0d: not in the table", c);
        failures++;
        continue;
      end
      expect_inverted = inversions[c][0];
      errors = 0;
      for (int t = flops[c]; t < seen[c].size(); t++) begin
        if (seen[c][t] != (sent[c][t - flops[c]] ^ expect_inverted)) errors++;
      end
      measured = measure(c, inverted);
      if (status[c] == "ok" && errors == 0) begin
        $display("PASS chain %0d: %0d flops, out after %0d cycles, %0s", c, flops[c], measured,
                 inverted ? "inverted" : "true");
      end else begin
        failures++;
        if (measured < 0) begin
          $display("FAIL chain %0d: traced %0s with %0d flops, %0d of %0d bits wrong, no shift delay matches",
                   c, status[c], flops[c], errors, seen[c].size() - flops[c]);
        end else begin
          $display("FAIL chain %0d: traced %0s with %0d flops %0s, %0d bits wrong, out after %0d cycles %0s",
                   c, status[c], flops[c], expect_inverted ? "inverted" : "true", errors, measured,
                   inverted ? "inverted" : "true");
        end
      end
    end

    if (on_chains < 0 || on_chains != level_flops) begin
      $display("FAIL flops: %0d on chains, %0d in the level", on_chains, level_flops);
      failures++;
    end else begin
      $display("PASS flops: all %0d on chains", level_flops);
    end

    $display("scan check: %0d passed, %0d failed", CHAINS + 1 - failures, failures);
    if (failures > 0) $fatal(1, "scan check: FAIL");
    $display("scan check: PASS");
    $finish;
  end

endmodule
