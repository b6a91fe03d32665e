diff --git a/rtl/pixel/pixel_config.sv b/rtl/pixel/pixel_config.sv
index 3dda9f1..5273848 100644
--- a/rtl/pixel/pixel_config.sv
+++ b/rtl/pixel/pixel_config.sv
@@ -6,7 +6,7 @@ module pixel_config (
   input  logic        cfg_sel,
   input  logic        cfg_we,
   input  logic [5:0]  cfg_addr,
-  input  logic [9:0]  cfg_wdata,
+  input  logic [31:0] cfg_wdata,
   input  logic        armed,
   input  logic        triggered,
   input  logic        results_pending,
@@ -17,13 +17,16 @@ module pixel_config (
   output logic [3:0]  window_length,
   output logic [1:0]  group_threshold,
   output logic [1:0]  quad_threshold,
-  output logic [1:0]  pixel_threshold
+  output logic [1:0]  pixel_threshold,
+  output logic [63:0] column_inhibit
 );
 
   localparam logic [5:0] CONFIG_WORD = 6'h00;
   localparam logic [5:0] STATUS_WORD = 6'h01;
   localparam logic [5:0] TRIGGERS_WORD = 6'h02;
   localparam logic [5:0] LAST_TIME_WORD = 6'h03;
+  localparam logic [5:0] INHIBIT_LOW_WORD = 6'h04;
+  localparam logic [5:0] INHIBIT_HIGH_WORD = 6'h05;
 
   logic        write;
   logic [5:0]  address;
@@ -35,7 +38,7 @@ module pixel_config (
   always_ff @(posedge clk) begin
     write <= cfg_we;
     address <= cfg_addr;
-    write_data <= cfg_wdata;
+    write_data <= cfg_wdata[9:0];
   end
 
   // CONFIG and TRIGGERS
@@ -61,6 +64,22 @@ module pixel_config (
     end
   end
 
+  // Column inhibit words
+  // They load straight from the pins at the edge that ends the cfg_sel cycle. The top holds
+  // cfg_wdata for the whole access, so the words need no copy of the write data.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      column_inhibit <= 64'd0;
+    end else if (cfg_sel && cfg_we) begin
+      if (cfg_addr == INHIBIT_LOW_WORD) begin
+        column_inhibit[31:0] <= cfg_wdata;
+      end
+      if (cfg_addr == INHIBIT_HIGH_WORD) begin
+        column_inhibit[63:32] <= cfg_wdata;
+      end
+    end
+  end
+
   // Select the read word, spare words read zero
   always_comb begin
     case (address)
@@ -68,6 +87,8 @@ module pixel_config (
       STATUS_WORD: read_word = {29'd0, results_pending, triggered, armed};
       TRIGGERS_WORD: read_word = {16'd0, trigger_count};
       LAST_TIME_WORD: read_word = {8'd0, sts_timestamp};
+      INHIBIT_LOW_WORD: read_word = column_inhibit[31:0];
+      INHIBIT_HIGH_WORD: read_word = column_inhibit[63:32];
       default: read_word = 32'd0;
     endcase
   end
diff --git a/rtl/pixel/pixel_control.sv b/rtl/pixel/pixel_control.sv
index d870c0f..b5bfb09 100644
--- a/rtl/pixel/pixel_control.sv
+++ b/rtl/pixel/pixel_control.sv
@@ -9,6 +9,7 @@ module pixel_control (
   input  logic ctl_read,
   input  logic ctl_recharge,
   input  logic trigger,
+  input  logic inhibit_abort,
   input  logic window_open,
   input  logic sts_trigger,
   input  logic validate_busy,
@@ -41,7 +42,7 @@ module pixel_control (
 
   // Abort terms
   assign decision_abort = ctl_abort;
-  assign abort_next = decision_abort;
+  assign abort_next = decision_abort | inhibit_abort;
 
   // Decision, read and recharge registers
   always_ff @(posedge clk_always or negedge rst_n) begin
diff --git a/rtl/pixel/spc_pixel.sv b/rtl/pixel/spc_pixel.sv
index d6c561d..6945e89 100644
--- a/rtl/pixel/spc_pixel.sv
+++ b/rtl/pixel/spc_pixel.sv
@@ -42,10 +42,7 @@ module spc_pixel
   input  logic         cfg_sel,
   input  logic         cfg_we,
   input  logic [5:0]   cfg_addr,
-  // Bits 31:10 are unread, since CONFIG is the only writable word
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]  cfg_wdata,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0]  cfg_rdata
 );
 
@@ -66,6 +63,7 @@ module spc_pixel
   logic        armed;
   logic        triggered;
   logic        trigger;
+  logic        inhibit_abort;
   logic        window_open;
   logic        validate_busy;
   logic        timestamp_busy;
@@ -93,6 +91,7 @@ module spc_pixel
   logic [1:0] group_threshold;
   logic [1:0] quad_threshold;
   logic [1:0] pixel_threshold;
+  logic [63:0] column_inhibit;
 
   assign scan_out = 4'b0000;
 
@@ -148,7 +147,9 @@ module spc_pixel
     .clk_validate    (clk_timestamp),
     .rst_n           (rst_sync_n),
     .col_sample      (col_sample),
+    .column_inhibit  (column_inhibit),
     .arm             (arm),
+    .ctl_recharge    (ctl_recharge),
     .px_recharge     (px_recharge),
     .window_length   (window_length),
     .group_threshold (group_threshold),
@@ -157,6 +158,7 @@ module spc_pixel
     .armed           (armed),
     .triggered       (triggered),
     .trigger         (trigger),
+    .inhibit_abort   (inhibit_abort),
     .window_open     (window_open),
     .validate_busy   (validate_busy),
     .sts_trigger     (sts_trigger),
@@ -238,7 +240,7 @@ module spc_pixel
     .cfg_sel         (cfg_sel),
     .cfg_we          (cfg_we),
     .cfg_addr        (cfg_addr),
-    .cfg_wdata       (cfg_wdata[9:0]),
+    .cfg_wdata       (cfg_wdata),
     .armed           (armed),
     .triggered       (triggered),
     .results_pending (results_pending),
@@ -249,7 +251,8 @@ module spc_pixel
     .window_length   (window_length),
     .group_threshold (group_threshold),
     .quad_threshold  (quad_threshold),
-    .pixel_threshold (pixel_threshold)
+    .pixel_threshold (pixel_threshold),
+    .column_inhibit  (column_inhibit)
   );
 
   // Strobes, sequence and enables
@@ -262,6 +265,7 @@ module spc_pixel
     .ctl_read         (ctl_read),
     .ctl_recharge     (ctl_recharge),
     .trigger          (trigger),
+    .inhibit_abort    (inhibit_abort),
     .window_open      (window_open),
     .sts_trigger      (sts_trigger),
     .validate_busy    (validate_busy),
diff --git a/rtl/pixel/trigger_tree.sv b/rtl/pixel/trigger_tree.sv
index 9165daf..01f3c01 100644
--- a/rtl/pixel/trigger_tree.sv
+++ b/rtl/pixel/trigger_tree.sv
@@ -8,7 +8,9 @@ module trigger_tree (
   input  logic        rst_n,
   /* verilator lint_on SYNCASYNCNET */
   input  logic [63:0] col_sample,
+  input  logic [63:0] column_inhibit,
   input  logic        arm,
+  input  logic        ctl_recharge,
   input  logic        px_recharge,
   input  logic [3:0]  window_length,
   input  logic [1:0]  group_threshold,
@@ -17,6 +19,7 @@ module trigger_tree (
   output logic        armed,
   output logic        triggered,
   output logic        trigger,
+  output logic        inhibit_abort,
   output logic        window_open,
   output logic        validate_busy,
   output logic        sts_trigger,
@@ -24,8 +27,17 @@ module trigger_tree (
   output logic        sts_pass
 );
 
+  logic [63:0] enabled_columns;
+  logic        column_seen;
+  logic        enabled_seen;
+  logic [4:0]  block_count;
+  logic        inhibit_block;
   logic [3:0]  window_remaining;
   logic        window_last;
+  logic [63:0] frame_inhibit;
+  logic [1:0]  frame_group_threshold;
+  logic [1:0]  frame_quad_threshold;
+  logic [1:0]  frame_pixel_threshold;
   logic [63:0] hit;
   logic        hit_closed;
   logic [15:0] group_pass;
@@ -37,9 +49,30 @@ module trigger_tree (
   logic [2:0]  quad_count;
   logic        pixel_next;
 
-  // Trigger on the first column seen while armed
+  // Drop inhibited columns ahead of the trigger and the OR tree
+  assign enabled_columns = col_sample & ~column_inhibit;
+  assign column_seen = |col_sample;
+  assign enabled_seen = |enabled_columns;
+
+  // Trigger on the first enabled column seen while armed, abort on inhibited columns alone
   assign armed = arm & ~triggered;
-  assign trigger = armed & (|col_sample);
+  assign inhibit_block = block_count != 5'd0;
+  assign trigger = armed & ~inhibit_block & enabled_seen;
+  assign inhibit_abort = armed & ~inhibit_block & column_seen & ~enabled_seen;
+
+  // Block the trigger for the 16 samples after an inhibit abort, while the array recharges.
+  // A recharge strobe from the top ends the block, since the top then times the next arming.
+  always_ff @(posedge clk_always or negedge rst_n) begin
+    if (!rst_n) begin
+      block_count <= 5'd0;
+    end else if (ctl_recharge) begin
+      block_count <= 5'd0;
+    end else if (inhibit_abort) begin
+      block_count <= 5'd16;
+    end else if (inhibit_block) begin
+      block_count <= block_count - 5'd1;
+    end
+  end
 
   // Window of WINDOW samples starting with the trigger sample
   assign window_open = window_remaining != 4'd0;
@@ -62,32 +95,43 @@ module trigger_tree (
     end
   end
 
+  // Keep the inhibit words and thresholds of the trigger sample for the whole frame.
+  // A CONFIG or inhibit write inside the window would otherwise split one decision between two words.
+  always_ff @(posedge clk_validate) begin
+    if (trigger) begin
+      frame_inhibit <= column_inhibit;
+      frame_group_threshold <= group_threshold;
+      frame_quad_threshold <= quad_threshold;
+      frame_pixel_threshold <= pixel_threshold;
+    end
+  end
+
   // Collect lit columns over the window
   always_ff @(posedge clk_validate) begin
     if (trigger) begin
-      hit <= col_sample;
+      hit <= enabled_columns;
     end else begin
-      hit <= hit | col_sample;
+      hit <= hit | (col_sample & ~frame_inhibit);
     end
   end
 
   // Count lit columns per group against T_GROUP
   always_comb begin
     for (int g = 0; g < 16; g++) begin
-      group_next[g] = ones4(hit[4*g +: 4]) > {1'b0, group_threshold};
+      group_next[g] = ones4(hit[4*g +: 4]) > {1'b0, frame_group_threshold};
     end
   end
 
   // Count passing groups per quadrant against T_QUAD
   always_comb begin
     for (int q = 0; q < 4; q++) begin
-      quad_next[q] = ones4(group_pass[4*q +: 4]) > {1'b0, quad_threshold};
+      quad_next[q] = ones4(group_pass[4*q +: 4]) > {1'b0, frame_quad_threshold};
     end
   end
 
   // Count passing quadrants against T_PIXEL
   assign quad_count = ones4(quad_pass);
-  assign pixel_next = quad_count > {1'b0, pixel_threshold};
+  assign pixel_next = quad_count > {1'b0, frame_pixel_threshold};
 
   // Level registers, read when their stage is valid
   always_ff @(posedge clk_validate) begin
