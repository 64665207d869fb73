diff -ru a/rtl/tfu.v b/rtl/tfu.v
--- a/rtl/tfu.v
+++ b/rtl/tfu.v
@@ -65,6 +65,9 @@
   wire [63:0] border_max;
   wire [1:0]  policy;
   wire        clear_request;
+  wire [4:0]  request_word;
+  wire [31:0] load_data;
+  wire [3:0]  load_strobe;
   wire [31:0] quads_in;
   wire [31:0] quads_out;
   wire [31:0] border_pixels;
@@ -106,7 +109,10 @@
     .border_min    (border_min),
     .border_max    (border_max),
     .policy        (policy),
-    .clear_request (clear_request)
+    .clear_request (clear_request),
+    .request_word  (request_word),
+    .load_data     (load_data),
+    .load_strobe   (load_strobe)
   );
 
   tfu_counters counters (
@@ -114,6 +120,9 @@
     .scan_enable    (scan_en),
     .reset          (core_reset),
     .clear_request  (clear_request),
+    .request_word   (request_word),
+    .load_data      (load_data),
+    .load_strobe    (load_strobe),
     .request_valid  (req_valid),
     .request_ready  (req_ready),
     .request_format (req_data[170:168]),
diff -ru a/rtl/tfu_axi_regs.v b/rtl/tfu_axi_regs.v
--- a/rtl/tfu_axi_regs.v
+++ b/rtl/tfu_axi_regs.v
@@ -36,7 +36,10 @@
   output reg  [63:0] border_min,
   output reg  [63:0] border_max,
   output reg  [1:0]  policy,
-  output reg         clear_request
+  output reg         clear_request,
+  output wire [4:0]  request_word,
+  output wire [31:0] load_data,
+  output wire [3:0]  load_strobe
 );
 
   localparam [31:0] ID_VALUE = 32'h54465500 | LANES;
@@ -121,7 +124,10 @@
   wire write_policy = write_enable & (write_word == POLICY_WORD) & write_strobe[0];
   wire write_clear = write_enable & (write_word == CLEAR_WORD);
 
-  wire write_okay = (write_word == MIN_LOW_WORD) | (write_word == MIN_HIGH_WORD) | (write_word == MAX_LOW_WORD) | (write_word == MAX_HIGH_WORD) | (write_word == POLICY_WORD) | (write_word == CLEAR_WORD);
+  wire counter_word = (write_word == QUADS_IN_WORD) | (write_word == QUADS_OUT_WORD) | (write_word == BORDER_PIXELS_WORD) | (write_word == FLAG_PIXELS_WORD) | (write_word == STALL_CYCLES_WORD) | (write_word == ERRORS_WORD);
+  wire write_counter = write_enable & counter_word & (write_strobe != 4'd0);
+
+  wire write_okay = (write_word == MIN_LOW_WORD) | (write_word == MIN_HIGH_WORD) | (write_word == MAX_LOW_WORD) | (write_word == MAX_HIGH_WORD) | (write_word == POLICY_WORD) | (write_word == CLEAR_WORD) | counter_word;
 
   // Update border shadows and live values
   reg [31:0] shadow_min;
@@ -208,15 +214,26 @@
     end
   end
 
-  // Request a counter clear
+  // Request a counter clear or load
+  // The register keeps its name from the read-only counters, so that the
+  // routed flop carries the request of either kind. The counters tell the two
+  // apart by the held address, which together with the held data and strobes
+  // stays unchanged until the response is accepted and a new transfer is
+  // accepted after it, two axi_clk edges after the write edge at the earliest.
   always @(posedge clock) begin
     if (reset) begin
       clear_request <= 1'b0;
     end else begin
-      clear_request <= write_clear & write_strobe[0] & write_data[0];
+      clear_request <= (write_clear & write_strobe[0] & write_data[0]) | write_counter;
     end
   end
 
+  // Only the six counter words and COUNTER_CLEAR raise a request, and they
+  // differ in address bits 4:0
+  assign request_word = held_address[4:0];
+  assign load_data = held_data;
+  assign load_strobe = held_strobe;
+
   // Answer the write
   wire response_clock;
 
diff -ru a/rtl/tfu_counters.v b/rtl/tfu_counters.v
--- a/rtl/tfu_counters.v
+++ b/rtl/tfu_counters.v
@@ -6,6 +6,9 @@
   input  wire        reset,
 
   input  wire        clear_request,
+  input  wire [4:0]  request_word,
+  input  wire [31:0] load_data,
+  input  wire [3:0]  load_strobe,
   input  wire        request_valid,
   input  wire        request_ready,
   input  wire [2:0]  request_format,
@@ -22,14 +25,29 @@
   output wire [31:0] errors
 );
 
