--- a/rtl/cfr_regs.sv
+++ b/rtl/cfr_regs.sv
@@ -27,6 +27,10 @@
   input  logic [15:0] post_seq,
   input  logic [23:0] thresh0,
   input  logic [23:0] thresh1,
+  input  logic        peak0,
+  input  logic        peak_valid0,
+  input  logic        peak1,
+  input  logic        peak_valid1,
 
   output logic [23:0] thresh_base0,
   output logic [23:0] thresh_min0,
@@ -44,7 +48,7 @@
   output logic        irq
 );
 
-  localparam logic [31:0] ID_VALUE = {16'hCF01, 8'(HB1_TAPS), 8'd19};
+  localparam logic [31:0] ID_VALUE = {16'hCF02, 8'(HB1_TAPS), 8'd19};
 
   // REGISTER OFFSETS, WORD ADDRESS
   localparam logic [9:0] ADDR_ID           = 10'h000;
@@ -59,12 +63,14 @@
   localparam logic [9:0] ADDR_RELAX0       = 10'h00B;
   localparam logic [9:0] ADDR_LIMIT_SQ0    = 10'h00C;
   localparam logic [9:0] ADDR_THRESH0      = 10'h00D;
+  localparam logic [9:0] ADDR_PEAK_COUNT0  = 10'h00E;
   localparam logic [9:0] ADDR_THRESH_BASE1 = 10'h010;
   localparam logic [9:0] ADDR_THRESH_MIN1  = 10'h011;
   localparam logic [9:0] ADDR_TIGHTEN1     = 10'h012;
   localparam logic [9:0] ADDR_RELAX1       = 10'h013;
   localparam logic [9:0] ADDR_LIMIT_SQ1    = 10'h014;
   localparam logic [9:0] ADDR_THRESH1      = 10'h015;
+  localparam logic [9:0] ADDR_PEAK_COUNT1  = 10'h016;
 
   // REQUEST DECODE
   logic [9:0] word_addr;
@@ -117,18 +123,53 @@
     end
   end
 
+  // PEAK EVENTS
+  // The monitors' flags are registered here before any other use, so that
+  // the threshold loop carries no more load than one flop input. The
+  // interrupt causes and the counts therefore follow the threshold by a cycle.
+  logic [1:0] peak_event;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      peak_event <= '0;
+    end else begin
+      peak_event[0] <= peak0 && peak_valid0;
+      peak_event[1] <= peak1 && peak_valid1;
+    end
+  end
+
+  // PEAK COUNTS
+  // A clearing write and a peak in the same cycle leave a count of one.
+  logic [1:0][15:0] peak_count;
+  logic [1:0]  count_clear;
+
+  assign count_clear[0] = reg_write && (word_addr == ADDR_PEAK_COUNT0);
+  assign count_clear[1] = reg_write && (word_addr == ADDR_PEAK_COUNT1);
+
+  always_ff @(posedge clk) begin
+    for (int path = 0; path < 2; path++) begin
+      if (!rst_n) begin
+        peak_count[path] <= '0;
+      end else if (count_clear[path]) begin
+        peak_count[path] <= {15'd0, peak_event[path]};
+      end else if (peak_event[path] && (peak_count[path] != 16'hFFFF)) begin
+        peak_count[path] <= peak_count[path] + 16'd1;
+      end
+    end
+  end
+
   // STATUS AND INTERRUPTS
   // A hardware set in the same cycle as a write-one-to-clear wins.
   logic       strobe_sticky;
-  logic [2:0] irq_status;
-  logic [2:0] irq_mask;
+  logic [4:0] irq_status;
+  logic [4:0] irq_mask;
   logic       status_clear;
-  logic [2:0] irq_clear;
-  logic [2:0] irq_set;
+  logic [4:0] irq_clear;
+  logic [4:0] irq_set;
 
   assign status_clear = reg_write && (word_addr == ADDR_STATUS) && req_wdata[0];
-  assign irq_clear = (reg_write && (word_addr == ADDR_IRQ_STATUS)) ? req_wdata[2:0] : 3'b000;
-  assign irq_set = {strobe_error, post_swap, pre_swap};
+  assign irq_clear = (reg_write && (word_addr == ADDR_IRQ_STATUS)) ? req_wdata[4:0] : 5'b00000;
+  assign irq_set = {peak_event, strobe_error, post_swap, pre_swap};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -140,7 +181,7 @@
       strobe_sticky <= strobe_error || (strobe_sticky && !status_clear);
       irq_status <= irq_set | (irq_status & ~irq_clear);
       if (reg_write && (word_addr == ADDR_IRQ_MASK)) begin
-        irq_mask <= req_wdata[2:0];
+        irq_mask <= req_wdata[4:0];
       end
       irq <= |(irq_status & irq_mask);
     end
@@ -154,8 +195,8 @@
     case (word_addr)
       ADDR_ID:           read_value = ID_VALUE;
       ADDR_STATUS:       read_value = {29'd0, dac_valid, in_locked, strobe_sticky};
-      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
-      ADDR_IRQ_MASK:     read_value = {29'd0, irq_mask};
+      ADDR_IRQ_STATUS:   read_value = {27'd0, irq_status};
+      ADDR_IRQ_MASK:     read_value = {27'd0, irq_mask};
       ADDR_HIST_CTRL:    read_value = {19'd0, hist_window, 7'd0, hist_enable};
       ADDR_HIST_SEQ:     read_value = {post_seq, pre_seq};
       ADDR_THRESH_BASE0: read_value = {8'd0, thresh_base0};
@@ -164,12 +205,14 @@
       ADDR_RELAX0:       read_value = {8'd0, relax0};
       ADDR_LIMIT_SQ0:    read_value = limit_sq0;
       ADDR_THRESH0:      read_value = {8'd0, thresh0};
+      ADDR_PEAK_COUNT0:  read_value = {16'd0, peak_count[0]};
       ADDR_THRESH_BASE1: read_value = {8'd0, thresh_base1};
       ADDR_THRESH_MIN1:  read_value = {8'd0, thresh_min1};
       ADDR_TIGHTEN1:     read_value = {8'd0, tighten1};
       ADDR_RELAX1:       read_value = {8'd0, relax1};
       ADDR_LIMIT_SQ1:    read_value = limit_sq1;
       ADDR_THRESH1:      read_value = {8'd0, thresh1};
+      ADDR_PEAK_COUNT1:  read_value = {16'd0, peak_count[1]};
       default:           read_value = '0;
     endcase
   end
--- a/rtl/cutter_cfr.sv
+++ b/rtl/cutter_cfr.sv
@@ -304,6 +304,10 @@
     .post_seq     (post_seq),
     .thresh0      (thresh0),
     .thresh1      (thresh1),
+    .peak0        (peak0),
+    .peak_valid0  (peak_valid0),
+    .peak1        (peak1),
+    .peak_valid1  (peak_valid1),
     .thresh_base0 (thresh_base0),
     .thresh_min0  (thresh_min0),
     .tighten0     (tighten0),
