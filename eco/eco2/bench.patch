--- a/tb/pcc_tb_model.sv
+++ b/tb/pcc_tb_model.sv
@@ -17,6 +17,7 @@
   int          vector_q [ARRAY];
   int          bank_i [SLICES][RINGS][ANGLES];
   int          bank_q [SLICES][RINGS][ANGLES];
+  bit          bank_overflow [SLICES][RINGS];    // a write of the search left the 22-bit range
 
   // Loops run over flat indices, which keeps the simulator from unrolling them
   function automatic void forget_all();
@@ -97,6 +98,13 @@
       bank_i[index / (RINGS * ANGLES)][(index / ANGLES) % RINGS][index % ANGLES] = 0;
       bank_q[index / (RINGS * ANGLES)][(index / ANGLES) % RINGS][index % ANGLES] = 0;
     end
+    for (int index = 0; index < SLICES * RINGS; index++) bank_overflow[index / RINGS][index % RINGS] = 1'b0;
+  endfunction
+
+  function automatic bit search_overflow();
+    for (int index = 0; index < SLICES * RINGS; index++)
+      if (bank_overflow[index / RINGS][index % RINGS]) return 1'b1;
+    return 1'b0;
   endfunction
 
   function automatic void accumulate();
@@ -105,19 +113,23 @@
     for (int g = 0; g < ARRAY; g++)
       for (int k = 0; k < 8; k++)
         rotate(vector_i[g], vector_q[g], k, table_i[g][k], table_q[g][k]);
+    // Each batch is one bank write, which overflows when the word and the batch sum leave the range
     for (int index = 0; index < SLICES * RINGS * ANGLES; index++) begin
       int s, r, a, sum_i, sum_q;
       s = index / (RINGS * ANGLES);
       r = (index / ANGLES) % RINGS;
       a = index % ANGLES;
-      sum_i = 0;
-      sum_q = 0;
-      for (int n = 0; n < ANTENNAS; n++) begin
-        sum_i += table_i[ANTENNAS * s + n][rot_index[s][r][a][n]];
-        sum_q += table_q[ANTENNAS * s + n][rot_index[s][r][a][n]];
+      for (int first = 0; first < ANTENNAS; first += BATCH) begin
+        sum_i = bank_i[s][r][a];
+        sum_q = bank_q[s][r][a];
+        for (int n = first; n < first + BATCH && n < ANTENNAS; n++) begin
+          sum_i += table_i[ANTENNAS * s + n][rot_index[s][r][a][n]];
+          sum_q += table_q[ANTENNAS * s + n][rot_index[s][r][a][n]];
+        end
+        if (wrap22(sum_i) != sum_i || wrap22(sum_q) != sum_q) bank_overflow[s][r] = 1'b1;
+        bank_i[s][r][a] = wrap22(sum_i);
+        bank_q[s][r][a] = wrap22(sum_q);
       end
-      bank_i[s][r][a] = wrap22(bank_i[s][r][a] + sum_i);
-      bank_q[s][r][a] = wrap22(bank_q[s][r][a] + sum_q);
     end
   endfunction
 
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -338,6 +338,11 @@
   bit          frame_error_model = 1'b0;
   bit          frame_error_known = 1'b1;
   logic [31:0] expected [$];
+  bit          expected_overflow [$];   // the search of each expected result overflowed
+  bit          overflow_model = 1'b0;   // STATUS.overflow
+  bit          overflow_known = 1'b1;
+  longint      overflow_moved = -100;   // clk edge of the model's latest change or doubt
+  longint      overflow_result = -100;  // clk edge that took the latest result of a search that overflowed
 
   function automatic bit monitor_quiet();
     return beat_index == 0 && !skipping && search_symbols == 0;
@@ -370,6 +375,7 @@
     search_vectors++;
     if (search_vectors == search_symbols) begin
       expected.push_back(search_result(result_count));
+      expected_overflow.push_back(search_overflow());
       result_count = (result_count + 1) % 64;
       search_symbols = 0;
     end
