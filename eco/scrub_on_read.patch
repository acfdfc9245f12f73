diff --git a/rtl/prf_bank.sv b/rtl/prf_bank.sv
index 2f5972c..6daac9b 100644
--- a/rtl/prf_bank.sv
+++ b/rtl/prf_bank.sv
@@ -4,7 +4,9 @@
 // stored as a (39,32) SEC-DED codeword. A read is taken on the request port and
 // returns corrected on the read-return port two edges later. Writes go through a
 // write buffer that drains whenever no read waits for the macros, and a read of a
-// buffered row is served from the buffer.
+// buffered row is served from the buffer. A read with a corrected lane and no
+// uncorrectable one writes its corrected row back through the write buffer when
+// the buffer is free, and the scrub is dropped otherwise.
 module prf_bank
   import prf_pkg::*;
 #(
@@ -71,27 +73,34 @@ module prf_bank
   logic                              drain;
   logic [7:0]                        drain_row;
   logic [ROW_BITS-1:0]               drain_code;
+  logic                              access_valid;
+  logic [DATA_BITS-1:0]              access_data;
+  logic                              scrub_request;
 
   prf_bank_write_buffer #(
     .WB_DEPTH (WB_DEPTH)
   ) u_write_buffer (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .scan_en    (scan_en),
-    .wr_valid   (wr_valid),
-    .wr_row     (wr_row),
-    .wr_data    (wr_data),
-    .inj_valid  (inj_valid),
-    .inj_lane   (inj_lane),
-    .inj_double (inj_double),
-    .read_row   (read_row),
-    .read_hit   (read_hit),
-    .entry_code (entry_code),
-    .full       (buffer_full),
-    .pending    (buffer_pending),
-    .drain      (drain),
-    .drain_row  (drain_row),
-    .drain_code (drain_code)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .wr_valid      (wr_valid),
+    .wr_row        (wr_row),
+    .wr_data       (wr_data),
+    .inj_valid     (inj_valid),
+    .inj_lane      (inj_lane),
+    .inj_double    (inj_double),
+    .access_valid  (access_valid),
+    .access_row    (rel_row),
+    .access_data   (access_data),
+    .scrub_request (scrub_request),
+    .read_row      (read_row),
+    .read_hit      (read_hit),
+    .entry_code    (entry_code),
+    .full          (buffer_full),
+    .pending       (buffer_pending),
+    .drain         (drain),
+    .drain_row     (drain_row),
+    .drain_code    (drain_code)
   );
 
   // read pipeline
@@ -120,6 +129,9 @@ module prf_bank
     .read_hit       (read_hit),
     .entry_code     (entry_code),
     .macro_code     (macro_code),
+    .access_valid   (access_valid),
+    .access_data    (access_data),
+    .scrub_request  (scrub_request),
     .rr_valid       (rr_valid),
     .rr_ready       (rr_ready),
     .rr_data        (rr_data),
diff --git a/rtl/prf_bank_read_pipeline.sv b/rtl/prf_bank_read_pipeline.sv
index 05ecc4d..3c99d1f 100644
--- a/rtl/prf_bank_read_pipeline.sv
+++ b/rtl/prf_bank_read_pipeline.sv
@@ -6,7 +6,9 @@
 // after the edge, because the access stage never stalls: the macro output is valid
 // for one cycle only. In the access cycle the codeword comes from the macros or from
 // the write-buffer entry that the head hit, and the corrected lanes go to the
-// read-return register, or to the catch register while rr_ready holds it.
+// read-return register, or to the catch register while rr_ready holds it. The
+// corrected data, its row and a flag for a read with only correctable lanes go to
+// the write buffer for the scrub.
 module prf_bank_read_pipeline
   import prf_pkg::*;
 #(
@@ -35,6 +37,11 @@ module prf_bank_read_pipeline
   input  logic [WB_DEPTH-1:0][ROW_BITS-1:0] entry_code,
   input  logic [ROW_BITS-1:0]               macro_code,
 
+  // scrub
+  output logic                              access_valid,
+  output logic [DATA_BITS-1:0]              access_data,
+  output logic                              scrub_request,
+
   // read return
   output logic                              rr_valid,
   input  logic                              rr_ready,
@@ -108,7 +115,6 @@ module prf_bank_read_pipeline
   end
 
   // start
-  logic access_valid;
   logic catch_valid;
   logic catch_valid_next;
   logic return_free;
@@ -159,7 +165,6 @@ module prf_bank_read_pipeline
   end
 
   // codeword select and correction, one lane at a time
-  logic [DATA_BITS-1:0] access_data;
   logic [LANES-1:0]     lane_corrected;
   logic [LANES-1:0]     lane_uncorrectable;
   logic                 access_error;
@@ -208,6 +213,9 @@ module prf_bank_read_pipeline
   logic [LANES-1:0] event_corrected;
   logic [LANES-1:0] event_uncorrectable;
 
