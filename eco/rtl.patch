diff --git a/rtl/rim_regs.sv b/rtl/rim_regs.sv
index cf1ca14..6e419a6 100644
--- a/rtl/rim_regs.sv
+++ b/rtl/rim_regs.sv
@@ -27,6 +27,7 @@ module rim_regs
   output logic [5:0]                     scale,
   output logic [7:0]                     occasions,
   output logic [15:0]                    threshold,
+  output logic [7:0]                     carrier,
 
   // command bundle and handshake
   output logic [1:0]                     command_kind,
@@ -65,8 +66,9 @@ module rim_regs
   localparam logic [8:0] WORD_OCCASIONS = 9'd7;
   localparam logic [8:0] WORD_THRESHOLD = 9'd8;
   localparam logic [8:0] WORD_OCCASION_CYCLES = 9'd9;
+  localparam logic [8:0] WORD_CARRIER = 9'd10;
 
-  localparam logic [31:0] ID_VALUE = 32'h5249_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5249_4D02;
 
   logic                           port_select;
   logic                           port_enable;
@@ -92,6 +94,7 @@ module rim_regs
   logic                           scale_clock;
   logic                           occasions_clock;
   logic                           threshold_clock;
+  logic                           carrier_clock;
   logic                           low_clock;
   logic                           command_clock;
   logic                           read_clock;
@@ -110,6 +113,7 @@ module rim_regs
   logic                           at_occasions;
   logic                           at_threshold;
   logic                           at_occasion_cycles;
+  logic                           at_carrier;
   logic                           readable;
   logic                           detector_active;
   logic                           control_refused;
@@ -146,9 +150,10 @@ module rim_regs
   assign at_occasions = !replica_space && word == WORD_OCCASIONS;
   assign at_threshold = !replica_space && word == WORD_THRESHOLD;
   assign at_occasion_cycles = !replica_space && word == WORD_OCCASION_CYCLES;
+  assign at_carrier = !replica_space && word == WORD_CARRIER;
 
   assign readable = at_id || at_capability || at_control || at_status || at_candidates || at_scale || at_occasions
-                    || at_threshold || at_occasion_cycles;
+                    || at_threshold || at_occasion_cycles || at_carrier;
 
   // refusals
   assign detector_active = control_enable || copy_busy;
@@ -167,7 +172,7 @@ module rim_regs
       write_refused = !core_ready;
     end else if (at_candidates) begin
       write_refused = detector_active || port_data[3:0] == 4'd0 || port_data[3:0] > 4'd8;
-    end else if (at_scale || at_threshold) begin
+    end else if (at_scale || at_threshold || at_carrier) begin
       write_refused = detector_active;
     end else if (at_occasions) begin
       write_refused = detector_active || port_data[7:0] == 8'd0;
@@ -238,6 +243,9 @@ module rim_regs
     if (at_occasion_cycles) begin
       read_value = 32'(copy_occasion_cycles);
     end
