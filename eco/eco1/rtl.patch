--- a/rtl/top/tsc_apb.v
+++ b/rtl/top/tsc_apb.v
@@ -53,7 +53,7 @@
 wire       sel_scratch = word == 10'd1;
 wire       sel_status  = word == 10'd2;
 wire       sel_apb     = sel_id || sel_scratch || sel_status;
-wire       sel_fixed   = word == 10'd4 || word == 10'd5 || word == 10'd6 || word == 10'd8 || word == 10'd9 || word == 10'd10;
+wire       sel_fixed   = word >= 10'd4 && word <= 10'd10;
 wire       sel_skew    = word[9:4] == 6'd1 && {1'b0, word[3:0]} < CHANNELS;
 wire       sel_corr    = word[9:4] == 6'd2 && {1'b0, word[3:0]} < CHANNELS;
 wire       sel_core    = sel_fixed || sel_skew || sel_corr;
--- a/rtl/top/tsc_core_regs.v
+++ b/rtl/top/tsc_core_regs.v
@@ -28,13 +28,15 @@
     input                   cap_done,
     input  [10:0]           cap_addr,
     input                   cap_read_valid,
-    input  [31:0]           cap_read_data
+    input  [31:0]           cap_read_data,
+    input  [LANES-1:0]      clip_hit
 );
 
 localparam [4:0] CHANNELS         = LANES;
 localparam [5:0] ADDR_CTRL        = 6'd4;
 localparam [5:0] ADDR_STEP        = 6'd5;
 localparam [5:0] ADDR_LOOP_STATUS = 6'd6;
+localparam [5:0] ADDR_OUT_CLIP    = 6'd7;
 localparam [5:0] ADDR_CAP_CTRL    = 6'd8;
 localparam [5:0] ADDR_CAP_ADDR    = 6'd9;
 localparam [5:0] ADDR_CAP_DATA    = 6'd10;
@@ -110,6 +112,18 @@
 assign cap_addr_wr = write && req_addr == ADDR_CAP_ADDR;
 assign cap_addr_wdata = req_wdata[10:0];
 
+// A hit in the cycle of a clear keeps its bit set.
+reg [LANES-1:0] out_clip;
+
+wire [LANES-1:0] clip_clear = (write && req_addr == ADDR_OUT_CLIP) ? req_wdata[LANES-1:0] : {LANES{1'b0}};
+
+always @(posedge clk) begin
+    if (rst)
+        out_clip <= {LANES{1'b0}};
+    else
+        out_clip <= (out_clip & ~clip_clear) | clip_hit;
+end
+
 assign skew_wr = write && sel_skew && index_ok;
 assign skew_wr_index = index;
 assign skew_wr_data = req_wdata[15:0];
@@ -162,15 +176,22 @@
 wire answer_now = accept && !read_start;
 wire answer_capture = cap_read_valid;
 
+// Release 1.0's next read data stays one kept word, so that the ECO reuses its routed read
+// multiplexer. A read of OUT_CLIP gets zero there, and the flags are merged after it.
+(* keep *) wire [31:0] ack_rdata_base = answer_now ? ((read && !read_capture) ? read_value : 32'd0) :
+                                       answer_capture ? cap_read_data : ack_rdata;
+wire [31:0] ack_rdata_clip = (read && req_addr == ADDR_OUT_CLIP) ? {{(32-LANES){1'b0}}, out_clip} : 32'd0;
+
+always @(posedge clk) begin
+    if (answer_now || answer_capture)
+        ack_rdata <= ack_rdata_base | ack_rdata_clip;
+end
+
 always @(posedge clk) begin
-    if (answer_now) begin
-        ack_rdata <= (read && !read_capture) ? read_value : 32'd0;
+    if (answer_now)
         ack_error <= read_capture && cap_busy;
-    end
-    else if (answer_capture) begin
-        ack_rdata <= cap_read_data;
+    else if (answer_capture)
         ack_error <= 1'b0;
-    end
 end
 
 always @(posedge clk) begin
--- a/rtl/top/tsc_top.v
+++ b/rtl/top/tsc_top.v
@@ -163,6 +163,24 @@
 assign ddc_data = out_reg_data;
 assign ddc_valid = out_reg_valid;
 
+// FULL-SCALE DETECTION
+
+// One comparator per lane above its tile column. The hit is registered there
+// and travels to the flags beside the core registers in the next cycle.
+reg [LANES-1:0] clip_hit;
+
+generate
+    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_clip
+        wire [15:0] sample = out_reg_data[16*lane +: 16];
+        wire        high   = !sample[15] && &sample[14:4];
+        wire        low    = sample[15] && ~|sample[14:5] && (!sample[4] || ~|sample[3:0]);
+
+        always @(posedge clk) begin
+            clip_hit[lane] <= out_reg_valid && (high || low);
+        end
+    end
+endgenerate
+
 // PASS-THROUGH
 
 reg [255:0] pass_entry_data;
@@ -320,7 +338,8 @@
     .cap_done       (cap_done),
     .cap_addr       (cap_addr),
     .cap_read_valid (cap_read_valid),
-    .cap_read_data  (cap_read_data)
+    .cap_read_data  (cap_read_data),
+    .clip_hit       (clip_hit)
 );
 
 // SCAN
