--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -61,6 +61,7 @@
   logic [REG_DATA_W-1:0] cfg_corr;
   logic [REG_DATA_W-1:0] cfg_lane;
   logic [REG_DATA_W-1:0] cfg_lock;
+  logic                  cfg_clear;
   logic                  snap_req;
   logic [4:0]            snap_index;
   logic                  snap_ack;
@@ -87,6 +88,7 @@
     .cfg_corr    (cfg_corr),
     .cfg_lane    (cfg_lane),
     .cfg_lock    (cfg_lock),
+    .cfg_clear   (cfg_clear),
     .snap_req    (snap_req),
     .snap_index  (snap_index),
     .snap_ack    (snap_ack),
@@ -107,6 +109,7 @@
     .cfg_corr       (cfg_corr),
     .cfg_lane       (cfg_lane),
     .cfg_lock       (cfg_lock),
+    .cfg_clear      (cfg_clear),
     .cfg_ack        (cfg_ack),
     .snap_req       (snap_req),
     .snap_index     (snap_index),
--- a/rtl/reg_bus.sv
+++ b/rtl/reg_bus.sv
@@ -25,6 +25,7 @@
   output logic [REG_DATA_W-1:0] cfg_corr,
   output logic [REG_DATA_W-1:0] cfg_lane,
   output logic [REG_DATA_W-1:0] cfg_lock,
+  output logic                  cfg_clear,
 
   output logic                  snap_req,
   output logic [4:0]            snap_index,
@@ -80,6 +81,7 @@
   logic core_go;
   logic snap_start;
   logic cfg_write;
+  logic cfg_dirty_q;
 
   assign access  = reg_req & ~reg_ack;
   assign is_cfg  = (reg_addr == ADDR_CTRL) | (reg_addr == ADDR_CORR_CFG) |
@@ -109,6 +111,26 @@
 
   assign irq_set = (irq_req_sync != irq_seen_q) ? irq_bits : '0;
 
+  // The held clear request rides on the transfer of the set as one more
+  // held bit. It is set by a write of CTRL with bit 1 set and kept until
+  // the host has seen the acknowledge of a transfer that carried it: then
+  // no transfer runs and none waits. A setting write wins over that end.
+  // The host reset alone clears it; a core reset holds a transfer pending,
+  // so a request rides on the transfer that follows the release.
+  logic cfg_clear_done;
+
+  assign cfg_clear_done = ~cfg_busy & ~cfg_dirty_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_clear <= 1'b0;
+    end else if (cfg_write && reg_addr == ADDR_CTRL && reg_wdata[1]) begin
+      cfg_clear <= 1'b1;
+    end else if (cfg_clear_done) begin
+      cfg_clear <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_enable <= 1'b0;
@@ -147,7 +169,7 @@
   always_comb begin
     case (reg_addr)
       ADDR_ID:       host_rdata = BLOCK_ID;
-      ADDR_CTRL:     host_rdata = {31'd0, cfg_enable};
+      ADDR_CTRL:     host_rdata = {29'd0, cfg_clear, 1'b0, cfg_enable};
       ADDR_CORR_CFG: host_rdata = cfg_corr;
       ADDR_LANE_CFG: host_rdata = cfg_lane;
       ADDR_LOCK_CFG: host_rdata = cfg_lock;
@@ -177,8 +199,6 @@
   // Handshakes, cleared by either reset
   // ==========================================================================
 
-  logic cfg_dirty_q;
-
   assign cfg_start = cfg_dirty_q & ~cfg_busy & ~cfg_write;
 
   always_ff @(posedge clk or negedge cross_rst_n) begin
@@ -219,6 +239,6 @@
     reg_ack |=> !reg_ack);
 
   a_cfg_stable : assert property (@(posedge clk) disable iff (!cross_rst_n)
-    cfg_busy |-> $stable({cfg_enable, cfg_corr, cfg_lane, cfg_lock}));
+    cfg_busy |-> $stable({cfg_enable, cfg_clear, cfg_corr, cfg_lane, cfg_lock}));
 
 endmodule
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -17,6 +17,7 @@
   input  logic [REG_DATA_W-1:0] cfg_corr,
   input  logic [REG_DATA_W-1:0] cfg_lane,
   input  logic [REG_DATA_W-1:0] cfg_lock,
+  input  logic                  cfg_clear,
   output logic                  cfg_ack,
 
   input  logic                  snap_req,
@@ -89,8 +90,9 @@
   // Configuration copy
   // ==========================================================================
 
-  // The copy is cleared by the core reset only. The host set is stable from
-  // the request toggle until the acknowledge returns.
+  // The copy is cleared by the core reset only. The host set, the clear
+  // request included, is stable from the request toggle until the
+  // acknowledge returns.
   logic cfg_load;
 
   assign cfg_load = cfg_req_sync ^ cfg_ack;
@@ -128,6 +130,24 @@
   end
 
   // ==========================================================================
+  // Counter clear
+  // ==========================================================================
+
+  // The core registers a clear request in the cycle in which it loads the
+  // set. The register is cleared by the core reset alone, so a host reset
+  // in the load cycle clears every counter or none. In the next cycle
+  // every counter is loaded with that cycle's increment.
+  logic clear_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_q <= 1'b0;
+    end else begin
+      clear_q <= cfg_load & cfg_clear;
+    end
+  end
+
+  // ==========================================================================
   // Event counters
   // ==========================================================================
 
@@ -165,7 +185,7 @@
       if (!rst_n) begin
         value <= '0;
       end else begin
-        value <= value + COUNTER_W'(count_inc[k]);
+        value <= clear_q ? COUNTER_W'(count_inc[k]) : value + COUNTER_W'(count_inc[k]);
       end
     end
 
@@ -183,7 +203,7 @@
           if (!rst_n) begin
             value <= '0;
           end else begin
-            value <= value + COUNTER_W'(byp_hit[l*P + p]);
+            value <= clear_q ? COUNTER_W'(byp_hit[l*P + p]) : value + COUNTER_W'(byp_hit[l*P + p]);
           end
         end
 
--- a/rtl/wbsd_pkg.sv
+++ b/rtl/wbsd_pkg.sv
@@ -150,7 +150,7 @@
   localparam logic [7:0] ADDR_BYPASS      = 8'h10;
   localparam logic [7:0] ADDR_STATUS      = 8'h16;
 
-  localparam logic [31:0] BLOCK_ID        = 32'h5753_0001;
+  localparam logic [31:0] BLOCK_ID        = 32'h5753_0002;
 
   // Counters: eight event counters, then six bypass counters
   localparam int EVENT_COUNTERS  = 8;
