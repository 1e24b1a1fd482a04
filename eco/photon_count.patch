diff --git a/rtl/mangerite_alt.sv b/rtl/mangerite_alt.sv
index c558c7c..deb56fa 100644
--- a/rtl/mangerite_alt.sv
+++ b/rtl/mangerite_alt.sv
@@ -387,6 +387,7 @@ module mangerite_alt #(
   logic [15:0] update_cycles;
   logic [31:0] discarded;
   logic [15:0] records_lost;
+  logic [31:0] photons;
 
   mng_seq u_seq (
     .clk                  (clk_core),
@@ -439,6 +440,7 @@ module mangerite_alt #(
     .status               (status),
     .update_cycles        (update_cycles),
     .discarded            (discarded),
+    .photons              (photons),
     .fold_clock_en        (fold_clock_en),
     .hist_clock_en        (hist_clock_en),
     .corr_clock_en        (corr_clock_en),
@@ -567,6 +569,7 @@ module mangerite_alt #(
     .update_cycles (update_cycles),
     .discarded     (discarded),
     .records_lost  (records_lost),
+    .photons       (photons),
     .code_req      (code_req),
     .code_we       (code_we),
     .code_addr     (code_addr),
diff --git a/rtl/mng_axi.sv b/rtl/mng_axi.sv
index 792a9a7..ad8941f 100644
--- a/rtl/mng_axi.sv
+++ b/rtl/mng_axi.sv
@@ -46,6 +46,7 @@ module mng_axi #(
   input  logic [15:0] update_cycles,
   input  logic [31:0] discarded,
   input  logic [15:0] records_lost,
+  input  logic [31:0] photons,
 
   // Code memory access
   output logic        code_req,
@@ -76,6 +77,7 @@ module mng_axi #(
   localparam logic [9:0] UPDATE_CYCLES = 10'h011;
   localparam logic [9:0] DISCARDED = 10'h012;
   localparam logic [9:0] RECORDS_LOST = 10'h013;
+  localparam logic [9:0] PHOTONS = 10'h014;
 
   function automatic logic [31:0] merge(
     input logic [31:0] old_value,
@@ -88,7 +90,7 @@ module mng_axi #(
   endfunction
 
   function automatic logic core_resource(input logic [9:0] word);
-    core_resource = word[9] || (word == STATUS) || (word == UPDATE_CYCLES) || (word == DISCARDED) || (word == RECORDS_LOST);
+    core_resource = word[9] || (word == STATUS) || (word == UPDATE_CYCLES) || (word == DISCARDED) || (word == RECORDS_LOST) || (word == PHOTONS);
   endfunction
 
   // Core reset seen on this clock
@@ -219,6 +221,7 @@ module mng_axi #(
       UPDATE_CYCLES: register_value = {16'd0, update_cycles};
       DISCARDED: register_value = discarded;
       RECORDS_LOST: register_value = {16'd0, records_lost};
+      PHOTONS: register_value = photons;
       default: register_value = 32'd0;
     endcase
   end
diff --git a/rtl/mng_seq.sv b/rtl/mng_seq.sv
index 6db707f..e6a7d41 100644
--- a/rtl/mng_seq.sv
+++ b/rtl/mng_seq.sv
@@ -72,6 +72,7 @@ module mng_seq (
   output logic [31:0]       status,
   output logic [15:0]       update_cycles,
   output logic [31:0]       discarded,
+  output logic [31:0]       photons,
 
   // Gate enables
   output logic              fold_clock_en,
@@ -139,6 +140,8 @@ module mng_seq (
   logic          photons_lost;
   logic [15:0]   update_count;
   logic          update_counting;
+  logic [31:0]   photon_count;
+  logic [31:0]   photon_held;
 
   // Mode: off, waiting for a search to finish, clearing, running
   always_comb begin
@@ -431,6 +434,30 @@ module mng_seq (
     end
   end
 
+  // Photons folded into the accumulating set, held at the swap for its record
+  //
+  // A set starts only at a marker, and a marker is never a photon, so the restart
+  // and an increment cannot fall in one cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      photon_count <= '0;
+      photon_held <= '0;
+      photons <= '0;
+    end else begin
+      if (first_marker || swap) begin
+        photon_count <= '0;
+      end else if (photon && photon_accept && !(&photon_count)) begin
+        photon_count <= photon_count + 32'd1;
+      end
+      if (swap) begin
+        photon_held <= photon_count;
+      end
+      if (rec_push) begin
+        photons <= photon_held;
+      end
+    end
+  end
+
   // Status
   always_comb begin
     status = '0;
