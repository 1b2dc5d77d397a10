diff --git a/rtl/rpe_top.sv b/rtl/rpe_top.sv
index 98658a8..42ae7fa 100644
--- a/rtl/rpe_top.sv
+++ b/rtl/rpe_top.sv
@@ -318,6 +318,7 @@ module rpe_top #(
   logic         snapshot_clear;
   logic         config_pending;
   logic         snapshot_pending;
+  logic         core_live_fabric;
 
   top_ahb u_ahb (
     .hclk             (hclk),
@@ -337,6 +338,7 @@ module rpe_top #(
     .snapshot_clear   (snapshot_clear),
     .config_pending   (config_pending),
     .snapshot_pending (snapshot_pending),
+    .core_live        (core_live_fabric),
     .holes            (holes),
     .fills            (fills),
     .snapshot_error   (snapshot_error)
@@ -354,6 +356,7 @@ module rpe_top #(
     .snapshot_clear   (snapshot_clear),
     .config_pending   (config_pending),
     .snapshot_pending (snapshot_pending),
+    .live_fabric      (core_live_fabric),
     .clk              (clk),
     .rst_n            (core_rst_n),
     .config_lock      (config_lock),
diff --git a/rtl/top_ahb.sv b/rtl/top_ahb.sv
index 45cbc89..2a151df 100644
--- a/rtl/top_ahb.sv
+++ b/rtl/top_ahb.sv
@@ -18,6 +18,7 @@ module top_ahb (
   output logic         snapshot_clear,
   input  logic         config_pending,
   input  logic         snapshot_pending,
+  input  logic         core_live,         // live flag after the hclk synchronizer
   input  logic [255:0] holes,
   input  logic [255:0] fills,
   input  logic         snapshot_error
@@ -92,12 +93,13 @@ module top_ahb (
   // READ MUX
   logic [9:0]  read_index;
   logic [31:0] read_value;
-  logic [2:0]  status;
+  logic [3:0]  status;
   logic [2:0]  counter_view;
 
   assign read_index   = ahb_haddr[11:2];
   assign counter_view = read_index[3:1];
-  assign status       = {snapshot_error,
+  assign status       = {core_live,
+                         snapshot_error,
                          snapshot_pending || snapshot_write,
                          config_pending || config_write};
 
@@ -106,7 +108,7 @@ module top_ahb (
     if (read_index == INDEX_ID)
       read_value = ID_VALUE;
     if (read_index == INDEX_STATUS)
-      read_value = {29'd0, status};
+      read_value = {28'd0, status};
     if (read_index == INDEX_ZERO_PLANE)
       read_value = {20'd0, zero_plane_next};
     if (read_index[9:3] == 7'h01)
diff --git a/rtl/top_cdc.sv b/rtl/top_cdc.sv
index 10a5bc6..5ca51b0 100644
--- a/rtl/top_cdc.sv
+++ b/rtl/top_cdc.sv
@@ -8,6 +8,7 @@ module top_cdc (
   input  logic         snapshot_clear,
   output logic         config_pending,
   output logic         snapshot_pending,
+  output logic         live_fabric,
 
   input  logic         clk,
   input  logic         rst_n,
@@ -25,7 +26,6 @@ module top_cdc (
   logic core_live;
   logic config_ack;
   logic snapshot_ack;
-  logic live_fabric;
   logic config_ack_fabric;
   logic snapshot_ack_fabric;
 
