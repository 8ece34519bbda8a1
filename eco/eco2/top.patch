--- a/rtl/top/pcc_cfg_writer.sv
+++ b/rtl/top/pcc_cfg_writer.sv
@@ -19,7 +19,8 @@
   output logic [31:0]       cfg_data,
 
   // STATUS
-  output logic              frame_error_clear
+  output logic              frame_error_clear,
+  output logic              overflow_clear
 );
 
   logic new_write;
@@ -32,10 +33,12 @@
       write_ack         <= 1'b0;
       cfg_we            <= '0;
       frame_error_clear <= 1'b0;
+      overflow_clear    <= 1'b0;
     end else begin
       write_ack         <= write_request;
       cfg_we            <= new_write && !write_status ? SLICES'(1) << write_address[5:3] : '0;
       frame_error_clear <= new_write && write_status && write_data[1];
+      overflow_clear    <= new_write && write_status && write_data[2];
     end
   end
 
--- a/rtl/top/pcc_readout.sv
+++ b/rtl/top/pcc_readout.sv
@@ -20,6 +20,10 @@
   output logic                            search_end,
   output logic                            result_free,
 
+  // STATUS
+  input  logic                            overflow_clear,
+  output logic                            overflow,
+
   // RESULTS
   output logic [31:0]                     res_data,
   output logic                            res_valid,
@@ -70,6 +74,27 @@
     end
   end
 
+  // OVERFLOW (EDGES 4 AND 5)
+  // Bit 44 of each column's pair of slices is joined ahead of its capture, which takes one register
+  // beside each column instead of one for each slice. The flag is set at edge 5 of every readout
+  // of a ring that overflowed, before the search's result is formed.
+  logic [COLUMNS-1:0] column_overflow;
+
+  always_ff @(posedge clk) begin
+    for (int column = 0; column < COLUMNS; column++) begin
+      column_overflow[column] <= rdo_data[column][2*ACC_BITS]
+                                 || rdo_data[column+COLUMNS][2*ACC_BITS];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= (overflow && !overflow_clear) || (tag_valid[3] && |column_overflow);
+    end
+  end
+
   // SUMS AND SQUARES (EDGES 5 TO 11)
   logic [MAG_BITS-1:0] square [2];
 
--- a/rtl/top/pcc_registers.sv
+++ b/rtl/top/pcc_registers.sv
@@ -37,7 +37,8 @@
   output logic [31:0] write_data,
   input  logic        write_ack,         // follows write_request
   input  logic        idle,
-  input  logic        frame_error
+  input  logic        frame_error,
+  input  logic        overflow
 );
 
   localparam logic [9:0] CTRL_WORD    = 10'h3C0;
@@ -59,6 +60,7 @@
 
   logic idle_seen;
   logic frame_error_seen;
+  logic overflow_seen;
   logic clk_ready;                       // rst_n released for a full axil_clk cycle
   logic write_pending;
 
@@ -90,6 +92,7 @@
       clk_ready        <= 1'b0;
       idle_seen        <= 1'b0;
       frame_error_seen <= 1'b0;
+      overflow_seen    <= 1'b0;
       enable           <= 1'b0;
       symbols          <= '0;
       awready_q        <= 1'b0;
@@ -100,6 +103,7 @@
       axil_reset_n     <= 1'b1;
       clk_ready        <= clk_reset_n;
       frame_error_seen <= frame_error;
+      overflow_seen    <= overflow;
 
       // Setting enable clears the local copy of idle at once so no write can slip past it
       idle_seen <= idle && !(enable_write && s_axil_wdata[0]);
@@ -175,7 +179,7 @@
     end else if (read_word == SYMBOLS_WORD) begin
       read_value[6:0] = symbols;
     end else if (read_word == STATUS_WORD) begin
-      read_value[1:0] = {frame_error_seen, idle_seen};
+      read_value[2:0] = {overflow_seen, frame_error_seen, idle_seen};
     end else if (!is_coef(read_word)) begin
       read_error = 1'b1;
     end
--- a/rtl/top/pcc_top.sv
+++ b/rtl/top/pcc_top.sv
@@ -76,6 +76,8 @@
   logic        idle;
   logic        frame_error;
   logic        frame_error_clear;
+  logic        overflow;
+  logic        overflow_clear;
 
   pcc_registers u_registers (
     .axil_clk         (axil_clk),
@@ -107,7 +109,8 @@
     .write_data       (write_data),
     .write_ack        (write_ack),
     .idle             (idle),
-    .frame_error      (frame_error)
+    .frame_error      (frame_error),
+    .overflow         (overflow)
   );
 
   logic [SLICES-1:0] cfg_we;
@@ -126,7 +129,8 @@
     .cfg_we           (cfg_we),
     .cfg_addr         (cfg_addr),
     .cfg_data         (cfg_data),
-    .frame_error_clear(frame_error_clear)
+    .frame_error_clear(frame_error_clear),
+    .overflow_clear   (overflow_clear)
   );
 
   // PILOT INPUT
@@ -218,22 +222,24 @@
   logic [SLICES-1:0][RDO_BITS-1:0] rdo_data;
 
   pcc_readout u_readout (
-    .clk         (clk),
-    .rst_n       (rst_n_q),
-    .rdo_req     (rdo_req),
-    .rdo_first   (rdo_first),
-    .rdo_last    (rdo_last),
-    .rdo_window  (rdo_window),
-    .rdo_ring    (rdo_ring),
-    .rdo_angle   (rdo_angle),
-    .rdo_data    (rdo_data),
-    .far_done    (far_done),
-    .window_start(window_start),
-    .search_end  (search_end),
-    .result_free (result_free),
-    .res_data    (res_data),
-    .res_valid   (res_valid),
-    .res_ready   (res_ready)
+    .clk           (clk),
+    .rst_n         (rst_n_q),
+    .rdo_req       (rdo_req),
+    .rdo_first     (rdo_first),
+    .rdo_last      (rdo_last),
+    .rdo_window    (rdo_window),
+    .rdo_ring      (rdo_ring),
+    .rdo_angle     (rdo_angle),
+    .rdo_data      (rdo_data),
+    .far_done      (far_done),
+    .window_start  (window_start),
+    .search_end    (search_end),
+    .result_free   (result_free),
+    .overflow_clear(overflow_clear),
+    .overflow      (overflow),
+    .res_data      (res_data),
+    .res_valid     (res_valid),
+    .res_ready     (res_ready)
   );
 
   // SLICES
