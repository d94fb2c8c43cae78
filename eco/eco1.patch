diff -ruN a/rtl/cuckoo_reg.sv b/rtl/cuckoo_reg.sv
--- a/rtl/cuckoo_reg.sv	2026-12-23 07:04:44.693577769 +0000
+++ b/rtl/cuckoo_reg.sv	2026-12-23 07:04:55.190951102 +0000
@@ -85,6 +85,7 @@
     logic         drop_event;
     logic [31:0]  last_offset;
     logic [31:0]  last_shear;
+    logic [31:0]  last_line;
 
     logic         access_start;
     logic         access_write;
@@ -192,7 +193,8 @@
         .status_fit_drop (status_fit_drop),
         .drop_event      (drop_event),
         .last_offset     (last_offset),
-        .last_shear      (last_shear)
+        .last_shear      (last_shear),
+        .last_line       (last_line)
     );
 
     // registers
@@ -239,6 +241,7 @@
         .drop_event           (drop_event),
         .fit_last_offset      (last_offset),
         .fit_last_shear       (last_shear),
+        .fit_last_line        (last_line),
         .sample_shift         (sample_shift),
         .segment_enable       (segment_enable),
         .shift_min            (shift_min),
diff -ruN a/rtl/fit_queue.sv b/rtl/fit_queue.sv
--- a/rtl/fit_queue.sv	2026-12-23 07:04:44.693628625 +0000
+++ b/rtl/fit_queue.sv	2026-12-23 07:04:55.190623568 +0000
@@ -16,7 +16,8 @@
     output logic        status_fit_drop,
     output logic        drop_event,
     output logic [31:0] last_offset,
-    output logic [31:0] last_shear
+    output logic [31:0] last_shear,
+    output logic [31:0] last_line
 );
 
     logic        arriving;
@@ -102,14 +103,16 @@
         end
     end
 
-    // FIT_OFFSET and FIT_SHEAR follow every record, written or dropped
+    // the live fit registers follow every record, written or dropped
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             last_offset <= '0;
             last_shear  <= '0;
+            last_line   <= '0;
         end else if (arriving) begin
             last_offset <= arriving_offset;
             last_shear  <= arriving_shear;
+            last_line   <= record[95:64];
         end
     end
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 07:04:44.694122300 +0000
+++ b/rtl/register_file.sv	2026-12-23 07:04:55.191228252 +0000
@@ -24,6 +24,7 @@
     input  logic        drop_event,
     input  logic [31:0] fit_last_offset,
     input  logic [31:0] fit_last_shear,
+    input  logic [31:0] fit_last_line,
 
     output logic [3:0]  sample_shift,
     output logic [7:0]  segment_enable,
@@ -53,10 +54,12 @@
     localparam logic [5:0] ADDR_DROPS      = 6'h09;
     localparam logic [5:0] ADDR_FIT_OFFSET = 6'h0A;
     localparam logic [5:0] ADDR_FIT_SHEAR  = 6'h0B;
+    localparam logic [5:0] ADDR_FIT_LINE   = 6'h0C;
 
     logic        aligned;
     logic        write;
     logic        forget_write;
+    logic        fit_capture;
     logic [16:0] forget_clamped;
 
     logic [7:0]  status;
@@ -65,6 +68,8 @@
     logic [31:0] line_count;
     logic [31:0] error_count;
     logic [31:0] drop_count;
+    logic [31:0] captured_shear;
+    logic [31:0] captured_line;
 
     logic [5:0]  divide_count;
     logic        divide_done;
@@ -77,6 +82,7 @@
     assign aligned      = access_addr[1:0] == 2'b00;
     assign write        = access_start && access_write && aligned;
     assign forget_write = write && access_addr[7:2] == ADDR_FORGET;
+    assign fit_capture  = access_start && !access_write && aligned && access_addr[7:2] == ADDR_FIT_OFFSET;
 
     assign access_done = (access_start && !forget_write) || divide_done;
 
@@ -181,6 +187,17 @@
         end
     end
 
+    // a FIT_OFFSET read takes the shear and line word of the same record
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            captured_shear <= '0;
+            captured_line  <= '0;
+        end else if (fit_capture) begin
+            captured_shear <= fit_last_shear;
+            captured_line  <= fit_last_line;
+        end
+    end
+
     // read
     always_comb begin
         access_rdata = '0;
@@ -197,7 +214,8 @@
                 ADDR_ERRORS:     access_rdata = error_count;
                 ADDR_DROPS:      access_rdata = drop_count;
                 ADDR_FIT_OFFSET: access_rdata = fit_last_offset;
-                ADDR_FIT_SHEAR:  access_rdata = fit_last_shear;
+                ADDR_FIT_SHEAR:  access_rdata = captured_shear;
+                ADDR_FIT_LINE:   access_rdata = captured_line;
                 default:         access_rdata = '0;
             endcase
         end
