diff --git a/rtl/gb_link_stage.sv b/rtl/gb_link_stage.sv
index 64e7888..a237531 100644
--- a/rtl/gb_link_stage.sv
+++ b/rtl/gb_link_stage.sv
@@ -5,6 +5,8 @@ module gb_link_stage (
   input  logic [1:0] phase,
 
   input  logic       l1a,
+  input  logic       l1a_mask_write,
+  input  logic       l1a_mask_data,
   input  logic       cmd_valid,
   input  logic [7:0] cmd,
   input  logic       calreq,
@@ -18,6 +20,7 @@ module gb_link_stage (
   output logic       bc_calreq,
   output logic       bc_resync,
   output logic [3:0] sch_code,
+  output logic       l1a_mask,
 
   input  logic       lnk_a,
   input  logic       lnk_b,
@@ -37,6 +40,15 @@ module gb_link_stage (
     end
   end
 
+  // the mask acts here, ahead of the framer and its coarse delay, so a write meets the same word on every link
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      l1a_mask <= 1'b0;
+    end else if (l1a_mask_write) begin
+      l1a_mask <= l1a_mask_data;
+    end
+  end
+
   // distribution and alignment registers, loaded at the end of phase 2
   gb_clock_gate u_gate (
     .clk(core_clk),
@@ -57,7 +69,7 @@ module gb_link_stage (
       align_a <= 1'b0;
       align_b <= 1'b1;
     end else begin
-      bc_l1a <= l1a;
+      bc_l1a <= l1a & ~l1a_mask;
       bc_valid <= cmd_valid;
       bc_cmd <= cmd;
       bc_calreq <= calreq;
diff --git a/rtl/gb_register_file.sv b/rtl/gb_register_file.sv
index f887558..c158941 100644
--- a/rtl/gb_register_file.sv
+++ b/rtl/gb_register_file.sv
@@ -60,11 +60,14 @@ module gb_register_file (
   input  logic [15:0][7:0] cfg_rdata,
   input  logic [15:0]      link_overflow,
 
+  output logic             l1a_mask_write,
+  input  logic [15:0]      l1a_mask,
+
   output logic             ready,
   output logic             error_summary
 );
 
-  localparam logic [15:0] CHIP_ID = 16'h47B1;
+  localparam logic [15:0] CHIP_ID = 16'h47B2;
   localparam logic [11:0] LAST_BUNCH = 12'd3563;
 
   // the read distance is fixed by the buffer, and is recorded with the phases
@@ -95,6 +98,7 @@ module gb_register_file (
   localparam logic [4:0] ADDRESS_EVENT_HIGH = 5'h12;
   localparam logic [4:0] ADDRESS_OVERFLOW = 5'h13;
   localparam logic [4:0] ADDRESS_SCHED_MASK = 5'h14;
+  localparam logic [4:0] ADDRESS_L1A_MASK = 5'h15;
 
   // handshake from the ring
   logic request_seen;
@@ -157,7 +161,7 @@ module gb_register_file (
   logic mapped;
 
   assign register_index = access_address[4:0];
-  assign target_register = (access_address[14:5] == 10'd0) && (register_index <= ADDRESS_SCHED_MASK);
+  assign target_register = (access_address[14:5] == 10'd0) && (register_index <= ADDRESS_L1A_MASK);
   assign target_link = access_address[14:9] == 6'b000010;
   assign target_schedule = access_address[14];
   assign target_core = target_link | target_schedule | (target_register & (register_index >= ADDRESS_PARITY_ERRORS));
@@ -306,6 +310,7 @@ module gb_register_file (
       ADDRESS_EVENT_HIGH: read_value = {8'd0, event_count[23:16]};
       ADDRESS_OVERFLOW: read_value = overflow_bits;
       ADDRESS_SCHED_MASK: read_value = sched_mask;
+      ADDRESS_L1A_MASK: read_value = l1a_mask;
       default: read_value = 16'd0;
     endcase
   end
@@ -322,6 +327,9 @@ module gb_register_file (
   assign sched_index = access_address[13:0];
   assign sched_wdata = access_data;
 
+  // l1a mask, one bit in each link stage
+  assign l1a_mask_write = register_writes[ADDRESS_L1A_MASK];
+
   // access sequence
   always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
     if (!core_hard_rst_n) begin
diff --git a/rtl/glazingbar.sv b/rtl/glazingbar.sv
index 33d2102..13b7d65 100644
--- a/rtl/glazingbar.sv
+++ b/rtl/glazingbar.sv
@@ -375,6 +375,8 @@ module glazingbar (
   logic [7:0] cfg_wdata;
   logic [15:0][7:0] cfg_rdata;
   logic [15:0] link_overflow;
+  logic l1a_mask_write;
+  logic [15:0] l1a_mask;
 
   gb_register_file u_regs (
     .core_clk(core_clock),
@@ -431,6 +433,8 @@ module glazingbar (
     .cfg_wdata(cfg_wdata),
     .cfg_rdata(cfg_rdata),
     .link_overflow(link_overflow),
+    .l1a_mask_write(l1a_mask_write),
+    .l1a_mask(l1a_mask),
     .ready(ready),
     .error_summary(error_summary)
   );
@@ -471,12 +475,16 @@ module glazingbar (
     logic lnk_a;
     logic lnk_b;
 
+    // the mask bit takes its data from sched_wdata, which carries the data of every ring write, since a net of
+    // its own would rename the access registers in synthesis
     gb_link_stage u_stage (
       .core_clk(core_clock),
       .core_rst_n(core_rst_n),
       .scan_en(scan_enable),
       .phase(phase_copy[PHASE_LINKS + n / 4]),
       .l1a(l1a),
+      .l1a_mask_write(l1a_mask_write),
+      .l1a_mask_data(sched_wdata[n]),
       .cmd_valid(cmd_valid),
       .cmd(cmd),
       .calreq(calreq),
@@ -489,6 +497,7 @@ module glazingbar (
       .bc_calreq(bc_calreq),
       .bc_resync(bc_resync),
       .sch_code(sch_code),
+      .l1a_mask(l1a_mask[n]),
       .lnk_a(lnk_a),
       .lnk_b(lnk_b),
       .align_a(align_a[n]),