+  // a row with an uncorrectable lane is never scrubbed
+  assign scrub_request = |event_corrected && !(|event_uncorrectable);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_corrected <= '0;
@@ -217,7 +225,7 @@ module prf_bank_read_pipeline
     end else begin
       event_corrected <= lane_corrected;
       event_uncorrectable <= lane_uncorrectable;
-      cor_event <= |event_corrected && !(|event_uncorrectable);
+      cor_event <= scrub_request;
       unc_event <= |event_uncorrectable;
     end
   end
diff --git a/rtl/prf_bank_write_buffer.sv b/rtl/prf_bank_write_buffer.sv
index 48787d2..4867094 100644
--- a/rtl/prf_bank_write_buffer.sv
+++ b/rtl/prf_bank_write_buffer.sv
@@ -5,7 +5,9 @@
 // replaces that entry, so the buffered rows are distinct and a read hits at most
 // one entry. The bank drains the lowest valid entry in every cycle in which no
 // read claims the macros, and always when the buffer is full, so a write always
-// finds an entry.
+// finds an entry. A read with a corrected lane is scrubbed by taking its data
+// into the input register in a cycle with no write, and it enters the buffer as
+// a write only if the buffer is empty one cycle later.
 module prf_bank_write_buffer
   import prf_pkg::*;
 #(
@@ -25,6 +27,12 @@ module prf_bank_write_buffer
   input  logic [3:0]                        inj_lane,
   input  logic                              inj_double,
 
+  // scrub of the access in the read pipeline
+  input  logic                              access_valid,
+  input  logic [7:0]                        access_row,
+  input  logic [DATA_BITS-1:0]              access_data,
+  input  logic                              scrub_request,
+
   // lookup for the read that starts at the next edge
   input  logic [7:0]                        read_row,
   output logic [WB_DEPTH-1:0]               read_hit,
@@ -43,10 +51,14 @@ module prf_bank_write_buffer
   logic [7:0]           write_row;
   logic [DATA_BITS-1:0] write_data;
   logic                 write_clock;
+  logic                 write_enable;
+  logic                 capture;
+
+  assign write_enable = wr_valid || capture;
 
   prf_clock_gate u_write_gate (
     .clk         (clk),
-    .enable      (wr_valid),
+    .enable      (write_enable),
     .test_enable (scan_en),
     .gated_clk   (write_clock)
   );
@@ -59,9 +71,10 @@ module prf_bank_write_buffer
     end
   end
 
+  // A write at the port always wins over the capture of a read.
   always_ff @(posedge write_clock) begin
-    write_row <= wr_row;
-    write_data <= wr_data;
+    write_row <= wr_valid ? wr_row : access_row;
+    write_data <= wr_valid ? wr_data : access_data;
   end
 
   // injection, used by the next write put into the buffer
@@ -96,7 +109,8 @@ module prf_bank_write_buffer
       .code (code)
     );
 
-    assign inject = armed && armed_lane == 4'(lane);
+    // a scrub never takes the injection
+    assign inject = armed && write_valid && armed_lane == 4'(lane);
     assign write_code[CODE_BITS*lane +: CODE_BITS] = code ^ CODE_BITS'({inject && armed_double, inject});
   end
 
@@ -108,7 +122,9 @@ module prf_bank_write_buffer
   logic [WB_DEPTH-1:0]      first_free;
   logic [WB_DEPTH-1:0]      drain_select;
   logic [WB_DEPTH-1:0]      target;
+  logic [WB_DEPTH-1:0]      write_load;
   logic [WB_DEPTH-1:0]      load;
+  logic                     scrub;
 
   for (genvar i = 0; i < WB_DEPTH; i++) begin : g_match
     assign match[i] = entry_valid[i] && entry_row[i] == write_row;
@@ -131,7 +147,13 @@ module prf_bank_write_buffer
     end
   end
 
-  assign load = target & {WB_DEPTH{write_valid}};
+  // The scrub enters only an empty buffer. Every write that could be newer than
+  // the scrubbed read is then either still buffered, which stops the scrub, or in
+  // the input register, which holds the write in place of the captured read.
+  assign scrub = scrub_request && !pending;
+  assign write_load = target & {WB_DEPTH{write_valid}};
+  assign load = target & {WB_DEPTH{write_valid || scrub}};
+  assign capture = access_valid && !(|entry_valid_next);
 
   // entries
   always_ff @(posedge clk) begin
@@ -163,9 +185,11 @@ module prf_bank_write_buffer
     assign entry_code[i] = code;
   end
 
-  // lookup, including the write that enters at the same edge
+  // Lookup, including the write that enters at the same edge. A scrub that enters
+  // is left out to keep the late scrub decision off the macro enable, and a read
+  // that misses it finds the same data in the macros.
   for (genvar i = 0; i < WB_DEPTH; i++) begin : g_hit
-    assign read_hit[i] = (entry_valid[i] && entry_row[i] == read_row) || (load[i] && write_row == read_row);
+    assign read_hit[i] = (entry_valid[i] && entry_row[i] == read_row) || (write_load[i] && write_row == read_row);
   end
 
   // drain data