@@ -403,6 +409,8 @@
       search_symbols = 0;
       result_count = 0;
       frame_error_model = 1'b0;
+      overflow_model = 1'b0;
+      overflow_moved = cycle;
     end else if (clk_acted && pilot_tvalid && pilot_tready) begin
       if (skipping) begin
         if (pilot_tlast) skipping = 1'b0;
@@ -439,6 +447,11 @@
         fail($sformatf("result %08h with no search outstanding", res_data));
       end else begin
         want = expected.pop_front();
+        if (expected_overflow.pop_front()) begin
+          overflow_model = 1'b1;
+          overflow_moved = cycle;
+          overflow_result = cycle;
+        end
         if (res_data !== want)
           fail($sformatf("result %08h, expected %08h (angle %0d ring %0d count %0d mantissa %03h E %0d)",
                          res_data, want, want[6:0], want[9:7], want[15:10], want[25:16], want[31:26]));
@@ -459,7 +472,10 @@
       result_held = 1'b1;
       held_data = res_data;
     end
-    if (!rst_n) expected.delete();
+    if (!rst_n) begin
+      expected.delete();
+      expected_overflow.delete();
+    end
     res_ready <= rst_n && !ready_hold && chance(sink_state, ready_percent);
   end
 
@@ -511,6 +527,28 @@
   bit          keep_answers = 1'b0;
   answer_t     answers [$];
 
