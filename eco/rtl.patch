diff -ru a/rtl/osb.v b/rtl/osb.v
--- a/rtl/osb.v
+++ b/rtl/osb.v
@@ -120,9 +120,12 @@
         .reg_bad        (reg_bad)
     );
 
+    wire        head_waited;
+
     osb_regs u_regs (
         .clk            (core_clk),
         .rst            (rst),
+        .scan_en        (scan_en),
         .reg_valid      (reg_valid),
         .reg_write      (reg_write),
         .reg_addr       (reg_addr),
@@ -135,6 +138,7 @@
         .writeback_done (writeback_done),
         .occupied       (occupied),
         .held           (held),
+        .head_waited    (head_waited),
         .pause          (pause)
     );
 
@@ -308,7 +312,8 @@
         .fill_taken       (fill_taken),
         .writeback_done   (writeback_done),
         .occupied         (occupied),
-        .held             (held)
+        .held             (held),
+        .head_waited      (head_waited)
     );
 
     // WRITEBACK ENGINE
diff -ru a/rtl/osb_regs.v b/rtl/osb_regs.v
--- a/rtl/osb_regs.v
+++ b/rtl/osb_regs.v
@@ -2,11 +2,12 @@
 module osb_regs (
     input  wire        clk,
     input  wire        rst,
+    input  wire        scan_en,
     input  wire        reg_valid,
     input  wire        reg_write,
     input  wire [3:0]  reg_addr,
     // verilator lint_off UNUSEDSIGNAL
-    input  wire [31:0] reg_wdata,        // registers use bits 6:0 only
+    input  wire [31:0] reg_wdata,        // registers use bits 7:0 only
     // verilator lint_on UNUSEDSIGNAL
     output reg  [31:0] reg_rdata,
     output reg         reg_bad,
@@ -16,6 +17,7 @@
     input  wire        writeback_done,
     input  wire [5:0]  occupied,
     input  wire [5:0]  held,
+    input  wire        head_waited,      // the operation in L stayed there in the last cycle
     output reg         pause
 );
 
@@ -25,24 +27,62 @@
     localparam FILLS = 4'd3;
     localparam WRITEBACKS = 4'd4;
     localparam OCCUPANCY = 4'd5;
+    localparam STALL_LIMIT = 4'd6;
 
     // WRITES
     wire write_status = reg_valid & reg_write & (reg_addr == STATUS);
     wire write_control = reg_valid & reg_write & (reg_addr == CONTROL);
+    wire write_stall_limit = reg_valid & reg_write & (reg_addr == STALL_LIMIT);
 
-    reg [6:0]  status;
+    reg [7:0]  status;
+    reg [3:0]  stall_limit;
+    reg [19:0] wait_count;
     reg [31:0] stages;
     reg [31:0] fills;
     reg [31:0] writebacks;
 
+    // HEAD STALL
+    // The wait counter counts the cycles in which the operation in L did not leave it, one cycle
+    // late, restarts when L is empty or an operation has left, and stops at its maximum. Its clock
+    // runs while it counts, while it is not zero, and in reset.
+    wire count_clk;
+    wire counting = head_waited | (|wait_count);
+
+    osb_clock_gate u_count_gate (
+        .clk     (clk),
+        .en      (rst | counting),
+        .test_en (scan_en),
+        .gclk    (count_clk)
+    );
+
+    always @(posedge count_clk) begin
+        if (rst | ~head_waited) begin
+            wait_count <= 20'd0;
+        end else if (~&wait_count) begin
+            wait_count <= wait_count + 20'd1;
+        end
+    end
+
+    // The limit is 2^(STALL_LIMIT + 4) cycles; a limit of 0 turns the report off.
+    wire [19:0] count_above = wait_count >> (stall_limit + 5'd4);
+    wire        head_stall = (stall_limit != 4'd0) & (|count_above);
+
     // Only bits that were set before the write are cleared, so an error in the same cycle stays.
     always @(posedge clk) begin
         if (rst) begin
-            status <= 7'd0;
+            status <= 8'd0;
         end else if (write_status) begin
-            status <= (status & ~reg_wdata[6:0]) | error_set;
+            status <= (status & ~reg_wdata[7:0]) | {head_stall, error_set};
         end else begin
-            status <= status | error_set;
+            status <= status | {head_stall, error_set};
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            stall_limit <= 4'd12;
+        end else if (write_stall_limit) begin
+            stall_limit <= reg_wdata[3:0];
         end
     end
 
@@ -83,12 +123,13 @@
     always @* begin
         reg_bad = 1'b0;
         case (reg_addr)
-            STATUS:     reg_rdata = {25'd0, status};
+            STATUS:     reg_rdata = {24'd0, status};
             CONTROL:    reg_rdata = {31'd0, pause};
             STAGES:     reg_rdata = stages;
             FILLS:      reg_rdata = fills;
             WRITEBACKS: reg_rdata = writebacks;
             OCCUPANCY:  reg_rdata = {18'd0, held, 2'd0, occupied};
+            STALL_LIMIT: reg_rdata = {28'd0, stall_limit};
             default: begin
                 reg_rdata = 32'd0;
                 reg_bad = 1'b1;
diff -ru a/rtl/osb_residency.v b/rtl/osb_residency.v
--- a/rtl/osb_residency.v
+++ b/rtl/osb_residency.v
@@ -56,7 +56,8 @@
     output reg                fill_taken,
     output reg                writeback_done,
     output reg  [5:0]         occupied,
-    output reg  [5:0]         held
+    output reg  [5:0]         held,
+    output wire               head_waited          // the operation in L stayed there in the last cycle
 );
 
     genvar e;
@@ -366,6 +367,9 @@
     wire l_keep = l_valid & ~l_leave;
     wire l_load = l_free & (skid_any | dop_take);
 
+    // l_hits_valid is l_keep one cycle late, which the head-stall counter reads.
+    assign head_waited = l_hits_valid;
+
     assign l_free = ~l_keep;
 
     always @(posedge clk) begin