-  // Clear on the first core edge of a request, which lasts two core cycles
+  // Act on the first core edge of a request, which lasts two core cycles
+  // clear_seen has no reset, so that a request whose first edge falls on the
+  // last reset edge does not act again on the edge after it.
   reg clear_seen;
 
   always @(posedge clock) begin
     clear_seen <= clear_request;
   end
 
-  wire clear = reset | (clear_request & ~clear_seen);
+  localparam [4:0] CLEAR_WORD = 5'h13;
+
+  wire request_edge = clear_request & ~clear_seen;
+  wire clear = reset | (request_edge & (request_word == CLEAR_WORD));
+
+  // Decode a counter load, which a clear overrides
+  wire [5:0] load;
+
+  genvar w;
+  generate
+    for (w = 0; w < 6; w = w + 1) begin : load_decode
+      assign load[w] = request_edge & ~reset & (request_word == 5'h0c + w);
+    end
+  endgenerate
 
   // Decode events and their amounts
   wire request_accept = request_valid & request_ready;
@@ -59,6 +77,18 @@
     flag_pending <= flag_count;
   end
 
+  // Drop the event of a load edge on the edge after it, the request's second
+  // edge. Masking it on the load edge itself would split the register that
+  // holds the three result events, and the ECO adds no register.
+  wire [5:0] drop;
+  wire [5:0] event_counted = event_pending & ~drop;
+
+  generate
+    for (w = 0; w < 6; w = w + 1) begin : drop_decode
+      assign drop[w] = clear_request & clear_seen & (request_word == 5'h0c + w);
+    end
+  endgenerate
+
   wire [17:0]  count_amount = {3'd1, 3'd1, flag_pending, border_pending, 3'd1, 3'd1};
   wire [191:0] counts;
 
@@ -70,28 +100,38 @@
       reg  [23:0] high;
       wire [8:0]  low_sum = {1'b0, low} + {6'd0, count_amount[3*c+2:3*c]};
       wire [23:0] high_sum = high + 24'd1;
-      wire        high_step = event_pending[c] & low_sum[8];
+      wire        high_step = event_counted[c] & low_sum[8];
+      wire [31:0] count = {high_step ? high_sum : high, event_counted[c] ? low_sum[7:0] : low};
+      wire [31:0] loaded;
       wire        low_clock;
       wire        high_clock;
 
+      // Merge the written bytes into the count with its pending event
+      genvar b;
+      for (b = 0; b < 4; b = b + 1) begin : merge
+        assign loaded[8*b+7:8*b] = load_strobe[b] ? load_data[8*b+7:8*b] : count[8*b+7:8*b];
+      end
+
       tfu_clock_gate low_gate (
         .clock       (clock),
-        .enable      (clear | event_pending[c]),
+        .enable      (clear | event_counted[c] | load[c]),
         .scan_enable (scan_enable),
         .gated_clock (low_clock)
       );
 
       tfu_clock_gate high_gate (
         .clock       (clock),
-        .enable      (clear | high_step),
+        .enable      (clear | high_step | load[c]),
         .scan_enable (scan_enable),
         .gated_clock (high_clock)
       );
 
-      // Clear wins over an event
+      // Clear wins over a load, and a load over an event
       always @(posedge low_clock) begin
         if (clear) begin
           low <= 8'd0;
+        end else if (load[c]) begin
+          low <= loaded[7:0];
         end else begin
           low <= low_sum[7:0];
         end
@@ -100,12 +140,14 @@
       always @(posedge high_clock) begin
         if (clear) begin
           high <= 24'd0;
+        end else if (load[c]) begin
+          high <= loaded[31:8];
         end else begin
           high <= high_sum;
         end
       end
 
-      assign counts[32*c+31:32*c] = {high_step ? high_sum : high, event_pending[c] ? low_sum[7:0] : low};
+      assign counts[32*c+31:32*c] = count;
     end
   endgenerate
 
