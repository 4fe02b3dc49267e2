diff -ru a/rtl/stabilizer.sv b/rtl/stabilizer.sv
--- a/rtl/stabilizer.sv	2026-12-26 03:33:12.310384807 +0000
+++ b/rtl/stabilizer.sv	2026-12-26 03:33:36.677053387 +0000
@@ -9,6 +9,7 @@
   input  logic        in_start,
   input  logic        in_pass,
   input  logic        in_bypass,
+  input  logic        in_set,
 
   input  logic [15:0] gain,
   input  logic [31:0] offset,
@@ -18,7 +19,9 @@
   output logic [12:0] out_z,
   output logic        out_start,
   output logic        out_pass,
-  output logic        out_bypass
+  output logic        out_bypass,
+  output logic        out_set,
+  output logic        out_saturated
 );
 
   // Root bits resolved by the end of each root stage
@@ -74,6 +77,7 @@
   logic        stab_s1_pass;
   logic        stab_s1_bypass;
   logic [27:0] stab_s1_radicand;
+  logic        stab_s1_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -82,12 +86,14 @@
       stab_s1_pass     <= 1'b0;
       stab_s1_bypass   <= 1'b0;
       stab_s1_radicand <= '0;
+      stab_s1_set      <= 1'b0;
     end else begin
       stab_s1_valid    <= in_valid;
       stab_s1_start    <= in_start;
       stab_s1_pass     <= in_pass;
       stab_s1_bypass   <= in_bypass;
       stab_s1_radicand <= clamped;
+      stab_s1_set      <= in_set;
     end
   end
 
@@ -99,6 +105,7 @@
   logic [S2_LAST:0]    stab_s2_remainder;
   logic [S2_LAST-1:0]  stab_s2_root;
   logic [27-2*S2_LAST:0] stab_s2_radicand;
+  logic                stab_s2_set;
 
   logic                stab_s3_valid;
   logic                stab_s3_start;
@@ -107,6 +114,7 @@
   logic [S3_LAST:0]    stab_s3_remainder;
   logic [S3_LAST-1:0]  stab_s3_root;
   logic [27-2*S3_LAST:0] stab_s3_radicand;
+  logic                stab_s3_set;
 
   logic                stab_s4_valid;
   logic                stab_s4_start;
@@ -115,6 +123,7 @@
   logic [S4_LAST:0]    stab_s4_remainder;
   logic [S4_LAST-1:0]  stab_s4_root;
   logic [27-2*S4_LAST:0] stab_s4_radicand;
+  logic                stab_s4_set;
 
   logic                stab_s5_valid;
   logic                stab_s5_start;
@@ -124,6 +133,7 @@
   logic [S4_LAST-1:0]  stab_s5_root;
   logic [1:0]          stab_s5_radicand;
   logic [25:0]         stab_s5_partial;
+  logic                stab_s5_set;
 
   // Resolve one root bit an iteration
   // Iteration k takes radicand bits 29-2k and 28-2k. Its remainder comes in with k bits and
@@ -238,6 +248,10 @@
       stab_s5_root      <= '0;
       stab_s5_radicand  <= '0;
       stab_s5_partial   <= '0;
+      stab_s2_set       <= 1'b0;
+      stab_s3_set       <= 1'b0;
+      stab_s4_set       <= 1'b0;
+      stab_s5_set       <= 1'b0;
     end else begin
       stab_s2_valid     <= stab_s1_valid;
       stab_s2_start     <= stab_s1_start;
@@ -268,6 +282,10 @@
       stab_s5_root      <= stab_s4_root;
       stab_s5_radicand  <= stab_s4_radicand;
       stab_s5_partial   <= partial;
+      stab_s2_set       <= stab_s1_set;
+      stab_s3_set       <= stab_s2_set;
+      stab_s4_set       <= stab_s3_set;
+      stab_s5_set       <= stab_s4_set;
     end
   end
 
@@ -275,30 +293,38 @@
   logic [19:0] scaled_low;
   logic [29:0] scaled;
   logic [15:0] rounded;
+  logic        saturate;
 
   assign scaled_low = {stab_s5_root[2:0], g_step[S4_LAST+1].keep} * stab_s5_scale;
   assign scaled     = {stab_s5_partial, 4'h0} + {10'h000, scaled_low} + 30'd8192;
   assign rounded    = 16'(scaled >> 14);
+  assign saturate   = rounded[15:13] != 3'b000;
 
   logic        stab_s6_valid;
   logic        stab_s6_start;
   logic        stab_s6_pass;
   logic        stab_s6_bypass;
   logic [12:0] stab_s6_z;
+  logic        stab_s6_set;
+  logic        stab_s6_saturated;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stab_s6_valid  <= 1'b0;
-      stab_s6_start  <= 1'b0;
-      stab_s6_pass   <= 1'b0;
-      stab_s6_bypass <= 1'b0;
-      stab_s6_z      <= '0;
+      stab_s6_valid     <= 1'b0;
+      stab_s6_start     <= 1'b0;
+      stab_s6_pass      <= 1'b0;
+      stab_s6_bypass    <= 1'b0;
+      stab_s6_z         <= '0;
+      stab_s6_set       <= 1'b0;
+      stab_s6_saturated <= 1'b0;
     end else begin
