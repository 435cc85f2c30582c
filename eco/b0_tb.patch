diff --git a/tb/fecrx_tb.sv b/tb/fecrx_tb.sv
index bb5beb2..e91bf38 100644
--- a/tb/fecrx_tb.sv
+++ b/tb/fecrx_tb.sv
@@ -395,7 +395,7 @@ module fecrx_tb;
       reads_unsure++;
     if ((data & mask) !== (value & mask))
       fail($sformatf("register %h read %h, expected %h under mask %h", addr, data, value, mask));
-    if (addr == REG_STATUS && irq_seen !== |(data[3:0] & irq_mask[3:0]))
+    if (addr == REG_STATUS && irq_seen !== (|(data[3:0] & irq_mask[3:0]) || data[4]))
       fail($sformatf("irq %b while STATUS reads %h with IRQ_ENABLE %h", irq_seen, data, irq_mask));
   endtask
 
@@ -424,7 +424,7 @@ module fecrx_tb;
       OP_CLEAR_STATUS: begin
         checked_read(REG_STATUS, 0, '0, '0, data);
         axi_edge();
-        do_write(REG_STATUS, data & 32'hF, 4'hF, 0, taken);
+        do_write(REG_STATUS, data & 32'h1F, 4'hF, 0, taken);
       end
       OP_IRQ_LEVEL: begin
         axi_sample();
diff --git a/tb/fecrx_tb_codes.sv b/tb/fecrx_tb_codes.sv
index 21075d5..abb148b 100644
--- a/tb/fecrx_tb_codes.sv
+++ b/tb/fecrx_tb_codes.sv
@@ -5,7 +5,8 @@ package fecrx_tb_codes;
   localparam int ROW_WORDS     = 1020;
   localparam int FRAME_WORDS   = 4080;
   localparam int PAYLOAD_WORDS = 956;
-  localparam int RS_LIMIT      = 8;
+  // B0 passes a codeword with eight solved errors unchanged
+  localparam int RS_LIMIT      = 7;
 
   // Class methods are not inlined at every call, which keeps the build small. Function
   // results are taken into a local before they are XORed into an accumulator, because
diff --git a/tb/fecrx_tb_schedule.sv b/tb/fecrx_tb_schedule.sv
index e120819..89dbc33 100644
--- a/tb/fecrx_tb_schedule.sv
+++ b/tb/fecrx_tb_schedule.sv
@@ -131,7 +131,7 @@ package fecrx_tb_schedule;
     // register state as the AXI driver has made it (updated at run time)
     static logic [31:0] control_model;
     static logic [31:0] irq_enable_model;
-    static int status_clear[4];
+    static int status_clear[5];
     static int axi_assert_cycle;
     static int axi_release_cycle;
     static int event_offset;
@@ -167,7 +167,7 @@ package fecrx_tb_schedule;
       end_cycle = 0;
       control_model = '0;
       irq_enable_model = '0;
-      for (int b = 0; b < 4; b++)
+      for (int b = 0; b < 5; b++)
         status_clear[b] = -1000;
       axi_assert_cycle = -1000;
       axi_release_cycle = -1000;
@@ -244,6 +244,12 @@ package fecrx_tb_schedule;
       end
     endfunction
 
+    // count errors spread down from degree 254, which is read at the row's first visit
+    static function void rs_spread_errors(input int row, input int codeword, input int count);
+      for (int k = 0; k < count; k++)
+        codec::rs_xor(row, codeword, 254 - 31 * k, 1 + codec::random_below(255));
+    endfunction
+
     // every byte of words first..first+count-1 of a row wrong
     static function void rs_burst(input int row, input int first, input int count);
       int value;
@@ -953,7 +959,7 @@ package fecrx_tb_schedule;
         end
         REG_STATUS: begin
           mask = 32'h1F;
-          for (int b = 0; b < 4; b++) begin
+          for (int b = 0; b < 5; b++) begin
             low = status_clear[b] > axi_release_cycle ? status_clear[b] : axi_release_cycle;
             set = 0;
             bit_unsure = 0;
@@ -966,6 +972,8 @@ package fecrx_tb_schedule;
                 continue;
               if (b == 3 && ev_kind[e] != EV_DROPPED)
                 continue;
+              if (b == 4 && !(ev_kind[e] == EV_DONE && f_mode[ev_frame[e]] == EFEC && f_stage_two[ev_frame[e]] > 0))
+                continue;
               if (ev_last[e] < low - 2 || ev_first[e] > t + 1)
                 continue;
               if (ev_first[e] > low + 2 && ev_last[e] < t - 1)
