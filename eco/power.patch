diff -ruN a/rtl/centering.sv b/rtl/centering.sv
--- a/rtl/centering.sv
+++ b/rtl/centering.sv
@@ -1,6 +1,7 @@
 module centering (
     input  logic                    clk,
     input  logic                    rst_n,
+    input  logic                    scan_en,
 
     input  logic [3:0][16:0]        trans_sample,
     input  logic [3:0][16:0]        refl_sample,
@@ -21,6 +22,8 @@
     output logic                    status_sample_sat
 );
 
+    logic                    kept_clk;
+    logic                    pending_clk;
     logic [7:0][16:0]        kept_trans;
     logic [7:0][16:0]        kept_refl;
     logic [7:0][16:0]        pending_trans;
@@ -67,14 +70,25 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             commit <= '0;
+        end else begin
+            commit <= {8{line_good_end}} | (commit & ~(8'd1 << mean_segment));
+        end
+    end
+
+    clock_gate u_kept_gate (
+        .clk         (clk),
+        .enable      (commit_now[mean_segment] || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (kept_clk)
+    );
+
+    always_ff @(posedge kept_clk) begin
+        if (!rst_n) begin
             kept_trans <= '0;
             kept_refl <= '0;
         end else begin
-            commit <= {8{line_good_end}} | (commit & ~(8'd1 << mean_segment));
-            if (commit_now[mean_segment]) begin
-                kept_trans[mean_segment] <= pending_trans[mean_segment];
-                kept_refl[mean_segment] <= pending_refl[mean_segment];
-            end
+            kept_trans[mean_segment] <= pending_trans[mean_segment];
+            kept_refl[mean_segment] <= pending_refl[mean_segment];
         end
     end
 
@@ -150,11 +164,16 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (centered_valid && (centered_index[4:0] == 5'd31)) begin
-            pending_trans[centered_index[7:5]] <= trans_segment_sum[23:7];
-            pending_refl[centered_index[7:5]] <= refl_segment_sum[23:7];
-        end
+    clock_gate u_pending_gate (
+        .clk         (clk),
+        .enable      (centered_valid && (centered_index[4:0] == 5'd31)),
+        .test_enable (scan_en),
+        .gated_clk   (pending_clk)
+    );
+
+    always_ff @(posedge pending_clk) begin
+        pending_trans[centered_index[7:5]] <= trans_segment_sum[23:7];
+        pending_refl[centered_index[7:5]] <= refl_segment_sum[23:7];
     end
 
 endmodule
diff -ruN a/rtl/cuckoo_reg.sv b/rtl/cuckoo_reg.sv
--- a/rtl/cuckoo_reg.sv
+++ b/rtl/cuckoo_reg.sv
@@ -186,6 +186,7 @@
     fit_queue u_fit_queue (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .scan_en         (scan_en),
         .fit_done        (fit_done),
         .fit_offset      (fit_offset),
         .fit_shear       (fit_shear),
@@ -206,6 +207,7 @@
     register_port u_register_port (
         .clk          (clk),
         .rst_n        (core_rst_n),
+        .scan_en      (scan_en),
         .cfg_clk      (cfg_clk),
         .cfg_rst_n    (cfg_core_rst_n),
         .cfg_req      (cfg_req),
@@ -227,6 +229,7 @@
     ) u_register_file (
         .clk                  (clk),
         .rst_n                (core_rst_n),
+        .scan_en              (scan_en),
         .access_start         (access_start),
         .access_write         (access_write),
         .access_addr          (access_addr),
diff -ruN a/rtl/fit_queue.sv b/rtl/fit_queue.sv
--- a/rtl/fit_queue.sv
+++ b/rtl/fit_queue.sv
@@ -1,6 +1,7 @@
 module fit_queue (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     input  logic        fit_done,
     input  logic [31:0] fit_offset,
@@ -20,6 +21,10 @@
     output logic [31:0] last_line
 );
 
+    logic        arriving_clk;
+    logic        queue_clk;
+    logic        second_clk;
+    logic        last_clk;
     logic        arriving;
     logic [31:0] arriving_offset;
     logic [31:0] arriving_shear;
@@ -43,14 +48,19 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (fit_done) begin
-            arriving_offset <= fit_offset;
-            arriving_shear  <= fit_shear;
-            arriving_mask   <= fit_mask;
-            arriving_flags  <= {fit_flags[7], fit_flags[5:0]};
-            arriving_line   <= fit_line;
-        end
+    clock_gate u_arriving_gate (
+        .clk         (clk),
+        .enable      (fit_done),
+        .test_enable (scan_en),
+        .gated_clk   (arriving_clk)
+    );
+
+    always_ff @(posedge arriving_clk) begin
+        arriving_offset <= fit_offset;
+        arriving_shear  <= fit_shear;
+        arriving_mask   <= fit_mask;
+        arriving_flags  <= {fit_flags[7], fit_flags[5:0]};
+        arriving_line   <= fit_line;
     end
 
     // flag bit 6 is set here, for a record dropped since the last one that entered
@@ -64,7 +74,16 @@
 
     assign status_fit_drop = drop_event;
 
-    always_ff @(posedge clk) begin
+    // the head and the second entry are gated on arrivals and occupancy, a superset of their loads, so that
+    // fit_ready stays out of their enables and the hold terms below still decode it
+    clock_gate u_queue_gate (
+        .clk         (clk),
+        .enable      (arriving || fit_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (queue_clk)
+    );
+
+    always_ff @(posedge queue_clk) begin
         if (!rst_n) begin
             fit_valid    <= 1'b0;
             fit_data     <= '0;
@@ -87,8 +106,15 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (push && fit_valid && (second_valid || !take)) begin
+    clock_gate u_second_gate (
+        .clk         (clk),
+        .enable      (arriving && fit_valid),
+        .test_enable (scan_en),
+        .gated_clk   (second_clk)
+    );
+
+    always_ff @(posedge second_clk) begin
+        if (push && (second_valid || !take)) begin
             second <= record;
         end
     end
@@ -104,12 +130,19 @@
     end
 
     // the live fit registers follow every record, written or dropped
-    always_ff @(posedge clk) begin
+    clock_gate u_last_gate (
+        .clk         (clk),
+        .enable      (arriving || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (last_clk)
+    );
+
+    always_ff @(posedge last_clk) begin
         if (!rst_n) begin
             last_offset <= '0;
             last_shear  <= '0;
             last_line   <= '0;
-        end else if (arriving) begin
+        end else begin
             last_offset <= arriving_offset;
             last_shear  <= arriving_shear;
             last_line   <= record[95:64];
diff -ruN a/rtl/line_framing.sv b/rtl/line_framing.sv
--- a/rtl/line_framing.sv
+++ b/rtl/line_framing.sv
@@ -1,6 +1,7 @@
 module line_framing (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
 
     input  logic         trans_in_valid,
     input  logic         trans_in_line_start,
@@ -66,6 +67,7 @@
     logic         accept;
     logic         mark_mismatch;
     logic [2:0]   beat_flags;
+    logic         config_clk;
 
     // input registers
     always_ff @(posedge clk) begin
@@ -125,18 +127,23 @@
     end
 
     // line configuration, sampled at acceptance
-    always_ff @(posedge clk) begin
-        if (accept) begin
-            tracked_means_only <= trans_swath_start || first_line || (|flags);
-            tracked_swath <= trans_swath_start;
-            tracked_sample_shift <= sample_shift;
-            tracked_swath_lines <= swath_lines;
-            tracked_segment_enable <= segment_enable;
-            tracked_shift_min <= shift_min;
-            tracked_shift_max <= shift_max;
-            tracked_forget <= forget;
-            tracked_inv_forget <= inv_forget;
-        end
+    clock_gate u_config_gate (
+        .clk         (clk),
+        .enable      (accept),
+        .test_enable (scan_en),
+        .gated_clk   (config_clk)
+    );
+
+    always_ff @(posedge config_clk) begin
+        tracked_means_only <= trans_swath_start || first_line || (|flags);
+        tracked_swath <= trans_swath_start;
+        tracked_sample_shift <= sample_shift;
+        tracked_swath_lines <= swath_lines;
+        tracked_segment_enable <= segment_enable;
+        tracked_shift_min <= shift_min;
+        tracked_shift_max <= shift_max;
+        tracked_forget <= forget;
+        tracked_inv_forget <= inv_forget;
     end
 
     assign line_good_end = tracked_valid && (tracked_index == 8'd255) && !(|flags);
diff -ruN a/rtl/measure_path.sv b/rtl/measure_path.sv
--- a/rtl/measure_path.sv
+++ b/rtl/measure_path.sv
@@ -85,6 +85,7 @@
     line_framing u_framing (
         .clk                    (clk),
         .rst_n                  (rst_n),
+        .scan_en                (scan_en),
         .trans_in_valid         (trans_in_valid),
         .trans_in_line_start    (trans_in_line_start),
         .trans_in_swath_start   (trans_in_swath_start),
@@ -138,6 +139,7 @@
     centering u_centering (
         .clk                    (clk),
         .rst_n                  (rst_n),
+        .scan_en                (scan_en),
         .trans_sample           (trans_sample),
         .refl_sample            (refl_sample),
         .tracked_valid          (tracked_valid),
@@ -200,6 +202,7 @@
     ) u_peak_finder (
         .clk            (clk),
         .rst_n          (rst_n),
+        .scan_en        (scan_en),
         .lanes_done     (lanes_done),
         .done_segment   (done_segment),
         .done_use       (done_use),
diff -ruN a/rtl/multiplier_32x32.sv b/rtl/multiplier_32x32.sv
--- a/rtl/multiplier_32x32.sv
+++ b/rtl/multiplier_32x32.sv
@@ -17,7 +17,10 @@
     localparam logic [63:0] ROUND_29_NEGATIVE = 64'h555555560fffffff;
 
     logic [2:0]  stage_valid;
-    logic        bank_clk;
+    logic        operand_clk;
+    logic        tree_clk;
+    logic        sum_clk;
+    logic        total_clk;
 
     logic [31:0] a_reg;
     logic [31:0] b_reg;
@@ -67,15 +70,37 @@
         end
     end
 
-    clock_gate u_bank_gate (
+    // each stage loads only behind a valid one, so that operands and stages hold between products
+    clock_gate u_operand_gate (
         .clk         (clk),
-        .enable      (issue | (|stage_valid) | !rst_n),
+        .enable      (issue | !rst_n),
         .test_enable (scan_en),
-        .gated_clk   (bank_clk)
+        .gated_clk   (operand_clk)
+    );
+
+    clock_gate u_tree_gate (
+        .clk         (clk),
+        .enable      (stage_valid[0] | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (tree_clk)
+    );
+
+    clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (stage_valid[1] | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (sum_clk)
+    );
+
+    clock_gate u_total_gate (
+        .clk         (clk),
+        .enable      (stage_valid[2] | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (total_clk)
     );
 
     // operands
-    always_ff @(posedge bank_clk) begin
+    always_ff @(posedge operand_clk) begin
         a_reg      <= a;
         b_reg      <= b;
         shift29_op <= shift29;
@@ -138,7 +163,7 @@
     end
 
     // the bits outside these ranges are zero for all operands
-    always_ff @(posedge bank_clk) begin
+    always_ff @(posedge tree_clk) begin
         tree_row0    <= rows3[0][49:0];
         tree_row1    <= rows3[1][44:5];
         tree_row2    <= rows3[2][61:13];
@@ -166,7 +191,7 @@
         rows5[2] = rows4[3];
     end
 
-    always_ff @(posedge bank_clk) begin
+    always_ff @(posedge sum_clk) begin
         sum_row     <= csa_sum(rows5[0], rows5[1], rows5[2]);
         carry_row   <= csa_carry(rows5[0], rows5[1], rows5[2]);
         shift29_sum <= shift29_tree;
@@ -175,7 +200,7 @@
     // carry-propagate add, keeping the bits above the smaller shift
     assign total = 40'((sum_row + carry_row) >> 24);
 
-    always_ff @(posedge bank_clk) begin
+    always_ff @(posedge total_clk) begin
         total_reg   <= total;
         shift29_out <= shift29_sum;
     end
diff -ruN a/rtl/peak_finder.sv b/rtl/peak_finder.sv
--- a/rtl/peak_finder.sv
+++ b/rtl/peak_finder.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic                          clk,
     input  logic                          rst_n,
+    input  logic                          scan_en,
 
     input  logic                          lanes_done,
     input  logic [2:0]                    done_segment,
@@ -39,6 +40,11 @@
         return (LAG_COUNT + (1 << level) - 1) >> level;
     endfunction
 
+    logic                           capture_clk;
+    logic                           limits_clk;
+    logic                           divider_clk;
+    logic                           peak_clk;
+    logic                           fraction_clk;
     logic [LAST_STEP:0]             step_valid;
     logic [LAG_COUNT-1:0][15:0]     value;
     logic [2:0]                     segment;
@@ -92,16 +98,29 @@
     assign seg_valid = step_valid[LAST_STEP];
 
     // capture the lanes
-    always_ff @(posedge clk) begin
-        if (lanes_done) begin
-            value <= lane_value;
-            segment <= done_segment;
-            segment_use <= done_use;
-        end
-        if (lanes_done && (done_segment == 3'd0)) begin
-            shift_min <= line_shift_min;
-            shift_max <= line_shift_max;
-        end
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (lanes_done),
+        .test_enable (scan_en),
+        .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
+        value <= lane_value;
+        segment <= done_segment;
+        segment_use <= done_use;
+    end
+
+    clock_gate u_limits_gate (
+        .clk         (clk),
+        .enable      (lanes_done && (done_segment == 3'd0)),
+        .test_enable (scan_en),
+        .gated_clk   (limits_clk)
+    );
+
+    always_ff @(posedge limits_clk) begin
+        shift_min <= line_shift_min;
+        shift_max <= line_shift_max;
     end
 
     // argmax tree with ties to the lower index, each node holding the index within its subtree
@@ -112,6 +131,15 @@
         logic [INPUTS-1:0][15:0]       in_value;
         logic [OUTPUTS-1:0][15:0]      node_value;
         logic [OUTPUTS-1:0][level-1:0] node_index;
+        logic                          level_clk;
+
+        // a level loads in the step after the one below it, and the captured values hold in between
+        clock_gate u_level_gate (
+            .clk         (clk),
+            .enable      (step_valid[level-1] || !rst_n),
+            .test_enable (scan_en),
+            .gated_clk   (level_clk)
+        );
 
         if (level == 1) begin : g_leaves
             assign in_value = value;
@@ -139,7 +167,7 @@
                     assign right_index = {1'b1, g_level[level-1].node_index[2*node+1]};
                 end
 
-                always_ff @(posedge clk) begin
+                always_ff @(posedge level_clk) begin
                     if (signed'(in_value[2*node+1]) > signed'(in_value[2*node])) begin
                         pair_value <= in_value[2*node+1];
                         pair_index <= right_index;
@@ -176,7 +204,14 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_peak_gate (
+        .clk         (clk),
+        .enable      (step_valid[LEVELS] || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (peak_clk)
+    );
+
+    always_ff @(posedge peak_clk) begin
         peak_lag <= (SHIFT_BITS-9)'(top_index) - (SHIFT_BITS-9)'(D);
         peak_a <= left_neighbour;
         peak_b <= top_value;
@@ -189,7 +224,14 @@
     assign difference = 17'(signed'(peak_c)) - 17'(signed'(peak_a));
     assign negated_difference = peak_a - peak_c;
 
-    always_ff @(posedge clk) begin
+    clock_gate u_fraction_gate (
+        .clk         (clk),
+        .enable      (step_valid[SELECT_STEP] || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (fraction_clk)
+    );
+
+    always_ff @(posedge fraction_clk) begin
         denominator <= denominator_full;
         negative <= difference[16];
         if (difference[16]) begin
@@ -210,7 +252,14 @@
     assign fits_two = scaled >= 19'({denominator, 1'b0});
     assign fits_three = scaled >= divisor_triple;
 
-    always_ff @(posedge clk) begin
+    clock_gate u_divider_gate (
+        .clk         (clk),
+        .enable      (step_valid[SETUP_STEP-1] || dividing),
+        .test_enable (scan_en),
+        .gated_clk   (divider_clk)
+    );
+
+    always_ff @(posedge divider_clk) begin
         if (step_valid[SETUP_STEP-1]) begin
             divisor_triple <= 19'(denominator) + 19'({denominator, 1'b0});
             quotient <= {8'd0, quotient_top, quotient_next};
@@ -221,20 +270,18 @@
             end else begin
                 remainder <= twice;
             end
-        end else if (dividing) begin
-            if (fits_three) begin
-                remainder <= scaled[16:0] - divisor_triple[16:0];
-                quotient <= {quotient[7:0], 2'd3};
-            end else if (fits_two) begin
-                remainder <= scaled[16:0] - {denominator[15:0], 1'b0};
-                quotient <= {quotient[7:0], 2'd2};
-            end else if (fits_one) begin
-                remainder <= scaled[16:0] - denominator;
-                quotient <= {quotient[7:0], 2'd1};
-            end else begin
-                remainder <= scaled[16:0];
-                quotient <= {quotient[7:0], 2'd0};
-            end
+        end else if (fits_three) begin
+            remainder <= scaled[16:0] - divisor_triple[16:0];
+            quotient <= {quotient[7:0], 2'd3};
+        end else if (fits_two) begin
+            remainder <= scaled[16:0] - {denominator[15:0], 1'b0};
+            quotient <= {quotient[7:0], 2'd2};
+        end else if (fits_one) begin
+            remainder <= scaled[16:0] - denominator;
+            quotient <= {quotient[7:0], 2'd1};
+        end else begin
+            remainder <= scaled[16:0];
+            quotient <= {quotient[7:0], 2'd0};
         end
     end
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     input  logic        access_start,
     input  logic        access_write,
@@ -57,6 +58,13 @@
     localparam logic [5:0] ADDR_FIT_SHEAR  = 6'h0B;
     localparam logic [5:0] ADDR_FIT_LINE   = 6'h0C;
 
+    logic        config_clk;
+    logic        divider_clk;
+    logic        forget_clk;
+    logic        lines_clk;
+    logic        errors_clk;
+    logic        drops_clk;
+    logic        capture_clk;
     logic        aligned;
     logic        write;
     logic        forget_write;
@@ -88,14 +96,21 @@
     assign access_done = (access_start && !forget_write) || divide_done;
 
     // configuration
-    always_ff @(posedge clk) begin
+    clock_gate u_config_gate (
+        .clk         (clk),
+        .enable      (write || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (config_clk)
+    );
+
+    always_ff @(posedge config_clk) begin
         if (!rst_n) begin
             sample_shift   <= 4'd4;
             swath_lines    <= 1'b0;
             segment_enable <= 8'hFF;
             shift_min      <= -SHIFT_LIMIT;
             shift_max      <= SHIFT_LIMIT;
-        end else if (write) begin
+        end else begin
             case (access_addr[7:2])
                 ADDR_CONTROL: begin
                     sample_shift <= access_wdata[3:0];
@@ -133,12 +148,19 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_divider_gate (
+        .clk         (clk),
+        .enable      (forget_write || divide_count > 6'd1),
+        .test_enable (scan_en),
+        .gated_clk   (divider_clk)
+    );
+
+    always_ff @(posedge divider_clk) begin
         if (forget_write) begin
             divisor   <= forget_clamped;
             remainder <= 17'd1 << 14;
             quotient  <= '0;
-        end else if (divide_count > 6'd1) begin
+        end else begin
             remainder <= fits ? 17'(doubled - {1'b0, divisor}) : doubled[16:0];
             quotient  <= {quotient[30:0], fits};
         end
@@ -147,15 +169,26 @@
     // the quotient has no exact half, so rounding up the halved quotient is RNA
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            forget      <= FORGET_RESET;
-            inv_forget  <= INV_FORGET_RESET;
             divide_done <= 1'b0;
         end else begin
             divide_done <= divide_count == 6'd1;
-            if (divide_count == 6'd1) begin
-                forget     <= divisor;
-                inv_forget <= 32'((33'(quotient) + 33'd1) >> 1);
-            end
+        end
+    end
+
+    clock_gate u_forget_gate (
+        .clk         (clk),
+        .enable      (divide_count == 6'd1 || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (forget_clk)
+    );
+
+    always_ff @(posedge forget_clk) begin
+        if (!rst_n) begin
+            forget     <= FORGET_RESET;
+            inv_forget <= INV_FORGET_RESET;
+        end else begin
+            forget     <= divisor;
+            inv_forget <= 32'((33'(quotient) + 33'd1) >> 1);
         end
     end
 
@@ -174,30 +207,64 @@
     end
 
     // counters
-    always_ff @(posedge clk) begin
+    clock_gate u_lines_gate (
+        .clk         (clk),
+        .enable      (line_accept || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (lines_clk)
+    );
+
+    always_ff @(posedge lines_clk) begin
+        if (!rst_n) begin
+            line_count <= '0;
+        end else begin
+            line_count <= line_count + 32'd1;
+        end
+    end
+
+    clock_gate u_errors_gate (
+        .clk         (clk),
+        .enable      ((line_end && line_flagged) || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (errors_clk)
+    );
+
+    always_ff @(posedge errors_clk) begin
         if (!rst_n) begin
-            line_count  <= '0;
             error_count <= '0;
-            drop_count  <= '0;
         end else begin
-            if (line_accept) begin
-                line_count <= line_count + 32'd1;
-            end
-            if (line_end && line_flagged) begin
-                error_count <= error_count + 32'd1;
-            end
-            if (drop_event) begin
-                drop_count <= drop_count + 32'd1;
-            end
+            error_count <= error_count + 32'd1;
+        end
+    end
+
+    clock_gate u_drops_gate (
+        .clk         (clk),
+        .enable      (drop_event || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (drops_clk)
+    );
+
+    always_ff @(posedge drops_clk) begin
+        if (!rst_n) begin
+            drop_count <= '0;
+        end else begin
+            drop_count <= drop_count + 32'd1;
         end
     end
 
     // a FIT_OFFSET read takes the shear and line word of the same record
-    always_ff @(posedge clk) begin
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (fit_capture || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
         if (!rst_n) begin
             captured_shear <= '0;
             captured_line  <= '0;
-        end else if (fit_capture) begin
+        end else begin
             captured_shear <= fit_last_shear;
             captured_line  <= fit_last_line;
         end
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -1,6 +1,7 @@
 module register_port (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        cfg_clk,
     input  logic        cfg_rst_n,
 
@@ -27,6 +28,7 @@
     logic        pending;
     logic        answered;
     logic [31:0] read_hold;
+    logic        hold_clk;
 
     // cfg_clk pin registers
     always_ff @(posedge cfg_clk) begin
@@ -83,10 +85,15 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (answered) begin
-            read_hold <= access_write ? 32'd0 : access_rdata;
-        end
+    clock_gate u_hold_gate (
+        .clk         (clk),
+        .enable      (answered),
+        .test_enable (scan_en),
+        .gated_clk   (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
+        read_hold <= access_write ? 32'd0 : access_rdata;
     end
 
     // acknowledge back to cfg_clk, cleared through its input while cfg_rst_n is low
diff -ruN a/rtl/resampler.sv b/rtl/resampler.sv
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -23,6 +23,14 @@
     localparam logic [2:0] FROM_ODD_ROW = 3'd4;
 
     logic               resample_clk;
+    logic               resample_on;
+    logic               pending_clk;
+    logic [2:0]         fit_stage;
+    logic               limit_clk;
+    logic               applied_clk;
+    logic               start_clk;
+    logic               line_clk;
+    logic               lane_clk;
     logic               busy;
 
     logic signed [31:0] pending_offset;
@@ -103,7 +111,9 @@
     logic               right_step [LANES];
     logic [7:0]         distance_fraction [LANES];
 
-    logic [255:0]       window [3];
+    // packed, because each slot loads on a gated clock of its own and an unpacked array would be read as a
+    // memory with three write clocks
+    logic [2:0][255:0]  window;
     logic [511:0]       window_pixels;
     logic [159:0]       extract;
     logic [15:0]        left_pixel [LANES];
@@ -119,19 +129,32 @@
     // gate
     assign busy = line_start || stepper_valid || source_valid || plan_ahead_ok || plan_next_ok || (|tail_valid) || (|start_delay);
 
+    assign resample_on = busy || !rst_n;
+
     clock_gate u_resample_gate (
         .clk         (clk),
-        .enable      (busy || !rst_n),
+        .enable      (resample_on),
         .test_enable (scan_en),
         .gated_clk   (resample_clk)
     );
 
     // pending fit
+    clock_gate u_pending_gate (
+        .clk         (clk),
+        .enable      (fit_done),
+        .test_enable (scan_en),
+        .gated_clk   (pending_clk)
+    );
+
+    always_ff @(posedge pending_clk) begin
+        pending_offset <= fit_offset;
+        pending_shear <= fit_shear;
+    end
+
+    // the clamp stages load one cycle apart after the pending fit moves; the delay has no reset, so that a fit
+    // taken in the first cycle of a reset still reaches start_position
     always_ff @(posedge clk) begin
-        if (fit_done) begin
-            pending_offset <= fit_offset;
-            pending_shear <= fit_shear;
-        end
+        fit_stage <= {fit_stage[1:0], fit_done};
     end
 
     // applied fit clamp
@@ -145,7 +168,14 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_limit_gate (
+        .clk         (clk),
+        .enable      (fit_stage[0] || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (limit_clk)
+    );
+
+    always_ff @(posedge limit_clk) begin
         limited_offset <= clamped_offset;
         limited_shear <= pending_shear;
         if (clamped_offset[21]) begin
@@ -160,7 +190,14 @@
     assign shear_ceiling = {{10{shear_limit[21]}}, shear_limit};
     assign shear_bottom = {{10{shear_floor[21]}}, shear_floor};
 
-    always_ff @(posedge clk) begin
+    clock_gate u_applied_gate (
+        .clk         (clk),
+        .enable      (fit_stage[1] || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (applied_clk)
+    );
+
+    always_ff @(posedge applied_clk) begin
         applied_offset <= limited_offset;
         if (limited_shear > shear_ceiling) begin
             applied_shear <= shear_limit;
@@ -172,7 +209,14 @@
     end
 
     // position of pixel 0, offset*2^10 - ((shear*2047) >>> 1)
-    always_ff @(posedge clk) begin
+    clock_gate u_start_gate (
+        .clk         (clk),
+        .enable      (fit_stage[2] || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (start_clk)
+    );
+
+    always_ff @(posedge start_clk) begin
         start_position <= {{2{applied_offset[21]}}, applied_offset, 10'd0} - {{2{applied_shear[21]}}, applied_shear, 10'd0} + {{13{applied_shear[21]}}, applied_shear[21:1]} + {33'd0, applied_shear[0]};
         start_shear <= applied_shear;
     end
@@ -197,14 +241,24 @@
     always_ff @(posedge resample_clk) begin
         if (line_start) begin
             ahead_position <= {{5{start_position[33]}}, start_position};
-            ahead_shear <= start_shear;
-            ahead_word <= line_word;
-            line_position <= start_position;
         end else begin
             ahead_position <= ahead_position + ahead_step;
         end
     end
 
+    clock_gate u_line_gate (
+        .clk         (clk),
+        .enable      (line_start),
+        .test_enable (scan_en),
+        .gated_clk   (line_clk)
+    );
+
+    always_ff @(posedge line_clk) begin
+        ahead_shear <= start_shear;
+        ahead_word <= line_word;
+        line_position <= start_position;
+    end
+
     assign ahead_last_lane = {2'd0, ahead_position[25:0]} + {{3{ahead_shear[21]}}, ahead_shear, 3'd0} - {{6{ahead_shear[21]}}, ahead_shear};
 
     always_comb begin
@@ -381,9 +435,19 @@
         end
     end
 
-    // six-word window of three rows from the beat's first source row, the third a prefetch
-    always_ff @(posedge resample_clk) begin
-        for (int k = 0; k < 3; k++) begin
+    // six-word window of three rows from the beat's first source row, the third a prefetch; a slot's gate is
+    // closed while its select keeps it in place
+    for (genvar k = 0; k < 3; k++) begin : g_window_slot
+        logic slot_clk;
+
+        clock_gate u_slot_gate (
+            .clk         (clk),
+            .enable      (resample_on && select_delay[2][k] != 3'(k)),
+            .test_enable (scan_en),
+            .gated_clk   (slot_clk)
+        );
+
+        always_ff @(posedge slot_clk) begin
             case (select_delay[2][k])
                 3'd1: window[k] <= window[1];
                 3'd2: window[k] <= window[2];
@@ -408,13 +472,23 @@
     always_ff @(posedge resample_clk) begin
         if (start_delay[4]) begin
             lane_position <= {{5{line_position[33]}}, line_position};
-            lane_shear <= ahead_shear;
-            lane_word_bit <= ahead_word[0];
         end else begin
             lane_position <= lane_position + lane_step;
         end
     end
 
+    clock_gate u_lane_gate (
+        .clk         (clk),
+        .enable      (start_delay[4]),
+        .test_enable (scan_en),
+        .gated_clk   (lane_clk)
+    );
+
+    always_ff @(posedge lane_clk) begin
+        lane_shear <= ahead_shear;
+        lane_word_bit <= ahead_word[0];
+    end
+
     always_ff @(posedge resample_clk) begin
         first_index <= lane_position[38:26];
         lane_fraction[0] <= lane_position[25:18];
diff -ruN a/rtl/solver.sv b/rtl/solver.sv
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -92,6 +92,26 @@
     logic        checkpoint_clk;
     logic        precompute_clk;
     logic        update_clk;
+    logic        count_clk;
+    logic        context_clk;
+    logic        finish_clk;
+    logic        fit_clk;
+    logic        precompute_on;
+    logic        operand_clk;
+    logic        gain_clk;
+    logic        scaled_clk;
+    logic        q_clk;
+    logic        pil_clk;
+    logic        pil11_clk;
+    logic        k0_clk;
+    logic        k1_clk;
+    logic        a1g_clk;
+    logic        terms_clk;
+    logic        term11_clk;
+    logic        state_moved;
+    logic        state_moved_last;
+    logic        follow_clk;
+    logic        prediction_clk;
 
     // state
     logic [31:0] theta_offset;
@@ -215,32 +235,49 @@
     // line context: with SWATH_LINES sampled for the line, a swath's first line is numbered 0
     assign line_number = (line_swath_lines && line_swath) ? 16'd0 : line_count;
 
-    always_ff @(posedge clk) begin
+    clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      (line_accept | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
         if (!rst_n) begin
             line_count <= '0;
-        end else if (line_accept) begin
+        end else begin
             line_count <= line_number + 16'd1;
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (line_accept) begin
-            current_line       <= line_number;
-            current_swath      <= line_swath;
-            current_means_only <= line_means_only;
-            line_lambda        <= forget;
-            line_inv_lambda    <= inv_forget;
-        end
+    clock_gate u_context_gate (
+        .clk         (clk),
+        .enable      (line_accept),
+        .test_enable (scan_en),
+        .gated_clk   (context_clk)
+    );
+
+    always_ff @(posedge context_clk) begin
+        current_line       <= line_number;
+        current_swath      <= line_swath;
+        current_means_only <= line_means_only;
+        line_lambda        <= forget;
+        line_inv_lambda    <= inv_forget;
     end
 
-    always_ff @(posedge clk) begin
-        if (line_end) begin
-            finish_line       <= current_line;
-            finish_swath      <= current_swath;
-            finish_means_only <= current_means_only;
-            finish_flags      <= line_flags;
-            finish_flagged    <= |line_flags;
-        end
+    clock_gate u_finish_gate (
+        .clk         (clk),
+        .enable      (line_end),
+        .test_enable (scan_en),
+        .gated_clk   (finish_clk)
+    );
+
+    always_ff @(posedge finish_clk) begin
+        finish_line       <= current_line;
+        finish_swath      <= current_swath;
+        finish_means_only <= current_means_only;
+        finish_flags      <= line_flags;
+        finish_flagged    <= |line_flags;
     end
 
     always_ff @(posedge clk) begin
@@ -286,9 +323,12 @@
         end
     end
 
+    // every bank register has a gate that opens in its own phase, and the saturation flag keeps the bank's gate
+    assign precompute_on = active | !rst_n;
+
     clock_gate u_precompute_gate (
         .clk         (clk),
-        .enable      (active | !rst_n),
+        .enable      (precompute_on),
         .test_enable (scan_en),
         .gated_clk   (precompute_clk)
     );
@@ -300,30 +340,59 @@
     assign den_sum = add_sat(q, {7'd0, lambda_used, 8'd0}, 1'b0);
     assign den     = ($signed(den_sum[31:0]) < $signed(DEN_MINIMUM)) ? DEN_MINIMUM[30:0] : den_sum[30:0];
 
-    always_ff @(posedge precompute_clk) begin
-        if (phase == 5'd0) begin
-            scaled01 <= times_odd(p01, next_select);
-            scaled11 <= times_odd(p11, next_select);
-            if ($signed(p00) > $signed(P_BOUND) || $signed(p11) > $signed(P_BOUND)) begin
-                lambda_used     <= LAMBDA_ONE;
-                inv_lambda_used <= INV_LAMBDA_ONE;
-            end else begin
-                lambda_used     <= line_lambda;
-                inv_lambda_used <= line_inv_lambda;
-            end
-        end
-        if (phase == PHASE_GAIN) begin
-            a0 <= a0_next[31:0];
-            a1 <= a1_next[31:0];
-        end
-        if (phase == PHASE_SCALED) begin
-            scaled_a1 <= times_odd(a1, next_select);
-        end
-        if (phase == PHASE_Q) begin
-            q <= q_next[31:0];
+    clock_gate u_operand_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == 5'd0),
+        .test_enable (scan_en),
+        .gated_clk   (operand_clk)
+    );
+
+    always_ff @(posedge operand_clk) begin
+        scaled01 <= times_odd(p01, next_select);
+        scaled11 <= times_odd(p11, next_select);
+        if ($signed(p00) > $signed(P_BOUND) || $signed(p11) > $signed(P_BOUND)) begin
+            lambda_used     <= LAMBDA_ONE;
+            inv_lambda_used <= INV_LAMBDA_ONE;
+        end else begin
+            lambda_used     <= line_lambda;
+            inv_lambda_used <= line_inv_lambda;
         end
     end
 
+    clock_gate u_gain_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_GAIN),
+        .test_enable (scan_en),
+        .gated_clk   (gain_clk)
+    );
+
+    always_ff @(posedge gain_clk) begin
+        a0 <= a0_next[31:0];
+        a1 <= a1_next[31:0];
+    end
+
+    clock_gate u_scaled_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_SCALED),
+        .test_enable (scan_en),
+        .gated_clk   (scaled_clk)
+    );
+
+    always_ff @(posedge scaled_clk) begin
+        scaled_a1 <= times_odd(a1, next_select);
+    end
+
+    clock_gate u_q_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_Q),
+        .test_enable (scan_en),
+        .gated_clk   (q_clk)
+    );
+
+    always_ff @(posedge q_clk) begin
+        q <= q_next[31:0];
+    end
+
     // every saturation of the precompute is kept for the commit
     always_ff @(posedge precompute_clk) begin
         if (phase == 5'd0) begin
@@ -358,30 +427,83 @@
     );
 
     // products of the precompute
-    always_ff @(posedge precompute_clk) begin
-        if (phase == PHASE_FIRST_STEP) begin
-            pil00 <= mul_a_product;
-            pil01 <= mul_b_product;
-        end
-        if (phase == PHASE_P11) begin
-            pil11 <= mul_a_product;
-        end
-        if (phase == PHASE_G) begin
-            k0 <= mul_b_product;
-        end
-        if (phase == PHASE_K1_DONE) begin
-            k1 <= mul_b_product;
-        end
-        if (phase == PHASE_AG) begin
-            a1g <= mul_b_product;
-        end
-        if (phase == PHASE_TERMS) begin
-            term00 <= mul_a_product;
-            term01 <= mul_b_product;
-        end
-        if (phase == PHASE_TERM11) begin
-            term11 <= mul_a_product;
-        end
+    clock_gate u_pil_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_FIRST_STEP),
+        .test_enable (scan_en),
+        .gated_clk   (pil_clk)
+    );
+
+    always_ff @(posedge pil_clk) begin
+        pil00 <= mul_a_product;
+        pil01 <= mul_b_product;
+    end
+
+    clock_gate u_pil11_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_P11),
+        .test_enable (scan_en),
+        .gated_clk   (pil11_clk)
+    );
+
+    always_ff @(posedge pil11_clk) begin
+        pil11 <= mul_a_product;
+    end
+
+    clock_gate u_k0_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_G),
+        .test_enable (scan_en),
+        .gated_clk   (k0_clk)
+    );
+
+    always_ff @(posedge k0_clk) begin
+        k0 <= mul_b_product;
+    end
+
+    clock_gate u_k1_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_K1_DONE),
+        .test_enable (scan_en),
+        .gated_clk   (k1_clk)
+    );
+
+    always_ff @(posedge k1_clk) begin
+        k1 <= mul_b_product;
+    end
+
+    clock_gate u_a1g_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_AG),
+        .test_enable (scan_en),
+        .gated_clk   (a1g_clk)
+    );
+
+    always_ff @(posedge a1g_clk) begin
+        a1g <= mul_b_product;
+    end
+
+    clock_gate u_terms_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_TERMS),
+        .test_enable (scan_en),
+        .gated_clk   (terms_clk)
+    );
+
+    always_ff @(posedge terms_clk) begin
+        term00 <= mul_a_product;
+        term01 <= mul_b_product;
+    end
+
+    clock_gate u_term11_gate (
+        .clk         (clk),
+        .enable      (precompute_on && phase == PHASE_TERM11),
+        .test_enable (scan_en),
+        .gated_clk   (term11_clk)
+    );
+
+    always_ff @(posedge term11_clk) begin
+        term11 <= mul_a_product;
     end
 
     // multiplier schedule, with g, a0 * g and a1 * g passed on as they leave the multipliers
@@ -491,12 +613,42 @@
         end
     end
 
-    // prediction for the next segment, following the state
+    // prediction for the next segment and the fit's magnitudes, whose gates open in the cycles after the state or
+    // the segment moves; a reset of at least three cycles settles them, since the state loads in reset too
     always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            state_moved      <= 1'b0;
+            state_moved_last <= 1'b0;
+        end else begin
+            state_moved      <= update_stage[5] | swath_reset | restore | seg_valid;
+            state_moved_last <= state_moved;
+        end
+    end
+
+    clock_gate u_follow_gate (
+        .clk         (clk),
+        .enable      (state_moved || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (follow_clk)
+    );
+
+    always_ff @(posedge follow_clk) begin
         scaled_shear <= times_odd(theta_shear, next_select);
+    end
+
+    clock_gate u_prediction_gate (
+        .clk         (clk),
+        .enable      (state_moved || state_moved_last || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (prediction_clk)
+    );
+
+    always_ff @(posedge prediction_clk) begin
         {prediction_sat, prediction} <= add_eighth(theta_offset, scaled_shear, next_negative);
     end
 
+    reset_settles: assert property (@(posedge clk) !$rose(rst_n) || ($past(rst_n, 2) === 1'b0 && $past(rst_n, 3) === 1'b0));
+
     // state update from the error and the gains
     assign error_next = add_sat({{11{seg_shift[12]}}, seg_shift, 8'd0}, ~prediction, 1'b1);
 
@@ -588,10 +740,13 @@
     end
 
     // the resampler clamps a fit whose |offset| + |shear| exceeds 16 pixels
-    always_ff @(posedge clk) begin
+    always_ff @(posedge follow_clk) begin
         offset_magnitude <= theta_offset[31] ? -theta_offset : theta_offset;
         shear_magnitude  <= theta_shear[31] ? -theta_shear : theta_shear;
-        fit_clamped      <= {1'b0, offset_magnitude} + {1'b0, shear_magnitude} > FIT_LIMIT;
+    end
+
+    always_ff @(posedge clk) begin
+        fit_clamped <= {1'b0, offset_magnitude} + {1'b0, shear_magnitude} > FIT_LIMIT;
     end
 
     // fit hand-over
@@ -620,15 +775,20 @@
     // bit 6 of the flag byte is the queue's
     assign fit_flags = {fit_saturated, 1'b0, fit_line_flags};
 
-    always_ff @(posedge clk) begin
-        if (fit_timer == 4'd1) begin
-            fit_offset <= theta_offset;
-            fit_shear  <= theta_shear;
-            fit_mask   <= finish_flagged ? 8'd0 : mask;
-            fit_line   <= finish_line;
-            fit_saturated  <= line_saturated & !finish_flagged;
-            fit_line_flags <= {finish_means_only, finish_swath, fit_clamped, finish_flags};
-        end
+    clock_gate u_fit_gate (
+        .clk         (clk),
+        .enable      (fit_timer == 4'd1),
+        .test_enable (scan_en),
+        .gated_clk   (fit_clk)
+    );
+
+    always_ff @(posedge fit_clk) begin
+        fit_offset <= theta_offset;
+        fit_shear  <= theta_shear;
+        fit_mask   <= finish_flagged ? 8'd0 : mask;
+        fit_line   <= finish_line;
+        fit_saturated  <= line_saturated & !finish_flagged;
+        fit_line_flags <= {finish_means_only, finish_swath, fit_clamped, finish_flags};
     end
 
 endmodule
