diff -ruN a/rtl/je_contraction.sv b/rtl/je_contraction.sv
--- a/rtl/je_contraction.sv
+++ b/rtl/je_contraction.sv
@@ -17,6 +17,7 @@
   output logic        pair_contracted,
   input  logic        density_valid,
   input  logic [63:0] density_word,
+  input  logic [1:0]  density_skip,
   output logic        density_pop,
   output logic        lane_half,
   output logic [5:0]  lane_index [LANES],
@@ -312,6 +313,15 @@
     end
   end
 
+  // each product takes the skip bit of the density half that it uses
+  logic product_screened [LANES];
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      product_screened[lane] <= density_skip[product[lane].k[0]];
+    end
+  end
+
   // sum tags follow each product to its add
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -328,6 +338,10 @@
         for (int stage = 2; stage <= TRANSFER_STAGE; stage++) begin
           sum_tag[stage][lane] <= sum_tag[stage - 1][lane];
         end
+        // A screened product keeps its issue slot and its place in the deal. Its tag turns invalid here,
+        // so it makes no add and writes no sum. The hazard check still sees it at stage 1, which never
+        // matters because products into one sum issue at least ADD64_STAGES cycles apart.
+        sum_tag[2][lane].valid <= sum_tag[1][lane].valid && !product_screened[lane];
       end
     end
   end
diff -ruN a/rtl/je_density_fetch.sv b/rtl/je_density_fetch.sv
--- a/rtl/je_density_fetch.sv
+++ b/rtl/je_density_fetch.sv
@@ -10,9 +10,11 @@
   output logic        density_buffer,
   output logic [7:0]  density_address,
   input  logic [63:0] density_data,
+  input  logic [1:0]  density_skip,
   input  logic        pop,
   output logic        head_valid,
-  output logic [63:0] head
+  output logic [63:0] head,
+  output logic [1:0]  head_skip
 );
 
   localparam int DEPTH = 8;
@@ -73,6 +75,7 @@
 
   // words waiting for the lanes
   logic [63:0] entry [DEPTH];
+  logic [1:0]  entry_skip [DEPTH];
   logic [2:0]  write_pointer;
   logic [2:0]  read_pointer;
 
@@ -95,11 +98,13 @@
   always_ff @(posedge clk) begin
     if (returning[READ_LATENCY]) begin
       entry[write_pointer] <= density_data;
+      entry_skip[write_pointer] <= density_skip;
     end
   end
 
   assign head_valid = count != 4'd0;
   assign head = entry[read_pointer];
+  assign head_skip = entry_skip[read_pointer];
 
 `ifndef SYNTHESIS
   // a netlist around this RTL starts anywhere, so checks wait for a reset held for eight cycles
diff -ruN a/rtl/je_ket_store.sv b/rtl/je_ket_store.sv
--- a/rtl/je_ket_store.sv
+++ b/rtl/je_ket_store.sv
@@ -9,6 +9,7 @@
   input  logic        density_buffer,
   input  logic [7:0]  density_address,
   output logic [63:0] density_data,
+  output logic [1:0]  density_skip,
   input  logic        record_request,
   input  logic        record_buffer,
   input  logic [7:0]  record_address,
@@ -68,6 +69,21 @@
     );
   end
 
+  // screening threshold of each buffer, from its batch header
+  logic [1:0][7:0] screen_threshold;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      screen_threshold <= '0;
+    end else begin
+      for (int b = 0; b < 2; b++) begin
+        if (write_valid && write_buffer == b[0] && write_address == 8'd0) begin
+          screen_threshold[b] <= write_data[23:16];
+        end
+      end
+    end
+  end
+
   // read pipeline, ket_read_buffer is the buffer of the density word now leaving the macro
   logic ket_request_buffer;
   logic ket_read_buffer;
@@ -94,6 +110,8 @@
     record_request_buffer <= record_buffer;
     record_read_buffer <= record_request_buffer;
     density_data <= ram_read_data[ket_read_buffer];
+    density_skip[0] <= ram_read_data[ket_read_buffer][30:23] < screen_threshold[ket_read_buffer];
+    density_skip[1] <= ram_read_data[ket_read_buffer][62:55] < screen_threshold[ket_read_buffer];
     record_data <= ram_read_data[record_read_buffer];
   end
 
diff -ruN a/rtl/je_slice.sv b/rtl/je_slice.sv
--- a/rtl/je_slice.sv
+++ b/rtl/je_slice.sv
@@ -130,6 +130,7 @@
   logic        density_buffer;
   logic [7:0]  density_address;
   logic [63:0] density_data;
+  logic [1:0]  density_skip;
   logic        record_request;
   logic        record_buffer;
   logic [7:0]  record_address;
@@ -148,6 +149,7 @@
     .density_buffer  (density_buffer),
     .density_address (density_address),
     .density_data    (density_data),
+    .density_skip    (density_skip),
     .record_request  (record_request),
     .record_buffer   (record_buffer),
     .record_address  (record_address),
@@ -361,6 +363,7 @@
     .density_buffer          (density_buffer),
     .density_address         (density_address),
     .density_data            (density_data),
+    .density_skip            (density_skip),
     .quartet_contracted      (quartet_contracted),
     .pair_contracted         (pair_contracted),
     .slot_free               (slot_free),
diff -ruN a/rtl/je_slice_back.sv b/rtl/je_slice_back.sv
--- a/rtl/je_slice_back.sv
+++ b/rtl/je_slice_back.sv
@@ -28,6 +28,7 @@
   output logic         density_buffer,
   output logic [7:0]   density_address,
   input  logic [63:0]  density_data,
+  input  logic [1:0]   density_skip,
   output logic         quartet_contracted,
   output logic         pair_contracted,
   output logic         slot_free,
@@ -192,6 +193,7 @@
   logic [4:0] fetch_words;
   logic       density_valid;
   logic [63:0] density_word;
+  logic [1:0] density_word_skip;
   logic       density_pop;
 
   assign fetch_words = half_meta[fetch_pointer].contract
@@ -211,9 +213,11 @@
     .density_buffer  (density_buffer),
     .density_address (density_address),
     .density_data    (density_data),
+    .density_skip    (density_skip),
     .pop             (density_pop),
     .head_valid      (density_valid),
-    .head            (density_word)
+    .head            (density_word),
+    .head_skip       (density_word_skip)
   );
 
   // contraction
@@ -265,6 +269,7 @@
     .pair_contracted    (pair_contracted),
     .density_valid      (density_valid),
     .density_word       (density_word),
+    .density_skip       (density_word_skip),
     .density_pop        (density_pop),
     .lane_half          (lane_half),
     .lane_index         (lane_index),