-      stab_s6_valid  <= stab_s5_valid;
-      stab_s6_start  <= stab_s5_start;
-      stab_s6_pass   <= stab_s5_pass;
-      stab_s6_bypass <= stab_s5_bypass;
-      stab_s6_z      <= (rounded[15:13] != 3'b000) ? 13'h1FFF : rounded[12:0];
+      stab_s6_valid     <= stab_s5_valid;
+      stab_s6_start     <= stab_s5_start;
+      stab_s6_pass      <= stab_s5_pass;
+      stab_s6_bypass    <= stab_s5_bypass;
+      stab_s6_z         <= saturate ? 13'h1FFF : rounded[12:0];
+      stab_s6_set       <= stab_s5_set;
+      stab_s6_saturated <= saturate;
     end
   end
 
@@ -307,5 +333,7 @@
   assign out_start  = stab_s6_start;
   assign out_pass   = stab_s6_pass;
   assign out_bypass = stab_s6_bypass;
+  assign out_set       = stab_s6_set;
+  assign out_saturated = stab_s6_saturated;
 
 endmodule
diff -ru a/rtl/tile_ctrl.sv b/rtl/tile_ctrl.sv
--- a/rtl/tile_ctrl.sv	2026-12-26 03:33:12.310484844 +0000
+++ b/rtl/tile_ctrl.sv	2026-12-26 03:33:36.676463931 +0000
@@ -18,9 +18,13 @@
   input  logic        mean_valid,
   input  logic [15:0] mean_value,
   input  logic        trailer_sent,
+  input  logic        z_valid,
+  input  logic        z_set,
+  input  logic        z_saturated,
   output logic        hdr_allow,
   output logic        cfg_allow,
   output logic        short_error,
+  output logic        pixel_set,
   output logic [15:0] out_index,
   output logic [15:0] out_flags,
   output logic [15:0] out_mean
@@ -45,6 +49,7 @@
   logic [7:0]  tile_flags [2];
   logic [15:0] tile_mean [2];
   logic [7:0]  framing_flags;
+  logic        tile_saturated [2];
 
   // Collect the flags of the tile being framed
   always_comb begin
@@ -114,11 +119,29 @@
     end
   end
 
+  // Mark a tile whose pixel the stabilizer saturated
+  // The set travels with the pixel through the stabilizer, because the next tile can open before the
+  // last pixel of a window leaves it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_saturated <= '{default: 1'b0};
+    end else begin
+      for (int set = 0; set < 2; set++) begin
+        if (tile_open && open_set == 1'(set)) begin
+          tile_saturated[set] <= 1'b0;
+        end else if (z_valid && z_saturated && z_set == 1'(set)) begin
+          tile_saturated[set] <= 1'b1;
+        end
+      end
+    end
+  end
+
   assign hdr_allow = tiles_in_flight != 2'd2;
   assign cfg_allow = tiles_in_flight == 2'd0;
   assign short_error = tile_flags[current_set][FLAG_REF_SHORT] || tile_flags[current_set][FLAG_CUR_SHORT];
   assign out_index = tile_index[output_set];
-  assign out_flags = {8'd0, tile_flags[output_set]};
+  assign pixel_set = frame_set;
+  assign out_flags = {7'd0, tile_saturated[output_set], tile_flags[output_set]};
   assign out_mean = tile_mean[output_set];
 
   // Check the in-flight bound
@@ -126,5 +149,7 @@
     else $error("tile opened while two tiles are in flight");
   assert property (@(posedge clk) disable iff (!rst_n) !trailer_sent || tiles_in_flight != 2'd0)
     else $error("trailer sent with no tile in flight");
+  assert property (@(posedge clk) disable iff (!rst_n) !(tile_open && z_valid && z_set == open_set))
+    else $error("stabilizer pixel of a set that is opening");
 
 endmodule
diff -ru a/rtl/xdn.sv b/rtl/xdn.sv
--- a/rtl/xdn.sv	2026-12-26 03:33:12.310540609 +0000
+++ b/rtl/xdn.sv	2026-12-26 03:33:23.580106994 +0000
@@ -177,6 +177,10 @@
   logic [15:0] out_index;
   logic [15:0] out_flags;
   logic [15:0] out_mean;
+  logic        pixel_set;
+  logic        z_valid;
+  logic        z_set;
+  logic        z_saturated;
 
   tile_ctrl u_tile_ctrl (
     .clk            (clk),
@@ -196,37 +200,43 @@
     .mean_valid     (mean_valid),
     .mean_value     (mean_value),
     .trailer_sent   (trailer_sent),
+    .z_valid        (z_valid),
+    .z_set          (z_set),
+    .z_saturated    (z_saturated),
     .hdr_allow      (hdr_allow),
     .cfg_allow      (cfg_allow),
     .short_error    (short_error),
+    .pixel_set      (pixel_set),
     .out_index      (out_index),
     .out_flags      (out_flags),
     .out_mean       (out_mean)
   );
 
   // Variance stabilizer
-  logic        z_valid;
   logic [12:0] z_data;
   logic        z_start;
   logic        z_pass;
   logic        z_bypass;
 
   stabilizer u_stabilizer (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .in_valid   (pix_valid),
-    .in_data    (pix_data),
-    .in_start   (pix_start),
-    .in_pass    (pix_pass),
-    .in_bypass  (pix_bypass),
-    .gain       (gain),
-    .offset     (offset),
-    .scale      (scale),
-    .out_valid  (z_valid),
-    .out_z      (z_data),
-    .out_start  (z_start),
-    .out_pass   (z_pass),
-    .out_bypass (z_bypass)
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .in_valid      (pix_valid),
+    .in_data       (pix_data),
+    .in_start      (pix_start),
+    .in_pass       (pix_pass),
+    .in_bypass     (pix_bypass),
+    .in_set        (pixel_set),
+    .gain          (gain),
+    .offset        (offset),
+    .scale         (scale),
+    .out_valid     (z_valid),
+    .out_z         (z_data),
+    .out_start     (z_start),
+    .out_pass      (z_pass),
+    .out_bypass    (z_bypass),
+    .out_set       (z_set),
+    .out_saturated (z_saturated)
   );
 
   // Forward transform
