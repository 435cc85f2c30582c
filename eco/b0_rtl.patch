diff --git a/rtl/fecrx_regs.sv b/rtl/fecrx_regs.sv
index ef540b4..3697457 100644
--- a/rtl/fecrx_regs.sv
+++ b/rtl/fecrx_regs.sv
@@ -137,7 +137,7 @@ module fecrx_regs (
   assign write_data = data_held ? held_data : s_axi_wdata;
 
   // Accesses are whole words, and every writable bit is in byte 0
-  assign unused_bits = ^{write_address[1:0], s_axi_araddr[1:0], s_axi_wstrb[3:1], write_data[31:4]};
+  assign unused_bits = ^{write_address[1:0], s_axi_araddr[1:0], s_axi_wstrb[3:1], write_data[31:5]};
 
   assign write_low_byte = write_take && (data_held ? held_low_strobe : s_axi_wstrb[0]);
   assign write_word = write_address[7:2];
@@ -166,11 +166,9 @@ module fecrx_regs (
   assign dropped_new = taking_events ? dropped_events - dropped_seen : 2'd0;
   assign s2_new = taking_events ? s2_events - s2_seen : 2'd0;
 
-  // Stage-two hook, has no load in this revision
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Stage-two hook
   (* keep *)
   logic status_hook_s2_uncorrectable;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   assign status_hook_s2_uncorrectable = s2_new != 2'd0;
 
@@ -196,10 +194,12 @@ module fecrx_regs (
   logic [3:0] status_next;
   logic [3:0] irq_enable;
   logic [3:0] irq_enable_next;
+  logic       status_s2_uncorrectable;
+  logic       status_s2_uncorrectable_next;
 
   assign status_clear_strobe = write_low_byte && (write_word == STATUS_WORD);
   assign status_read_select = s_axi_araddr[7:2] == STATUS_WORD;
-  assign irq_hook_spare = 1'b0;
+  assign irq_hook_spare = status_s2_uncorrectable_next;
 
   assign status_set[0] = frame_done_new != 2'd0;
   assign status_set[1] = (frame_done_new != 2'd0) && done_uncorrectable_flag;
@@ -208,6 +208,18 @@ module fecrx_regs (
   assign status_next = (status & ~({4{status_clear_strobe}} & write_data[3:0])) | status_set;
   assign irq_enable_next = (write_low_byte && (write_word == IRQ_ENABLE_WORD)) ? write_data[3:0] : irq_enable;
 
+  // STATUS bit 4 has no IRQ_ENABLE bit and drives irq directly
+  assign status_s2_uncorrectable_next = (status_s2_uncorrectable && !(status_clear_strobe && write_data[4]))
+                                      || status_hook_s2_uncorrectable;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      status_s2_uncorrectable <= 1'b0;
+    end else begin
+      status_s2_uncorrectable <= status_s2_uncorrectable_next;
+    end
+  end
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       status <= '0;
@@ -254,7 +266,7 @@ module fecrx_regs (
   always_comb begin
     read_value = '0;
     if (status_read_select) begin
-      read_value = {28'd0, status};
+      read_value = {27'd0, status_s2_uncorrectable, status};
     end else begin
       case (s_axi_araddr[7:2])
         VERSION_WORD: read_value = VERSION;
diff --git a/rtl/fecrx_rs_corrector.sv b/rtl/fecrx_rs_corrector.sv
index 40e7a40..86e91ba 100644
--- a/rtl/fecrx_rs_corrector.sv
+++ b/rtl/fecrx_rs_corrector.sv
@@ -776,6 +776,11 @@ module fecrx_rs_corrector #(
         codeword_correction_enable[q] = read_correctable[q];
         codeword_solved_count[q] = read_count[q];
       end
+      // A codeword with eight solved errors is passed unchanged and reported uncorrectable. The
+      // count of a correctable codeword never exceeds eight, so bit 3 alone marks that case.
+      if (codeword_solved_count[q][3]) begin
+        codeword_correction_enable[q] = 1'b0;
+      end
     end
     for (int lane = 0; lane < 4; lane++) begin
       lane_fix[lane] = 8'h00;
