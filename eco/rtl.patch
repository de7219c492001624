RNR_FORCE at CTRL bit 1 and ID revision 0x02 for release 1.3, applied by make to a copy of rtl/

diff --git a/rtl/rpb_admit.sv b/rtl/rpb_admit.sv
index 5262920..f9a0923 100644
--- a/rtl/rpb_admit.sv
+++ b/rtl/rpb_admit.sv
@@ -25,6 +25,7 @@ module rpb_admit
 
   // registers
   input  logic                          admit_enable,
+  input  logic                          rnr_force,
   input  logic [8:0]                    floor,
   output logic [8:0]                    status_free,
   output logic [6:0]                    status_ids_used,
@@ -384,6 +385,7 @@ module rpb_admit
     .descriptor_dropped (drop),
     .total_free         (total_free),
     .floor              (floor),
+    .rnr_force          (rnr_force),
     .flow_credit        (flow_credit),
     .flow_rnr           (flow_rnr),
     .below_floor        (below_floor),
diff --git a/rtl/rpb_ahb_slave.sv b/rtl/rpb_ahb_slave.sv
index 6a81108..789df70 100644
--- a/rtl/rpb_ahb_slave.sv
+++ b/rtl/rpb_ahb_slave.sv
@@ -28,7 +28,7 @@ module rpb_ahb_slave (
   input  logic [31:0] response_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5250_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5250_4202;
 
   // A fabric reset reaches this logic through its synchronizer a few cycles
   // after the pin falls, while the bus master is already in reset and drives
diff --git a/rtl/rpb_credits.sv b/rtl/rpb_credits.sv
index 1a6a160..4bf754a 100644
--- a/rtl/rpb_credits.sv
+++ b/rtl/rpb_credits.sv
@@ -10,6 +10,7 @@ module rpb_credits
   input  logic                   descriptor_dropped,
   input  logic [SEG_COUNT_W-1:0] total_free,
   input  logic [8:0]             floor,
+  input  logic                   rnr_force,
 
   output logic                   flow_credit,
   output logic                   flow_rnr,
@@ -28,8 +29,9 @@ module rpb_credits
 
   assign arriving = 2'(id_return) + 2'(descriptor_dropped);
   // A credit goes out from a register, so we decide it against the floor
-  // state that flow_rnr will show in the same cycle.
-  assign below_next = (total_free < SEG_COUNT_W'(floor));
+  // state that flow_rnr will show in the same cycle. RNR_FORCE acts as a
+  // floor that no free count reaches.
+  assign below_next = (total_free < SEG_COUNT_W'(floor)) || rnr_force;
   assign send = (due != '0) && !below_next && ports_en;
   assign due_next = due + 7'(arriving) - 7'(send);
 
diff --git a/rtl/rpb_regs.sv b/rtl/rpb_regs.sv
index 771b1ee..db57624 100644
--- a/rtl/rpb_regs.sv
+++ b/rtl/rpb_regs.sv
@@ -27,6 +27,7 @@ module rpb_regs
   input  logic [6:0]        status_ids_used,
   input  logic              status_rnr,
   output logic              admit_enable,
+  output logic              rnr_force,
   output logic [8:0]        floor
 );
 
@@ -97,6 +98,7 @@ module rpb_regs
     .status_ids_used (status_ids_used),
     .status_rnr      (status_rnr),
     .admit_enable    (admit_enable),
+    .rnr_force       (rnr_force),
     .floor           (floor),
     .irq             (irq_core)
   );
diff --git a/rtl/rpb_regs_core.sv b/rtl/rpb_regs_core.sv
index 9de6658..936aaa9 100644
--- a/rtl/rpb_regs_core.sv
+++ b/rtl/rpb_regs_core.sv
@@ -23,6 +23,7 @@ module rpb_regs_core
   input  logic [6:0]        status_ids_used,
   input  logic              status_rnr,
   output logic              admit_enable,
+  output logic              rnr_force,
   output logic [8:0]        floor,
   output logic              irq
 );
@@ -85,7 +86,7 @@ module rpb_regs_core
   always_comb begin
     read_value = 32'd0;
     case (access_word)
-      WORD_CTRL: read_value[0] = admit_enable;
+      WORD_CTRL: read_value[1:0] = {rnr_force, admit_enable};
       WORD_FLOOR: read_value[8:0] = floor;
       WORD_STATUS: begin
         read_value[8:0] = status_free;
@@ -116,11 +117,12 @@ module rpb_regs_core
   always_ff @(posedge clk) begin
     if (rst) begin
       admit_enable <= 1'b1;
+      rnr_force <= 1'b0;
       floor <= 9'd0;
       irq_mask <= '0;
     end else if (write_strobe) begin
       case (access_word)
-        WORD_CTRL: admit_enable <= access_wdata[0];
+        WORD_CTRL: {rnr_force, admit_enable} <= access_wdata[1:0];
         WORD_FLOOR: floor <= access_wdata[8:0];
         WORD_IRQ_MASK: irq_mask <= access_wdata[IRQ_BITS-1:0];
         default: ;
diff --git a/rtl/rpb_top.sv b/rtl/rpb_top.sv
index f0264d0..8ac8bac 100644
--- a/rtl/rpb_top.sv
+++ b/rtl/rpb_top.sv
@@ -70,6 +70,7 @@ module rpb_top
 
   // registers
   logic                          admit_enable;
+  logic                          rnr_force;
   logic [8:0]                    floor;
   logic [8:0]                    status_free;
   logic [6:0]                    status_ids_used;
@@ -199,6 +200,7 @@ module rpb_top
     .flow_slot_free  (flow_slot_free),
     .flow_slot_qp    (flow_slot_qp),
     .admit_enable    (admit_enable),
+    .rnr_force       (rnr_force),
     .floor           (floor),
     .status_free     (status_free),
     .status_ids_used (status_ids_used),
@@ -455,6 +457,7 @@ module rpb_top
     .status_ids_used (status_ids_used),
     .status_rnr      (status_rnr),
     .admit_enable    (admit_enable),
+    .rnr_force       (rnr_force),
     .floor           (floor)
   );
 
