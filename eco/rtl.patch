diff --git a/rtl/dhp_cmd.sv b/rtl/dhp_cmd.sv
index a61efb6..35c4e3f 100644
--- a/rtl/dhp_cmd.sv
+++ b/rtl/dhp_cmd.sv
@@ -23,6 +23,8 @@ module dhp_cmd (
     output logic        ped_fill_start,
     output logic [7:0]  ped_fill_value,
     input  logic        ped_fill_busy,
+    input  logic        units_held,
+    input  logic        upload_lost,
 
     output logic        cmd_trained,
     output logic [1:0]  cmd_phase,
@@ -92,6 +94,7 @@ module dhp_cmd (
     logic        is_end;
     logic        is_idle;
     logic        known_opcode;
+    logic        row_refused;
 
     // line sample: endpoint of the two-cycle path from cmd_in, nothing may sit in front of it
     always_ff @(posedge clk or negedge rst_n) begin
@@ -234,6 +237,11 @@ module dhp_cmd (
 
     assign pedestal_index = count_q[7:0] - 8'd1;
 
+    // A pedestal row packet is refused when one of its words meets the BIST hold: the word reaches
+    // the pedestal unit while it is held, or it still waits in the unit's upload buffer when the
+    // hold starts. The rest of the packet is then ignored as after an error.
+    assign row_refused = (ped_wr_valid && units_held) || upload_lost;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state_q <= STATE_IDLE;
@@ -360,7 +368,16 @@ module dhp_cmd (
                     end
                 endcase
             end
+
+            // A refused row packet is ignored to its end, as after an error. The override comes last
+            // and touches only the state, since a refusal never meets a symbol.
+            if (aligned_q && row_refused) begin
+                state_q <= STATE_DISCARD;
+            end
         end
     end
 
+    // Words come eight symbols apart, so a refusal never meets a symbol.
+    refusal_between_symbols: assert property (@(posedge clk) disable iff (!rst_n) !(row_refused && dec_valid));
+
 endmodule
diff --git a/rtl/dhp_core.sv b/rtl/dhp_core.sv
index ee2b4f8..3b145bc 100644
--- a/rtl/dhp_core.sv
+++ b/rtl/dhp_core.sv
@@ -61,6 +61,7 @@ module dhp_core #(
     logic        ped_fill_start;
     logic [7:0]  ped_fill_value;
     logic        ped_fill_busy;
+    logic        upload_pending;
     logic [7:0]  ped_offset;
 
     // common-mode unit to frame manager
@@ -86,8 +87,8 @@ module dhp_core #(
     logic        word_ready;
     logic [63:0] word_data;
     logic [2:0]  discard_count;
-    logic        frame_cut;
-    logic [2:0]  discard_total;
+    logic [2:0]  frame_cut;
+    logic [3:0]  discard_total;
 
     // command lane and registers
     logic        reg_wr;
@@ -121,6 +122,10 @@ module dhp_core #(
     // memory BIST
     logic        bist_req;
     logic        bist_hold;
+    logic        units_held;
+    logic        hold_starting;
+    logic        upload_lost;
+    logic        bist_refusal;
     logic        bist_active;
     logic        bist_done;
     logic        bist_fail;
@@ -237,6 +242,7 @@ module dhp_core #(
         .ped_fill_start   (ped_fill_start),
         .ped_fill_value   (ped_fill_value),
         .ped_fill_busy    (ped_fill_busy),
+        .upload_pending   (upload_pending),
         .ped_offset       (ped_offset),
         .bist_en          (bist_bus_en),
         .bist_a_men       (bist_a_men),
@@ -312,6 +318,7 @@ module dhp_core #(
         .word_ready       (word_ready),
         .word_data        (word_data),
         .link_reset       (link_reset_masked),
+        .hold_starting    (hold_starting),
         .discard_count    (discard_count),
         .trigger_accepted (trigger_accepted),
         .trigger_miss     (trigger_miss),
@@ -336,6 +343,7 @@ module dhp_core #(
         .test_mode     (test_mode),
         .link_reset    (link_reset_masked),
         .bist_hold     (bist_hold),
+        .hold_starting (hold_starting),
         .rb_valid      (rb_valid),
         .rb_addr       (rb_addr),
         .rb_data       (rb_data),
@@ -379,15 +387,27 @@ module dhp_core #(
         .ped_fill_start (ped_fill_start),
         .ped_fill_value (ped_fill_value),
         .ped_fill_busy  (ped_fill_busy),
+        .units_held     (units_held),
+        .upload_lost    (upload_lost),
         .cmd_trained    (cmd_trained),
         .cmd_phase      (cmd_phase),
         .cmd_error      (cmd_error),
         .ped_reject     (ped_reject)
     );
 
+    // commands refused under the BIST hold
+    // Triggers, fills, read-backs and pedestal words all reach their unit one edge after the pulse,
+    // so one window serves them all. A pedestal word also meets the hold while it waits in the
+    // upload buffer of dhp_ped.
+    assign upload_lost = upload_pending && hold_starting;
+    assign bist_refusal = (units_held && (trig_valid || ped_fill_start || rb_valid || ped_wr_valid)) || upload_lost;
+
+    // Packets act one at a time, so at most one command can be refused in a cycle.
+    one_refusal: assert property (@(posedge clk_core) disable iff (!rst_core_n) ({2'b00, trig_valid} + {2'b00, ped_fill_start} + {2'b00, rb_valid} + {2'b00, ped_wr_valid || upload_lost}) <= 3'd1);
+
     // registers
-    // frames lost to a link reset: queued, being copied, or being sent
-    assign discard_total = discard_count + {2'b00, frame_cut};
+    // frames lost to a link reset: queued, being copied or being sent, and queued read-backs
+    assign discard_total = {1'b0, discard_count} + {1'b0, frame_cut};
 
     dhp_regs u_regs (
         .clk              (clk_core),
@@ -423,6 +443,7 @@ module dhp_core #(
         .trigger_overrun  (trigger_overrun),
         .cmd_error        (cmd_error),
         .ped_reject       (ped_reject),
+        .bist_refusal     (bist_refusal),
         .discard_count    (discard_total),
         .rb_drop          (rb_drop)
     );
@@ -433,6 +454,8 @@ module dhp_core #(
         .rst_n             (rst_core_n),
         .bist_req          (bist_req),
         .bist_hold         (bist_hold),
+        .units_held        (units_held),
+        .hold_starting     (hold_starting),
         .bist_en           (bist_bus_en),
         .bist_a_men        (bist_a_men),
         .bist_a_wen        (bist_a_wen),
diff --git a/rtl/dhp_frame.sv b/rtl/dhp_frame.sv
index 9c8e74d..553f716 100644
--- a/rtl/dhp_frame.sv
+++ b/rtl/dhp_frame.sv
@@ -31,6 +31,7 @@ module dhp_frame (
     output logic [63:0] word_data,
 
     input  logic        link_reset,
+    input  logic        hold_starting,
     output logic [2:0]  discard_count,
     output logic        trigger_accepted,
     output logic        trigger_miss,
@@ -475,7 +476,7 @@ module dhp_frame (
         end
     end
 
-    assign discard_count = (link_reset & ~link_reset_q) ? (dq_count + {2'b00, copy_active}) : 3'd0;
+    assign discard_count = ((link_reset & ~link_reset_q) | hold_starting) ? (dq_count + {2'b00, copy_active}) : 3'd0;
 
     // two-port macros have no collision handling
     a_ring_collision: assert property (@(posedge clk) disable iff (!rst_n) !(rec_valid && ring_rd_en && wr_abs[8:0] == cp_read[8:0]));
diff --git a/rtl/dhp_link.sv b/rtl/dhp_link.sv
index c07c491..248c511 100644
--- a/rtl/dhp_link.sv
+++ b/rtl/dhp_link.sv
@@ -9,6 +9,7 @@ module dhp_link (
     input  logic        test_mode,
     input  logic        link_reset,
     input  logic        bist_hold,
+    input  logic        hold_starting,
 
     input  logic        rb_valid,
     input  logic [7:0]  rb_addr,
@@ -27,7 +28,7 @@ module dhp_link (
     input  logic [63:0] word_data,
 
     output logic        link_in_reset,
-    output logic        frame_cut,
+    output logic [2:0]  frame_cut,
 
     input  logic        bist_active,
     input  logic        bist_done,
@@ -74,6 +75,12 @@ module dhp_link (
 
     logic        in_frame_q;
     logic        link_reset_q;
+    logic        last_beat_q;
+    logic        last_beat_out_q;
+    logic        cut_now;
+    logic        frame_tail;
+    logic [2:0]  idle_beats_q;
+    logic        frame_allowed;
     logic        start_readback;
     logic        start_data;
     logic        frame_start;
@@ -139,7 +146,7 @@ module dhp_link (
 
     assign rst_link_in_n = rst_raw_n && (test_mode || !hold_q);
 
-    // frame cut by a link reset
+    // frames and read-backs cut by a link reset
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             link_reset_q <= 1'b0;
@@ -148,7 +155,11 @@ module dhp_link (
         end
     end
 
-    assign frame_cut = link_reset && !link_reset_q && in_frame_q;
+    // A frame still on its way and a read-back frame that has started after it are two frames.
+    // The BIST hold clears the link at once, so it counts in the cycle before, like a link reset.
+    assign cut_now = (link_reset && !link_reset_q) || hold_starting;
+    assign frame_tail = last_beat_q || last_beat_out_q;
+    assign frame_cut = cut_now ? ({2'b00, in_frame_q} + {2'b00, frame_tail} + rb_count_q) : 3'd0;
 
     dhp_reset_sync u_rst_link (
         .clk(clk_link),
@@ -204,6 +215,45 @@ module dhp_link (
 
     assign handoff = !divider_q && (link_count_q == 4'd3);
 
+    // last beat of a frame until its last bit has left the lanes
+    // The beat goes to the encoders at the end of phase 7 and its last bit is sampled at the end of
+    // phase 19 of the next beat, 32 core cycles later. A reset whose hold_q rises at that edge or
+    // later leaves the frame whole. last_beat_q covers the beat up to the next handoff, and
+    // last_beat_out_q the symbols on the lanes up to the end of phase 18 of the next beat.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            last_beat_q <= 1'b0;
+            last_beat_out_q <= 1'b0;
+        end else if (halt) begin
+            // A reset counts the tail once, in its first cycle, so the marks go with it. Kept
+            // through the reset, they counted the same tail again when a BIST hold followed.
+            last_beat_q <= 1'b0;
+            last_beat_out_q <= 1'b0;
+        end else begin
+            if (handoff) begin
+                last_beat_q <= in_frame_q && (stage_q == STAGE_FILL);
+            end
+            if (divider_q && (link_count_q == 4'd9)) begin
+                last_beat_out_q <= last_beat_q;
+            end
+        end
+    end
+
+    // idle beats after a reset
+    // A receiver takes its lane alignment after four commas in a row, so the first four beats
+    // after halt falls are idle beats and a frame starts at the fifth at the earliest.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            idle_beats_q <= 3'd0;
+        end else if (halt) begin
+            idle_beats_q <= 3'd0;
+        end else if (handoff && !idle_beats_q[2]) begin
+            idle_beats_q <= idle_beats_q + 3'd1;
+        end
+    end
+
+    assign frame_allowed = idle_beats_q[2];
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             encode_q <= 1'b0;
@@ -269,8 +319,8 @@ module dhp_link (
     assign rb_drop = rb_drop_q;
 
     // frame choice at a beat boundary, read-back first
-    assign start_readback = handoff && !in_frame_q && !halt && (rb_count_q != 3'd0);
-    assign desc_ready = handoff && !in_frame_q && !halt && (rb_count_q == 3'd0);
+    assign start_readback = handoff && frame_allowed && !in_frame_q && !halt && (rb_count_q != 3'd0);
+    assign desc_ready = handoff && frame_allowed && !in_frame_q && !halt && (rb_count_q == 3'd0);
     assign start_data = desc_ready && desc_valid;
     assign frame_start = start_readback || start_data;
 
@@ -396,6 +446,9 @@ module dhp_link (
         end
     end
 
+    // A frame never starts before four idle beats after a reset.
+    idle_before_frame: assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && !idle_beats_q[2]));
+
     // An incomplete beat at its handoff would put stale bytes on the lanes.
     beat_complete: assert property (@(posedge clk) disable iff (!rst_n) !(rst_n && handoff && in_frame_q && !halt) || slot_q == 3'd6);
 
diff --git a/rtl/dhp_mbist.sv b/rtl/dhp_mbist.sv
index 33668cf..67e1e1c 100644
--- a/rtl/dhp_mbist.sv
+++ b/rtl/dhp_mbist.sv
@@ -2,13 +2,16 @@
 // When bist_req rises we hold the functional units in reset, leave the macros idle for a few cycles,
 // raise the registered BIST enable and run March C- on port A of all wrappers at once, then read
 // every word again on port B of the two-port wrappers. Each read is compared three cycles later,
-// when its data leaves the wrapper, and the result is kept until rst_n (one run per reset).
+// when its data leaves the wrapper, and the result is kept until rst_n (one complete run per reset).
+// A run stopped before its last port B read goes back to idle, and the next request starts over.
 module dhp_mbist (
     input  logic        clk,
     input  logic        rst_n,
 
     input  logic        bist_req,
     output logic        bist_hold,
+    output logic        units_held,
+    output logic        hold_starting,
 
     output logic        bist_en,
     output logic        bist_a_men,
@@ -65,6 +68,8 @@ module dhp_mbist (
     logic        second_op;
     logic [8:0]  address;
     logic        done_run;
+    logic        hold_next;
+    logic [1:0]  hold_delayed;
 
     logic        single_op;
     logic        is_write;
@@ -107,6 +112,7 @@ module dhp_mbist (
             case (state)
                 IDLE: begin
                     if (bist_req) begin
+                        wait_count <= 2'd0;
                         state <= HOLD;
                     end
                 end
@@ -114,7 +120,7 @@ module dhp_mbist (
                 HOLD: begin
                     wait_count <= wait_count + 2'd1;
                     if (!bist_req) begin
-                        state <= FINISHED;
+                        state <= IDLE;
                     end else if (wait_count == HOLD_LAST) begin
                         state <= ENABLE;
                     end
@@ -178,7 +184,7 @@ module dhp_mbist (
                 end
 
                 TAIL_GUARD: begin
-                    state <= FINISHED;
+                    state <= done_run ? FINISHED : IDLE;
                 end
 
                 default: begin
@@ -275,13 +281,17 @@ module dhp_mbist (
         mismatch[9] = half_bad(fifo_bist_rdata[63:32], check_one[9]);
     end
 
-    // result, kept until rst_n
+    // result, kept until rst_n or the start of the next run
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bist_fail_map <= 10'd0;
             bist_done <= 1'b0;
         end else begin
-            bist_fail_map <= bist_fail_map | (check_macro & mismatch);
+            if ((state == IDLE) && bist_req) begin
+                bist_fail_map <= 10'd0;
+            end else begin
+                bist_fail_map <= bist_fail_map | (check_macro & mismatch);
+            end
             if ((state == FINISHED) && done_run) begin
                 bist_done <= 1'b1;
             end
@@ -289,16 +299,37 @@ module dhp_mbist (
     end
 
     // hold and active follow the request, and stay high until the run has ended
+    assign hold_next = bist_req || ((state != IDLE) && (state != FINISHED));
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bist_hold <= 1'b0;
         end else begin
-            bist_hold <= bist_req || ((state != IDLE) && (state != FINISHED));
+            bist_hold <= hold_next;
         end
     end
 
     assign bist_active = bist_hold;
 
+    // units held
+    // The units on rst_func_n are reset from just after the edge at which bist_hold rises to the
+    // second edge after it falls. A command pulse reaches its unit at the edge that ends it and is
+    // lost when that edge lies in this window, which is the next value of bist_hold, its value and
+    // two delayed copies. A pulse taken at the rising edge itself is cleared at once, so it is lost too.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hold_delayed <= 2'd0;
+        end else begin
+            hold_delayed <= {hold_delayed[0], bist_hold};
+        end
+    end
+
+    assign units_held = hold_next || bist_hold || (|hold_delayed);
+    assign hold_starting = hold_next && !bist_hold;
+
+    // A run always leaves with the macro enables low.
+    idle_enable_low: assert property (@(posedge clk) disable iff (!rst_n) !((state == IDLE) && (bist_en || bist_a_men || bist_b_men)));
+
     // The fail flag is the OR of the map, so that no path ORs the compares of
     // all ten macros in front of one register.
     assign bist_fail = |bist_fail_map;
diff --git a/rtl/dhp_ped.sv b/rtl/dhp_ped.sv
index 9307acb..df3337d 100644
--- a/rtl/dhp_ped.sv
+++ b/rtl/dhp_ped.sv
@@ -34,6 +34,7 @@ module dhp_ped (
     input  logic        ped_fill_start,
     input  logic [7:0]  ped_fill_value,
     output logic        ped_fill_busy,
+    output logic        upload_pending,
     input  logic [7:0]  ped_offset,
 
     input  logic        bist_en,
@@ -72,7 +73,6 @@ module dhp_ped (
     end
 
     // upload buffer
-    logic        upload_pending;
     logic [1:0]  upload_bank;
     logic [8:0]  upload_addr;
     logic [63:0] upload_data;
diff --git a/rtl/dhp_regs.sv b/rtl/dhp_regs.sv
index 1880fa8..e2cad6d 100644
--- a/rtl/dhp_regs.sv
+++ b/rtl/dhp_regs.sv
@@ -38,7 +38,8 @@ module dhp_regs (
     input  logic        trigger_overrun,
     input  logic        cmd_error,
     input  logic        ped_reject,
-    input  logic [2:0]  discard_count,
+    input  logic        bist_refusal,
+    input  logic [3:0]  discard_count,
     input  logic        rb_drop
 );
 
@@ -62,6 +63,7 @@ module dhp_regs (
     localparam logic [7:0] ADDR_SCRATCH       = 8'h10;
     localparam logic [7:0] ADDR_LAST_MEDIAN   = 8'h11;
     localparam logic [7:0] ADDR_BIST_FAIL     = 8'h12;
+    localparam logic [7:0] ADDR_BIST_REFUSALS = 8'h13;
 
     localparam logic [15:0] CHIP_ID = 16'hD4B1;
 
@@ -71,6 +73,8 @@ module dhp_regs (
     logic clear_counters;
     logic [COUNTERS-1:0] count_pulse;
     logic [15:0] counter [COUNTERS];
+    logic [15:0] bist_refusals;
+    logic [15:0] refusals_read;
     logic [16:0] discard_sum;
     logic [15:0] link_discards;
     logic [15:0] scratch;
@@ -122,7 +126,19 @@ module dhp_regs (
         end
     end
 
-    // link discards add up to eight a cycle
+    // Commands refused under the BIST hold count like the events above. The counter stays out of
+    // the array, since a tenth element would move every other counter's flops in the netlist.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            bist_refusals <= 16'h0000;
+        end else if (clear_counters) begin
+            bist_refusals <= 16'h0000;
+        end else if (bist_refusal && (bist_refusals != 16'hFFFF)) begin
+            bist_refusals <= bist_refusals + 16'd1;
+        end
+    end
+
+    // link discards add up to eleven a cycle
     assign discard_sum = {1'b0, link_discards} + {13'd0, discard_count} + {16'd0, rb_drop};
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -164,6 +180,10 @@ module dhp_regs (
         endcase
     end
 
+    // BIST_REFUSALS is read beside the multiplexer, so that a gate-level change leaves the
+    // multiplexer as it is.
+    assign refusals_read = (reg_addr == ADDR_BIST_REFUSALS) ? bist_refusals : 16'h0000;
+
     // read-back answer
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -174,7 +194,7 @@ module dhp_regs (
             rb_valid <= reg_rd;
             if (reg_rd) begin
                 rb_addr <= reg_addr;
-                rb_data <= read_value;
+                rb_data <= read_value | refusals_read;
             end
         end
     end