+    if (at_carrier) begin
+      read_value = {24'd0, carrier};
+    end
   end
 
   rim_clock_gate u_read_gate (
@@ -316,6 +324,21 @@ module rim_regs
     end
   end
 
+  rim_clock_gate u_carrier_gate (
+    .clk         (pclk),
+    .enable      ((start && port_write && at_carrier && !write_refused) || reset),
+    .test_enable (scan_en),
+    .gated_clk   (carrier_clock)
+  );
+
+  always_ff @(posedge carrier_clock) begin
+    if (reset) begin
+      carrier <= 8'd0;
+    end else begin
+      carrier <= port_data[7:0];
+    end
+  end
+
   // replica staging
   rim_clock_gate u_low_gate (
     .clk         (pclk),
diff --git a/rtl/rim_report.sv b/rtl/rim_report.sv
index 6b16975..f138356 100644
--- a/rtl/rim_report.sv
+++ b/rtl/rim_report.sv
@@ -29,6 +29,7 @@ module rim_report
   // from the centre
   input  logic [3:0]                        candidates,
   input  logic [7:0]                        occasions,
+  input  logic [7:0]                        tag,
   input  logic [10:0]                       report_base,
   input  logic                              overflow_clear,
 
@@ -55,6 +56,7 @@ module rim_report
 
   logic [3:0]                      candidates_east;
   logic [7:0]                      occasions_east;
+  logic [7:0]                      tag_east;
   logic [10:0]                     base_east;
   logic                            overflow_clear_east;
 
@@ -81,6 +83,7 @@ module rim_report
   logic                            buffer_probe;
   logic [3:0]                      buffer_count;
   logic [7:0]                      buffer_occasions;
+  logic [7:0]                      buffer_tag;
   logic [7:0]                      buffer_sequence;
   logic [10:0]                     buffer_base;
   logic [PARTITIONS-1:0]           remaining;
@@ -118,6 +121,7 @@ module rim_report
   always_ff @(posedge clk) begin
     candidates_east <= candidates;
     occasions_east <= occasions;
+    tag_east <= tag;
     base_east <= report_base;
   end
 
@@ -275,6 +279,7 @@ module rim_report
     buffer_probe <= staging_probe;
     buffer_count <= staging_probe ? {1'b0, probe_bank} : candidates_east;
     buffer_occasions <= occasions_east;
+    buffer_tag <= tag_east;
     buffer_sequence <= sequence_number;
     buffer_base <= base_east;
   end
@@ -283,7 +288,8 @@ module rim_report
   assign first_remaining = staging_probe ? probe_mask : PARTITIONS'((9'd1 << candidates_east) - 9'd1);
   assign remaining_after = remaining & ~(PARTITIONS'(1) << slot_index);
 
-  assign header_beat = {8'h01, slot_flag, 4'd0, buffer_count, buffer_occasions, buffer_sequence, 13'd0, buffer_base};
+  assign header_beat = {8'h01, slot_flag, 4'd0, buffer_count, buffer_occasions, buffer_sequence, buffer_tag, 5'd0,
+                       buffer_base};
 
   always_comb begin
     if (buffer_probe) begin
diff --git a/rtl/rim_sequencer.sv b/rtl/rim_sequencer.sv
index 21b4744..2ef75ef 100644
--- a/rtl/rim_sequencer.sv
+++ b/rtl/rim_sequencer.sv
@@ -20,6 +20,7 @@ module rim_sequencer
   input  logic [5:0]                     setting_shift,
   input  logic [7:0]                     setting_occasions,
   input  logic [15:0]                    setting_threshold,
+  input  logic [7:0]                     setting_tag,
 
   // load bus at the centre
   input  logic                           ld_valid,
@@ -44,6 +45,7 @@ module rim_sequencer
   input  logic                           report_done,
   output logic [7:0]                     occasions,
   output logic [15:0]                    threshold,
+  output logic [7:0]                     tag,
   output logic [10:0]                    report_base,
 
   // ring writer
@@ -148,11 +150,13 @@ module rim_sequencer
       cfg_shift <= 6'd0;
       occasions <= 8'd1;
       threshold <= 16'h0080;
+      tag <= 8'd0;
     end else begin
       cfg_candidates <= setting_candidates;
       cfg_shift <= setting_shift;
       occasions <= setting_occasions;
       threshold <= setting_threshold;
+      tag <= setting_tag;
     end
   end
 
diff --git a/rtl/rim_top.sv b/rtl/rim_top.sv
index 4c5b976..270a5c2 100644
--- a/rtl/rim_top.sv
+++ b/rtl/rim_top.sv
@@ -48,6 +48,7 @@ module rim_top
   logic [5:0]                            setting_shift;
   logic [7:0]                            setting_occasions;
   logic [15:0]                           setting_threshold;
+  logic [7:0]                            setting_tag;
   logic [1:0]                            command_kind;
   logic [31:0]                           command_data;
   logic [7:0]                            command_index;
@@ -88,6 +89,7 @@ module rim_top
   logic [5:0]                            cfg_shift;
   logic [7:0]                            occasions;
   logic [15:0]                           threshold;
+  logic [7:0]                            tag;
   logic [10:0]                           report_base;
   logic                                  probe_allowed;
   logic                                  enabled;
@@ -166,6 +168,7 @@ module rim_top
     .scale                  (setting_shift),
     .occasions              (setting_occasions),
     .threshold              (setting_threshold),
+    .carrier                (setting_tag),
     .command_kind           (command_kind),
     .command_data           (command_data),
     .command_index          (command_index),
@@ -278,6 +281,7 @@ module rim_top
     .setting_shift      (setting_shift),
     .setting_occasions  (setting_occasions),
     .setting_threshold  (setting_threshold),
+    .setting_tag        (setting_tag),
     .ld_valid           (ld_valid),
     .ld_kind            (ld_kind),
     .ld_bank            (ld_bank),
@@ -296,6 +300,7 @@ module rim_top
     .report_done        (report_done),
     .occasions          (occasions),
     .threshold          (threshold),
+    .tag                (tag),
     .report_base        (report_base),
     .probe_allowed      (probe_allowed),
     .enabled            (enabled),
@@ -344,6 +349,7 @@ module rim_top
     .ld_mask        (ld_data[PARTITIONS-1:0]),
     .candidates     (cfg_candidates),
     .occasions      (occasions),
+    .tag            (tag),
     .report_base    (report_base),
     .overflow_clear (overflow_clear),
     .overflow       (overflow),
