diff -ruN a/rtl/je_contraction.sv b/rtl/je_contraction.sv
--- a/rtl/je_contraction.sv
+++ b/rtl/je_contraction.sv
@@ -29,7 +29,8 @@
   output logic [5:0]  transfer_terms,
   output logic [3:0]  transfer_sums,
   input  logic        fold_shift,
-  output logic [63:0] fold_head
+  output logic [63:0] fold_head,
+  output logic        sum_overflow
 );
 
   localparam int ADD_ISSUE = 7;
@@ -395,6 +396,20 @@
     assign write_pair_next[lane] = sum_tag[WRITE_STAGE - 1][lane].pair;
   end
 
+  // infinite or NaN sums of issued products
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sum_overflow <= 1'b0;
+    end else begin
+      sum_overflow <= 1'b0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (sum_tag[WRITE_STAGE][lane].valid && lane_result[lane][62:52] == 11'h7ff) begin
+          sum_overflow <= 1'b1;
+        end
+      end
+    end
+  end
+
   // pair ends follow the last products and hand the sums to the fold
   typedef struct packed {
     logic [63:0] header;
diff -ruN a/rtl/je_jstore.sv b/rtl/je_jstore.sv
--- a/rtl/je_jstore.sv
+++ b/rtl/je_jstore.sv
@@ -17,7 +17,8 @@
   output logic [5:0]  ready_terms,
   input  logic        ready_pop,
   input  logic        read_valid,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  output logic        fold_overflow
 );
 
   typedef enum logic [2:0] {
@@ -166,6 +167,15 @@
     endcase
   end
 
+  // The adder runs on stale operands outside RESULT, so only a result in that state can set the flag.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fold_overflow <= 1'b0;
+    end else begin
+      fold_overflow <= state == RESULT && add_result[62:52] == 11'h7ff;
+    end
+  end
+
   assign fold_idle = state == IDLE;
   assign done = space && last_term && (state == COPY || state == WRITE);
 
diff -ruN a/rtl/je_slice.sv b/rtl/je_slice.sv
--- a/rtl/je_slice.sv
+++ b/rtl/je_slice.sv
@@ -224,6 +224,8 @@
   logic        quartet_contracted;
   logic        slot_free;
   logic        slot_free_slot;
+  logic        sum_overflow;
+  logic        fold_overflow;
   logic        job_valid;
   logic        job_ready;
   ket_job_t    job;
@@ -252,6 +254,8 @@
     .slot_free            (slot_free),
     .slot_free_slot       (slot_free_slot),
     .config_clear         (config_clear_q),
+    .sum_overflow         (sum_overflow),
+    .fold_overflow        (fold_overflow),
     .record_request       (record_request),
     .record_buffer        (record_buffer),
     .record_address       (record_address),
@@ -368,6 +372,8 @@
     .pair_contracted         (pair_contracted),
     .slot_free               (slot_free),
     .slot_free_slot          (slot_free_slot),
+    .sum_overflow            (sum_overflow),
+    .fold_overflow           (fold_overflow),
     .hermite_request         (back_hermite_request),
     .hermite_grant           (hermite_grant_q),
     .hermite_valid           (back_hermite_valid),
diff -ruN a/rtl/je_slice_back.sv b/rtl/je_slice_back.sv
--- a/rtl/je_slice_back.sv
+++ b/rtl/je_slice_back.sv
@@ -33,6 +33,8 @@
   output logic         pair_contracted,
   output logic         slot_free,
   output logic         slot_free_slot,
+  output logic         sum_overflow,
+  output logic         fold_overflow,
   output logic         hermite_request,
   input  logic         hermite_grant,
   output logic         hermite_valid,
@@ -281,7 +283,8 @@
     .transfer_terms     (transfer_terms),
     .transfer_sums      (transfer_sums),
     .fold_shift         (fold_shift),
-    .fold_head          (fold_head)
+    .fold_head          (fold_head),
+    .sum_overflow       (sum_overflow)
   );
 
   // record flow
@@ -419,7 +422,8 @@
     .ready_terms     (ready_terms),
     .ready_pop       (ready_pop),
     .read_valid      (j_read),
-    .read_data       (j_data)
+    .read_data       (j_data),
+    .fold_overflow   (fold_overflow)
   );
 
   je_drain u_drain (
diff -ruN a/rtl/je_slice_control.sv b/rtl/je_slice_control.sv
--- a/rtl/je_slice_control.sv
+++ b/rtl/je_slice_control.sv
@@ -23,6 +23,8 @@
   input  logic             slot_free,
   input  logic             slot_free_slot,
   input  logic             config_clear,
+  input  logic             sum_overflow,
+  input  logic             fold_overflow,
   output logic             record_request,
   output logic             record_buffer,
   output logic [7:0]       record_address,
@@ -300,6 +302,19 @@
     end
   end
 
-  assign status = {quartet_count, 4'd0, 1'b0, free, |occupied};
+  // sticky FP64 flag, a new event wins over config_clear
+  logic fp64_flag;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fp64_flag <= 1'b0;
+    end else if (sum_overflow || fold_overflow) begin
+      fp64_flag <= 1'b1;
+    end else if (config_clear) begin
+      fp64_flag <= 1'b0;
+    end
+  end
+
+  assign status = {quartet_count, 4'd0, fp64_flag, free, |occupied};
 
 endmodule
