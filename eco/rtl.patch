diff -ru a/rtl/breccia_ibr.sv b/rtl/breccia_ibr.sv
--- a/rtl/breccia_ibr.sv	2026-12-22 13:13:42.818495538 +0000
+++ b/rtl/breccia_ibr.sv	2026-12-22 13:13:43.068043988 +0000
@@ -125,6 +125,8 @@
   logic                         id_free_valid;
   logic [ID_WIDTH-1:0]          id_free_id;
 
+  logic [15:0] completer_id;
+
   ibr_intake u_intake (
     .clk            (core_clk),
     .core_reset     (core_reset),
@@ -149,7 +151,8 @@
     .frag_req       (frag_req),
     .frag_rid       (frag_rid),
     .frag_iova      (frag_iova),
-    .frag_report    (frag_report)
+    .frag_report    (frag_report),
+    .completer_id   (completer_id)
   );
 
   ibr_tracker u_tracker (
@@ -440,6 +443,7 @@
     .acc_valid      (acc_valid),
     .acc_id         (acc_id),
     .acc_hdr        (acc_hdr),
+    .completer_id   (completer_id),
     .slot_free      (slot_free),
     .id_free_valid  (id_free_valid),
     .id_free_id     (id_free_id),
diff -ru a/rtl/ibr_cpl.sv b/rtl/ibr_cpl.sv
--- a/rtl/ibr_cpl.sv	2026-12-22 13:13:42.819491133 +0000
+++ b/rtl/ibr_cpl.sv	2026-12-22 13:13:43.069011401 +0000
@@ -14,6 +14,7 @@
   input  logic                         acc_valid,
   input  logic [ID_WIDTH-1:0]          acc_id,
   input  logic [HEADER_WORD_WIDTH-1:0] acc_hdr,
+  input  logic [15:0]                  completer_id,
 
   // Releases to the tracker
   output logic                         slot_free,
@@ -205,6 +206,7 @@
     .op_lanes       (op_lanes),
     .op_header      (op_header),
     .line           (line),
+    .completer_id   (completer_id),
     .pcie_cpl_valid (pcie_cpl_valid),
     .pcie_cpl_ready (pcie_cpl_ready),
     .pcie_cpl_sop   (pcie_cpl_sop),
diff -ru a/rtl/ibr_cpl_align.sv b/rtl/ibr_cpl_align.sv
--- a/rtl/ibr_cpl_align.sv	2026-12-22 13:13:42.819678314 +0000
+++ b/rtl/ibr_cpl_align.sv	2026-12-22 13:13:43.069612157 +0000
@@ -22,6 +22,7 @@
   input  logic [3:0]   op_lanes,
   input  logic [58:0]  op_header,
   input  logic [511:0] line,
+  input  logic [15:0]  completer_id,
 
   // Completion port
   output logic         pcie_cpl_valid,
@@ -172,7 +173,7 @@
                           1'b0, header_traffic_class, 1'b0, header_attributes[2], 3'b000,
                           header_poisoned, header_attributes[1:0], 2'b00,
                           header_abort ? 10'd0 : {2'b00, header_length}};
-  assign header[63:32] = {16'h0000, header_abort ? 3'b100 : 3'b000, 1'b0, header_count};
+  assign header[63:32] = {completer_id, header_abort ? 3'b100 : 3'b000, 1'b0, header_count};
   assign header[95:64] = {header_requester_id, header_tag, 1'b0, header_lower};
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/ibr_intake.sv b/rtl/ibr_intake.sv
--- a/rtl/ibr_intake.sv	2026-12-22 13:13:42.821831920 +0000
+++ b/rtl/ibr_intake.sv	2026-12-22 13:13:43.066562462 +0000
@@ -39,7 +39,10 @@
   output logic [ID_WIDTH-1:0]          frag_req,
   output logic [RID_WIDTH-1:0]         frag_rid,
   output logic [63:6]                  frag_iova,
-  output logic                         frag_report
+  output logic                         frag_report,
+
+  // Completer ID
+  output logic [15:0]                  completer_id
 );
 
   // --------------------------------------------------------------------------
@@ -203,6 +206,7 @@
   logic [1:0] max_payload_q;
   logic       completion_boundary_q;
   logic       fault_report_q;
+  logic [15:0] completer_id_q;
 
   assign config_write = head_valid & head.config_packet;
 
@@ -219,14 +223,18 @@
       max_payload_q         <= 2'd0;
       completion_boundary_q <= 1'b0;
       fault_report_q        <= 1'b0;
+      completer_id_q        <= 16'd0;
     end
     else begin
       max_payload_q         <= head.dword1[1:0];
       completion_boundary_q <= head.dword1[4];
       fault_report_q        <= head.dword1[8];
+      completer_id_q        <= head.dword1[31:16];
     end
   end
 
+  assign completer_id = completer_id_q;
+
   // --------------------------------------------------------------------------
   // Acceptance
   // --------------------------------------------------------------------------