+  // STATUS.overflow rises in the readout of a search that overflowed, before its result, and a
+  // clear crosses like a coefficient write. A read taken while either may be under way is not judged.
+  function automatic bit overflow_open();
+    foreach (expected_overflow[i]) if (expected_overflow[i]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void check_overflow(bit value, longint taken, string where);
+    if (overflow_known && !overflow_open() && taken > overflow_moved + 8 && value !== overflow_model)
+      fail($sformatf("%s: STATUS.overflow is %0d, expected %0d", where, value, overflow_model));
+  endfunction
+
+  function automatic void clear_overflow_model(request_t write);
+    overflow_moved = cycle;
+    if (overflow_open() || overflow_result >= write.taken) begin
+      overflow_known = 1'b0;
+    end else begin
+      overflow_model = 1'b0;
+      overflow_known = 1'b1;
+    end
+  endfunction
+
   function automatic bit is_coef(logic [11:0] address);
     return address[11:2] < COEF_ADDRESSES;
   endfunction
@@ -522,6 +560,10 @@
   function automatic void forget_write(request_t write);
     if (is_coef(write.address) && write.strobe == 4'hF) forget_coef(write.address[11:2]);
     if (write.address[11:2] == STATUS[11:2] && write.data[1]) frame_error_known = 1'b0;
+    if (write.address[11:2] == STATUS[11:2] && write.data[2]) begin
+      overflow_known = 1'b0;
+      overflow_moved = cycle;
+    end
   endfunction
 
   function automatic void apply_write(request_t write, logic [1:0] response);
@@ -529,9 +571,12 @@
       if (is_coef(write.address)) set_coef(write.address[11:2], write.data);
       case (write.address[11:2])
         SYMBOLS[11:2]: symbols_model = int'(write.data[6:0]) + 1;
-        STATUS[11:2]:  if (write.data[1]) begin
-                         frame_error_model = 1'b0;
-                         frame_error_known = 1'b1;
+        STATUS[11:2]:  begin
+                         if (write.data[1]) begin
+                           frame_error_model = 1'b0;
+                           frame_error_known = 1'b1;
+                         end
+                         if (write.data[2]) clear_overflow_model(write);
                        end
         default: ;
       endcase
@@ -737,9 +782,13 @@
   // REGISTER ACCESS
   task automatic read_status(output logic [31:0] status);
     logic [1:0] response;
-    axil_read(STATUS, status, response);
+    int         ticket;
+    ticket = axil_read_request(STATUS);
+    while (read_results.size() <= ticket) @(negedge clk);
+    {response, status} = read_results[ticket];
     if (response !== OKAY) fail("STATUS read answered SLVERR");
-    if (status[31:2] !== '0) fail($sformatf("STATUS reads %08h, unused bits or overflow set", status));
+    if (status[31:3] !== '0) fail($sformatf("STATUS reads %08h, unused bits set", status));
+    check_overflow(status[2], read_taken[ticket], "STATUS read");
   endtask
 
   task automatic check_status(bit idle, bit frame_error);
@@ -996,6 +1045,7 @@
     wait_released();
     forget_all();
     frame_error_known = 1'b1;
+    overflow_known = 1'b1;
     check_ticket(ticket, 32'h0);
     wait_idle();
     check_status(1'b1, 1'b0);
@@ -1139,6 +1189,8 @@
           make_constant(-508, 507, 4);
           void'(queue_vector());
         end
+        wait_drained();
+        check_overflow_clears();
       end else begin
         gap_percent = i == 2 ? 20 : 0;
         queue_random_vectors(2 * order[i], i == 1 ? 200 : 512);
@@ -1155,6 +1207,69 @@
     make_constant(-512, 511, 0);
     void'(queue_vector());
     wait_drained();
+
+    test_overflow_edge();
+  endtask
+
+  // OVERFLOW
+  // Searches are judged after their results, against the model's flag and the planned one
+  task automatic expect_overflow(string name, bit want);
+    logic [31:0] status;
+    if (overflow_model !== want || !overflow_known)
+      fail($sformatf("bench: %s left the model's overflow at %0d (known %0d), planned %0d", name, overflow_model,
+                     overflow_known, want));
+    wait_cycles(16);
+    read_status(status);
+    if (status[2] !== want) fail($sformatf("%s: STATUS.overflow is %0d, expected %0d", name, status[2], want));
+  endtask
+
+  // Wrapped banks set STATUS.overflow. A write of 1 to another bit keeps it, and a write of 1 to bit 2
+  // clears it.
+  task automatic check_overflow_clears();
+    expect_overflow("S = 128 of large samples", 1'b1);
+    axil_write(STATUS, 32'h2, EXPECT_OKAY);
+    axil_write(STATUS, 32'hFFFF_FFFB, EXPECT_OKAY);
+    wait_axil();
+    expect_overflow("a STATUS write without bit 2", 1'b1);
+    axil_write(STATUS, 32'h4, EXPECT_OKAY);
+    wait_axil();
+    expect_overflow("a STATUS clear", 1'b0);
+  endtask
+
+  // Every slice turns each sample by r/8 of a turn on ring r, at every angle, so the odd rings add
+  // up to 32 x 724 or 32 x 720 to one I or Q per symbol. At S = 91, samples of -509 end 511 or 512
+  // counts inside the 22-bit range, and samples of -512 in one slice leave it.
+  task automatic overflow_search(string name, int heavy_slice, bit want);
+    for (int vector = 0; vector < 91; vector++) begin
+      for (int g = 0; g < ARRAY; g++)
+        set_sample(g, g / ANTENNAS == heavy_slice ? -512 : -509, g / ANTENNAS == heavy_slice ? -512 : -509);
+      void'(queue_vector());
+    end
+    wait_drained();
+    expect_overflow(name, want);
+  endtask
+
+  task automatic test_overflow_edge();
+    int heavy_slice;
+    plan_zero();
+    for (int s = 0; s < SLICES; s++)
+      for (int r = 0; r < RINGS; r++) plan[s][r][0] = 32'(r) << 29;
+    go_idle();
+    write_coefficients(1'b1);
+    start_searches(91);
+    overflow_search("S = 91 just inside the range", -1, 1'b0);
+    heavy_slice = random_range(0, SLICES - 1);
+    overflow_search($sformatf("S = 91 over the range in slice %0d", heavy_slice), heavy_slice, 1'b1);
+
+    // The next search clears the slices' flags, so STATUS stays clear after it
+    axil_write(STATUS, 32'h4, EXPECT_OKAY);
+    wait_axil();
+    expect_overflow("a STATUS clear", 1'b0);
+    go_idle();
+    start_searches(1);
+    queue_random_vectors(2);
+    wait_drained();
+    expect_overflow("one-symbol searches after an overflow", 1'b0);
   endtask
 
   task automatic test_window();
@@ -1401,8 +1516,9 @@
     foreach (tickets[i]) begin
       while (read_results.size() <= tickets[i]) @(negedge clk);
       status = read_results[tickets[i]][31:0];
-      if (read_results[tickets[i]][33:32] !== OKAY || status[31:2] !== '0 || status[0] !== 1'b0)
+      if (read_results[tickets[i]][33:32] !== OKAY || status[31:3] !== '0 || status[0] !== 1'b0)
         fail($sformatf("STATUS read %0d in a row gave %09h", i, read_results[tickets[i]]));
+      check_overflow(status[2], read_taken[tickets[i]], $sformatf("STATUS read %0d in a row", i));
       if (seen && !status[1]) fail("STATUS.frame_error read 1 and then 0 with no clear");
       if (i == 0 && status[1]) fail("STATUS.frame_error read 1 before the drop");
       seen |= status[1];
@@ -1807,7 +1923,8 @@
       longint      edge_taken;
       status = read_results[ticket];
       edge_taken = read_taken[ticket];
-      if (status[33:32] !== OKAY || status[31:2] !== '0)
+      check_overflow(status[2], edge_taken, $sformatf("enable clear, %s", round));
+      if (status[33:32] !== OKAY || status[31:3] !== '0)
         fail($sformatf("enable clear, %s: STATUS read at %0d gave %09h", round, edge_taken, status));
       else if (taken_at_once && edge_taken >= search_start_cycle && edge_taken <= result_cycle && status[0])
         fail($sformatf("enable clear, %s: STATUS.idle read 1 at %0d, first beat taken at %0d, result at %0d",
@@ -2326,7 +2443,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     verbose = $test$plusargs("verbose");
-    cycle_limit = test_name == "symbols" ? 320_000 : 200_000;
+    cycle_limit = test_name == "symbols" ? 560_000 : 200_000;
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     seed_streams(seed);
     forget_all();
--- a/tb/pcc_slice_tb.sv
+++ b/tb/pcc_slice_tb.sv
@@ -7,7 +7,7 @@
   int     seed = 1;
   int     max_errors = 1;
   real    period_ns = 0.941176;
-  longint cycle_limit = 40_000;
+  longint cycle_limit = 640_000;
 
   // CLOCK
   logic   clk = 1'b0;
@@ -157,7 +157,7 @@
   int                  words_checked = 0;
 
   function automatic logic [RDO_BITS-1:0] model_word(int ring, int angle);
-    return {4'd0, 22'(bank_q[0][ring][angle]), 22'(bank_i[0][ring][angle])};
+    return {3'd0, bank_overflow[0][ring], 22'(bank_q[0][ring][angle]), 22'(bank_i[0][ring][angle])};
   endfunction
 
   always @(posedge clk) begin
@@ -290,6 +290,26 @@
     end
   endtask
 
+  // Antennas 0 to 23 at -512 for I and Q, the others at the given sample
+  task automatic load_edge_vector(bit buffer, int tail_i, int tail_q);
+    for (int k = 0; k < SLICE_BEATS; k++) begin
+      next_data = '0;
+      for (int j = 0; j < BEAT_SAMPLES; j++) begin
+        int n, i, q;
+        n = BEAT_SAMPLES * k + j;
+        i = n < 24 ? -512 : tail_i;
+        q = n < 24 ? -512 : tail_q;
+        buffer_i[buffer][n] = i;
+        buffer_q[buffer][n] = q;
+        next_data[20*j +: 20] = {10'(q), 10'(i)};
+      end
+      next_beat = 1'b1;
+      next_buf = buffer;
+      next_beat_index = 2'(k);
+      tick();
+    end
+  endtask
+
   // SYMBOLS
   // The model accumulates the whole symbol at its start, and every readout waits for its last write
   longint symbol_cycle = 0;         // cycle that launched the latest ctl_start
@@ -318,6 +338,15 @@
     while (cycle < symbol_cycle + SYMBOL_CYCLES) tick();
   endtask
 
+  // A whole search on one buffer, its symbols back to back
+  task automatic run_search(bit buffer, int symbols);
+    for (int symbol = 0; symbol < symbols; symbol++) begin
+      if (symbol > 0) wait_next_symbol();
+      start_symbol(buffer, symbol == 0);
+    end
+    wait_cycles(READOUT_CYCLES);
+  endtask
+
   // Every word of every ring, rings in random order, with gaps
   task automatic read_banks();
     int order [];
@@ -402,10 +431,48 @@
     wait_cycles(READOUT_CYCLES);
     read_banks();
 
+    // Overflow flags at S = 128, ring r turning every sample by r/8 of a turn. With a tail of
+    // (87, 88) on antennas 24 to 31, each odd ring moves one I or Q by 16,384 per symbol, so it
+    // leaves the range in the sixth batch of the last symbol, although rings 1 and 7 end on their
+    // true sum of -2^21. With (88, 89) they stay 23 or 24 counts inside. Even rings stay far inside.
+    for (int r = 0; r < RINGS; r++)
+      for (int w = 0; w < COEF_WORDS; w++) write_coefficient(r, w, w == 0 ? 32'(r) << 29 : '0);
+    wait_cycles(2 * BATCH);
+    load_edge_vector(1'b0, 87, 88);
+    run_search(1'b0, 128);
+    for (int r = 0; r < RINGS; r++)
+      if (bank_overflow[0][r] != r[0]) fail($sformatf("bench: ring %0d overflow planned %0d", r, r[0]));
+    read_banks();
+
+    // flags held through a reset while idle, and cleared by the next search
+    reset_slice(random_range(8, 20));
+    wait_cycles(2 * BATCH);
+    read_banks();
+    load_edge_vector(1'b1, 88, 89);
+    run_search(1'b1, 128);
+    if (search_overflow()) fail("bench: a ring overflowed inside the range");
+    read_banks();
+
+    // One count either side of the range, every antenna at -512. Unturned, every word ends on
+    // exactly -2^21 and no write leaves the range, although one more batch of the same sign would.
+    // Turned by half a turn, every word passes 2^21 - 1 by one count in the last write.
+    for (int r = 0; r < RINGS; r++) write_coefficient(r, 0, '0);
+    wait_cycles(2 * BATCH);
+    load_edge_vector(1'b0, -512, -512);
+    run_search(1'b0, 128);
+    if (search_overflow()) fail("bench: a ring overflowed on the lower edge of the range");
+    read_banks();
+    for (int r = 0; r < RINGS; r++) write_coefficient(r, 0, 32'h8000_0000);
+    wait_cycles(2 * BATCH);
+    run_search(1'b0, 128);
+    for (int r = 0; r < RINGS; r++)
+      if (!bank_overflow[0][r]) fail($sformatf("bench: ring %0d did not pass the upper edge", r));
+    read_banks();
+
     $display("FIGURE cycles %0d", cycle);
     $display("slice seed %0d: %0d bank words checked", seed, words_checked);
-    if (words_checked != 4 * RINGS * ANGLES)
-      fail($sformatf("%0d bank words checked, expected %0d", words_checked, 4 * RINGS * ANGLES));
+    if (words_checked != 9 * RINGS * ANGLES)
+      fail($sformatf("%0d bank words checked, expected %0d", words_checked, 9 * RINGS * ANGLES));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
--- a/tb/gate/reset_tb.sv
+++ b/tb/gate/reset_tb.sv
@@ -146,8 +146,9 @@
       if (s_axil_rvalid === 1'b1) expect_known("s_axil_rresp", s_axil_rresp);
 `else
       // The slice has no valid or handshake output. The spare bits of rdo_data are tied low, and the
-      // clock gate enables are checked in their models.
-      expect_known("rdo_data[47:44]", rdo_data[47:44]);
+      // clock gate enables are checked in their models. Bit 44 is the ring's overflow flag, which like
+      // the bank word holds no reset.
+      expect_known("rdo_data[47:45]", rdo_data[47:45]);
 `endif
     end
   end
