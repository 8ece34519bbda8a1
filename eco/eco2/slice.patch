--- a/rtl/slice/pcc_ring_engine.sv
+++ b/rtl/slice/pcc_ring_engine.sv
@@ -29,7 +29,8 @@
   // READOUT
   input  logic                                 rdo_select,
   input  logic [6:0]                           rdo_angle,
-  output logic [2*ACC_BITS-1:0]                bank_data
+  output logic [2*ACC_BITS-1:0]                bank_data,
+  output logic                                 overflow       // sticky over the search
 );
 
   localparam int SUM_BITS = ROT_BITS + $clog2(BATCH);
@@ -66,6 +67,9 @@
   logic [2*ACC_BITS-1:0]                 base;
   logic [ACC_BITS-1:0]                   acc_i;
   logic [ACC_BITS-1:0]                   acc_q;
+  logic                                  overflow_i;
+  logic                                  overflow_q;
+  logic                                  write_overflow;
 
   // CLOCK GATES
   pcc_clock_gate u_clock_gate (
@@ -175,6 +179,22 @@
   assign acc_i = accumulate(base[ACC_BITS-1:0], batch_sum_i);
   assign acc_q = accumulate(base[2*ACC_BITS-1:ACC_BITS], batch_sum_q);
 
+  // OVERFLOW
+  // A write overflows when the word and the batch sum have one sign and the new word has the other.
+  assign overflow_i     = base[ACC_BITS-1] == batch_sum_i[SUM_BITS-1]
+                          && acc_i[ACC_BITS-1] != base[ACC_BITS-1];
+  assign overflow_q     = base[2*ACC_BITS-1] == batch_sum_q[SUM_BITS-1]
+                          && acc_q[ACC_BITS-1] != base[2*ACC_BITS-1];
+  assign write_overflow = overflow_i || overflow_q;
+
+  // The first batch of a search clears the flag with the words it writes. Like the bank, the flag
+  // holds no reset, and the readout never reads it before a search has written it.
+  always_ff @(posedge clk) begin
+    if (write_valid) begin
+      overflow <= (overflow && !write_clear) || write_overflow;
+    end
+  end
+
   // BANK
   // The readout owns the read port while it requests this bank.
   assign read_en   = rdo_select || (read_valid && !read_clear);
--- a/rtl/slice/pcc_readout_mux.sv
+++ b/rtl/slice/pcc_readout_mux.sv
@@ -13,7 +13,8 @@
   // BANKS
   output logic [RINGS-1:0]                    read_select,
   output logic [6:0]                          read_angle,
-  input  logic [RINGS-1:0][2*ACC_BITS-1:0]    bank_data
+  input  logic [RINGS-1:0][2*ACC_BITS-1:0]    bank_data,
+  input  logic [RINGS-1:0]                    overflow
 );
 
   logic                  request;
@@ -21,6 +22,7 @@
   logic                  pending;
   logic [2:0]            pending_ring;
   logic [2*ACC_BITS-1:0] word;
+  logic                  word_overflow;
 
   // CAPTURE
   always_ff @(posedge clk) begin
@@ -55,11 +57,12 @@
   always_ff @(posedge clk) begin
     pending_ring <= ring;
     if (pending) begin
-      word <= bank_data[pending_ring];
+      word          <= bank_data[pending_ring];
+      word_overflow <= overflow[pending_ring];
     end
   end
 
-  // Bit 44 is the spare overflow bit, 0 in the base design.
-  assign rdo_data = {(RDO_BITS - 2*ACC_BITS)'(0), word};
+  // Bits 47:45 are spare.
+  assign rdo_data = {(RDO_BITS - 2*ACC_BITS - 1)'(0), word_overflow, word};
 
 endmodule
--- a/rtl/slice/pcc_slice.sv
+++ b/rtl/slice/pcc_slice.sv
@@ -62,6 +62,7 @@
   logic [RINGS-1:0]                            read_select;
   logic [6:0]                                  read_angle;
   logic [RINGS-1:0][2*ACC_BITS-1:0]            bank_data;
+  logic [RINGS-1:0]                            overflow;
 
   // RESET
   always_ff @(posedge clk) begin
@@ -142,7 +143,8 @@
       .seed_q       (seed_q[r]),
       .rdo_select   (read_select[r]),
       .rdo_angle    (read_angle),
-      .bank_data    (bank_data[r])
+      .bank_data    (bank_data[r]),
+      .overflow     (overflow[r])
     );
   end
 
@@ -156,7 +158,8 @@
     .rdo_data    (rdo_data),
     .read_select (read_select),
     .read_angle  (read_angle),
-    .bank_data   (bank_data)
+    .bank_data   (bank_data),
+    .overflow    (overflow)
   );
 
   // DOWNLINK BUS
