Release 1.1: STATUS saturation flags, SATURATED0 and SATURATED1

diff --git a/rtl/fde.sv b/rtl/fde.sv
index 6bde03e..1cfe000 100644
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -105,6 +105,7 @@ module fde (
     logic [8:0]  head_start1;
     logic        head_first1;
     logic [1:0]  overrun;
+    logic [1:0]  saturated;
 
     // Lane outputs
     logic        lane0_write_valid;
@@ -765,7 +766,8 @@ module fde (
         .write1_valid           (write1_valid),
         .write1_word            (write1_word),
         .write1_data            (write1_data),
-        .busy                   (weight_busy)
+        .busy                   (weight_busy),
+        .saturated              (saturated)
     );
 
     // Output stage
@@ -809,6 +811,7 @@ module fde (
         .eq_clk             (eq_clk),
         .eq_reset_n         (eq_reset_n),
         .overrun            (overrun),
+        .saturated          (saturated),
         .busy               (sequencer_busy),
         .weight_held        (weight_held),
         .block_done         (block_done),
diff --git a/rtl/fde_ahb_eq_regs.sv b/rtl/fde_ahb_eq_regs.sv
index 721204f..c8b1712 100644
--- a/rtl/fde_ahb_eq_regs.sv
+++ b/rtl/fde_ahb_eq_regs.sv
@@ -7,13 +7,14 @@ module fde_ahb_eq_regs (
     // handshake with the bus side
     input  logic        cross_request,
     input  logic [1:0]  cross_select,
-    input  logic [1:0]  cross_clear,
+    input  logic [3:0]  cross_clear,
     output logic        cross_ack,
     output logic        eq_alive,
     output logic [31:0] cross_read_data,
 
     // status sources
     input  logic [1:0]  overrun,
+    input  logic [1:0]  saturated,
     input  logic        busy,
     input  logic        weight_held,
     input  logic        block_done,
@@ -31,8 +32,9 @@ module fde_ahb_eq_regs (
     logic        eq_alive_q;
     logic [31:0] cross_read_data_q;
     logic        execute;
-    logic [1:0]  clear;
+    logic [3:0]  clear;
     logic [1:0]  overrun_q;
+    logic [1:0]  saturated_q;
     logic [15:0] blocks0_q;
     logic [15:0] blocks1_q;
     logic [15:0] cycles_longest_q;
@@ -61,13 +63,15 @@ module fde_ahb_eq_regs (
     end
 
     // Clear sticky bits only in the cycle that acts on the request
-    assign clear = execute ? cross_clear : 2'b00;
+    assign clear = execute ? cross_clear : 4'b0000;
 
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             overrun_q <= 2'b00;
+            saturated_q <= 2'b00;
         end else begin
-            overrun_q <= overrun | (overrun_q & ~clear);
+            overrun_q <= overrun | (overrun_q & ~clear[1:0]);
+            saturated_q <= saturated | (saturated_q & ~clear[3:2]);
         end
     end
 
@@ -101,7 +105,7 @@ module fde_ahb_eq_regs (
     // Read the selected register
     always_comb begin
         case (cross_select)
-            SELECT_STATUS: read_value = {26'd0, weight_held, busy, 2'b00, overrun_q};
+            SELECT_STATUS: read_value = {26'd0, weight_held, busy, saturated_q, overrun_q};
             SELECT_BLOCKS: read_value = {blocks1_q, blocks0_q};
             SELECT_BLOCK_CYCLES: read_value = {cycles_latest_q, cycles_longest_q};
             default: read_value = 32'd0;
diff --git a/rtl/fde_ahb_regs.sv b/rtl/fde_ahb_regs.sv
index 87d45db..796ca1f 100644
--- a/rtl/fde_ahb_regs.sv
+++ b/rtl/fde_ahb_regs.sv
@@ -19,6 +19,7 @@ module fde_ahb_regs (
     input  logic        eq_clk,
     input  logic        eq_reset_n,
     input  logic [1:0]  overrun,
+    input  logic [1:0]  saturated,
     input  logic        busy,
     input  logic        weight_held,
     input  logic        block_done,
@@ -47,7 +48,7 @@ module fde_ahb_regs (
     // Crossing into eq_clk, held while the request is high
     logic        cross_request_q;
     logic [1:0]  cross_select_q;
-    logic [1:0]  cross_clear_q;
+    logic [3:0]  cross_clear_q;
 
     // Crossing back into hclk
     logic        cross_ack;
@@ -176,7 +177,7 @@ module fde_ahb_regs (
     always_ff @(posedge hclk) begin
         if (launch) begin
             cross_select_q <= pending_select_q;
-            cross_clear_q <= hwdata[1:0] & {2{pending_clear_q}};
+            cross_clear_q <= hwdata[3:0] & {4{pending_clear_q}};
         end
     end
 
@@ -190,6 +191,7 @@ module fde_ahb_regs (
         .eq_alive           (eq_alive),
         .cross_read_data    (cross_read_data),
         .overrun            (overrun),
+        .saturated          (saturated),
         .busy               (busy),
         .weight_held        (weight_held),
         .block_done         (block_done),
diff --git a/rtl/fde_weight_unit.sv b/rtl/fde_weight_unit.sv
index c019d48..2a47293 100644
--- a/rtl/fde_weight_unit.sv
+++ b/rtl/fde_weight_unit.sv
@@ -52,7 +52,8 @@ module fde_weight_unit #(
     output logic [6:0]   write1_word,
     output logic [63:0]  write1_data,
 
-    output logic         busy
+    output logic         busy,
+    output logic [1:0]   saturated
 );
 
     localparam logic [1:0] KIND_WEIGHTING = 2'd3;
@@ -305,4 +306,23 @@ module fde_weight_unit #(
     assign write1_word = m_word;
     assign write1_data = {result, c_stream1_even};
 
+    // Report a saturated result by carrier
+    // The pulse register runs on the free clock, so that a closed clock gate
+    // cannot hold a pulse high while STATUS is being cleared.
+    logic       clipped;
+    logic [1:0] saturation_q;
+
+    assign clipped = (sum_real[33:29] != {5{sum_real[33]}}) | (sum_imag[33:29] != {5{sum_imag[33]}});
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            saturation_q <= 2'b00;
+        end else begin
+            saturation_q[0] <= m_valid & clipped & ~pass_carrier;
+            saturation_q[1] <= m_valid & clipped & pass_carrier;
+        end
+    end
+
+    assign saturated = saturation_q;
+
 endmodule
