diff --git a/rtl/lapwing_core.sv b/rtl/lapwing_core.sv
index 6193905..4eb2b6b 100644
--- a/rtl/lapwing_core.sv
+++ b/rtl/lapwing_core.sv
@@ -481,6 +481,7 @@ module lapwing_core
   logic [31:0] record_read_data;
   logic        record_read_valid;
   logic [4:0]  record_count;
+  logic        record_closed;
   logic [4:0]  buffer_free;
 
   symbol_decoder #(
@@ -537,6 +538,7 @@ module lapwing_core
     .record_read_data  (record_read_data),
     .record_read_valid (record_read_valid),
     .record_count      (record_count),
+    .record_closed     (record_closed),
     .buffer_free       (buffer_free),
     .mem_enable        (packet_mem_enable),
     .write_enable      (packet_write_enable),
@@ -580,6 +582,7 @@ module lapwing_core
     .fft_cycles_1024       (fft_cycles_1024),
     .fft_cycles_1024_valid (fft_cycles_1024_valid),
     .record_count          (record_count),
+    .record_closed         (record_closed),
     .buffer_free           (buffer_free),
     .record_read           (record_read),
     .record_read_data      (record_read_data),
diff --git a/rtl/packet_buffer.sv b/rtl/packet_buffer.sv
index 36a4e9b..7a70377 100644
--- a/rtl/packet_buffer.sv
+++ b/rtl/packet_buffer.sv
@@ -22,6 +22,7 @@ module packet_buffer (
   output logic [31:0] record_read_data,
   output logic        record_read_valid,
   output logic [4:0]  record_count,
+  output logic        record_closed,         // a record closes in this cycle
   output logic [4:0]  buffer_free,
 
   // SRAM port
@@ -118,6 +119,7 @@ module packet_buffer (
     read_block = chain_block(read_handle, read_index[6:5], link);
 
     record_count = closed_count;
+    record_closed = closed_push;
     buffer_free = free_count;
   end
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index ce267fb..181aa74 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -20,6 +20,7 @@ module register_file (
   input  logic [15:0] fft_cycles_1024,
   input  logic        fft_cycles_1024_valid,
   input  logic [4:0]  record_count,
+  input  logic        record_closed,          // a record closes in this cycle
   input  logic [4:0]  buffer_free,
   output logic        record_read,
   input  logic [31:0] record_read_data,
@@ -298,22 +299,20 @@ module register_file (
   end
 
   // INTERRUPT
-  logic [4:0] record_count_previous;
-  logic       record_ready;
+  // Bit 0 is set by the close of a record itself, at the edge at which RECORD_COUNT counts it.
+  // A close in the cycle in which the last word of another record is read leaves RECORD_COUNT
+  // unchanged, and still sets the bit.
   logic [5:0] irq_events;
   logic [5:0] irq_status;
 
-  assign record_ready = (record_count > record_count_previous);
-  assign irq_events = {header_error, crc_error, record_dropped, detection_dropped, sample_overrun, record_ready};
+  assign irq_events = {header_error, crc_error, record_dropped, detection_dropped, sample_overrun, record_closed};
 
   // An event in the cycle of a write-one-to-clear keeps its bit set.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      record_count_previous <= '0;
       irq_status <= '0;
       irq <= 1'b0;
     end else begin
-      record_count_previous <= record_count;
       irq_status <= (irq_status & ~irq_clear) | irq_events;
       irq <= |(irq_status & irq_mask);
     end
