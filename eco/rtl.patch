diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -67,7 +67,8 @@
   input  logic                         event_lookup,
   input  logic                         event_hit,
 
-  output logic                         apb_irq
+  output logic                         apb_irq,
+  output logic                         hit_disable
 );
 
   typedef enum logic [1:0] {
@@ -253,6 +254,19 @@
     end
   end
 
+  // CONTROL
+  logic hit_disable_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hit_disable_q <= 1'b0;
+    end else if (write_request && (word_address == REG_CONTROL)) begin
+      hit_disable_q <= reg_write_data[0];
+    end
+  end
+
+  assign hit_disable = hit_disable_q;
+
   // INTERRUPTS
   logic [7:0] irq_pending_q;
   logic [7:0] irq_enable_q;
@@ -359,6 +373,7 @@
       REG_BAND_NEXT: read_value = {16'd0, band_next_last, band_next_first};
       REG_BAND_CURRENT: read_value = {band_current_valid, 15'd0, band_current_last, band_current_first};
       REG_COMMAND_RESULT: read_value = {29'd0, command_result_q};
+      REG_CONTROL: read_value = {31'd0, hit_disable_q};
       REG_DIR_INDEX: read_value = {24'd0, dir_index_q};
       REG_DIR_DATA_LOW: read_value = dir_data_q[31:0];
       REG_DIR_DATA_HIGH: read_value = {16'd0, dir_data_q[47:32]};
diff -ruN a/rtl/lookup_unit.sv b/rtl/lookup_unit.sv
--- a/rtl/lookup_unit.sv
+++ b/rtl/lookup_unit.sv
@@ -7,6 +7,7 @@
   input  logic                   scan_en,
   input  logic                   init_done,
   input  logic [7:0]             track,
+  input  logic                   hit_disable,
 
   // LOOKUP PORT
   input  logic                   lkp_req_valid,
@@ -212,6 +213,12 @@
   logic        stage2_window_q;
   logic [3:0]  stage2_owner_match_q;
 
+  // A lookup that enters stage 2 while hits are disabled takes no owner match, so it is decided as a miss and
+  // slot control sees no likely pin. Rewrites keep theirs.
+  logic owner_masked;
+
+  assign owner_masked = hit_disable && !stage1_rewrite_q;
+
   logic stage2_clk;
 
   clock_gate u_stage2_gate (
@@ -245,7 +252,7 @@
       stage2_inflight_q <= inflight_match;
       stage2_flag_q <= directory_flag;
       stage2_window_q <= (stage1_tag_q[15:8] == track);
-      stage2_owner_match_q <= owner_match;
+      stage2_owner_match_q <= owner_masked ? 4'd0 : owner_match;
     end
   end
 
diff -ruN a/rtl/sector_cache.sv b/rtl/sector_cache.sv
--- a/rtl/sector_cache.sv
+++ b/rtl/sector_cache.sv
@@ -223,6 +223,7 @@
   // LOOKUP
   logic [15:0] lookup_stage_tag;
   logic        decide_may_pin;
+  logic        hit_disable;
   logic [3:0]  decide_owner_match;
   logic        pin;
   logic [1:0]  pin_slot;
@@ -552,6 +553,7 @@
     .scan_en           (scan_en),
     .init_done         (init_done),
     .track             (track),
+    .hit_disable       (hit_disable),
     .lkp_req_valid     (lkp_req_valid),
     .lkp_req_ready     (lkp_req_ready),
     .lkp_req_tag       (lkp_req_tag),
@@ -699,7 +701,8 @@
     .event_format_done    (format_done_valid),
     .event_lookup         (event_lookup),
     .event_hit            (event_hit),
-    .apb_irq              (apb_irq)
+    .apb_irq              (apb_irq),
+    .hit_disable          (hit_disable)
   );
 
   apb_bridge u_apb_bridge (
diff -ruN a/rtl/sector_cache_pkg.sv b/rtl/sector_cache_pkg.sv
--- a/rtl/sector_cache_pkg.sv
+++ b/rtl/sector_cache_pkg.sv
@@ -65,6 +65,7 @@
   localparam logic [11:0] REG_BAND_CURRENT = 12'h010;
   localparam logic [11:0] REG_COMMAND = 12'h014;
   localparam logic [11:0] REG_COMMAND_RESULT = 12'h018;
+  localparam logic [11:0] REG_CONTROL = 12'h01C;
   localparam logic [11:0] REG_DIR_INDEX = 12'h020;
   localparam logic [11:0] REG_DIR_DATA_LOW = 12'h024;
   localparam logic [11:0] REG_DIR_DATA_HIGH = 12'h028;