@@ -991,7 +999,7 @@ package fecrx_tb_schedule;
       if (addr == REG_IRQ_ENABLE && strb[0])
         irq_enable_model[7:0] = data[7:0];
       if (addr == REG_STATUS && strb[0])
-        for (int b = 0; b < 4; b++)
+        for (int b = 0; b < 5; b++)
           if (data[b])
             status_clear[b] = t;
     endfunction
@@ -1820,6 +1828,143 @@ package fecrx_tb_schedule;
       read_expect(t + 6, REG_FRAMES_DELIVERED, 32'h3, 32'hFFFF);
     endfunction
 
+    // Eight errors in one codeword of a row and seven in another. The first is passed unchanged
+    // and counted uncorrectable, the second corrected, and the row after them still corrects.
+    // The frames of gfec_random follow.
+    static function void build_gfec_eight();
+      int f;
+      int t;
+      int sent[255];
+      int clean[255];
+      int differ;
+      new_frame(GFEC);
+      for (int degree = 0; degree < 255; degree++)
+        clean[degree] = codec::rs_get(1, 12, degree);
+      rs_spread_errors(1, 3, 8);
+      rs_spread_errors(1, 12, 7);
+      rs_errors(2, 3, 2);
+      rs_errors(2, 12, 1);
+      for (int degree = 0; degree < 255; degree++)
+        sent[degree] = codec::rs_get(1, 3, degree);
+      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
+      differ = 0;
+      for (int degree = 0; degree < 255; degree++)
+        if (codec::rs_get(1, 3, degree) != sent[degree] || codec::rs_get(1, 12, degree) != clean[degree])
+          differ++;
+      if (f_unc[f] != 1 || differ != 0)
+        note_error("eight and seven errors not decoded as B0 requires in the reference");
+
+      new_frame(GFEC);
+      for (int row = 0; row < 4; row++)
+        for (int codeword = 1; codeword < 15; codeword++)
+          if (!(row == 3 && (codeword == 7 || codeword == 8)))
+            rs_errors(row, codeword, codec::random_below(7));
+      rs_spread_errors(0, 0, 8);
+      rs_spread_errors(0, 15, 7);
+      rs_spread_errors(3, 7, 8);
+      rs_spread_errors(3, 8, 7);
+      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
+      if (f_unc[f] != 2)
+        note_error("eight-error codewords not uncorrectable in the reference");
+
+      for (int k = 0; k < 2; k++) begin
+        t = out_last(k) + DONE_WINDOW + 60;
+        read_expect(t, REG_UNCORRECTABLE, 32'(k + 1), 32'hFFFF);
+        read_expect(t + 6, REG_CORRECTED_ONES, 32'(f_ones[k]), 32'hFFFF);
+        read_expect(t + 12, REG_CORRECTED_ZEROS, 32'(f_zeros[k]), 32'hFFFF);
+      end
+      build_gfec_random();
+    endfunction
+
+    // STATUS bit 4 after the frames of efec_clean. Frames 2, 3, 4 and 7 leave a stage-two
+    // codeword uncorrectable. The bit is cleared only by a write of 1, drives irq with IRQ_ENABLE
+    // at zero, stays through a core reset in frame 5 and is cleared by an AXI reset in frame 6.
+    static function void build_efec_status();
+      int f;
+      int t;
+      int i;
+      int release_cycle;
+      build_efec_clean();
+      write(out_last(1) + DONE_WINDOW + 80, REG_IRQ_ENABLE, 32'h0);
+
+      for (int k = 0; k < 3; k++) begin
+        new_frame(EFEC);
+        if (!stage_two_failure(k == 1 ? 121 : 5, k == 1 ? 2 : 0, k == 1 ? 29 : 30))
+          note_error("no stage-two failure pattern found");
+        f = add_frame(EFEC, BREAK_NONE, 0, k == 2 ? 4700 : 0, 0);
+        if (f_stage_two[f] == 0)
+          note_error("stage-two failure not uncorrectable in the reference");
+      end
+
+      // frame 2: writes of 0, of 1 to the other bits, without strobe, then data ahead of address
+      t = out_last(2) + DONE_WINDOW + 20;
+      read_expect(t, REG_STATUS, 32'h13, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 6, 0, 32'h1, 0);
+      write(t + 8, REG_STATUS, 32'h0);
+      read_expect(t + 14, REG_STATUS, 32'h13, 32'h1F);
+      write(t + 20, REG_STATUS, 32'hF);
+      read_expect(t + 26, REG_STATUS, 32'h10, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 32, 0, 32'h1, 0);
+      write_strobe(t + 34, REG_STATUS, 32'h10, 4'h0);
+      read_expect(t + 40, REG_STATUS, 32'h10, 32'h1F);
+      i = add_op(OP_SPLIT_WRITE, t + 46, REG_STATUS, 32'h10, F_REVERSED);
+      read_expect(t + 70, REG_STATUS, 32'h0, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 76, 0, 32'h0, 0);
+      read_expect(t + 78, REG_UNCORRECTABLE, 32'(f_unc[2]), 32'hFFFF);
+
+      // frame 3: IRQ_ENABLE has no bit 4, and a write of 1 clears bit 4 alone
+      write(out_last(2) + 400, REG_IRQ_ENABLE, 32'h1F);
+      read_expect(out_last(2) + 406, REG_IRQ_ENABLE, 32'hF, 32'h1F);
+      t = out_last(3) + DONE_WINDOW + 20;
+      read_expect(t, REG_STATUS, 32'h13, 32'h1F);
+      write(t + 6, REG_STATUS, 32'h3);
+      read_expect(t + 12, REG_STATUS, 32'h10, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 18, 0, 32'h1, 0);
+      write(t + 20, REG_STATUS, 32'h10);
+      read_expect(t + 26, REG_STATUS, 32'h0, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 32, 0, 32'h0, 0);
+      write(t + 34, REG_IRQ_ENABLE, 32'h0);
+
+      // frame 4 sets the bit again; frame 5 is cut by a core reset from its word 1000
+      t = out_last(4) + DONE_WINDOW + 20;
+      read_expect(t, REG_STATUS, 32'h13, 32'h1F);
+      new_frame(EFEC);
+      f = add_frame(EFEC, BREAK_DROP, 1000, 300, 0);
+      release_cycle = f_start[f] + 1040;
+      core_reset_window(f_start[f] + 1000, release_cycle);
+      f_break[f] = BREAK_NONE;
+      i = add_op(OP_READ, release_cycle, REG_STATUS, '0, F_FIRST | F_EXPECT);
+      op_expect[i] = 32'h13;
+      op_mask[i] = 32'h1F;
+      i = add_op(OP_IRQ_LEVEL, release_cycle + 8, 0, 32'h1, 0);
+
+      // frame 6 is clean, and an AXI reset from its word 2000 clears the bit; frame 7 sets it again
+      new_frame(EFEC);
+      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
+      t = f_start[f] + 2000;
+      i = add_op(OP_AXI_RESET, t, 0, 32'd10, F_PENDING | F_FIRST);
+      i = add_op(OP_READ, t, REG_STATUS, '0, F_FIRST | F_EXPECT);
+      op_expect[i] = 32'h0;
+      op_mask[i] = 32'h1F;
+      i = add_op(OP_IRQ_LEVEL, t + 60, 0, 32'h0, 0);
+      set_mode(t + 100, EFEC);
+      new_frame(EFEC);
+      if (!stage_two_failure(5, 0, 30))
+        note_error("no stage-two failure pattern found");
+      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
+      read_expect(out_last(6) + DONE_WINDOW + 20, REG_STATUS, 32'h1, 32'h1F);
+      write(out_last(6) + DONE_WINDOW + 26, REG_STATUS, 32'h1);
+      t = out_last(7) + DONE_WINDOW + 20;
+      read_expect(t, REG_STATUS, 32'h13, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 6, 0, 32'h1, 0);
+      write(t + 8, REG_STATUS, 32'h1F);
+      read_expect(t + 14, REG_STATUS, 32'h0, 32'h1F);
+      i = add_op(OP_IRQ_LEVEL, t + 20, 0, 32'h0, 0);
+      for (int k = 2; k < frame_count; k++)
+        if (k != 5)
+          read(out_last(k) + DONE_WINDOW + 100, REG_UNCORRECTABLE);
+    endfunction
+
     // Whole frames around frames cut early. A cut frame takes a tag and, once its first row is
     // complete, a GFEC list bank, but never reaches readout.
     static function void build_cut_frames();
@@ -1954,6 +2099,8 @@ package fecrx_tb_schedule;
         "resets": build_resets();
         "axi": build_axi();
         "cut_frames": build_cut_frames();
+        "gfec_eight": build_gfec_eight();
+        "efec_status": build_efec_status();
         default: return 0;
       endcase
       resolve();
