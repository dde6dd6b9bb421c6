diff --git a/tb/unit/dhp_chip_tb.sv b/tb/unit/dhp_chip_tb.sv
index 5f712ac..f177f69 100644
--- a/tb/unit/dhp_chip_tb.sv
+++ b/tb/unit/dhp_chip_tb.sv
@@ -1,4 +1,4 @@
-// Unit testbench of dhp_chip: memory BIST from the bist_en pad to the link pads
+// Unit testbench of dhp_chip: memory BIST from the bist_en pad to the link pads, and commands under the hold
 `timescale 1ns/1ps
 module dhp_chip_tb;
 
@@ -13,7 +13,78 @@ module dhp_chip_tb;
     int          errors = 0;
     int          cycles = 0;
 
+    // Command pulses are forced where the command lane drives them, and the counters are read
+    // through the register read mux with its address held at BIST_REFUSALS.
+    logic        force_trigger = 1'b0;
+    logic        force_fill = 1'b0;
+    logic        force_readback = 1'b0;
+    logic        force_word = 1'b0;
+    int          edge_count = 0;
+    int          hold_rise = 0;
+    int          hold_fall = 0;
+
     always #4.1665 core_clk = ~core_clk;
+
+    always @(posedge core_clk) begin
+        edge_count++;
+        #0.1;
+        if (dut.u_core.bist_hold && (hold_rise < hold_fall || hold_rise == 0)) hold_rise = edge_count;
+        if (!dut.u_core.bist_hold && hold_rise > hold_fall) hold_fall = edge_count;
+    end
+
+    // One command pulse taken at the edge that lies `offset` edges after the rise of bist_hold,
+    // around a bist_en pulse of three cycles. Every command must either act or be counted once.
+    task automatic refusal_trial(string kind, int offset);
+        int refused_before;
+        int discards_before;
+        int queue_before;
+        int refused;
+        int discarded;
+        int taken_edge;
+        bit acted;
+        bit in_window;
+        repeat (700) @(negedge core_clk);
+        refused_before = dut.u_core.u_regs.refusals_read;
+        discards_before = dut.u_core.u_regs.link_discards;
+        acted = 0;
+        for (int k = 0; k < 20; k++) begin
+            if (k == 6) bist_en = 1'b1;
+            if (k == 9) bist_en = 1'b0;
+            if (k == 8 + offset) begin
+                queue_before = dut.u_core.u_link.rb_count_q;
+                if (kind == "trigger") force_trigger = 1'b1;
+                if (kind == "fill") force_fill = 1'b1;
+                if (kind == "read") force_readback = 1'b1;
+                if (kind == "word") force_word = 1'b1;
+            end
+            @(negedge core_clk);
+            if (force_trigger || force_fill || force_readback || force_word) begin
+                taken_edge = edge_count;
+                force_trigger = 1'b0;
+                force_fill = 1'b0;
+                force_readback = 1'b0;
+                force_word = 1'b0;
+                if (kind == "trigger") acted = (dut.u_core.u_frame.tq_count != 3'd0);
+                if (kind == "fill") acted = dut.u_core.ped_fill_busy;
+                if (kind == "read") acted = (dut.u_core.u_link.rb_count_q > queue_before);
+            end
+            if (kind == "word" && dut.u_core.u_ped.u_bank_0.wen_q) acted = 1;
+        end
+        repeat (100) @(negedge core_clk);
+        refused = dut.u_core.u_regs.refusals_read - refused_before;
+        discarded = dut.u_core.u_regs.link_discards - discards_before;
+        in_window = (taken_edge >= hold_rise) && (taken_edge <= hold_fall + 2);
+        // A read-back still queued when the hold starts is discarded and counted, so it did not act.
+        if ((kind == "read") && (discarded == 1) && (taken_edge < hold_rise)) acted = 0;
+        if ((refused + discarded + int'(acted) != 1)
+            || ((kind != "word") && (refused != int'(in_window)))
+            || ((kind == "word") && in_window && (refused != 1))) begin
+            $display("ERROR: %s taken %0d edges after bist_hold rose (held for %0d): refused %0d, acted %0d, discarded %0d",
+                     kind, taken_edge - hold_rise, hold_fall - hold_rise, refused, acted, discarded);
+            errors++;
+        end
+    endtask
+
     always #9.875 adc_clk = ~adc_clk;
 
     // ADC traffic keeps running while the test starts
@@ -76,6 +147,42 @@ module dhp_chip_tb;
             errors++;
         end
 
+        // commands around short BIST holds, each a stopped test
+        rst_n = 1'b0;
+        #200 rst_n = 1'b1;
+        force dut.u_core.trig_valid = force_trigger;
+        force dut.u_core.ped_fill_start = force_fill;
+        force dut.u_core.rb_valid = force_readback;
+        force dut.u_core.ped_wr_valid = force_word;
+        force dut.u_core.reg_addr = 8'h13;
+        repeat (100) @(posedge core_clk);
+        for (int offset = -4; offset <= 8; offset++) begin
+            refusal_trial("trigger", offset);
+            refusal_trial("fill", offset);
+            refusal_trial("read", offset);
+            refusal_trial("word", offset);
+        end
+        release dut.u_core.trig_valid;
+        release dut.u_core.ped_fill_start;
+        release dut.u_core.rb_valid;
+        release dut.u_core.ped_wr_valid;
+        release dut.u_core.reg_addr;
+
+        // the stopped tests left the run unused: a whole test follows
+        repeat (100) @(posedge core_clk);
+        bist_en = 1'b1;
+        cycles = 0;
+        while (lnk_data[0] !== 1'b1 && cycles < 8000) begin
+            @(posedge core_clk);
+            cycles++;
+        end
+        if (lnk_data[0] !== 1'b1) begin
+            $display("ERROR: BIST done never shown after stopped tests");
+            errors++;
+        end
+        bist_en = 1'b0;
+        repeat (200) @(posedge lnk_clk);
+
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
@@ -85,7 +192,7 @@ module dhp_chip_tb;
     end
 
     initial begin
-        #200_000;
+        #2_000_000;
         $display("BENCH FAIL: watchdog");
         $finish;
     end
diff --git a/tb/unit/dhp_cmd_tb.sv b/tb/unit/dhp_cmd_tb.sv
index 104482c..09582ef 100644
--- a/tb/unit/dhp_cmd_tb.sv
+++ b/tb/unit/dhp_cmd_tb.sv
@@ -80,6 +80,8 @@ module dhp_cmd_tb;
     logic        ped_fill_start;
     logic [7:0]  ped_fill_value;
     logic        ped_fill_busy = 1'b0;
+    logic        units_held;
+    logic        upload_lost = 1'b0;
     logic        cmd_trained;
     logic [1:0]  cmd_phase;
     logic        cmd_error;
@@ -92,7 +94,8 @@ module dhp_cmd_tb;
         .reg_rd(reg_rd), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .trig_valid(trig_valid),
         .trig_frame(trig_frame), .ped_wr_valid(ped_wr_valid), .ped_wr_row(ped_wr_row),
         .ped_wr_col(ped_wr_col), .ped_wr_data(ped_wr_data), .ped_fill_start(ped_fill_start),
-        .ped_fill_value(ped_fill_value), .ped_fill_busy(ped_fill_busy), .cmd_trained(cmd_trained),
+        .ped_fill_value(ped_fill_value), .ped_fill_busy(ped_fill_busy), .units_held(units_held),
+        .upload_lost(upload_lost), .cmd_trained(cmd_trained),
         .cmd_phase(cmd_phase), .cmd_error(cmd_error), .ped_reject(ped_reject));
 
     int errors = 0;
@@ -172,6 +175,53 @@ module dhp_cmd_tb;
 
     string expect_q [$];
 
+    // BIST hold seen from the command lane: held from a given word of a row packet, or a word
+    // lost in the upload buffer two cycles after it was sent
+    int   words_seen = 0;
+    int   held_word = -1;
+    int   lost_word = -1;
+    int   hold_cycles = 0;
+
+    assign units_held = (hold_cycles != 0) || (ped_wr_valid && (words_seen == held_word));
+
+    always @(posedge clk) begin
+        if (ped_wr_valid) words_seen <= words_seen + 1;
+    end
+
+    always @(negedge clk) begin
+        if (hold_cycles != 0) hold_cycles <= hold_cycles - 1;
+    end
+
+    always @(negedge clk) begin
+        if (ped_wr_valid && (words_seen == lost_word)) begin
+            @(negedge clk);
+            upload_lost = 1'b1;
+            @(negedge clk);
+            upload_lost = 1'b0;
+        end
+    end
+
+    task automatic refused_row(string what, int held, int lost, int words_expected);
+        logic [7:0] bytes [$];
+        logic [63:0] word;
+        words_seen = 0;
+        held_word = held;
+        lost_word = lost;
+        bytes.push_back(8'h30);
+        bytes.push_back(8'd9);
+        for (int i = 0; i < 256; i++) bytes.push_back(8'(i * 3));
+        for (int c = 0; c < words_expected; c++) begin
+            for (int k = 0; k < 8; k++) word[8 * k +: 8] = bytes[2 + 8 * c + k];
+            expect_q.push_back($sformatf("ped 9 %0d %016x", c, word));
+        end
+        packet(bytes);
+        packet('{8'h10, 8'h02, 8'h00, 8'h21});
+        expect_q.push_back("wr 02 0021");
+        compare(what, 0, 0);
+        held_word = -1;
+        lost_word = -1;
+    endtask
+
     task automatic packet(logic [7:0] bytes [$]);
         send(8'hFB, 1'b1);
         foreach (bytes[i]) send(bytes[i], 1'b0);
@@ -317,6 +367,15 @@ module dhp_cmd_tb;
         compare("pedestal row during a fill", 0, 1);
         ped_fill_busy = 1'b0;
 
+        // pedestal rows that meet the BIST hold: the rest of the packet is ignored, the next acts
+        refused_row("row held at its first word", 0, -1, 1);
+        refused_row("row held at word 13", 13, -1, 14);
+        refused_row("row held at its last word", 31, -1, 32);
+        refused_row("row with word 6 lost in the upload buffer", -1, 6, 7);
+        refused_row("row with its last word lost in the upload buffer", -1, 31, 32);
+        hold_cycles = 150;
+        refused_row("row with its opcode in the hold", -1, -1, 32);
+
         // retrain at another phase and arrival
         drain();
         bit_offset = 2;
diff --git a/tb/unit/dhp_frame_tb.sv b/tb/unit/dhp_frame_tb.sv
index 92503a7..ce5593b 100644
--- a/tb/unit/dhp_frame_tb.sv
+++ b/tb/unit/dhp_frame_tb.sv
@@ -57,6 +57,7 @@ module dhp_frame_tb;
         .word_ready       (word_ready),
         .word_data        (word_data),
         .link_reset       (link_reset),
+        .hold_starting    (1'b0),
         .discard_count    (discard_count),
         .trigger_accepted (trigger_accepted),
         .trigger_miss     (trigger_miss),
diff --git a/tb/unit/dhp_link_tb.sv b/tb/unit/dhp_link_tb.sv
index 11457cb..1d05429 100644
--- a/tb/unit/dhp_link_tb.sv
+++ b/tb/unit/dhp_link_tb.sv
@@ -96,6 +96,8 @@ module dhp_link_tb;
     logic        word_ready;
     logic [63:0] word_data = '0;
     logic        link_in_reset;
+    logic [2:0]  frame_cut;
+    logic        hold_start = 1'b0;
     logic        bist_active = 1'b0;
     logic        bist_done = 1'b0;
     logic        bist_fail = 1'b0;
@@ -107,11 +109,11 @@ module dhp_link_tb;
 
     dhp_link dut (
         .clk(clk), .rst_n(rst_n), .rst_raw_n(rst_n), .test_mode(test_mode), .link_reset(link_reset),
-        .bist_hold(bist_hold), .rb_valid(rb_valid), .rb_addr(rb_addr), .rb_data(rb_data),
+        .bist_hold(bist_hold), .hold_starting(hold_start), .rb_valid(rb_valid), .rb_addr(rb_addr), .rb_data(rb_data),
         .rb_drop(rb_drop), .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_frame(desc_frame),
         .desc_trigger(desc_trigger), .desc_miss(desc_miss), .desc_short(desc_short),
         .desc_words(desc_words), .word_valid(word_valid), .word_ready(word_ready),
-        .word_data(word_data), .link_in_reset(link_in_reset), .bist_active(bist_active),
+        .word_data(word_data), .link_in_reset(link_in_reset), .frame_cut(frame_cut), .bist_active(bist_active),
         .bist_done(bist_done), .bist_fail(bist_fail), .scan_out(scan_out), .lnk_data(lnk_data),
         .lnk_clk(lnk_clk));
 
@@ -224,8 +226,157 @@ module dhp_link_tb;
     int         frames_aborted = 0;
     int         idle_beats = 0;
     bit         tolerate = 1;
+    bit         receiver_off = 0;
     string      order = "";
 
+    // Symbols as a receiver sees them, each bit taken at the rising edge of lnk_clk that ends it.
+    // The serializers' load marks where a symbol starts, and the symbol loaded is kept to compare.
+    localparam logic [9:0] K28_5_NEGATIVE = 10'b0011111010;
+    localparam logic [9:0] K28_5_POSITIVE = 10'b1100000101;
+    localparam logic [9:0] K27_7_NEGATIVE = 10'b1101101000;
+    localparam logic [9:0] K27_7_POSITIVE = 10'b0010010111;
+    logic [9:0] sent_symbol [6];
+    logic [9:0] seen_symbol [6];
+    int         seen_bits = -1;
+    string      lane_zero_symbols = "";
+    bit         watch_symbol = 0;
+    bit         watch_started = 0;
+    bit         watched_done = 0;
+    bit         watched_whole = 0;
+
+    // hold_q as it was before the edge: a reset acting at the sampling edge itself comes too late
+    logic hold_before = 1'b0;
+    always @(negedge clk) hold_before = dut.hold_q;
+
+    always @(posedge lnk_clk) begin
+        if (!rst_n || hold_before) begin
+            seen_bits = -1;
+            if (watch_symbol) begin
+                watch_symbol = 0;
+                watched_done = 1;
+            end
+        end else begin
+            if (seen_bits >= 0 && seen_bits < 10) begin
+                for (int i = 0; i < 6; i++) seen_symbol[i] = {seen_symbol[i][8:0], lnk_data[i]};
+                seen_bits++;
+                if (seen_bits == 10) begin
+                    if (seen_symbol[0] == K28_5_NEGATIVE || seen_symbol[0] == K28_5_POSITIVE) begin
+                        lane_zero_symbols = {lane_zero_symbols, "i"};
+                    end else if (seen_symbol[0] == K27_7_NEGATIVE || seen_symbol[0] == K27_7_POSITIVE) begin
+                        lane_zero_symbols = {lane_zero_symbols, "s"};
+                    end else begin
+                        lane_zero_symbols = {lane_zero_symbols, "d"};
+                    end
+                    if (watch_symbol && watch_started) begin
+                        watch_symbol = 0;
+                        watched_done = 1;
+                        watched_whole = 1;
+                        for (int i = 0; i < 6; i++) if (seen_symbol[i] != sent_symbol[i]) watched_whole = 0;
+                    end
+                end
+            end
+            if (dut.load_q) begin
+                if (watch_symbol) watch_started = 1;
+                sent_symbol[0] = dut.g_lane[0].u_lane.symbol_q;
+                sent_symbol[1] = dut.g_lane[1].u_lane.symbol_q;
+                sent_symbol[2] = dut.g_lane[2].u_lane.symbol_q;
+                sent_symbol[3] = dut.g_lane[3].u_lane.symbol_q;
+                sent_symbol[4] = dut.g_lane[4].u_lane.symbol_q;
+                sent_symbol[5] = dut.g_lane[5].u_lane.symbol_q;
+                seen_bits = 0;
+            end
+        end
+    end
+
+    // discards counted by the link
+    int cut_total = 0;
+    always @(posedge clk) cut_total += int'(frame_cut);
+
+    // last beat of a frame: its handoff edge, then a link reset a given number of edges later
+    task automatic reset_after_last_beat(int edges, int words, int readbacks, int expect_cut, bit expect_whole);
+        bit was_in_frame;
+        int cut_before;
+        add_frame(words, 0, 0);
+        was_in_frame = 0;
+        while (1) begin
+            @(negedge clk);
+            if (was_in_frame && !dut.in_frame_q) break;
+            was_in_frame = dut.in_frame_q;
+            if (dut.in_frame_q && readbacks != 0) begin
+                for (int r = 0; r < readbacks; r++) readback(8'h30 + 8'(r), 16'(r), 0);
+                readbacks = 0;
+            end
+        end
+        watch_symbol = 1;
+        watch_started = 0;
+        watched_done = 0;
+        watched_whole = 0;
+        repeat (edges) @(negedge clk);
+        cut_before = cut_total;
+        link_reset = 1'b1;
+        repeat (3) @(negedge clk);
+        link_reset = 1'b0;
+        repeat (30) @(negedge clk);
+        watch_symbol = 0;
+        if ((cut_total - cut_before != expect_cut) || (watched_whole != expect_whole)) begin
+            fail($sformatf("reset %0d edges after the last beat of a frame: counted %0d, lanes whole %0d, expected %0d and %0d",
+                           edges, cut_total - cut_before, watched_whole, expect_cut, expect_whole));
+        end
+        wait (!link_in_reset);
+        repeat (200) @(negedge clk);
+        expect_data.delete();
+        expect_readback.delete();
+    endtask
+
+    // idle symbols on lane 0 from a reset to the first start symbol, with a frame waiting
+    task automatic idle_beats_after_reset(string what, bit by_bist_hold);
+        int idles;
+        repeat (3) @(negedge clk);
+        if (by_bist_hold) bist_hold = 1'b1;
+        else link_reset = 1'b1;
+        repeat (4) @(negedge clk);
+        bist_hold = 1'b0;
+        link_reset = 1'b0;
+        lane_zero_symbols = "";
+        add_frame(2, 0, 0);
+        repeat (400) @(negedge clk);
+        idles = 0;
+        while (idles < lane_zero_symbols.len() && lane_zero_symbols[idles] == "i") idles++;
+        if (idles == lane_zero_symbols.len() || idles != 4) begin
+            fail($sformatf("%s: %0d idle symbols before the first start symbol (%s), expected 4", what, idles,
+                           lane_zero_symbols));
+        end
+        expect_data.delete();
+    endtask
+
+    // link reset after a frame's last beat, then a BIST hold that starts while the link is still in reset
+    task automatic reset_then_hold(int edges, int gap, int expect_cut);
+        bit was_in_frame;
+        int cut_before;
+        add_frame(1, 0, 0);
+        was_in_frame = 0;
+        while (1) begin
+            @(negedge clk);
+            if (was_in_frame && !dut.in_frame_q) break;
+            was_in_frame = dut.in_frame_q;
+        end
+        repeat (edges) @(negedge clk);
+        cut_before = cut_total;
+        link_reset = 1'b1;
+        repeat (gap) @(negedge clk);
+        hold_start = 1'b1;
+        @(negedge clk);
+        hold_start = 1'b0;
+        repeat (30) @(negedge clk);
+        link_reset = 1'b0;
+        $display("reset %0d edges after the last beat, hold start %0d edges later: counted %0d", edges, gap, cut_total - cut_before);
+        if (cut_total - cut_before != expect_cut) fail($sformatf("reset then hold: counted %0d, expected %0d", cut_total - cut_before, expect_cut));
+        wait (!link_in_reset);
+        repeat (200) @(negedge clk);
+        expect_data.delete();
+        expect_readback.delete();
+    endtask
+
     task automatic check_frame();
         byte unsigned body [$];
         byte unsigned expected [$];
@@ -317,7 +468,7 @@ module dhp_link_tb;
     endtask
 
     always @(negedge lnk_clk) begin
-        if (rst_n && !test_mode && !bist_active) begin
+        if (rst_n && !test_mode && !bist_active && !receiver_off) begin
             for (int i = 0; i < 6; i++) window[i] = {window[i][8:0], lnk_data[i]};
             if (!aligned) begin
                 if (window[0] == 10'b0011111010 || window[0] == 10'b1100000101) begin
@@ -403,6 +554,28 @@ module dhp_link_tb;
         repeat (3000) @(negedge clk);
         if (expect_data.size() != 0 || expect_readback.size() != 0) fail("frames missing");
 
+        // the link's own checks of the reset rules, with the frame receiver off
+        receiver_off = 1;
+        tolerate = 1;
+        idle_beats_after_reset("link reset", 0);
+        idle_beats_after_reset("BIST hold", 1);
+        reset_after_last_beat(0, 1, 0, 1, 0);
+        reset_after_last_beat(11, 1, 0, 1, 0);
+        reset_after_last_beat(12, 1, 0, 1, 0);
+        reset_after_last_beat(29, 1, 0, 1, 0);
+        reset_after_last_beat(30, 1, 0, 1, 0);
+        reset_after_last_beat(31, 1, 0, 0, 1);
+        reset_after_last_beat(40, 1, 0, 0, 1);
+        reset_after_last_beat(0, 40, 3, 4, 0);
+        reset_after_last_beat(31, 40, 3, 3, 1);
+        reset_then_hold(5, 5, 1);
+        reset_then_hold(5, 20, 1);
+        reset_then_hold(40, 5, 0);
+        aligned = 0;
+        in_frame = 0;
+        receiver_off = 0;
+        repeat (400) @(negedge clk);
+
         // BIST status and scan outputs
         bist_active = 1'b1;
         bist_done = 1'b1;
diff --git a/tb/unit/dhp_mbist_tb.sv b/tb/unit/dhp_mbist_tb.sv
index 36576c8..a4234cf 100644
--- a/tb/unit/dhp_mbist_tb.sv
+++ b/tb/unit/dhp_mbist_tb.sv
@@ -159,6 +159,9 @@ module dhp_mbist_tb;
     int a_writes;
     int b_reads;
     int hold_cycles_before_enable;
+    int lead_cycles;
+    int lead_at_enable;
+    logic enable_seen;
 
     always @(negedge clk) begin
         en_history <= {en_history[1:0], bist_en};
@@ -167,6 +170,10 @@ module dhp_mbist_tb;
         if (bist_a_men && bist_a_wen) a_writes <= a_writes + 1;
         if (bist_b_men && bist_b_ren) b_reads <= b_reads + 1;
         if (bist_hold && !bist_en) hold_cycles_before_enable <= hold_cycles_before_enable + 1;
+        if (!bist_hold) enable_seen <= 1'b0;
+        if (bist_en) enable_seen <= 1'b1;
+        if (bist_en && !enable_seen) lead_at_enable <= lead_cycles;
+        if (bist_hold && !bist_en && !enable_seen) lead_cycles <= lead_cycles + 1;
         if ((bist_a_men || bist_b_men) && !bist_en) begin
             $display("ERROR: access with bist_en low at %0t", $time);
             errors++;
@@ -290,6 +297,52 @@ module dhp_mbist_tb;
         check("early abort: enable never raised", (a_reads == 0) && !bist_en && !bist_hold);
         check("early abort: not done", !bist_done);
 
+        // A run stopped in mid-march keeps its faults, and the next request runs the whole test
+        // from the start and clears them first.
+        reset_chip();
+        stuck_ped = 1'b1;
+        #1 bist_req = 1'b1;
+        repeat (2000) @(posedge clk);
+        #1 bist_req = 1'b0;
+        stuck_ped = 1'b0;
+        g_ped[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[137][40] = 1'b0;
+        repeat (10) @(posedge clk);
+        #1;
+        check("stopped run: fault kept", bist_fail_map == 10'b00_00_00_0010);
+        check("stopped run: not done", !bist_done);
+        lead_cycles = 0;
+        a_reads = 0;
+        a_writes = 0;
+        b_reads = 0;
+        hold_cycles_before_enable = 0;
+        bist_req = 1'b1;
+        repeat (3) @(posedge clk);
+        #1;
+        check("restart: fail map cleared at the start", bist_fail_map == 10'd0);
+        full_run(10'd0, "restart after a stopped run");
+        check($sformatf("restart: %0d hold cycles before the enable, expected 5", lead_at_enable), lead_at_enable == 5);
+
+        // A request that the synchronizer passes for one cycle, then one of two cycles, leave the
+        // run unused, and the following run waits its whole hold before the enable rises.
+        reset_chip();
+        #1 bist_req = 1'b1;
+        @(posedge clk);
+        #1 bist_req = 1'b0;
+        repeat (4) @(posedge clk);
+        #1;
+        check("one-cycle request: hold released", !bist_hold);
+        repeat (6) @(posedge clk);
+        #1 bist_req = 1'b1;
+        repeat (2) @(posedge clk);
+        #1 bist_req = 1'b0;
+        repeat (10) @(posedge clk);
+        #1;
+        check("short requests: no access", (a_reads == 0) && (a_writes == 0) && !bist_done);
+        lead_cycles = 0;
+        hold_cycles_before_enable = 0;
+        full_run(10'd0, "run after short requests");
+        check($sformatf("after short requests: %0d hold cycles before the enable, expected 5", lead_at_enable), lead_at_enable == 5);
+
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
diff --git a/tb/unit/dhp_regs_tb.sv b/tb/unit/dhp_regs_tb.sv
index ec6b709..bb35569 100644
--- a/tb/unit/dhp_regs_tb.sv
+++ b/tb/unit/dhp_regs_tb.sv
@@ -22,8 +22,9 @@ module dhp_regs_tb;
     logic [9:0]  bist_fail_map = 10'h2A5;
     logic [7:0]  last_median = 8'h5C;
     logic [8:0]  pulses = 9'd0;
-    logic [2:0]  discard_count = 3'd0;
+    logic [3:0]  discard_count = 4'd0;
     logic        rb_drop = 1'b0;
+    logic        bist_refusal = 1'b0;
     int          errors = 0;
 
     always #4.1665 clk = ~clk;
@@ -62,6 +63,7 @@ module dhp_regs_tb;
         .trigger_overrun  (pulses[6]),
         .cmd_error        (pulses[7]),
         .ped_reject       (pulses[8]),
+        .bist_refusal     (bist_refusal),
         .discard_count    (discard_count),
         .rb_drop          (rb_drop)
     );
@@ -123,6 +125,7 @@ module dhp_regs_tb;
         expect_reg(8'h05, 16'h0002);
         for (int a = 'h06; a <= 'h0F; a++) expect_reg(a[7:0], 16'h0000);
         for (int a = 'h13; a < 'h100; a += 17) expect_reg(a[7:0], 16'h0000);
+        expect_reg(8'h14, 16'h0000);
 
         // read/write and read-only
         write_reg(8'h02, 16'hFF47);
@@ -168,13 +171,13 @@ module dhp_regs_tb;
         for (int i = 0; i < 9; i++) pulse(i, i + 1);
         for (int i = 0; i < 9; i++) expect_reg(8'h06 + i[7:0], 16'(i + 1));
         @(posedge clk);
-        #1 discard_count = 3'd5;
+        #1 discard_count = 4'd5;
         rb_drop = 1'b1;
         @(posedge clk);
-        #1 discard_count = 3'd7;
+        #1 discard_count = 4'd7;
         rb_drop = 1'b0;
         @(posedge clk);
-        #1 discard_count = 3'd0;
+        #1 discard_count = 4'd0;
         rb_drop = 1'b1;
         @(posedge clk);
         #1 rb_drop = 1'b0;
@@ -191,19 +194,50 @@ module dhp_regs_tb;
         expect_reg(8'h0D, 16'hFFFF);
         expect_reg(8'h0C, 16'h0000);
         @(posedge clk);
-        #1 discard_count = 3'd7;
+        #1 discard_count = 4'd7;
         rb_drop = 1'b1;
         repeat (8200) @(posedge clk);
-        #1 discard_count = 3'd0;
+        #1 discard_count = 4'd0;
         rb_drop = 1'b0;
         expect_reg(8'h0F, 16'hFFFF);
 
+        // a link reset that cuts a frame and four queued read-backs besides five queued frames
+        write_reg(8'h01, 16'h0008);
+        @(posedge clk);
+        #1 discard_count = 4'd10;
+        rb_drop = 1'b1;
+        @(posedge clk);
+        #1 discard_count = 4'd0;
+        rb_drop = 1'b0;
+        expect_reg(8'h0F, 16'd11);
+
+        // BIST_REFUSALS counts, clears with the other counters and saturates
+        expect_reg(8'h13, 16'h0000);
+        repeat (3) begin
+            @(posedge clk);
+            #1 bist_refusal = 1'b1;
+            @(posedge clk);
+            #1 bist_refusal = 1'b0;
+        end
+        expect_reg(8'h13, 16'd3);
+        expect_reg(8'h12, 16'h02A5);
+        write_reg(8'h13, 16'h1234);
+        expect_reg(8'h13, 16'd3);
+        write_reg(8'h01, 16'h0008);
+        expect_reg(8'h13, 16'h0000);
+        @(posedge clk);
+        #1 bist_refusal = 1'b1;
+        repeat (65540) @(posedge clk);
+        #1 bist_refusal = 1'b0;
+        expect_reg(8'h13, 16'hFFFF);
+
         // rst_n clears everything
         rst_n = 1'b0;
         repeat (2) @(posedge clk);
         #1 rst_n = 1'b1;
         expect_reg(8'h0D, 16'h0000);
         expect_reg(8'h0F, 16'h0000);
+        expect_reg(8'h13, 16'h0000);
         expect_reg(8'h02, 16'd32);
         expect_reg(8'h10, 16'h0000);
 
