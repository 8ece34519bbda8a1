// Self-checking bench of pcc_top against its own model of the search.
module pcc_tb;
  import pcc_pkg::*;
  import pcc_tb_model::*;

  localparam logic [1:0]  OKAY    = 2'b00;
  localparam logic [1:0]  SLVERR  = 2'b10;
  localparam logic [11:0] CTRL    = 12'hF00;
  localparam logic [11:0] SYMBOLS = 12'hF04;
  localparam logic [11:0] STATUS  = 12'hF08;
  localparam int          COEF_ADDRESSES = COEF_WORDS << 6;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_STATED = 3;     // either, and the response says whether it was performed

  localparam int GOOD    = 0;
  localparam int EARLY   = 1;      // tlast before beat 31
  localparam int LATE    = 2;      // tlast after beat 31
  localparam int MISSING = 3;      // no tlast at all

  // PLUSARGS
  string  test_name = "workload";
  int     seed = 1;
  int     max_errors = 1;
  real    period_ns = 0.941176;
  longint cycle_limit = 0;

  // CLOCKS
  logic   clk = 1'b0;
  logic   axil_clk = 1'b0;
  longint cycle = 0;

  // Both clocks change in one process, so every axil_clk edge and its clk edge are one event
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) axil_clk = ~axil_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                 rst_n = 1'b1;
  logic                 s_axil_aresetn = 1'b1;
  logic [BEAT_BITS-1:0] pilot_tdata = '0;
  logic                 pilot_tvalid = 1'b0;
  logic                 pilot_tlast = 1'b0;
  logic                 pilot_tready;
  logic [31:0]          res_data;
  logic                 res_valid;
  logic                 res_ready = 1'b0;
  logic [11:0]          awaddr = '0;
  logic                 awvalid = 1'b0;
  logic                 awready;
  logic [31:0]          wdata = '0;
  logic [3:0]           wstrb = '0;
  logic                 wvalid = 1'b0;
  logic                 wready;
  logic [1:0]           bresp;
  logic                 bvalid;
  logic                 bready = 1'b1;
  logic [11:0]          araddr = '0;
  logic                 arvalid = 1'b0;
  logic                 arready;
  logic [31:0]          rdata;
  logic [1:0]           rresp;
  logic                 rvalid;
  logic                 rready = 1'b1;
  logic [DL_BITS-1:0]   dl0_in = '0;
  logic [DL_BITS-1:0]   dl1_in = '0;
  logic [DL_BITS-1:0]   dl0_out;
  logic [DL_BITS-1:0]   dl1_out;
  logic [7:0]           scan_out;

  pcc_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axil_clk            (axil_clk),
    .s_axil_aresetn      (s_axil_aresetn),
    .s_axis_pilot_tdata  (pilot_tdata),
    .s_axis_pilot_tvalid (pilot_tvalid),
    .s_axis_pilot_tlast  (pilot_tlast),
    .s_axis_pilot_tready (pilot_tready),
    .res_data            (res_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .dl0_in              (dl0_in),
    .dl0_out             (dl0_out),
    .dl1_in              (dl1_in),
    .dl1_out             (dl1_out),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // RANDOM NUMBERS
  // Every process draws from its own stream, so one process's draws never shift another's
  longint unsigned main_state, driver_state, sink_state, bus_state, axil_state;

  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int unsigned random32();
    return next_random(main_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic void seed_streams(int value);
    longint unsigned base;
    base = 64'h9E37_79B9_7F4A_7C15 * (longint'(value) + 1);
    main_state   = base ^ 64'h0123_4567_89AB_CDEF;
    driver_state = base ^ 64'h1F2E_3D4C_5B6A_7988;
    sink_state   = base ^ 64'h2468_ACE0_1357_9BDF;
    bus_state    = base ^ 64'h3C3C_5A5A_9696_A5A5;
    axil_state   = base ^ 64'h4B1D_0FAC_E5EE_D123;
    repeat (8) begin
      void'(next_random(main_state));
      void'(next_random(driver_state));
      void'(next_random(sink_state));
      void'(next_random(bus_state));
      void'(next_random(axil_state));
    end
  endfunction

  // FAILURES AND PROGRESS
  int errors = 0;
  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose) $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= max_errors) $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $finish;
    end
  end

  // RESET TRACKING
  // E1 is the first clk edge that samples rst_n low. The top registers rst_n once, so tready and
  // res_valid must be low from E2 to the second edge that samples it high.
  int  rst_hold = 0;                // clk cycles of rst_n still to drive low
  int  aresetn_hold = 0;            // axil_clk cycles of s_axil_aresetn still to drive low
  int  rst_run = 0;                 // clk edges in a row that sampled rst_n low
  int  rst_after = 100;             // clk edges since the last low sample
  int  aresetn_run = 0;             // axil_clk edges in a row that sampled s_axil_aresetn low
  int  aresetn_after = 100;
  bit  clk_acted = 1'b0;            // rst_n has acted since start
  bit  axil_acted = 1'b0;
  bit  rst_n_q = 1'b1;              // rst_n as the top registers it

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    if (!rst_n) begin
      rst_run <= rst_run + 1;
      rst_after <= 0;
      if (rst_run >= 2) clk_acted <= 1'b1;
    end else begin
      rst_run <= 0;
      if (rst_after < 100) rst_after <= rst_after + 1;
    end
  end

  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      aresetn_run <= aresetn_run + 1;
      aresetn_after <= 0;
      if (aresetn_run >= 2) axil_acted <= 1'b1;
    end else begin
      aresetn_run <= 0;
      if (aresetn_after < 100) aresetn_after <= aresetn_after + 1;
    end
  end

  // Outputs must show the reset in this sample
  function automatic bit clk_in_reset();
    return !rst_n_q || (rst_n && rst_after == 1);
  endfunction

  function automatic bit axil_in_reset();
    return axil_acted && ((!s_axil_aresetn && aresetn_run >= 2) || (s_axil_aresetn && aresetn_after <= 1));
  endfunction

  // RESET EDGES
  string reset_round = "";          // names the round in messages

  // Failure at a reset edge
  function automatic void reset_fail(string what);
    string edge_name;
    if (!rst_n) edge_name = $sformatf("E%0d", rst_run + 1);
    else edge_name = $sformatf("the %0s clk edge that samples rst_n high", rst_after == 0 ? "first" : "second");
    if (reset_round == "") fail($sformatf("%s at %s", what, edge_name));
    else fail($sformatf("%s: %s at %s", reset_round, what, edge_name));
  endfunction

  // DOWNLINK BUS
  logic [DL_BITS-1:0] dl0_history [4];
  logic [DL_BITS-1:0] dl1_history [4];
  int                 dl_filled = 0;

  always @(posedge clk) begin
    logic [DL_BITS-1:0] next0, next1;
    if (dl_filled >= 4 && clk_acted && rst_n && rst_after > 3) begin
      if (dl0_out !== dl0_history[3]) fail("dl0_out is not dl0_in of four cycles before");
      if (dl1_out !== dl1_history[3]) fail("dl1_out is not dl1_in of four cycles before");
    end
    for (int i = 3; i > 0; i--) begin
      dl0_history[i] = dl0_history[i-1];
      dl1_history[i] = dl1_history[i-1];
    end
    dl0_history[0] = dl0_in;
    dl1_history[0] = dl1_in;
    if (dl_filled < 4) dl_filled++;
    for (int w = 0; w < DL_BITS / 32; w++) begin
      next0[32*w +: 32] = next_random(bus_state);
      next1[32*w +: 32] = next_random(bus_state);
    end
    dl0_in <= next0;
    dl1_in <= next1;
  end

  // PILOT DRIVER
  // Antenna g sits in bits 20g + 19 to 20g, so beat k is bits 160k + 159 to 160k
  typedef struct packed {
    logic [1:0]              kind;
    logic [7:0]              position;  // last beat of an early vector, extra beats of a late one
    logic [ARRAY*20-1:0]     samples;
  } vector_t;

  vector_t vector_queue [$];
  vector_t current_vector;
  bit      vector_active = 1'b0;
  int      beat_number = 0;             // next beat of the current vector
  int      gap_percent = 0;
  bit      offer_in_reset = 1'b0;       // tvalid stays up through rst_n
  bit      source_restart = 1'b0;       // the held beat is dropped for the queue's next vector

  function automatic int vector_beats(vector_t vector);
    case (vector.kind)
      EARLY:   return int'(vector.position) + 1;
      LATE:    return BEATS + int'(vector.position);
      default: return BEATS;
    endcase
  endfunction

  function automatic bit last_beat(vector_t vector, int number);
    return vector.kind != MISSING && number == vector_beats(vector) - 1;
  endfunction

  function automatic bit pilots_pending();
    return vector_queue.size() > 0 || vector_active;
  endfunction

  bit     tvalid_before = 1'b0;
  longint offer_cycle = -1;             // clk edge that first sampled the latest rise of tvalid

  always @(posedge clk) begin
    if (pilot_tvalid && !tvalid_before) offer_cycle = cycle;
    tvalid_before = pilot_tvalid;
  end

  always @(posedge clk) begin
    if (pilot_tvalid && pilot_tready) begin
      beat_number++;
      if (beat_number == vector_beats(current_vector)) vector_active = 1'b0;
    end
    if (!vector_active && vector_queue.size() > 0) begin
      current_vector = vector_queue.pop_front();
      vector_active = 1'b1;
      beat_number = 0;
    end
    if (!rst_n && !offer_in_reset) begin
      pilot_tvalid <= 1'b0;
    end else if (pilot_tvalid && !pilot_tready && !source_restart) begin
      // held until taken
    end else if (vector_active && !chance(driver_state, gap_percent)) begin
      pilot_tvalid <= 1'b1;
      pilot_tdata  <= current_vector.samples[BEAT_BITS * (beat_number % BEATS) +: BEAT_BITS];
      pilot_tlast  <= last_beat(current_vector, beat_number);
    end else begin
      pilot_tvalid <= 1'b0;
      pilot_tdata  <= {next_random(driver_state), 128'd0};
      pilot_tlast  <= next_random(driver_state) % 2 == 1;
    end
    source_restart = 1'b0;
  end

  // PILOT MONITOR AND SEARCH MODEL
  int          beat_index = 0;      // beat position in the vector being received
  bit          skipping = 1'b0;     // dropping up to and including the next tlast
  int          search_symbols = 0;  // S of the search in progress, 0 between searches
  int          search_vectors = 0;
  int          result_count = 0;
  int          searches_started = 0;
  int          vectors_accepted = 0;
  int          vectors_dropped = 0;
  int          symbols_model = 1;   // SYMBOLS as written
  bit          frame_error_model = 1'b0;
  bit          frame_error_known = 1'b1;
  logic [31:0] expected [$];

  function automatic bit monitor_quiet();
    return beat_index == 0 && !skipping && search_symbols == 0;
  endfunction

  longint      drop_cycle = -1;     // clk edge that took the beat dropping the last bad vector
  longint      search_start_cycle = -1;
  longint      result_cycle = -1;   // clk edge that delivered the latest result

  function automatic void drop_vector();
    vectors_dropped++;
    frame_error_model = 1'b1;
    drop_cycle = cycle;
  endfunction

  // A search starts on its first accepted beat, even when that beat's vector is dropped
  function automatic void start_search();
    if (!all_known()) fail("bench: a search starts before every coefficient is known");
    if (stale) build_index();
    clear_banks();
    search_start_cycle = cycle;
    search_symbols = symbols_model;
    search_vectors = 0;
    searches_started++;
  endfunction

  function automatic void take_vector();
    accumulate();
    vectors_accepted++;
    search_vectors++;
    if (search_vectors == search_symbols) begin
      expected.push_back(search_result(result_count));
      result_count = (result_count + 1) % 64;
      search_symbols = 0;
    end
  endfunction

  function automatic void take_beat(logic [BEAT_BITS-1:0] data, logic last);
    for (int j = 0; j < BEAT_SAMPLES; j++) begin
      vector_i[BEAT_SAMPLES * beat_index + j] = int'($signed(data[20*j +: 10]));
      vector_q[BEAT_SAMPLES * beat_index + j] = int'($signed(data[20*j+10 +: 10]));
    end
    if (search_symbols == 0) start_search();
    if (last && beat_index < BEATS - 1) begin
      drop_vector();
      beat_index = 0;
    end else if (!last && beat_index == BEATS - 1) begin
      drop_vector();
      skipping = 1'b1;
      beat_index = 0;
    end else if (beat_index == BEATS - 1) begin
      beat_index = 0;
      take_vector();
    end else begin
      beat_index++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index = 0;
      skipping = 1'b0;
      search_symbols = 0;
      result_count = 0;
      frame_error_model = 1'b0;
    end else if (clk_acted && pilot_tvalid && pilot_tready) begin
      if (skipping) begin
        if (pilot_tlast) skipping = 1'b0;
      end else begin
        take_beat(pilot_tdata, pilot_tlast);
      end
    end
    if (clk_in_reset() && pilot_tready) reset_fail("s_axis_pilot_tready high");
  end

  // RESULT SINK
  int          ready_percent = 100;
  bit          ready_hold = 1'b0;
  bit          result_held = 1'b0;
  logic [31:0] held_data = '0;
  int          results_taken = 0;
  logic [31:0] taken [$];
  bit          measuring = 1'b0;
  longint      last_result_cycle = -1;
  longint      longest_interval = 0;
  int          intervals = 0;

  always @(posedge clk) begin
    logic [31:0] want;
    if (clk_in_reset() && res_valid) reset_fail("res_valid high");
    if (result_held && rst_n && clk_acted) begin
      if (!res_valid) fail($sformatf("res_valid fell before %08h was taken", held_data));
      else if (res_data !== held_data)
        fail($sformatf("res_data changed from %08h to %08h while waiting", held_data, res_data));
    end
    result_held = 1'b0;
    if (clk_acted && res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %08h with no search outstanding", res_data));
      end else begin
        want = expected.pop_front();
        if (res_data !== want)
          fail($sformatf("result %08h, expected %08h (angle %0d ring %0d count %0d mantissa %03h E %0d)",
                         res_data, want, want[6:0], want[9:7], want[15:10], want[25:16], want[31:26]));
      end
      taken.push_back(res_data);
      results_taken++;
      result_cycle = cycle;
      note($sformatf("result %08h: angle %0d ring %0d count %0d E %0d", res_data, res_data[6:0],
                     res_data[9:7], res_data[15:10], res_data[31:26]));
      if (measuring) begin
        if (last_result_cycle >= 0) begin
          intervals++;
          if (cycle - last_result_cycle > longest_interval) longest_interval = cycle - last_result_cycle;
        end
        last_result_cycle = cycle;
      end
    end else if (clk_acted && res_valid && rst_n) begin
      result_held = 1'b1;
      held_data = res_data;
    end
    if (!rst_n) expected.delete();
    res_ready <= rst_n && !ready_hold && chance(sink_state, ready_percent);
  end

  // AXI4-LITE MASTER AND CHECKS
  // Resets and both AXI channels are driven from this one process, so a reset and the access
  // that follows it are placed in a fixed order
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          response;          // expected, for writes
    int          lead;              // axil_clk cycles the address leads the data
    bit          after_reset;       // offered only once both resets are released
    longint      taken;             // clk edge of the handshake
  } request_t;

  typedef struct {
    request_t    write;
    logic [1:0]  response;
  } answer_t;

  request_t    write_requests [$];
  request_t    read_requests [$];
  request_t    writes [$];          // taken, waiting for their response
  request_t    current_write;
  bit          write_busy = 1'b0;
  int          lead_left = 0;
  request_t    current_read;
  int          read_state = 0;      // 0 none, 1 address offered, 2 waiting for data
  logic [33:0] read_results [$];    // {rresp, rdata}, in request order
  localparam logic [33:0] ABORTED = {2'b11, 32'h0};   // read cut off by s_axil_aresetn
  int          reads_requested = 0;
  int          aw_lead = 0;
  int          bready_percent = 100;
  int          rready_percent = 100;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [33:0] held_read = '0;
  longint      status_taken_cycle = -1;      // edges of the last STATUS write's handshake and response
  longint      status_answered_cycle = -1;
  longint      ctrl_taken_cycle = -1;
  longint      write_taken_cycle = -1;       // edge of the latest write handshake
  longint      read_taken [int];             // clk edge of each read's handshake, by ticket
  longint      write_offered = -1;           // first edge that sampled the current write's address and data
  longint      read_offered = -1;
  longint      write_wait = -1;              // clk edges from offer to handshake, latest write
  longint      read_wait = -1;
  bit          keep_answers = 1'b0;
  answer_t     answers [$];

  function automatic bit is_coef(logic [11:0] address);
    return address[11:2] < COEF_ADDRESSES;
  endfunction

  function automatic bit crosses(logic [11:0] address);
    return is_coef(address) || address[11:2] == STATUS[11:2];
  endfunction

  function automatic void forget_write(request_t write);
    if (is_coef(write.address) && write.strobe == 4'hF) forget_coef(write.address[11:2]);
    if (write.address[11:2] == STATUS[11:2] && write.data[1]) frame_error_known = 1'b0;
  endfunction

  function automatic void apply_write(request_t write, logic [1:0] response);
    if (response == OKAY && write.strobe == 4'hF) begin
      if (is_coef(write.address)) set_coef(write.address[11:2], write.data);
      case (write.address[11:2])
        SYMBOLS[11:2]: symbols_model = int'(write.data[6:0]) + 1;
        STATUS[11:2]:  if (write.data[1]) begin
                         frame_error_model = 1'b0;
                         frame_error_known = 1'b1;
                       end
        default: ;
      endcase
    end else if (write.response == EXPECT_EITHER) begin
      forget_write(write);
    end
  endfunction

  function automatic void check_response(request_t write, logic [1:0] response);
    if (response != OKAY && response != SLVERR)
      fail($sformatf("write to %03h answered %0d", write.address, response));
    else if (write.response == EXPECT_OKAY && response != OKAY)
      fail($sformatf("write of %08h to %03h answered SLVERR, expected OKAY", write.data, write.address));
    else if (write.response == EXPECT_SLVERR && response != SLVERR)
      fail($sformatf("write of %08h to %03h answered OKAY, expected SLVERR", write.data, write.address));
  endfunction

  // Checks at an axil_clk edge, on the values the DUT samples there
  function automatic void axil_checks();
    if (axil_in_reset() && bvalid) fail("bvalid high during s_axil_aresetn");
    if (axil_in_reset() && rvalid) fail("rvalid high during s_axil_aresetn");
    if (!axil_acted || !s_axil_aresetn) begin
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end
    if ((awvalid && awready) != (wvalid && wready)) fail("write address and data were not taken together");
    if (awvalid && awready && crosses(awaddr) && !rst_n_q)
      reset_fail($sformatf("awready high for a write to %03h", awaddr));
    if (b_held && (!bvalid || bresp !== held_bresp)) fail("write response changed while waiting");
    if (r_held && (!rvalid || {rresp, rdata} !== held_read)) fail("read response changed while waiting");
    b_held = bvalid && !bready;
    r_held = rvalid && !rready;
    held_bresp = bresp;
    held_read = {rresp, rdata};
    // A refused write stays refused through rst_n
    if (!rst_n)
      foreach (writes[i])
        if (crosses(writes[i].address) && writes[i].response != EXPECT_SLVERR) writes[i].response = EXPECT_EITHER;
    if (bvalid && bready) begin
      if (writes.size() == 0) begin
        fail("write response with no write outstanding");
      end else begin
        request_t write;
        write = writes.pop_front();
        if (write.address[11:2] == STATUS[11:2]) status_answered_cycle = cycle;
        check_response(write, bresp);
        apply_write(write, bresp);
        if (keep_answers) answers.push_back('{write, bresp});
      end
    end
    if (rvalid && rready && read_state != 2) fail("read response with no read outstanding");
  endfunction

  always @(posedge clk) begin
    bit rst_next;

    // resets
    rst_next = rst_hold == 0;
    if (rst_hold > 0) rst_hold--;
    rst_n <= rst_next;
    if (axil_clk) axil_edge(rst_next);
  end

  // An axil_clk edge: axil_clk rose together with this clk edge
  task automatic axil_edge(bit rst_next);
    bit aresetn_next, released;
    aresetn_next = aresetn_hold == 0;
    if (aresetn_hold > 0) aresetn_hold--;
    s_axil_aresetn <= aresetn_next;
    released = rst_next && aresetn_next;

    axil_checks();

    // taken or lost on this edge
    if (!s_axil_aresetn) begin
      foreach (writes[i]) forget_write(writes[i]);
      writes.delete();
      write_busy = 1'b0;
      if (read_state != 0) read_results.push_back(ABORTED);
      read_state = 0;
      symbols_model = 1;
    end else begin
      if (write_busy && awvalid && wvalid && write_offered < 0) write_offered = cycle;
      if (write_busy && awvalid && awready && wvalid && wready) begin
        if (!rst_n && crosses(current_write.address)) current_write.response = EXPECT_EITHER;
        if (!rst_n_q && crosses(current_write.address)) current_write.response = EXPECT_SLVERR;
        if (current_write.address[11:2] == STATUS[11:2]) status_taken_cycle = cycle;
        if (current_write.address[11:2] == CTRL[11:2]) ctrl_taken_cycle = cycle;
        current_write.taken = cycle;
        write_taken_cycle = cycle;
        write_wait = cycle - write_offered;
        writes.push_back(current_write);
        write_busy = 1'b0;
      end
      if (read_state == 1 && arvalid && read_offered < 0) read_offered = cycle;
      if (read_state == 1 && arvalid && arready) begin
        read_taken[read_results.size()] = cycle;
        read_wait = cycle - read_offered;
        read_state = 2;
      end else if (read_state == 2 && rvalid && rready) begin
        read_results.push_back({rresp, rdata});
        read_state = 0;
      end
    end

    // write channel
    if (!aresetn_next) begin
      write_busy = 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
    end else if (write_busy) begin
      if (lead_left > 0) begin
        lead_left--;
        if (lead_left == 0) wvalid <= 1'b1;
      end else if (lead_left < 0) begin
        lead_left++;
        if (lead_left == 0) awvalid <= 1'b1;
      end
    end else if (write_requests.size() > 0 && (released || !write_requests[0].after_reset)) begin
      current_write = write_requests.pop_front();
      write_busy = 1'b1;
      write_offered = -1;
      lead_left = current_write.lead;
      awaddr  <= current_write.address;
      wdata   <= current_write.data;
      wstrb   <= current_write.strobe;
      awvalid <= lead_left >= 0;
      wvalid  <= lead_left <= 0;
    end else begin
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      awaddr  <= 12'(next_random(axil_state));
      wdata   <= next_random(axil_state);
      wstrb   <= 4'(next_random(axil_state));
    end

    // read channel
    if (!aresetn_next) begin
      if (read_state != 0) read_results.push_back(ABORTED);
      read_state = 0;
      arvalid <= 1'b0;
    end else if (read_state == 0 && read_requests.size() > 0 && (released || !read_requests[0].after_reset)) begin
      current_read = read_requests.pop_front();
      read_state = 1;
      read_offered = -1;
      araddr  <= current_read.address;
      arvalid <= 1'b1;
    end else if (read_state != 1) begin
      arvalid <= 1'b0;
      araddr  <= 12'(next_random(axil_state));
    end

    bready <= chance(axil_state, bready_percent);
    rready <= chance(axil_state, rready_percent);
  endtask

  function automatic void axil_write(logic [11:0] address, logic [31:0] data, int response,
                                     logic [3:0] strobe = 4'hF, bit after_reset = 1'b0);
    write_requests.push_back('{address, data, strobe, response, aw_lead, after_reset, -1});
  endfunction

  function automatic int axil_read_request(logic [11:0] address, bit after_reset = 1'b0);
    read_requests.push_back('{address, 32'h0, 4'h0, EXPECT_OKAY, 0, after_reset, -1});
    return reads_requested++;
  endfunction

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    ticket = axil_read_request(address);
    while (read_results.size() <= ticket) @(negedge clk);
    {response, data} = read_results[ticket];
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] want, logic [1:0] want_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (response !== want_response || data !== want)
      fail($sformatf("read of %03h gave %08h/%0d, expected %08h/%0d", address, data, response, want, want_response));
  endtask

  // Checks a read issued earlier with axil_read_request
  task automatic check_ticket(int ticket, logic [31:0] want, logic [1:0] want_response = OKAY);
    while (read_results.size() <= ticket) @(negedge clk);
    if (read_results[ticket] !== {want_response, want})
      fail($sformatf("read %0d gave %09h, expected %09h", ticket, read_results[ticket], {want_response, want}));
  endtask

  task automatic wait_axil(int limit = 4000);
    longint start;
    start = cycle;
    while (write_requests.size() > 0 || write_busy || writes.size() > 0 || read_requests.size() > 0
           || read_state != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("AXI4-Lite stalled: %0d writes unanswered", writes.size()));
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axil_read(STATUS, status, response);
    if (response !== OKAY) fail("STATUS read answered SLVERR");
    if (status[31:2] !== '0) fail($sformatf("STATUS reads %08h, unused bits or overflow set", status));
  endtask

  task automatic check_status(bit idle, bit frame_error);
    logic [31:0] status;
    read_status(status);
    if (status[0] !== idle) fail($sformatf("STATUS.idle is %0d, expected %0d", status[0], idle));
    if (status[1] !== frame_error)
      fail($sformatf("STATUS.frame_error is %0d, expected %0d", status[1], frame_error));
  endtask

  task automatic wait_idle(int limit = 40000);
    logic [31:0] status;
    longint      start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit) begin
        fail("STATUS.idle never set");
        return;
      end
    end while (!status[0]);
  endtask

  task automatic set_enable(bit on);
    axil_write(CTRL, {31'd0, on}, EXPECT_OKAY);
    wait_axil();
  endtask

  task automatic go_idle();
    set_enable(1'b0);
    wait_idle();
  endtask

  task automatic start_searches(int symbols);
    note($sformatf("searches of S = %0d", symbols));
    axil_write(SYMBOLS, 32'(symbols - 1), EXPECT_OKAY);
    wait_axil();
    check_read(SYMBOLS, 32'(symbols - 1));
    set_enable(1'b1);
  endtask

  task automatic clear_frame_error();
    axil_write(STATUS, 32'h2, EXPECT_OKAY);
    wait_axil();
  endtask

  // COEFFICIENTS
  logic [31:0] plan [SLICES][RINGS][COEF_WORDS];

  function automatic logic [11:0] coef_address(int s, int r, int w);
    return {w[3:0], s[2:0], r[2:0], 2'b00};
  endfunction

  // Low address bits vary, since the slave ignores them
  function automatic void queue_coefficients(bit changed_only);
    for (int address = 0; address < COEF_ADDRESSES; address++) begin
      int s, r, w;
      w = address >> 6;
      s = (address >> 3) % SLICES;
      r = address % RINGS;
      if (!changed_only || !known[s][r][w] || coef[s][r][w] !== plan[s][r][w])
        axil_write(coef_address(s, r, w) | 12'(random_range(0, 3)), plan[s][r][w], EXPECT_OKAY);
    end
  endfunction

  task automatic write_coefficients(bit changed_only = 1'b0);
    queue_coefficients(changed_only);
    note($sformatf("%0d coefficient writes", write_requests.size()));
    wait_axil(40000);
  endtask

  function automatic void plan_random();
    for (int address = 0; address < COEF_ADDRESSES; address++)
      plan[(address >> 3) % SLICES][address % RINGS][address >> 6] = random32();
  endfunction

  function automatic void plan_zero();
    for (int address = 0; address < COEF_ADDRESSES; address++)
      plan[(address >> 3) % SLICES][address % RINGS][address >> 6] = '0;
  endfunction

  // Ring r peaks at angle center + offset[r]: phase (a - peak) g / 256 turn for global antenna g
  function automatic void plan_steered(int center, int offset [RINGS], logic [31:0] defocus [RINGS]);
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < RINGS; r++) begin
        int peak;
        peak = center + offset[r];
        plan[s][r][0] = 32'(-peak * 32 * s) << 24;
        plan[s][r][1] = 32'(-peak) << 24;
        plan[s][r][2] = defocus[r];
        plan[s][r][3] = 32'(32 * s) << 24;
        plan[s][r][4] = 32'h0100_0000;
        for (int w = 5; w < COEF_WORDS; w++) plan[s][r][w] = '0;
      end
    end
  endfunction

  // CASE FILE
  logic [BEAT_BITS-1:0] case_memory [0:2047];
  int                   case_vectors = 0;
  int                   case_searches = 0;

  function automatic void load_case();
    $readmemh("tests/cases/nearfield.hex", case_memory);
    case_searches = int'(case_memory[0][15:0]);
    case_vectors = int'(case_memory[0][31:16]);
    if (case_searches == 0 || case_vectors == 0) fail("case file tests/cases/nearfield.hex is empty");
    for (int address = 0; address < COEF_ADDRESSES; address++)
      plan[(address >> 3) % SLICES][address % RINGS][address >> 6] = case_memory[12'h100 + address][31:0];
  endfunction

  // VECTORS
  logic [ARRAY*20-1:0] vector_plan;
  bit                  consume_next = 1'b0;   // the previous vector had no tlast, so this one is dropped
  bit                  last_counted = 1'b0;   // a stream must end on a counted vector, or its search stays open
  int                  ring_distance [RINGS] = '{4096, 4681, 5461, 6553, 8192, 10922, 16384, 32768};

  function automatic void set_sample(int antenna, int i, int q);
    vector_plan[20*antenna +: 10]    = 10'(i > 511 ? 511 : (i < -512 ? -512 : i));
    vector_plan[20*antenna+10 +: 10] = 10'(q > 511 ? 511 : (q < -512 ? -512 : q));
  endfunction

  function automatic void make_random(int amplitude);
    for (int g = 0; g < ARRAY; g++)
      set_sample(g, random_range(-amplitude, amplitude - 1), random_range(-amplitude, amplitude - 1));
  endfunction

  function automatic void make_constant(int i, int q, int noise);
    for (int g = 0; g < ARRAY; g++)
      set_sample(g, i + random_range(-noise, noise), q + random_range(-noise, noise));
  endfunction

  function automatic void make_single(int antenna, int i, int q);
    vector_plan = '0;
    set_sample(antenna, i, q);
  endfunction

  // Point source at the codebook's geometry, exact distance
  function automatic void make_source(int ring, real angle, real amplitude, int noise);
    real x, sine, distance, squared, path;
    sine = (angle - 64.0) / 64.0;
    distance = real'(ring_distance[ring]);
    for (int g = 0; g < ARRAY; g++) begin
      x = real'(2 * g - 255) / 4.0;
      squared = x * x - 2.0 * distance * x * sine;
      path = squared / ($sqrt(distance * distance + squared) + distance);
      path = 2.0 * 3.14159265358979 * (path - $floor(path));
      set_sample(g, int'(amplitude * $cos(path)) + random_range(-noise, noise),
                 int'(-amplitude * $sin(path)) + random_range(-noise, noise));
    end
  endfunction

  function automatic void make_case(int index);
    for (int k = 0; k < BEATS; k++) vector_plan[BEAT_BITS * k +: BEAT_BITS] = case_memory[12'h400 + BEATS * index + k];
  endfunction

  // Queues the planned vector, and returns 1 when it will count in a search
  function automatic bit queue_vector(int kind = GOOD, int position = 0);
    bit counts;
    counts = kind == GOOD && !consume_next;
    vector_queue.push_back('{2'(kind), 8'(position), vector_plan});
    consume_next = kind == MISSING;
    last_counted = counts;
    return counts;
  endfunction

  function automatic void queue_random_vectors(int count, int amplitude = 512);
    repeat (count) begin
      make_random(amplitude);
      void'(queue_vector());
    end
  endfunction

  // WAITING
  // The sequence runs on falling clk edges, half a cycle away from every sampling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(int limit = 200000);
    longint start;
    start = cycle;
    while (pilots_pending() || pilot_tvalid || !monitor_quiet() || expected.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stream stalled: %0d vectors queued, %0d results outstanding, beat %0d, search S=%0d",
                       vector_queue.size(), expected.size(), beat_index, search_symbols));
        return;
      end
    end
  endtask

  task automatic wait_results(int count, int limit = 20000);
    longint start;
    start = cycle;
    while (expected.size() > count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("results stalled");
        return;
      end
    end
  endtask

  // RESETS
  task automatic wait_released();
    while (rst_hold > 0 || aresetn_hold > 0 || !rst_n || !s_axil_aresetn) @(negedge clk);
  endtask

  // Starts on the falling edge before an axil_clk edge
  task automatic align_axil();
    @(negedge clk);
    if (axil_clk) @(negedge clk);
  endtask

  // Both at their minimum lengths, rst_n starting up to three clk cycles apart
  task automatic pulse_both();
    int skew;
    skew = random_range(-3, 3);
    if (skew > 0) begin
      aresetn_hold = 4;
      wait_cycles(skew);
      rst_hold = 8;
    end else begin
      rst_hold = 8;
      wait_cycles(-skew);
      aresetn_hold = 4;
    end
    wait_released();
  endtask

  // Empties the driver while rst_n holds tvalid low, so the stream restarts on a vector
  task automatic restart_stream();
    while (rst_run < 2) @(negedge clk);
    vector_queue.delete();
    vector_active = 1'b0;
    consume_next = 1'b0;
  endtask

  // Both resets at their minimum lengths from a random start, and a read at once after them
  task automatic start_up();
    int ticket;
    wait_cycles(random_range(1, 4));
    if (random_range(0, 1) == 1) begin
      rst_hold = 8;
      wait_cycles(random_range(0, 3));
      aresetn_hold = 4;
    end else begin
      aresetn_hold = 4;
      wait_cycles(random_range(0, 3));
      rst_hold = 8;
    end
    ticket = axil_read_request(CTRL, 1'b1);
    wait_released();
    forget_all();
    frame_error_known = 1'b1;
    check_ticket(ticket, 32'h0);
    wait_idle();
    check_status(1'b1, 1'b0);
    note("out of reset");
  endtask

  // TESTS
  task automatic test_workload();
    load_case();
    write_coefficients();
    start_searches(1);
    gap_percent = 0;
    ready_percent = 100;
    repeat (16) begin
      make_source(random_range(0, RINGS - 1), real'(random_range(0, 1270)) / 10.0,
                  real'(random_range(40, 90)), 8);
      void'(queue_vector());
    end
    measuring = 1'b1;
    wait_drained();
    measuring = 1'b0;
    $display("FIGURE search_cycles %0d", longest_interval);
    if (intervals < 15) fail($sformatf("only %0d intervals between one-symbol results", intervals));
    if (longest_interval > 1280)
      fail($sformatf("one-symbol searches repeat every %0d cycles, limit 1280", longest_interval));

    // longer searches
    for (int symbols = 4; symbols >= 2; symbols -= 2) begin
      go_idle();
      start_searches(symbols);
      repeat (2 * symbols) begin
        make_source(random_range(0, RINGS - 1), real'(random_range(0, 1270)) / 10.0,
                    real'(random_range(20, 60)), 12);
        void'(queue_vector());
      end
      wait_drained();
    end

    // every ring wins twice on fully random coefficients
    plan_random();
    go_idle();
    write_coefficients();
    for (int pass = 0; pass < 2; pass++)
      for (int ring = 0; ring < RINGS; ring++) edge_round(ring, pass);
  endtask

  // PEAKS ON ROUNDING EDGES
  localparam logic [31:0] EDGE_MARGIN = 32'h100;   // counts from the rounding edge

  // Phase of local antenna n at angle a, in closed form from the planned coefficients
  function automatic logic [31:0] planned_phase(int s, int r, int n, int a);
    return pcc_tb_model::seed(plan[s][r][0], plan[s][r][1], plan[s][r][2], n)
         + 32'(a) * pcc_tb_model::seed(plan[s][r][3], plan[s][r][4], plan[s][r][5], n)
         + 32'(a * (a - 1) / 2) * pcc_tb_model::seed(plan[s][r][6], plan[s][r][7], plan[s][r][8], n);
  endfunction

  function automatic int rotation_index(logic [31:0] phase);
    logic [31:0] rounded;
    rounded = phase + 32'h1000_0000;
    return int'(rounded[31:29]);
  endfunction

  // Sample that index k turns onto the diagonal. An exact one has I + Q or I - Q at 128, where
  // the scaled value of a negated sum needs its extra count.
  function automatic void set_aligned(int antenna, int k, bit exact);
    int axis, diagonal;
    axis = exact ? 128 : 100;
    diagonal = exact ? 91 : 71;
    case (k)
      0:       set_sample(antenna, diagonal, diagonal);
      1:       set_sample(antenna, axis, 0);
      2:       set_sample(antenna, diagonal, -diagonal);
      3:       set_sample(antenna, 0, -axis);
      4:       set_sample(antenna, -diagonal, -diagonal);
      5:       set_sample(antenna, -axis, 0);
      6:       set_sample(antenna, -diagonal, diagonal);
      default: set_sample(antenna, 0, axis);
    endcase
  endfunction

  // One search that the given ring wins at its peak angle, where two antennas of each slice are
  // in phase. The first has an odd index on lane s mod 4, and P0 puts its phase EDGE_MARGIN
  // inside the lower or the upper rounding edge, so a few counts of error in any coefficient,
  // seed or phase bit move it to the next index. The far ring copies the ring under test, so
  // the window opens on the peak and the lower ring wins the tie.
  task automatic edge_round(int ring, int pass);
    int peak;
    peak = random_range(8, ANGLES - 9);
    if (pass == 1 && ring == 1) peak = 0;              // windows at both ends of the codebook
    if (pass == 1 && ring == 3) peak = ANGLES - 1;
    if (ring == FAR_RING)
      for (int s = 0; s < SLICES; s++)
        for (int w = 0; w < COEF_WORDS; w++) plan[s][FAR_RING][w] = random32();
    vector_plan = '0;
    for (int s = 0; s < SLICES; s++) begin
      int          k, first, second;
      logic [31:0] phase, target;
      k = 2 * (s / 4 + 2 * pass) + 1;
      first = BATCH * random_range(1, ANTENNAS / BATCH - 1) + s % BATCH;
      if ((s / 4 + pass) % 2 == 0) target = (32'(k) << 29) - 32'h1000_0000 + EDGE_MARGIN;
      else target = (32'(k) << 29) + 32'h0FFF_FFFF - EDGE_MARGIN;
      plan[s][ring][0] += target - planned_phase(s, ring, first, peak);
      set_aligned(ANTENNAS * s + first, k, 1'b1);
      do second = random_range(0, ANTENNAS - 1); while (second == first);
      set_aligned(ANTENNAS * s + second, rotation_index(planned_phase(s, ring, second, peak)), 1'b0);
    end
    if (ring != FAR_RING)
      for (int s = 0; s < SLICES; s++) plan[s][FAR_RING] = plan[s][ring];

    go_idle();
    write_coefficients(1'b1);
    start_searches(1);
    void'(queue_vector());
    wait_drained();
    if (taken[taken.size() - 1][9:0] != {3'(ring), 7'(peak)})
      fail($sformatf("bench: ring %0d did not win at angle %0d, pass %0d", ring, peak, pass));
  endtask

  task automatic test_symbols();
    int order [5] = '{1, 3, 1, 128, 1};

    // Rings 4 to 6 turn every sample alike, so S = 128 of large samples wraps their banks
    plan_random();
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < COEF_WORDS; w++) begin
        plan[s][4][w] = '0;
        plan[s][5][w] = '0;
        plan[s][6][w] = '0;
      end
      plan[s][5][0] = 32'h2000_0000;
      plan[s][6][0] = 32'h2000_0000;
      plan[s][6][3] = 32'h0040_0000;
    end
    write_coefficients();

    foreach (order[i]) begin
      if (i > 0) go_idle();
      start_searches(order[i]);
      if (order[i] == 128) begin
        repeat (128) begin
          make_constant(-508, 507, 4);
          void'(queue_vector());
        end
      end else begin
        gap_percent = i == 2 ? 20 : 0;
        queue_random_vectors(2 * order[i], i == 1 ? 200 : 512);
      end
      wait_drained();
    end

    // rotator extremes: I and Q at -512 and 511
    gap_percent = 0;
    make_constant(-512, -512, 0);
    void'(queue_vector());
    make_constant(511, 511, 0);
    void'(queue_vector());
    make_constant(-512, 511, 0);
    void'(queue_vector());
    wait_drained();
  endtask

  task automatic test_window();
    int          offset [RINGS];
    logic [31:0] defocus [RINGS];
    int          centers [8] = '{0, 1, 126, 127, 2, 125, 64, 64};

    centers[7] = random_range(3, 124);
    foreach (centers[c]) begin
      int center, start;
      center = centers[c];
      // Rings 0 and 1 peak on the window's first and last angles
      start = center < 2 ? 0 : (center > ANGLES - 3 ? ANGLES - WINDOW : center - 2);
      foreach (offset[r]) begin
        offset[r] = r == FAR_RING ? 0 : (r == 0 ? start - center : (r == 1 ? start + 4 - center : random_range(-4, 4)));
        defocus[r] = (c % 2 == 1 && r != FAR_RING) ? 32'(random_range(1, 64)) << 20 : 32'd0;
      end
      plan_steered(center, offset, defocus);
      if (c > 0) go_idle();
      write_coefficients(c > 0);
      start_searches(1);
      make_constant(100, 0, c % 2 == 1 ? 3 : 0);
      void'(queue_vector());
      make_constant(-60, 80, 0);
      void'(queue_vector());
      wait_drained();
    end
  endtask

  task automatic test_ties();
    int          offset [RINGS];
    logic [31:0] defocus [RINGS];

    // all magnitudes equal: angle 0 ring 0
    plan_zero();
    write_coefficients();
    start_searches(1);
    queue_random_vectors(2);
    wait_drained();

    // one antenna: many equal magnitudes on every ring
    go_idle();
    plan_random();
    write_coefficients(1'b1);
    start_searches(1);
    repeat (6) begin
      make_single(random_range(0, ARRAY - 1), random_range(-512, 511), random_range(-512, 511));
      void'(queue_vector());
    end
    wait_drained();

    // equal peaks on several rings and neighbouring angles
    for (int round = 0; round < 3; round++) begin
      foreach (offset[r]) begin
        offset[r] = r == FAR_RING ? 0 : random_range(-1, 1);
        defocus[r] = '0;
      end
      plan_steered(random_range(2, 125), offset, defocus);
      go_idle();
      write_coefficients(1'b1);
      start_searches(1);
      make_constant(random_range(-200, 200), random_range(-200, 200), 0);
      void'(queue_vector());
      wait_drained();
    end
  endtask

  task automatic test_framing();
    int kinds [20] = '{GOOD, EARLY, GOOD, LATE, GOOD, MISSING, GOOD, GOOD, EARLY, EARLY,
                      GOOD, LATE, MISSING, GOOD, GOOD, EARLY, GOOD, LATE, GOOD, GOOD};
    int counted;
    plan_random();
    write_coefficients();
    start_searches(1);
    check_status(1'b0, 1'b0);

    // bad vectors among one-symbol searches, with stalls
    gap_percent = 30;
    ready_percent = 70;
    foreach (kinds[i]) begin
      make_random(300);
      case (kinds[i])
        EARLY:   void'(queue_vector(EARLY, i == 1 ? 0 : (i == 8 ? BEATS - 2 : random_range(1, BEATS - 3))));
        LATE:    void'(queue_vector(LATE, i == 3 ? 1 : random_range(2, 40)));
        default: void'(queue_vector(kinds[i]));
      endcase
    end
    wait_drained();
    check_status(1'b0, 1'b1);
    axil_write(STATUS, 32'hFFFF_FFFD, EXPECT_OKAY);
    wait_axil();
    check_status(1'b0, 1'b1);
    clear_frame_error();
    check_status(1'b0, 1'b0);

    // bad vectors inside three-symbol searches
    go_idle();
    start_searches(3);
    counted = 0;
    for (int i = 0; i < 12 || counted % 3 != 0 || !last_counted; i++) begin
      make_random(400);
      case (random_range(0, 5))
        0:       counted += queue_vector(EARLY, random_range(0, BEATS - 2));
        1:       counted += queue_vector(LATE, random_range(1, 8));
        2:       counted += queue_vector(MISSING);
        default: counted += queue_vector(GOOD);
      endcase
    end
    wait_drained();
    check_status(1'b0, 1'b1);

    // only a STATUS write clears frame_error
    axil_write(CTRL, 32'hFFFF_FFFF, EXPECT_OKAY);
    axil_write(SYMBOLS, 32'h2, EXPECT_SLVERR);
    axil_write(coef_address(1, 2, 3), 32'hFFFF_FFFF, EXPECT_SLVERR);
    axil_write(12'hA00, 32'h2, EXPECT_SLVERR);
    axil_write(STATUS, 32'h2, EXPECT_SLVERR, 4'b1110);
    wait_axil();
    check_status(1'b0, 1'b1);
    go_idle();
    plan[4][5][6] = 32'hFFFF_FFFE;
    write_coefficients(1'b1);
    axil_write(SYMBOLS, 32'h2, EXPECT_OKAY);
    wait_axil();
    check_status(1'b1, 1'b1);
    clear_frame_error();
    check_status(1'b1, 1'b0);

    test_status_writes();
  endtask

  // STATUS against frame_error as it rises: writes of other bits, reads in a row, and clears
  // that meet a drop
  task automatic test_status_writes();
    int          tickets [24];
    logic [31:0] status;
    bit          seen;
    int          zones [3];
    int          leads [16] = '{-12, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    longint      last_cleared;             // latest drop against its clear that left the bit clear
    longint      first_kept;               // earliest one that left it set

    // writes of other bits, with frame_error clear and set
    gap_percent = 0;
    ready_percent = 100;
    start_searches(1);
    axil_write(STATUS, 32'h2, EXPECT_OKAY);
    axil_write(STATUS, 32'h5, EXPECT_OKAY);
    wait_axil();
    check_status(1'b0, 1'b0);
    make_random(300);
    void'(queue_vector(EARLY, random_range(8, BEATS - 2)));
    queue_random_vectors(1, 300);
    foreach (tickets[i]) tickets[i] = axil_read_request(STATUS);

    // old or new value in each read, never back
    seen = 1'b0;
    foreach (tickets[i]) begin
      while (read_results.size() <= tickets[i]) @(negedge clk);
      status = read_results[tickets[i]][31:0];
      if (read_results[tickets[i]][33:32] !== OKAY || status[31:2] !== '0 || status[0] !== 1'b0)
        fail($sformatf("STATUS read %0d in a row gave %09h", i, read_results[tickets[i]]));
      if (seen && !status[1]) fail("STATUS.frame_error read 1 and then 0 with no clear");
      if (i == 0 && status[1]) fail("STATUS.frame_error read 1 before the drop");
      seen |= status[1];
    end
    if (!seen) fail("STATUS reads in a row ended before frame_error rose");
    wait_drained();
    check_status(1'b0, 1'b1);
    for (int i = 0; i < 8; i++) axil_write(STATUS, random32() & ~32'h2, EXPECT_OKAY);
    axil_write(STATUS, 32'h1, EXPECT_OKAY);
    axil_write(STATUS, 32'h4, EXPECT_OKAY);
    wait_axil();
    check_status(1'b0, 1'b1);
    clear_frame_error();
    check_status(1'b0, 1'b0);

    // A clear taken well after the drop wins, and a drop after the response stays. In between
    // either is allowed, but a later drop must never lose where an earlier one stayed.
    zones = '{0, 0, 0};
    last_cleared = -1000;
    first_kept = 1000;
    foreach (leads[l]) begin
      int lead, zone;
      lead = leads[l];

      // Odd leads start half an axil_clk cycle later, so the drop meets both edges of the crossing
      align_axil();
      wait_cycles(lead & 1);
      make_random(300);
      void'(queue_vector(EARLY, BEATS - 2));
      queue_random_vectors(1, 300);
      if (lead > 0) begin
        while (beat_index < BEATS - 2 - lead) @(negedge clk);
      end else begin
        int dropped;
        dropped = vectors_dropped;
        while (vectors_dropped == dropped) @(negedge clk);
        wait_cycles(-lead);
      end
      axil_write(STATUS, 32'h2, EXPECT_OKAY);
      wait_axil();
      wait_drained();
      read_status(status);

      // A drop reaches frame_error within a few cycles of its beat, so a clear taken 8 cycles later must win
      zone = drop_cycle + 8 < status_taken_cycle ? 0 : (drop_cycle > status_answered_cycle ? 2 : 1);
      zones[zone]++;
      note($sformatf("clear %0d beats ahead: drop at %0d, write taken %0d, answered %0d, frame_error %0d",
                     lead, drop_cycle, status_taken_cycle, status_answered_cycle, status[1]));
      if (zone == 0 && status[1]) fail($sformatf("STATUS clear taken %0d cycles after a drop left frame_error set",
                                                 status_taken_cycle - drop_cycle));
      if (zone == 2 && !status[1]) fail("a drop after the STATUS clear's response left frame_error clear");
      if (status[1] && drop_cycle - status_taken_cycle < first_kept) first_kept = drop_cycle - status_taken_cycle;
      if (!status[1] && drop_cycle - status_taken_cycle > last_cleared) last_cleared = drop_cycle - status_taken_cycle;
      clear_frame_error();
    end
    if (last_cleared >= first_kept)
      fail($sformatf("a drop %0d cycles after a clear was taken stayed, one %0d cycles after was cleared",
                     first_kept, last_cleared));
    if (zones[0] == 0 || zones[1] == 0 || zones[2] == 0)
      fail($sformatf("STATUS clears against drops: %0d before, %0d together, %0d after", zones[0], zones[1], zones[2]));
    check_status(1'b0, 1'b0);
  endtask

  // Each slice and ring in turn wins the search. Three pairs of antennas are in phase on that ring,
  // with an odd rotation index at every angle, and each pair cancels on the other rings, whose
  // antenna step is half a turn. The result word then shows that engine's scaled sums.
  task automatic test_engines();
    plan_random();
    for (int address = 0; address < COEF_ADDRESSES; address++)
      if (!((address >> 6) inside {0, 3, 6})) plan[(address >> 3) % SLICES][address % RINGS][address >> 6] = '0;
    for (int engine = 0; engine < SLICES * RINGS; engine++) begin
      int s, r;
      s = engine % SLICES;
      r = (engine / SLICES + 3 * s) % RINGS;
      for (int ring = 0; ring < RINGS; ring++) plan[s][ring][1] = 32'h8000_0000;
      plan[s][r][0] = 32'h2000_0000 + 32'(random_range(-(1 << 27), 1 << 27));
      plan[s][r][1] = '0;
      plan[s][r][3] = 32'h4000_0000;
      plan[s][r][6] = '0;
      if (engine > 0) go_idle();
      write_coefficients(engine > 0);
      if (engine == 0) start_searches(1);
      else set_enable(1'b1);
      vector_plan = '0;
      for (int pair = 0; pair < 3; pair++) begin
        int first, i, q;
        first = 10 * pair + random_range(0, 4);
        i = random_range(0, 1) == 1 ? random_range(64, 511) : -random_range(64, 512);
        q = random_range(-512, 511);
        set_sample(ANTENNAS * s + first, i, q);
        set_sample(ANTENNAS * s + first + 1 + 2 * random_range(0, 2), i, q);
      end
      void'(queue_vector());
      wait_drained();
      if (taken[taken.size() - 1][9:7] != 3'(r))
        fail($sformatf("slice %0d ring %0d did not win its own search", s, r));
    end
  endtask

  // Results held back for several search times: nothing lost, repeated or changed
  task automatic test_backpressure();
    plan_random();
    write_coefficients();
    start_searches(1);
    ready_hold = 1'b1;
    queue_random_vectors(6);
    wait_cycles(5000);
    if (!res_valid) fail("no result offered while res_ready is held low");
    if (expected.size() < 2) fail("searches did not back up behind a held result");
    if (!pilots_pending()) fail("pilot stream did not back up behind a held result");
    ready_hold = 1'b0;
    wait_drained();

    // held again with stalls and a slow sink, then S = 2
    gap_percent = 25;
    ready_percent = 40;
    ready_hold = 1'b1;
    queue_random_vectors(3);
    wait_cycles(2600);
    ready_hold = 1'b0;
    wait_drained();
    go_idle();
    start_searches(2);
    ready_hold = 1'b1;
    queue_random_vectors(6);
    wait_cycles(4000);
    ready_hold = 1'b0;
    wait_drained();
    check_status(1'b0, 1'b0);
  endtask

  task automatic test_registers();
    int ticket;

    // register map, idle
    check_read(SYMBOLS, 32'h0);
    for (int i = 0; i < 8; i++) check_read(12'(random_range(0, 12'h8FF)), 32'h0);
    for (int i = 0; i < 6; i++) check_read(12'(random_range(12'h900, 12'hEFF)), 32'h0, SLVERR);
    for (int i = 0; i < 4; i++) check_read(12'(random_range(12'hF0C, 12'hFFF)), 32'h0, SLVERR);
    axil_write(12'(random_range(12'h900, 12'hEFF)), random32(), EXPECT_SLVERR);
    axil_write(12'hF0C, random32(), EXPECT_SLVERR);
    axil_write(12'hFFC, random32(), EXPECT_SLVERR);
    axil_write(SYMBOLS | 12'h3, 32'hFFFF_FF85, EXPECT_OKAY);
    wait_axil();
    check_read(SYMBOLS | 12'h2, 32'h05);
    axil_write(SYMBOLS, 32'h11, EXPECT_SLVERR, 4'b0111);
    axil_write(SYMBOLS, 32'h12, EXPECT_SLVERR, 4'b0001);
    axil_write(CTRL, 32'h1, EXPECT_SLVERR, 4'b1110);
    axil_write(STATUS, 32'h2, EXPECT_SLVERR, 4'b0001);
    axil_write(CTRL | 12'h1, 32'hFFFF_FFFE, EXPECT_OKAY);
    wait_axil();
    check_read(SYMBOLS, 32'h05);
    check_read(CTRL, 32'h0);
    check_status(1'b1, 1'b0);

    // address and data offered apart, responses held back
    bready_percent = 30;
    rready_percent = 30;
    for (int lead = -3; lead <= 3; lead++) begin
      aw_lead = lead;
      axil_write(SYMBOLS, 32'(lead + 10), EXPECT_OKAY);
      wait_axil();
      check_read(SYMBOLS, 32'(lead + 10));
    end
    aw_lead = 0;

    // read and write together
    bready_percent = 100;
    rready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      axil_write(SYMBOLS, 32'(i + 100), EXPECT_OKAY);
      ticket = axil_read_request(i % 2 == 0 ? CTRL : SYMBOLS);
      if (i % 2 == 0) begin
        check_ticket(ticket, 32'h0);
      end else begin
        while (read_results.size() <= ticket) @(negedge clk);
        if (read_results[ticket] !== {OKAY, 32'(i + 99)} && read_results[ticket] !== {OKAY, 32'(i + 100)})
          fail($sformatf("SYMBOLS read beside its write gave %09h", read_results[ticket]));
      end
      wait_axil();
    end
    check_read(SYMBOLS, 32'd103);

    // coefficients, some first refused for their strobes
    plan_random();
    for (int i = 0; i < 8; i++)
      axil_write(coef_address(random_range(0, 7), random_range(0, 7), random_range(0, 8)), random32(),
                 EXPECT_SLVERR, 4'(random_range(0, 14)));
    write_coefficients();
    for (int i = 0; i < 6; i++) begin
      int s, r, w;
      s = random_range(0, 7);
      r = random_range(0, 7);
      w = random_range(0, 8);
      axil_write(coef_address(s, r, w), ~plan[s][r][w], EXPECT_SLVERR, 4'(random_range(0, 14)));
    end
    axil_write(SYMBOLS, 32'h0, EXPECT_OKAY);
    wait_axil();

    // writes refused from the first cycle after enable
    axil_write(CTRL, 32'h1, EXPECT_OKAY);
    axil_write(coef_address(0, 7, 0), 32'h1234_5678, EXPECT_SLVERR);
    axil_write(SYMBOLS, 32'h3, EXPECT_SLVERR);
    axil_write(coef_address(3, 2, 8), 32'h8765_4321, EXPECT_SLVERR);
    wait_axil();
    check_read(SYMBOLS, 32'h0);
    check_read(CTRL, 32'h1);
    check_status(1'b0, 1'b0);
    queue_random_vectors(2);
    wait_cycles(400);
    axil_write(coef_address(1, 7, 3), 32'hDEAD_BEEF, EXPECT_SLVERR);
    axil_write(STATUS, 32'h2, EXPECT_OKAY);
    axil_write(SYMBOLS, 32'h1, EXPECT_SLVERR);
    wait_drained();
    wait_axil();

    // enable cleared in the middle of a three-symbol search
    go_idle();
    start_searches(3);
    queue_random_vectors(1);
    while (search_symbols == 0 || pilots_pending()) @(negedge clk);
    set_enable(1'b0);
    wait_cycles(40);
    check_status(1'b0, 1'b0);
    for (int i = 0; i < 8; i++) begin
      int s, r, w;
      s = random_range(0, 7);
      r = random_range(0, 7);
      w = random_range(0, 8);
      axil_write(coef_address(s, r, w), random32(), EXPECT_SLVERR);
    end
    axil_write(SYMBOLS, 32'h0, EXPECT_SLVERR);
    wait_axil();
    queue_random_vectors(2);
    wait_drained();
    wait_idle();
    check_status(1'b1, 1'b0);
    check_read(SYMBOLS, 32'h2);

    // idle again: new coefficients and S apply to the next search
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; w < COEF_WORDS; w++) plan[s][FAR_RING][w] = random32();
    plan[random_range(0, 7)][random_range(0, 6)][random_range(0, 8)] = random32();
    write_coefficients(1'b1);
    start_searches(1);
    queue_random_vectors(2);
    wait_drained();

    // enable cleared while one-symbol vectors stream in
    gap_percent = 10;
    for (int round = 0; round < 3; round++) begin
      queue_random_vectors(6, 256);
      wait_cycles(random_range(10, 3000));
      set_enable(1'b0);
      wait_idle();
      wait_results(0);
      if (!monitor_quiet()) fail("top went idle inside a search");
      wait_cycles(100);
      if (!monitor_quiet()) fail("beats taken while idle");
      check_status(1'b1, 1'b0);
      set_enable(1'b1);
      wait_drained();
    end
    gap_percent = 0;

    test_enable_clear();
  endtask

  // ENABLE CLEARED AROUND A FIRST BEAT
  // A lead counts clk edges from the handshake of the CTRL write that clears enable to the edge
  // that first offers beat 0 of a new search. Each lead runs with the STATUS reads in each of the
  // three axil_clk phases that back-to-back reads can take.
  localparam int LEAD_FIRST  = -2;
  localparam int LEAD_LAST   = 3;
  localparam int READ_PHASES = 3;

  bit status_polling = 1'b0;

  always @(negedge clk)
    if (status_polling && read_requests.size() == 0) void'(axil_read_request(STATUS));

  task automatic test_enable_clear();
    bit taken_at [LEAD_LAST - LEAD_FIRST + 1][READ_PHASES];
    int taken_rounds;

    gap_percent = 0;
    ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    taken_rounds = 0;
    for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++) begin
      for (int phase = 0; phase < READ_PHASES; phase++) begin
        enable_clear_round(lead, phase, taken_at[lead - LEAD_FIRST][phase]);
        taken_rounds += int'(taken_at[lead - LEAD_FIRST][phase]);
      end
    end

    // The sweep must cross from beats taken to beats held, and never back
    if (taken_rounds == 0 || taken_rounds == (LEAD_LAST - LEAD_FIRST + 1) * READ_PHASES)
      fail($sformatf("enable clear sweep: %0d of its rounds took the first beat at once", taken_rounds));
    for (int lead = LEAD_FIRST + 1; lead <= LEAD_LAST; lead++)
      for (int phase = 0; phase < READ_PHASES; phase++)
        if (taken_at[lead - LEAD_FIRST][phase] && !taken_at[lead - LEAD_FIRST - 1][phase])
          fail($sformatf("first beat %0d edges after the CTRL clear was taken, one a cycle earlier was held",
                         lead));
  endtask

  // One round: enable cleared, coefficients and S rewritten until the writes are performed, STATUS
  // read back to back all along
  task automatic enable_clear_round(int lead, int phase, output bit taken_at_once);
    int          started, first_ticket, last_ticket, outstanding, symbols_after, slice;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [11:0] retry_addresses [$];
    logic [31:0] retry_values [$];
    longint      start, first_okay;
    bit          rest_queued;
    string       round;

    round = $sformatf("lead %0d phase %0d", lead, phase);
    symbols_after = symbols_model == 1 ? 2 : 1;

    // new far-ring P0 on three slices, and a new S
    slice = random_range(0, SLICES - 1);
    for (int i = 0; i < 3; i++) begin
      slice = (slice + 1 + random_range(0, 1)) % SLICES;
      plan[slice][FAR_RING][0] = random32();
      addresses.push_back(coef_address(slice, FAR_RING, 0));
      values.push_back(plan[slice][FAR_RING][0]);
    end
    addresses.push_back(SYMBOLS);
    values.push_back(32'(symbols_after - 1));

    // clear enable, offer the first beat and start the reads at their planned edges. A write queued
    // here is taken on the fifth clk edge and a queued vector is offered on the second, so the vector
    // waits 3 + lead cycles.
    started = searches_started;
    rest_queued = 1'b0;
    answers.delete();
    keep_answers = 1'b1;
    make_random(400);
    align_axil();
    axil_write(CTRL, 32'h0, EXPECT_OKAY);
    foreach (addresses[i]) axil_write(addresses[i], values[i], EXPECT_STATED);
    for (int step = 0; step <= 3 + lead || step <= 2 * phase; step++) begin
      if (step == 3 + lead) void'(queue_vector());
      if (step == 2 * phase) begin
        first_ticket = axil_read_request(STATUS);
        status_polling = 1'b1;
      end
      @(negedge clk);
    end

    // refused writes are sent again until every one is performed
    start = cycle;
    first_okay = -1;
    outstanding = addresses.size() + 1;
    forever begin
      if (searches_started != started && !rest_queued) begin
        queue_random_vectors(search_symbols - 1);
        rest_queued = 1'b1;
      end
      if (answers.size() == outstanding) begin
        retry_addresses.delete();
        retry_values.delete();
        foreach (answers[i]) begin
          if (answers[i].write.address == CTRL) continue;
          if (answers[i].response != OKAY) begin
            retry_addresses.push_back(answers[i].write.address);
            retry_values.push_back(answers[i].write.data);
          end else if (first_okay < 0 || answers[i].write.taken < first_okay) begin
            first_okay = answers[i].write.taken;
          end
        end
        answers.delete();
        if (retry_addresses.size() == 0) break;
        foreach (retry_addresses[i]) axil_write(retry_addresses[i], retry_values[i], EXPECT_STATED);
        outstanding = retry_addresses.size();
      end
      if (cycle - start > 20000) begin
        fail($sformatf("enable clear, %s: coefficient and SYMBOLS writes never performed", round));
        break;
      end
      @(negedge clk);
    end
    keep_answers = 1'b0;
    status_polling = 1'b0;
    taken_at_once = searches_started != started;
    if (taken_at_once) wait_drained();
    wait_axil();
    last_ticket = reads_requested - 1;
    if (offer_cycle - ctrl_taken_cycle != lead)
      fail($sformatf("bench: %s offered the first beat %0d edges after the CTRL clear", round,
                     offer_cycle - ctrl_taken_cycle));
    if (taken_at_once && search_start_cycle > ctrl_taken_cycle + 1)
      fail($sformatf("enable clear, %s: first beat taken %0d edges after the CTRL clear", round,
                     search_start_cycle - ctrl_taken_cycle));

    // idle stays 0 from the first beat to the result, and reads 1 from the first write performed
    for (int ticket = first_ticket; ticket <= last_ticket; ticket++) begin
      logic [33:0] status;
      longint      edge_taken;
      status = read_results[ticket];
      edge_taken = read_taken[ticket];
      if (status[33:32] !== OKAY || status[31:2] !== '0)
        fail($sformatf("enable clear, %s: STATUS read at %0d gave %09h", round, edge_taken, status));
      else if (taken_at_once && edge_taken >= search_start_cycle && edge_taken <= result_cycle && status[0])
        fail($sformatf("enable clear, %s: STATUS.idle read 1 at %0d, first beat taken at %0d, result at %0d",
                       round, edge_taken, search_start_cycle, result_cycle));
      else if (first_okay >= 0 && edge_taken >= first_okay && !status[0])
        fail($sformatf("enable clear, %s: STATUS.idle read 0 at %0d after a write performed at %0d",
                       round, edge_taken, first_okay));
    end
    if (taken_at_once && first_okay >= 0 && first_okay <= result_cycle)
      fail($sformatf("enable clear, %s: write performed at %0d, before the result at %0d", round,
                     first_okay, result_cycle));
    check_status(1'b1, frame_error_model);
    note($sformatf("enable clear, %s: CTRL at %0d, beat offered at %0d and %0s, first write performed at %0d",
                   round, ctrl_taken_cycle, offer_cycle, taken_at_once ? "taken" : "held", first_okay));

    // A held beat opens its search with the new coefficients and S
    set_enable(1'b1);
    if (!taken_at_once) begin
      start = cycle;
      while (searches_started == started && cycle - start < 100) @(negedge clk);
      if (searches_started == started) fail($sformatf("enable clear, %s: held beat not taken after enable", round));
      else queue_random_vectors(search_symbols - 1);
    end
    wait_drained();
  endtask

  task automatic test_resets();
    plan_random();
    write_coefficients();
    start_searches(1);
    gap_percent = 20;
    ready_percent = 90;

    // rst_n alone in traffic, the stream going on in mid-vector; STATUS written at once after
    for (int round = 0; round < 3; round++) begin
      queue_random_vectors(4);
      wait_cycles(random_range(40, 3000));
      align_axil();
      rst_hold = 8;
      axil_write(STATUS, 32'h2, EXPECT_OKAY, 4'hF, 1'b1);
      wait_released();
      wait_axil();
      frame_error_known = 1'b0;
      wait_drained();
      clear_frame_error();
      check_status(1'b0, 1'b0);
    end

    // rst_n with results waiting; the stream restarts on a vector
    ready_hold = 1'b1;
    queue_random_vectors(3);
    wait_cycles(2600);
    rst_hold = 8;
    restart_stream();
    wait_released();
    ready_hold = 1'b0;
    check_read(CTRL, 32'h1);
    queue_random_vectors(2);
    wait_drained();
    check_status(1'b0, 1'b0);

    // long rst_n: STATUS reads 0 and crossing writes wait for its end
    rst_hold = 40;
    wait_cycles(12);
    check_status(1'b0, 1'b0);
    check_read(CTRL, 32'h1);
    axil_write(STATUS, 32'h2, EXPECT_OKAY);
    wait_released();
    wait_axil();
    queue_random_vectors(2);
    wait_drained();

    // register accesses that do not cross, outside rst_n and inside a long one
    reset_access_round();
    queue_random_vectors(2);
    wait_drained();

    // s_axil_aresetn alone in traffic: searches that started complete, then the top idles
    for (int round = 0; round < 2; round++) begin
      queue_random_vectors(5);
      wait_cycles(random_range(40, 4000));
      ticket_after_aresetn(CTRL);
      wait_idle();
      wait_results(0);
      if (!monitor_quiet()) fail("top went idle inside a search");
      check_read(SYMBOLS, 32'h0);
      start_searches(1);
      wait_drained();
    end

    // both together in traffic
    for (int round = 0; round < 2; round++) begin
      queue_random_vectors(4);
      wait_cycles(random_range(40, 3000));
      fork
        pulse_both();
        restart_stream();
      join
      check_read(SYMBOLS, 32'h0);
      wait_idle();
      check_status(1'b1, 1'b0);
      start_searches(1);
      queue_random_vectors(2);
      wait_drained();
    end

    // crossing writes at once after each reset, while idle
    go_idle();
    plan[2][3][4] = random32();
    plan[6][7][0] = random32();
    plan[0][0][8] = random32();
    align_axil();
    rst_hold = 8;
    axil_write(coef_address(2, 3, 4), plan[2][3][4], EXPECT_OKAY, 4'hF, 1'b1);
    wait_released();
    wait_axil();
    aresetn_hold = 4;
    axil_write(coef_address(6, 7, 0), plan[6][7][0], EXPECT_OKAY);
    wait_released();
    wait_axil();
    align_axil();
    rst_hold = 8;
    aresetn_hold = 4;
    axil_write(coef_address(0, 0, 8), plan[0][0][8], EXPECT_OKAY);
    wait_released();
    wait_axil();
    wait_idle();
    start_searches(1);
    queue_random_vectors(2);
    wait_drained();

    // s_axil_aresetn alone in the middle of a symbol: the search keeps its coefficients, S and
    // frame_error. One and two coefficient writes after the reset leave the write toggles in both
    // states, so a last write replayed by the next reset shows in one round. The third round ends
    // the crossing on a STATUS clear instead.
    clear_frame_error();
    for (int round = 0; round < 3; round++) begin
      int started;
      go_idle();
      aresetn_hold = 4;
      wait_released();
      axil_write(SYMBOLS, 32'h1, EXPECT_OKAY);
      for (int i = 0; i < (round == 2 ? 0 : round + 1); i++) begin
        int s, r, w;
        s = random_range(0, 7);
        r = random_range(0, 7);
        w = random_range(0, 8);
        plan[s][r][w] = random32();
        axil_write(coef_address(s, r, w), plan[s][r][w], EXPECT_OKAY);
      end
      if (round == 2) axil_write(STATUS, 32'h2, EXPECT_OKAY);
      wait_axil();
      set_enable(1'b1);
      started = searches_started;
      if (round == 2) begin
        make_random(512);
        void'(queue_vector(EARLY, random_range(0, BEATS - 2)));
      end
      queue_random_vectors(2);

      // some way into the first symbol
      while (searches_started == started || search_vectors == 0) @(negedge clk);
      wait_cycles(random_range(100, 700));
      aresetn_hold = 4;
      wait_released();
      wait_drained();
      wait_idle();
      check_status(1'b1, round == 2);
      check_read(CTRL, 32'h0);
      check_read(SYMBOLS, 32'h0);
    end
  endtask

  // A read offered in the first cycle after a minimum s_axil_aresetn, which must read 0
  task automatic ticket_after_aresetn(logic [11:0] address);
    int ticket;
    aresetn_hold = 4;
    ticket = axil_read_request(address);
    wait_released();
    check_ticket(ticket, 32'h0);
  endtask

  // ACCESSES INSIDE RST_N
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;              // written, or expected from the read
    logic [1:0]  response;
  } access_t;

  // One access alone on the bus. The wait counts clk edges from the first edge that samples it offered
  // to its handshake.
  task automatic timed_access(access_t access, output longint wait_edges);
    if (access.write) begin
      axil_write(access.address, access.data, access.response == OKAY ? EXPECT_OKAY : EXPECT_SLVERR);
      wait_axil();
      wait_edges = write_wait;
    end else begin
      check_read(access.address, access.data, access.response);
      wait_edges = read_wait;
    end
  endtask

  // Writes to CTRL, SYMBOLS and an unlisted address and reads of every kind, each alone with enable
  // set, first outside rst_n and then inside it. Only COEF and STATUS writes may wait for rst_n, so
  // every access here must be taken after the same wait both times and answered alike.
  task automatic reset_access_round();
    access_t     accesses [$];
    longint      normal [$];
    longint      wait_edges;
    logic [11:0] unlisted;
    string       waits;

    unlisted = random_range(0, 1) == 0 ? 12'(random_range(12'h900, 12'hEFF)) : 12'(random_range(12'hF0C, 12'hFFF));
    accesses.push_back('{1'b1, CTRL, 32'h0, OKAY});
    accesses.push_back('{1'b0, CTRL, 32'h0, OKAY});
    accesses.push_back('{1'b1, CTRL, 32'h1, OKAY});
    accesses.push_back('{1'b0, CTRL, 32'h1, OKAY});
    accesses.push_back('{1'b1, SYMBOLS, 32'(symbols_model % 2), SLVERR});
    accesses.push_back('{1'b0, SYMBOLS, 32'(symbols_model - 1), OKAY});
    accesses.push_back('{1'b1, unlisted, random32(), SLVERR});
    accesses.push_back('{1'b0, unlisted, 32'h0, SLVERR});
    accesses.push_back('{1'b0, coef_address(random_range(0, 7), random_range(0, 7), random_range(0, 8)), 32'h0, OKAY});
    accesses.push_back('{1'b0, STATUS, 32'h0, OKAY});

    // outside rst_n
    foreach (accesses[i]) begin
      timed_access(accesses[i], wait_edges);
      normal.push_back(wait_edges);
    end
    foreach (normal[i]) waits = {waits, $sformatf(" %0d", normal[i])};
    note($sformatf("accesses outside rst_n taken after%0s clk edges", waits));

    // inside rst_n, from the fourth edge that samples it low
    rst_hold = 160;
    while (rst_run < 4) @(negedge clk);
    foreach (accesses[i]) begin
      timed_access(accesses[i], wait_edges);
      if (wait_edges != normal[i])
        fail($sformatf("%0s %03h inside rst_n taken %0d clk edges after it was offered, %0d outside it",
                       accesses[i].write ? "write to" : "read of", accesses[i].address, wait_edges, normal[i]));
    end
    if (rst_n) fail("bench: rst_n ended before the last access");
    wait_released();
  endtask

  // Every reset in every cycle of a crossing write, then a check that the state is whole
  task automatic test_crossing_resets();
    plan_random();
    write_coefficients();

    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < (kind == 0 ? 24 : 12); delay++) begin
        int          s, r, w;
        logic [11:0] address;
        logic [31:0] value;
        s = random_range(0, 7);
        r = random_range(0, 7);
        w = random_range(0, 8);
        address = delay % 3 == 2 ? STATUS : coef_address(s, r, w);
        value = address == STATUS ? 32'h2 : random32();
        if (address != STATUS) plan[s][r][w] = value;

        align_axil();
        axil_write(address, value, EXPECT_OKAY);
        if (kind == 0) begin
          wait_cycles(delay);
          rst_hold = 8;
        end else begin
          repeat (delay) align_axil();
          aresetn_hold = 4;
          if (kind == 2) rst_hold = 8;
        end

        // first cycle after the reset
        case (delay % 3)
          0: axil_write(coef_address(s, r, w), plan[s][r][w], EXPECT_OKAY, 4'hF, 1'b1);
          1: void'(axil_read_request(CTRL, 1'b1));
          default: axil_write(STATUS, 32'h2, EXPECT_OKAY, 4'hF, 1'b1);
        endcase
        wait_released();
        wait_axil();
        if (kind != 0) check_read(SYMBOLS, 32'h0);
      end
    end

    write_coefficients(1'b1);
    wait_idle();
    clear_frame_error();
    check_status(1'b1, 1'b0);
    start_searches(2);
    queue_random_vectors(4);
    wait_drained();
  endtask

  // RESET EDGE ROUNDS
  // The source drops its vector for a new one, as a source reset would
  task automatic restart_source();
    vector_queue.delete();
    vector_active = 1'b0;
    consume_next = 1'b0;
    make_random(512);
    void'(queue_vector());
    source_restart = 1'b1;
  endtask

  // Two vectors offered to a waiting top, E1 at the edge that takes beat lag of the first. Beat 0 is
  // first offered at E(1 - lag) for a negative lag.
  task automatic stream_reset_round(int lag);
    if (lag < 0) reset_round = $sformatf("stream, beat 0 first offered at E%0d", 1 - lag);
    else if (lag < BEATS) reset_round = $sformatf("stream, beat %0d taken at E1", lag);
    else reset_round = $sformatf("stream, E1 %0d cycles after tlast", lag - BEATS + 1);
    if (!pilot_tready || pilot_tvalid) fail($sformatf("bench: %s: the top is not waiting for a vector", reset_round));

    if (lag < 0) begin
      rst_hold = 8;
      wait_cycles(-lag);
    end
    queue_random_vectors(2);
    if (lag >= 0) begin
      wait_cycles(lag);
      rst_hold = 8;
      wait_cycles(2);
      if (lag < BEATS && beat_number != (lag + 1) % BEATS)
        fail($sformatf("bench: %s: %0d beats taken up to E1", reset_round, beat_number));
    end

    // new vector from the source inside the reset
    while (rst_run < 4) @(negedge clk);
    restart_source();
    wait_released();
    wait_drained();
  endtask

  // One search with its result held back, E1 at shift edges after the first edge that samples
  // res_valid high
  task automatic result_reset_round(int latency, int shift);
    reset_round = $sformatf("result, E1 %0d edges after res_valid rose", shift);
    ready_hold = 1'b1;
    make_random(512);
    void'(queue_vector());
    wait_cycles(latency + shift - 1);
    if (res_valid !== (shift > 0))
      fail($sformatf("bench: %s: res_valid is %0d one cycle before E1", reset_round, res_valid));
    rst_hold = 8;
    wait_released();
    ready_hold = 1'b0;
    queue_random_vectors(1);
    wait_drained();
  endtask

  // COEF writes, and a STATUS write of 0 that changes nothing
  function automatic void queue_crossing_writes(int count);
    for (int i = 0; i < count; i++) begin
      int s, r, w;
      if (i == 2) begin
        axil_write(STATUS, 32'h0, EXPECT_OKAY);
        continue;
      end
      s = random_range(0, SLICES - 1);
      r = random_range(0, RINGS - 1);
      w = random_range(0, COEF_WORDS - 1);
      plan[s][r][w] = random32();
      axil_write(coef_address(s, r, w), plan[s][r][w], EXPECT_OKAY);
    end
  endfunction

  // Back-to-back crossing writes, E1 at offset clk edges after the first one's handshake
  task automatic write_reset_round(int offset);
    longint previous;
    reset_round = $sformatf("writes, E1 %0d clk edges after a handshake, %0s", offset,
                           offset % 2 == 0 ? "on an axil_clk edge" : "between axil_clk edges");
    previous = write_taken_cycle;
    queue_crossing_writes(5);
    while (write_taken_cycle == previous) @(negedge clk);
    wait_cycles(offset - 2);
    rst_hold = 8;
    wait_released();
    wait_axil();
  endtask

  task automatic test_reset_edges();
    longint start, first;
    int     latency, period;

    plan_random();
    write_coefficients();
    start_searches(1);
    gap_percent = 0;
    ready_percent = 100;

    // rst_n in every beat of a vector, tvalid up throughout
    offer_in_reset = 1'b1;
    for (int lag = -2; lag <= BEATS + 1; lag++) stream_reset_round(lag);
    offer_in_reset = 1'b0;

    // rst_n around a result held in the result register
    reset_round = "result latency";
    ready_hold = 1'b1;
    start = cycle;
    make_random(512);
    void'(queue_vector());
    while (!res_valid) @(negedge clk);
    latency = int'(cycle - start);
    ready_hold = 1'b0;
    wait_drained();
    note($sformatf("result %0d cycles after the vector", latency));
    for (int shift = -2; shift <= 3; shift++) result_reset_round(latency, shift);

    // rst_n in every phase of back-to-back crossing writes
    go_idle();
    reset_round = "write period";
    start = write_taken_cycle;
    queue_crossing_writes(4);
    while (write_taken_cycle == start) @(negedge clk);
    first = write_taken_cycle;
    while (write_taken_cycle == first) @(negedge clk);
    period = int'(write_taken_cycle - first);
    wait_axil();
    note($sformatf("crossing writes taken every %0d clk cycles", period));
    for (int offset = 2; offset <= period + 2; offset++) write_reset_round(offset);
    reset_round = "";

    // refused and lost coefficients written again, and a search on all of them
    write_coefficients(1'b1);
    start_searches(1);
    queue_random_vectors(2);
    wait_drained();
  endtask

  task automatic test_case();
    int vector;
    int symbols;
    load_case();
    write_coefficients();
    vector = 0;
    symbols = 0;
    for (int i = 0; i < case_searches; i++) begin
      int need;
      need = int'(case_memory[1 + i][38:32]) + 1;
      if (need != symbols) begin
        if (i > 0) go_idle();
        start_searches(need);
        symbols = need;
      end
      repeat (need) begin
        make_case(vector++);
        void'(queue_vector());
      end
      wait_drained();
      if (taken.size() != i + 1) fail("case: result missing");
      else if (taken[i] !== case_memory[1 + i][31:0])
        fail($sformatf("case search %0d: result %08h, model file %08h", i, taken[i], case_memory[1 + i][31:0]));
    end
    if (vector != case_vectors) fail("case: vector count disagrees with the header");
  endtask

  function automatic int queue_mixed(int symbols);
    int counted;
    counted = 0;
    for (int i = 0; i < 3 * symbols || counted % symbols != 0 || !last_counted; i++) begin
      case (random_range(0, 5))
        0:       make_random(random_range(1, 512));
        1:       make_constant(random_range(-512, 511), random_range(-512, 511), random_range(0, 20));
        2:       make_single(random_range(0, ARRAY - 1), random_range(-512, 511), random_range(-512, 511));
        default: make_source(random_range(0, RINGS - 1), real'(random_range(0, 1270)) / 10.0,
                             real'(random_range(10, 200)), random_range(0, 30));
      endcase
      case (random_range(0, 9))
        0:       counted += queue_vector(EARLY, random_range(0, BEATS - 2));
        1:       counted += queue_vector(LATE, random_range(1, 8));
        2:       counted += queue_vector(MISSING);
        default: counted += queue_vector(GOOD);
      endcase
    end
    return counted;
  endfunction

  task automatic test_random();
    int symbols;
    plan_random();
    write_coefficients();
    symbols = random_range(1, 4);
    start_searches(symbols);
    for (int round = 0; round < 7; round++) begin
      gap_percent = random_range(0, 40);
      ready_percent = random_range(30, 100);
      void'(queue_mixed(symbols));
      if (random_range(0, 3) == 0) begin
        ready_hold = 1'b1;
        wait_cycles(random_range(100, 3000));
        ready_hold = 1'b0;
      end
      while (pilots_pending()) begin
        logic [31:0] status;
        read_status(status);
        wait_cycles(random_range(0, 200));
      end
      wait_drained();
      if (frame_error_known) check_status(1'b0, frame_error_model);
      if (random_range(0, 2) == 0) clear_frame_error();
      if (random_range(0, 2) == 0) begin
        go_idle();
        for (int i = random_range(0, 40); i > 0; i--)
          plan[random_range(0, 7)][random_range(0, 7)][random_range(0, 8)] = random32();
        write_coefficients(1'b1);
        symbols = random_range(1, 4);
        start_searches(symbols);
      end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    cycle_limit = test_name == "symbols" ? 320_000 : 200_000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    seed_streams(seed);
    forget_all();

    start_up();
    case (test_name)
      "workload":        test_workload();
      "symbols":         test_symbols();
      "window":          test_window();
      "ties":            test_ties();
      "framing":         test_framing();
      "backpressure":    test_backpressure();
      "registers":       test_registers();
      "resets":          begin
                           test_resets();
                           test_reset_edges();
                         end
      "crossing_resets": test_crossing_resets();
      "engines":         test_engines();
      "case":            test_case();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_axil();

    $display("FIGURE cycles %0d", cycle);
    $display("test %s seed %0d: %0d searches, %0d vectors taken, %0d dropped, %0d results",
             test_name, seed, searches_started, vectors_accepted, vectors_dropped, results_taken);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
