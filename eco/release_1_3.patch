diff --git a/rtl/prd_link.sv b/rtl/prd_link.sv
index ef7b0c0..abb7a65 100644
--- a/rtl/prd_link.sv
+++ b/rtl/prd_link.sv
@@ -14,6 +14,7 @@ module prd_link
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
+  input  logic                  mask,
 
   input  logic [31:0]           smp_data,
   input  logic [3:0]            smp_carrier,
@@ -264,9 +265,9 @@ module prd_link
     end
   end
 
-  // a sample with a wrong tag counts as zero
+  // a sample with a wrong tag, or of a masked antenna, counts as zero
   always_ff @(posedge clk) begin
-    link_data <= tag_match ? port_data : '0;
+    link_data <= (tag_match && !mask) ? port_data : '0;
   end
 
   // boundary registers toward the partition
diff --git a/rtl/prd_pkg.sv b/rtl/prd_pkg.sv
index e158bd2..2502338 100644
--- a/rtl/prd_pkg.sv
+++ b/rtl/prd_pkg.sv
@@ -44,7 +44,7 @@ package prd_pkg;
   localparam int SEQUENCE_W = (CYCLES_PER_SAMPLE > 32) ? 6 : (CYCLES_PER_SAMPLE > 16) ? 5 : 4;
 
   // release of the layout, read from REVISION
-  localparam logic [15:0] RELEASE = 16'h0102;
+  localparam logic [15:0] RELEASE = 16'h0103;
 
   // scan chains
   localparam int ANT_CHAINS = 4;
diff --git a/rtl/prd_regs.sv b/rtl/prd_regs.sv
index 80cc6c1..af7c82e 100644
--- a/rtl/prd_regs.sv
+++ b/rtl/prd_regs.sv
@@ -35,6 +35,7 @@ module prd_regs
   output logic [CARRIERS-1:0]          carrier_format,
   output logic [2:0]                   flush_shift,
   output logic [3:0]                   product_shift,
+  output logic [3:0]                   antenna_mask,
 
   output logic                         hop_start,
   output logic [8:0]                   cell_id,
@@ -73,6 +74,7 @@ module prd_regs
   localparam logic [9:0] CARRIER_FORMAT = 10'h008;
   localparam logic [9:0] LATENCY_COUNT = 10'h009;
   localparam logic [9:0] REVISION = 10'h00A;
+  localparam logic [9:0] ANTENNA_MASK = 10'h00B;
   localparam logic [9:0] SLOT_FIRST = 10'h040;
 
   // slot registers
@@ -308,6 +310,9 @@ module prd_regs
           read_value[15:0] = revision;
           refused = access_write;
         end
+        ANTENNA_MASK: begin
+          read_value[3:0] = antenna_mask;
+        end
         default: begin
           refused = 1'b1;
         end
@@ -357,6 +362,7 @@ module prd_regs
       flush_shift <= 3'd3;
       product_shift <= 4'd12;
       carrier_format <= '0;
+      antenna_mask <= '0;
     end else begin
       hop_start <= write_accepted && !slot_access && access_address == CELL_ID;
       frame_load_arm <= write_accepted && !slot_access && access_address == FRAME_LOAD;
@@ -374,6 +380,7 @@ module prd_regs
             product_shift <= access_write_data[11:8];
           end
           CARRIER_FORMAT: carrier_format <= access_write_data[15:0];
+          ANTENNA_MASK: antenna_mask <= access_write_data[3:0];
           default: begin
           end
         endcase
diff --git a/rtl/prd_top.sv b/rtl/prd_top.sv
index 0e23264..6eaa5fc 100644
--- a/rtl/prd_top.sv
+++ b/rtl/prd_top.sv
@@ -188,6 +188,7 @@ module prd_top
   logic [3:0][ACT_W-1:0]  in_action;
   logic [3:0]             synced;
   logic [3:0]             tag_error;
+  logic [3:0]             antenna_mask;
   logic [3:0]             marker_error;
   logic [3:0]             stamp;
 
@@ -196,6 +197,7 @@ module prd_top
       .clk                 (clk),
       .rst_n               (core_rst_n),
       .scan_en             (scan_en),
+      .mask                (antenna_mask[k]),
       .smp_data            (smp_data[k]),
       .smp_carrier         (smp_carrier[k]),
       .smp_frame           (smp_frame[k]),
@@ -448,6 +450,7 @@ module prd_top
     .carrier_format        (carrier_format),
     .flush_shift           (flush_shift),
     .product_shift         (product_shift),
+    .antenna_mask          (antenna_mask),
     .hop_start             (hop_start),
     .cell_id               (cell_id),
     .hop_busy              (hop_busy),
