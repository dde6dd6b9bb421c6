diff --git a/tb/dhp_tb.sv b/tb/dhp_tb.sv
index 82fa2fe..0a4dfd8 100644
--- a/tb/dhp_tb.sv
+++ b/tb/dhp_tb.sv
@@ -24,6 +24,7 @@ module dhp_tb;
   localparam logic [7:0] REG_SCRATCH = 8'h10;
   localparam logic [7:0] REG_LAST_MEDIAN = 8'h11;
   localparam logic [7:0] REG_BIST_FAIL = 8'h12;
+  localparam logic [7:0] REG_BIST_REFUSALS = 8'h13;
 
   localparam logic [7:0] OP_WRITE = 8'h10;
   localparam logic [7:0] OP_READ = 8'h11;
@@ -36,6 +37,12 @@ module dhp_tb;
   localparam int EXPECT_EITHER = 2;
   localparam int EXPECT_DISCARD = 3;
 
+  localparam int SYMBOL_CYCLES = 30;
+  localparam int HOLD_TRIGGER = 0;
+  localparam int HOLD_READ = 1;
+  localparam int HOLD_FILL = 2;
+  localparam int HOLD_ROW = 3;
+
   // pins
   logic        core_clk;
   logic        rst_n;
@@ -82,7 +89,8 @@ module dhp_tb;
   string test_name;
   int unsigned seed = 1;
   realtime core_period = 8.333;
-  realtime time_limit = 2_000_000.0;
+  // the BIST hold and link reset sweeps take the bist and linkreset runs close to 2 ms
+  realtime time_limit = 4_000_000.0;
   int errors = 0;
 
   function automatic void fail(input string message);
@@ -616,6 +624,7 @@ module dhp_tb;
     trigger_count = 0;
     quiet_link(1'b0);
     link.expect_reset_start();
+    link.start_watch();
   endtask
 
   task automatic wait_training();
@@ -661,6 +670,501 @@ module dhp_tb;
     $finish;
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // Core edges, BIST holds and commands placed on a given edge
+
+  logic [15:0] scratch_value = 16'h0000;
+  int pedestal_row = 1;
+
+  // index of the latest core edge, as the command sender counts them
+  function automatic int edge_now();
+    return int'(cmd.cycle) - 1;
+  endfunction
+
+  // returns 1 ns after core edge `target`
+  task automatic wait_edge(input int target);
+    #0.5;
+    check(edge_now() < target, $sformatf("core edge %0d had passed at edge %0d", target, edge_now()));
+    while (edge_now() < target) begin
+      @(posedge core_clk);
+      #1.0;
+    end
+  endtask
+
+  // first symbol start of the command lane at or after core edge `target`
+  function automatic int symbol_start(input int target);
+    int start;
+    start = int'(cmd.load_cycle);
+    while (start < target) start += SYMBOL_CYCLES;
+    return start;
+  endfunction
+
+  // returns when a packet pushed at once starts at symbol start `start`
+  task automatic wait_symbol(input int start);
+    wait_edge(start - SYMBOL_CYCLES);
+    check(int'(cmd.load_cycle) == start - SYMBOL_CYCLES && cmd.queue.size() == 0,
+          $sformatf("command lane not idle before edge %0d", start));
+  endtask
+
+  // end of the last pedestal of word `word` of a row packet that starts at `start`
+  function automatic int word_end(input int start, input int word);
+    return start + SYMBOL_CYCLES * (8 * word + 11);
+  endfunction
+
+  function automatic void trigger_packet(input logic [15:0] number);
+    packet_start(OP_TRIGGER);
+    cmd.push(1'b0, number[15:8], 2'd0);
+    cmd.push(1'b0, number[7:0], 2'd0);
+    packet_end();
+  endfunction
+
+  function automatic void drop_readback(input int id);
+    foreach (readback_queue[i]) begin
+      if (readback_queue[i].id == id) begin
+        readback_queue.delete(i);
+        return;
+      end
+    end
+  endfunction
+
+  // the hold restarts the receiver, the frame and trigger numbering and the link
+  function automatic void after_hold();
+    model_reset();
+    trigger_count = 0;
+  endfunction
+
+  // bist_en high from core edge `rise` to core edge `fall`
+  task automatic hold_window(input int rise, input int fall);
+    wait_edge(rise);
+    quiet_link(1'b1);
+    bist_en = 1'b1;
+    wait_edge(fall);
+    bist_en = 1'b0;
+    wait_edge(fall + 6);
+    after_hold();
+    quiet_link(1'b0);
+  endtask
+
+  // a trigger that reaches the frame manager in the middle of a hold
+  task automatic refused_trigger();
+    int start;
+    cmd.wait_sent();
+    start = symbol_start(edge_now() + 60);
+    wait_symbol(start);
+    trigger_packet(16'h7000);
+    hold_window(start + 4 * SYMBOL_CYCLES, start + 7 * SYMBOL_CYCLES);
+    cmd.wait_sent();
+    core_cycles(200);
+  endtask
+
+  // a whole memory test: bist_en high until lane 0 shows done
+  task automatic full_test(input string label);
+    int done_cycles;
+    int fail_seen;
+    int done_seen;
+    quiet_link(1'b1);
+    link.enabled = 1'b0;
+    bist_en = 1'b1;
+    core_cycles(100);
+    done_cycles = 0;
+    fail_seen = 0;
+    done_seen = 0;
+    while (done_seen < 20 && done_cycles < 12000) begin
+      @(posedge lnk_clk);
+      done_cycles += 2;
+      if (lnk_data[1]) fail_seen++;
+      if (lnk_data[0]) done_seen++;
+    end
+    check(done_seen > 0, $sformatf("full test after %s: BIST never done", label));
+    check(fail_seen == 0, $sformatf("full test after %s: BIST fail on good macros", label));
+    bist_en = 1'b0;
+    core_cycles(20);
+    after_hold();
+    for (int r = 0; r < 64; r++) for (int ch = 0; ch < 256; ch++) pedestal[r][ch] = 8'h00;
+    link.enabled = 1'b1;
+    quiet_link(1'b0);
+    core_cycles(200);
+    reg_check(REG_STATUS, 16'h0008, 16'h0018);
+  endtask
+
+  // a short frame through pedestal rows 0 to `rows` - 1
+  task automatic table_frame(input int rows);
+    int number;
+    wait_adc_idle();
+    number = next_frame;
+    push_frame(rows, 2, 6);
+    push_frame(1, 0, 0);
+    adc_idle(4);
+    wait_closed(number, 300.0);
+    send_trigger(number, EXPECT_DATA);
+    wait_frames_done(100_000.0);
+  endtask
+
+  function automatic string hold_end_name(input bit at_end);
+    if (at_end) return "end";
+    return "start";
+  endfunction
+
+  function automatic string hold_name(input int kind);
+    case (kind)
+      HOLD_TRIGGER: return "trigger";
+      HOLD_READ: return "read";
+      HOLD_FILL: return "fill";
+      default: return "row packet";
+    endcase
+  endfunction
+
+  // One command against one hold. The command's last symbol (for a row packet, the last pedestal
+  // of its first word) ends at core edge `reference`. bist_en rises `offset` cycles after that
+  // edge, or falls then when `at_end` is set. The outcome is A (acted), R (counted in
+  // BIST_REFUSALS), D (counted in LINK_DISCARDS) or X (none or several).
+  task automatic hold_case(input int kind, input bit at_end, input int offset, inout logic [15:0] refusals,
+                           inout logic [15:0] other, output string outcome);
+    int start;
+    int reference;
+    int rise;
+    int fall;
+    int id;
+    int row;
+    int acted;
+    int refused;
+    int dropped;
+    bit answered;
+    logic [15:0] value;
+    logic [7:0] values [256];
+    trigger_t entry;
+
+    cmd.wait_sent();
+    wait_frames_done(50_000.0);
+    case (kind)
+      HOLD_TRIGGER: reference = 5;
+      HOLD_ROW: reference = 11;
+      default: reference = 4;
+    endcase
+    start = symbol_start(edge_now() + 60);
+    reference = start + SYMBOL_CYCLES * reference;
+    if (at_end) begin
+      fall = reference + offset;
+      rise = (kind == HOLD_ROW) ? start + SYMBOL_CYCLES : fall - 40;
+    end else begin
+      rise = reference + offset;
+      fall = rise + 40;
+    end
+
+    wait_symbol(start);
+    case (kind)
+      HOLD_TRIGGER: begin
+        trigger_packet(16'h7000);
+        // the numbering starts again after the hold, so an answer carries trigger number 0
+        if (at_end) begin
+          entry.frame = 16'h7000;
+          entry.trigger = 0;
+          entry.kind = EXPECT_MISS;
+          entry.words = 0;
+          trigger_queue.push_back(entry);
+        end
+      end
+      HOLD_READ: id = reg_read_expect(REG_SCRATCH, scratch_value, 16'hFFFF);
+      HOLD_FILL: begin
+        ped_fill(8'h60);
+        if (at_end) id = reg_read_expect(REG_STATUS, 16'h0000, 16'h0000);
+      end
+      default: begin
+        row = pedestal_row++;
+        for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h48, 8'h10));
+        ped_row(row, values, 16, 1'b0);
+      end
+    endcase
+    hold_window(rise, fall);
+    cmd.wait_sent();
+    if (edge_now() < fall + 500) wait_edge(fall + 500);
+
+    // answers first, so that no later read-back is taken for one that never came
+    answered = 1'b0;
+    if (kind == HOLD_TRIGGER && at_end) begin
+      answered = trigger_queue.size() == 0;
+      trigger_queue.delete();
+    end
+    if (kind == HOLD_READ) begin
+      answered = readback_value.exists(id);
+      if (!answered) drop_readback(id);
+    end
+    if (kind == HOLD_FILL && at_end) wait_readback(id);
+
+    reg_read(REG_BIST_REFUSALS, value);
+    refused = int'(16'(value - refusals));
+    refusals = value;
+    acted = 0;
+    dropped = 0;
+    case (kind)
+      HOLD_TRIGGER: begin
+        reg_read(REG_TRIGGERS, value);
+        acted = int'(16'(value - other));
+        other = value;
+        if (at_end) begin
+          check(answered == (acted == 1), $sformatf("trigger at the end of the hold, offset %0d: answered %0d, TRIGGERS +%0d",
+                                                     offset, answered, acted));
+        end
+      end
+      HOLD_READ: begin
+        reg_read(REG_LINK_DISCARDS, value);
+        dropped = int'(16'(value - other));
+        other = value;
+        acted = int'(answered);
+      end
+      HOLD_FILL: begin
+        // a fill stopped by the hold leaves no trace, so only the count is known at the start
+        if (at_end) acted = int'(readback_value[id][0]);
+        else acted = int'(refused == 0);
+      end
+      default: begin
+        reg_read(REG_CMD_ERRORS, value);
+        acted = int'(16'(value - other));
+        other = value;
+        if (acted == 1) for (int ch = 0; ch < 16; ch++) pedestal[row][ch] = values[ch];
+      end
+    endcase
+    check(acted + refused + dropped == 1,
+          $sformatf("%s at the %s of the hold, offset %0d: acted %0d, BIST_REFUSALS +%0d, LINK_DISCARDS +%0d",
+                    hold_name(kind), hold_end_name(at_end), offset, acted, refused, dropped));
+    if (acted + refused + dropped != 1) outcome = "X";
+    else if (acted == 1) outcome = "A";
+    else if (refused == 1) outcome = "R";
+    else outcome = "D";
+  endtask
+
+  // offset of the last refused command at the start of the hold, or of the first at its end
+  function automatic int held_edge(input string outcomes, input int first, input bit at_end);
+    int found;
+    found = 1000;
+    for (int i = 0; i < outcomes.len(); i++) begin
+      if (outcomes.getc(i) == "R" && (!at_end || found == 1000)) found = first + i;
+    end
+    return found;
+  endfunction
+
+  // One command on each offset from `first` to `last`. The held edges form one run, at the low
+  // offsets for the start of the hold and at the high ones for its end.
+  task automatic hold_sweep(input int kind, input bit at_end, input int first, input int last, output string outcomes);
+    logic [15:0] refusals;
+    logic [15:0] other;
+    string outcome;
+    bit refused_seen;
+    bit other_seen;
+    bit ordered;
+    reg_read(REG_BIST_REFUSALS, refusals);
+    case (kind)
+      HOLD_TRIGGER: reg_read(REG_TRIGGERS, other);
+      HOLD_READ: reg_read(REG_LINK_DISCARDS, other);
+      HOLD_ROW: reg_read(REG_CMD_ERRORS, other);
+      default: other = 16'h0000;
+    endcase
+    outcomes = "";
+    for (int offset = first; offset <= last; offset++) begin
+      hold_case(kind, at_end, offset, refusals, other, outcome);
+      outcomes = {outcomes, outcome};
+    end
+    $display("%0t: %s at the %s of the hold, offsets %0d to %0d: %s", $realtime, hold_name(kind),
+             hold_end_name(at_end), first, last, outcomes);
+
+    refused_seen = 1'b0;
+    other_seen = 1'b0;
+    ordered = 1'b1;
+    for (int i = 0; i < outcomes.len(); i++) begin
+      if (outcomes.getc(i) == "R") begin
+        if (other_seen && !at_end) ordered = 1'b0;
+        refused_seen = 1'b1;
+      end else begin
+        if (refused_seen && at_end) ordered = 1'b0;
+        other_seen = 1'b1;
+      end
+    end
+    check(refused_seen && other_seen, $sformatf("%s sweep at the %s of the hold saw one outcome only",
+                                                hold_name(kind), hold_end_name(at_end)));
+    check(ordered, $sformatf("%s sweep at the %s of the hold: refused edges are not one run",
+                             hold_name(kind), hold_end_name(at_end)));
+  endtask
+
+  // Full row packets. The first sees a hold between two words, which it outlives, and then a hold
+  // over word 20, which refuses it. The opcode of the second comes during a hold that ends before
+  // its first word.
+  task automatic row_packet_holds();
+    int start;
+    int row;
+    logic [7:0] values [256];
+    logic [15:0] refusals;
+    logic [15:0] errors_before;
+    reg_read(REG_BIST_REFUSALS, refusals);
+    reg_read(REG_CMD_ERRORS, errors_before);
+    for (int packet = 0; packet < 2; packet++) begin
+      row = pedestal_row++;
+      for (int ch = 0; ch < 256; ch++) values[ch] = 8'($urandom_range(8'h48, 8'h10));
+      cmd.wait_sent();
+      wait_frames_done(50_000.0);
+      start = symbol_start(edge_now() + 60);
+      wait_symbol(start);
+      ped_row(row, values, 256, 1'b0);
+      if (packet == 0) begin
+        hold_window(word_end(start, 3) + 60, word_end(start, 3) + 120);
+        hold_window(word_end(start, 20) - 100, word_end(start, 20) + 60);
+        for (int ch = 0; ch < 160; ch++) pedestal[row][ch] = values[ch];
+      end else begin
+        hold_window(start + SYMBOL_CYCLES, word_end(start, 0) - 100);
+        for (int ch = 0; ch < 256; ch++) pedestal[row][ch] = values[ch];
+      end
+      cmd.wait_sent();
+      core_cycles(100);
+      reg_check(REG_BIST_REFUSALS, 16'(refusals + 16'(packet == 0 ? 1 : 0)));
+      reg_check(REG_CMD_ERRORS, errors_before);
+      refusals = 16'(refusals + 16'(packet == 0 ? 1 : 0));
+    end
+  endtask
+
+  // Link resets across the end of a frame. Command symbols fall on only two phases of the 20-cycle
+  // beat, so each pass starts with rst_n released one core cycle later than the pass before, which
+  // moves the beats by one cycle against the command lane. Two frames of 55 and 53 beats give the
+  // other phases within a pass. The offset is the end of the reset write's K29.7 less the core edge
+  // at which the monitor has the frame's last beat.
+  task automatic link_reset_sweep();
+    int first;
+    int last;
+    int words;
+    int beats;
+    int frame_start;
+    int frame;
+    int last_beat;
+    int write_start;
+    int offset;
+    int reads;
+    int answered;
+    int expected;
+    int delta;
+    int residue;
+    int release_edge;
+    int limit;
+    int ids [4];
+    bit whole;
+    bit unclear;
+    bit pass_done;
+    int unsigned starts;
+    logic [15:0] value;
+    logic [15:0] discards;
+    string outcome [int];
+    string line;
+    logic [7:0] pixels [256];
+    first = -46;
+    last = 0;
+
+    for (int pass = 0; pass < 10; pass++) begin
+      cmd.wait_sent();
+      wait_frames_done(50_000.0);
+      wait_adc_idle();
+      release_edge = ((edge_now() + 100) / 60) * 60 + pass;
+      wait_edge(release_edge - 13);
+      adc.flush();
+      chip_reset(100.0);
+      model_reset();
+      adc_idle(4);
+      for (int f = 0; f < 2; f++) begin
+        for (int r = 0; r < 10; r++) begin
+          make_row(r, 40, (f == 1 && r == 9) ? 4 : 12, pixels);
+          adc_row(pixels, r == 0, 32);
+        end
+      end
+      push_frame(1, 0, 0);
+      wait_training();
+      wait_closed(1, 300.0);
+      discards = 16'h0000;
+      residue = -1;
+      pass_done = 1'b0;
+
+      for (int point = 0; point < 8 && !pass_done; point++) begin
+        cmd.wait_sent();
+        wait_frames_done(50_000.0);
+        core_cycles(7 * point);
+        reads = (pass + point) % 5;
+        frame = point % 2;
+        words = frames[frame].words.size();
+        beats = (10 + 8 * words + 5) / 6;
+        send_trigger(frame, EXPECT_DATA);
+        starts = link.start_beats;
+        limit = edge_now() + 4000;
+        while (link.start_beats == starts && edge_now() < limit) begin
+          @(posedge core_clk);
+          #1.0;
+        end
+        check(link.start_beats != starts, "no start beat for the frame before a link reset");
+        frame_start = edge_now();
+        last_beat = frame_start + 20 * beats;
+        for (int i = 0; i < reads; i++) ids[i] = reg_read_expect(REG_SCRATCH, 16'h0000, 16'hFFFF);
+
+        // a symbol start for the reset write, preferring an offset not tried yet
+        write_start = symbol_start(edge_now() + 31 + 5 * SYMBOL_CYCLES * reads);
+        offset = 1000;
+        for (int candidate = write_start; candidate + 6 * SYMBOL_CYCLES - last_beat <= last; candidate += SYMBOL_CYCLES) begin
+          if (candidate + 6 * SYMBOL_CYCLES - last_beat < first) continue;
+          if (offset == 1000 || !outcome.exists(candidate + 6 * SYMBOL_CYCLES - last_beat)) begin
+            offset = candidate + 6 * SYMBOL_CYCLES - last_beat;
+            write_start = candidate;
+            if (!outcome.exists(offset)) break;
+          end
+        end
+        if (offset == 1000) begin
+          fail("no symbol start for a link reset at the end of the frame");
+          break;
+        end
+
+        wait_symbol(write_start);
+        quiet_link(1'b1);
+        reg_write(REG_CONTROL, 16'h0002);
+        reg_write(REG_CONTROL, 16'h0000);
+        wait_edge(write_start + 6 * SYMBOL_CYCLES + 30);
+        quiet_link(1'b0);
+        cmd.wait_sent();
+        wait_edge(edge_now() + 300);
+
+        // every frame or read-back that the reset stopped is counted once
+        whole = trigger_queue.size() == 0;
+        if (!whole) begin
+          outstanding_words -= trigger_queue[0].words;
+          trigger_queue.delete();
+        end
+        answered = 0;
+        for (int i = 0; i < reads; i++) begin
+          if (readback_value.exists(ids[i])) answered++;
+          else drop_readback(ids[i]);
+        end
+        // Lanes that were low anyway at the end of the frame hide a reset that cleared them there,
+        // so such a frame may count either way.
+        unclear = whole && link.low_from <= link.data_end_sample;
+        expected = (whole ? 0 : 1) + reads - answered;
+        reg_read(REG_LINK_DISCARDS, value);
+        delta = int'(16'(value - discards));
+        discards = value;
+        check(delta == expected || (unclear && delta == expected + 1),
+              $sformatf("link reset at offset %0d, %0d reads queued: LINK_DISCARDS +%0d, expected +%0d (frame received whole %0d, %0d reads answered)",
+                        offset, reads, delta, expected, whole, answered));
+        outcome[offset] = whole ? (unclear ? "u" : "w") : "c";
+
+        if (residue < 0) residue = ((offset % 10) + 10) % 10;
+        pass_done = 1'b1;
+        for (int o = first; o <= last; o++) begin
+          if (((o % 10) + 10) % 10 == residue && !outcome.exists(o)) pass_done = 1'b0;
+        end
+      end
+    end
+
+    line = "";
+    for (int o = first; o <= last; o++) begin
+      if (outcome.exists(o)) line = {line, outcome[o]};
+      else begin
+        line = {line, "-"};
+        fail($sformatf("no link reset tried at offset %0d", o));
+      end
+    end
+    $display("link resets at offsets %0d to %0d (c cut, w whole, u whole with a low tail): %s", first, last, line);
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Runs
 
@@ -1003,6 +1507,9 @@ module dhp_tb;
     reg_check(REG_LINK_DISCARDS, 16'd5);
     reg_check(REG_TRIGGERS, 16'd6);
     check(discards_seen == 5, $sformatf("%0d frames discarded, expected 5", discards_seen));
+
+    // link resets on every core edge across the end of a frame, with read-backs queued behind it
+    link_reset_sweep();
   endtask
 
   // rows and frames of the wrong length
@@ -1276,6 +1783,19 @@ module dhp_tb;
       wait_frames_done(100_000.0);
       reg_check(REG_TRIGGERS, 16'd1);
     end
+
+    // a miss frame waits while the link is in reset and goes out after four idle beats
+    quiet_link(1'b1);
+    reg_write(REG_CONTROL, 16'h0002);
+    send_trigger(16'h7000, EXPECT_MISS);
+    cmd.wait_sent();
+    quiet_link(1'b0);
+    reg_write(REG_CONTROL, 16'h0000);
+    cmd.wait_sent();
+    wait_frames_done(100_000.0);
+    check(link.early_starts == 0, "a frame started less than four beats after a link reset");
+    reg_check(REG_LINK_DISCARDS, 16'h0000);
+    reg_check(REG_MISSES, 16'd1);
   endtask
 
   // pedestal uploads, fills and the fill-busy rejection
@@ -1380,6 +1900,10 @@ module dhp_tb;
     reg_check(8'h13, 16'h0000);
     reg_check(8'h7F, 16'h0000);
     reg_check(8'hFF, 16'h0000);
+
+    // a trigger during a hold is counted; the hold stops a test, so the table is loaded after it
+    refused_trigger();
+    reg_check(REG_BIST_REFUSALS, 16'h0001);
     fill_and_wait(8'h40);
 
     // access rules
@@ -1396,12 +1920,14 @@ module dhp_tb;
     reg_write(REG_FRAMES, 16'h1234);
     reg_write(REG_LAST_MEDIAN, 16'h00FF);
     reg_write(REG_BIST_FAIL, 16'h03FF);
+    reg_write(REG_BIST_REFUSALS, 16'h1234);
     reg_write(8'h20, 16'h5555);
     reg_check(REG_ID, 16'hD4B1);
     reg_check(REG_STATUS, 16'h0002);
     reg_check(REG_FRAMES, 16'h0000);
     reg_check(REG_LAST_MEDIAN, 16'h0000);
     reg_check(REG_BIST_FAIL, 16'h0000);
+    reg_check(REG_BIST_REFUSALS, 16'h0001);
     reg_check(8'h20, 16'h0000);
 
     // reads return the value after every earlier write, in request order
@@ -1464,11 +1990,13 @@ module dhp_tb;
     reg_check(REG_PED_REJECTS, 16'd0);
     reg_check(REG_LINK_DISCARDS, 16'd0);
     reg_check(REG_LAST_MEDIAN, 16'(last_median));
+    reg_check(REG_BIST_REFUSALS, 16'h0001);
 
     // clear counters, then count again
     reg_write(REG_CONTROL, 16'h0008);
     reg_check(REG_CONTROL, 16'h0000);
     for (int a = REG_FRAMES; a <= REG_LINK_DISCARDS; a++) reg_check(8'(a), 16'h0000);
+    reg_check(REG_BIST_REFUSALS, 16'h0000);
     packet_start(8'h00);
     packet_end();
     reg_check(REG_CMD_ERRORS, 16'd1);
@@ -1668,10 +2196,59 @@ module dhp_tb;
     int done_cycles;
     int fail_seen;
     int done_seen;
+    int refusals_total;
+    int trigger_start;
+    int trigger_end;
+    int read_start;
+    int read_end;
+    int words;
+    int unsigned starts;
+    logic [15:0] discards;
+    string trigger_outcomes;
+    string fill_outcomes;
+    string outcomes;
     logic [7:0] pixels [256];
     start(200.0);
     fill_and_wait(8'h50);
 
+    // Short requests: one and two cycles, one that stops the march, and one with rst_n in it. None
+    // uses up the test of its rst_n, so the full request after each runs the whole test.
+    for (int variant = 0; variant < 4; variant++) begin
+      if (variant == 1) fill_and_wait(8'h50);
+      quiet_link(1'b1);
+      case (variant)
+        0: hold_window(edge_now() + 2, edge_now() + 3);
+        1: hold_window(edge_now() + 2, edge_now() + 4);
+        2: hold_window(edge_now() + 2, edge_now() + 1500);
+        default: begin
+          bist_en = 1'b1;
+          core_cycles(300);
+          chip_reset(100.0);
+          core_cycles(300);
+          bist_en = 1'b0;
+          core_cycles(40);
+          after_hold();
+          quiet_link(1'b0);
+          wait_training();
+        end
+      endcase
+      core_cycles(100);
+      reg_check(REG_STATUS, 16'h0000, 16'h0018);
+      reg_check(REG_BIST_FAIL, 16'h0000);
+      // stopped before the BIST enables rose, so the pedestal table is as it was
+      if (variant < 2) table_frame(4);
+      case (variant)
+        0: full_test("a one-cycle request");
+        1: full_test("a two-cycle request");
+        2: full_test("a request that stopped the march");
+        default: full_test("rst_n during a request");
+      endcase
+      chip_reset(200.0);
+      model_reset();
+      wait_training();
+    end
+    fill_and_wait(8'h50);
+
     number = next_frame;
     for (int f = 0; f < 3; f++) push_frame(64, 4, 8);
     wait_closed(number, 500.0);
@@ -1724,6 +2301,89 @@ module dhp_tb;
     send_trigger(number, EXPECT_DATA);
     wait_frames_done(100_000.0);
     reg_check(REG_STATUS, 16'h000A, 16'h001B);
+
+    // Three copies of a small frame, one on the lanes and two in the FIFO behind it. A hold that
+    // starts then discards all three and counts them, as a link reset does.
+    wait_adc_idle();
+    number = next_frame;
+    push_frame(24, 4, 8);
+    push_frame(1, 0, 0);
+    adc_idle(4);
+    wait_closed(number, 300.0);
+    reg_read(REG_LINK_DISCARDS, discards);
+    words = frames[number].words.size();
+    check(words >= 20 && 3 * words <= 512, $sformatf("frame of %0d words for the hold over queued frames", words));
+    starts = link.start_beats;
+    for (int i = 0; i < 3; i++) send_trigger(number, EXPECT_DISCARD);
+    cmd.wait_sent();
+    core_cycles(8 * words);
+    hold_window(edge_now() + 2, edge_now() + 4);
+    check(link.start_beats == starts + 1, $sformatf("hold over queued frames: %0d frames started, expected 1",
+                                                    link.start_beats - starts));
+    trigger_queue.delete();
+    outstanding_words = 0;
+    core_cycles(200);
+    reg_check(REG_LINK_DISCARDS, 16'(discards + 16'd3));
+
+    // commands on each core edge around both ends of the hold, which now only holds the units
+    scratch_value = 16'hB157;
+    reg_write(REG_SCRATCH, scratch_value);
+    hold_sweep(HOLD_TRIGGER, 1'b0, -3, 8, trigger_outcomes);
+    trigger_start = held_edge(trigger_outcomes, -3, 1'b0);
+    hold_sweep(HOLD_FILL, 1'b0, -3, 8, fill_outcomes);
+    check(fill_outcomes == trigger_outcomes, "fills and triggers refused on different edges at the start of the hold");
+    refusals_total = 0;
+    for (int i = 0; i < trigger_outcomes.len(); i++) refusals_total += int'(trigger_outcomes.getc(i) == "R");
+    for (int i = 0; i < fill_outcomes.len(); i++) refusals_total += int'(fill_outcomes.getc(i) == "R");
+    hold_sweep(HOLD_READ, 1'b0, -3, 10, outcomes);
+    read_start = held_edge(outcomes, -3, 1'b0);
+    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
+    hold_sweep(HOLD_TRIGGER, 1'b1, -5, 5, outcomes);
+    trigger_end = held_edge(outcomes, -5, 1'b1);
+    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
+    hold_sweep(HOLD_FILL, 1'b1, -5, 5, fill_outcomes);
+    check(fill_outcomes == outcomes, "fills and triggers refused on different edges at the end of the hold");
+    for (int i = 0; i < fill_outcomes.len(); i++) refusals_total += int'(fill_outcomes.getc(i) == "R");
+    hold_sweep(HOLD_READ, 1'b1, -10, 5, outcomes);
+    read_end = held_edge(outcomes, -10, 1'b1);
+    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
+
+    // Held from the edge at which bist_hold rises, three edges after bist_en, to the release five
+    // edges after bist_en falls, so the two runs of held offsets are two edges apart. A read-back
+    // reaches the link one edge after a trigger reaches the frame manager.
+    check(trigger_start - trigger_end == 2, $sformatf("held edges for triggers: last at offset %0d at the start, first at %0d at the end",
+                                                      trigger_start, trigger_end));
+    check(read_start == trigger_start + 1 && read_end == trigger_end + 1,
+          $sformatf("held edges for reads at offsets %0d and %0d, for triggers at %0d and %0d",
+                    read_start, read_end, trigger_start, trigger_end));
+
+    // row packets on a known table, then a frame through every row that they wrote
+    fill_and_wait(8'h50);
+    hold_sweep(HOLD_ROW, 1'b0, 0, 7, outcomes);
+    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
+    hold_sweep(HOLD_ROW, 1'b1, -3, 4, outcomes);
+    for (int i = 0; i < outcomes.len(); i++) refusals_total += int'(outcomes.getc(i) == "R");
+    row_packet_holds();
+    refusals_total++;
+    table_frame(pedestal_row);
+    reg_check(REG_BIST_REFUSALS, 16'(refusals_total));
+
+    // kept by both soft resets, cleared by clear_counters and by rst_n
+    quiet_link(1'b1);
+    reg_write(REG_CONTROL, 16'h0003);
+    reg_write(REG_CONTROL, 16'h0000);
+    cmd.wait_sent();
+    model_cut();
+    quiet_link(1'b0);
+    reg_check(REG_BIST_REFUSALS, 16'(refusals_total));
+    reg_write(REG_CONTROL, 16'h0008);
+    reg_check(REG_BIST_REFUSALS, 16'h0000);
+    refused_trigger();
+    reg_check(REG_BIST_REFUSALS, 16'h0001);
+    chip_reset(200.0);
+    model_reset();
+    wait_training();
+    reg_check(REG_BIST_REFUSALS, 16'h0000);
   endtask
 
   // ---------------------------------------------------------------------------------------------
diff --git a/tb/dhp_tb_cmd.sv b/tb/dhp_tb_cmd.sv
index d4286cd..80745c0 100644
--- a/tb/dhp_tb_cmd.sv
+++ b/tb/dhp_tb_cmd.sv
@@ -28,6 +28,8 @@ module dhp_tb_cmd
   int bit_index = 10;
   logic [29:0] history = '0;
   int unsigned cycle = 0;
+  // core edge at which the latest symbol started; symbols start every 30 edges
+  int unsigned load_cycle = 0;
   int unsigned symbols_sent = 0;
   int unsigned data_sent = 0;
   int bench_errors = 0;
@@ -101,6 +103,7 @@ module dhp_tb_cmd
     logic value;
     if (int'(cycle % 3) == phase) begin
       if (bit_index == 10) begin
+        load_cycle = cycle;
         shift = next_code();
         bit_index = 0;
       end
diff --git a/tb/dhp_tb_link.sv b/tb/dhp_tb_link.sv
index 39d6820..028475c 100644
--- a/tb/dhp_tb_link.sv
+++ b/tb/dhp_tb_link.sv
@@ -38,6 +38,31 @@ module dhp_tb_link
   realtime frame_start = 0.0;
   realtime last_edge = 0.0;
 
+  // start beats seen, for tests that time a command against a frame
+  int unsigned start_beats = 0;
+
+  // lnk_clk edges, the last one with a lane high, and where the lanes went low for a reset
+  int unsigned samples = 0;
+  int unsigned last_high = 0;
+  int unsigned low_from = 0;
+  int unsigned data_end_sample = 0;
+
+  // Beats after a reset. A K28.5 at negative disparity starts with two low bits, so when the lanes
+  // come back with it the comma on lane 0 completes seven edges after the first high bit on lanes 2
+  // to 5. The watch locks on that comma, which also serves after a BIST hold, where the beat phase
+  // starts again, and then counts the idle beats.
+  bit watch = 1'b0;
+  bit watch_locked = 1'b0;
+  int watch_bits = 0;
+  logic [9:0] watch_shift [6];
+  realtime watch_edge = 0.0;
+  int low_bits = 0;
+  bit reset_seen = 1'b0;
+  bit returning = 1'b0;
+  int unsigned return_sample = 0;
+  int idle_after_reset = 0;
+  int early_starts = 0;
+
   function automatic void fail(input string message);
     if (lenient) return;
     errors++;
@@ -66,6 +91,91 @@ module dhp_tb_link
     reset_start = 1'b1;
   endfunction
 
+  function automatic void start_watch();
+    watch = 1'b1;
+    watch_locked = 1'b0;
+    watch_edge = 0.0;
+    reset_seen = 1'b1;
+    returning = 1'b0;
+    idle_after_reset = 0;
+  endfunction
+
+  function automatic void early_beat(input string what);
+    early_starts++;
+    errors++;
+    $display("BENCH ERROR %0t: link: %s (%b %b %b %b %b %b) after %0d idle beats since the lanes left reset",
+             $realtime, what, watch_shift[0], watch_shift[1], watch_shift[2], watch_shift[3], watch_shift[4],
+             watch_shift[5], idle_after_reset);
+    reset_seen = 1'b0;
+    returning = 1'b0;
+  endfunction
+
+  // A receiver takes its lane alignment as valid after four K28.5 in a row, so every beat up to
+  // the fourth after the lanes come back from a reset must be idle.
+  function automatic void watch_beat();
+    decode_t symbol;
+    bit idle;
+    bit start;
+    idle = 1'b1;
+    start = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      symbol = decode_table[watch_shift[i]];
+      idle &= symbol.valid && symbol.k && symbol.value == K28_5;
+      start &= symbol.valid && symbol.k && symbol.value == K27_7;
+    end
+    if (idle) begin
+      idle_after_reset++;
+      if (idle_after_reset == 4) begin
+        reset_seen = 1'b0;
+        returning = 1'b0;
+      end
+    end else begin
+      if (start) early_beat("frame start beat");
+      else early_beat("non-idle beat");
+    end
+  endfunction
+
+  function automatic void watch_sample();
+    bit comma;
+    if (watch_edge > 0.0 && ($realtime - watch_edge > clock_period + 1.0 || $realtime - watch_edge < clock_period - 1.0)) begin
+      watch_locked = 1'b0;
+      reset_seen = 1'b0;
+      returning = 1'b0;
+    end
+    watch_edge = $realtime;
+    samples++;
+    if (lnk_data != '0) last_high = samples;
+    if (lnk_data[5:2] == '0) low_bits++;
+    else low_bits = 0;
+    // no lane holds one level for more than five bits, so eight low bits on lanes 2 to 5 are a reset
+    if (low_bits == 8) begin
+      low_from = last_high + 1;
+      reset_seen = 1'b1;
+      returning = 1'b0;
+      idle_after_reset = 0;
+    end
+    if (!watch) return;
+    for (int i = 0; i < 6; i++) watch_shift[i] = {watch_shift[i][8:0], lnk_data[i]};
+    if (reset_seen && !returning && lnk_data[5:2] != '0) begin
+      returning = 1'b1;
+      return_sample = samples;
+    end
+    comma = watch_shift[0] == COMMA_NEG || watch_shift[0] == COMMA_POS;
+    watch_bits++;
+    if (comma) begin
+      watch_locked = 1'b1;
+      watch_bits = 10;
+    end
+    if (returning && samples == return_sample + 7 && watch_shift[0] != COMMA_NEG) begin
+      early_beat("first symbol not K28.5");
+      return;
+    end
+    if (watch_locked && watch_bits == 10) begin
+      watch_bits = 0;
+      if (returning && samples >= return_sample + 7) watch_beat();
+    end
+  endfunction
+
   function automatic void finish_frame();
     LinkFrame frame;
     logic [15:0] crc;
@@ -83,6 +193,7 @@ module dhp_tb_link
     end
     frame.start_time = frame_start;
     frame.end_time = $realtime;
+    if (frame.header[63:60] == 4'h5) data_end_sample = samples;
     if (!frame.crc_ok) fail($sformatf("bad CRC on frame with header %h", frame.header));
     if (frame.header[63:60] == 4'h5) begin
       data_frames.push_back(frame);
@@ -142,6 +253,7 @@ module dhp_tb_link
     if (all_start) begin
       if (in_frame) abort_frame("start beat inside a frame");
       in_frame = 1'b1;
+      start_beats++;
       current_is_data = 1'b0;
       current_words = 0;
       expected_bytes = 0;
@@ -184,6 +296,7 @@ module dhp_tb_link
   endfunction
 
   always @(posedge lnk_clk) begin
+    watch_sample();
     if (check_clock && last_edge > 0.0) begin
       if ($realtime - last_edge > clock_period + 0.05 || $realtime - last_edge < clock_period - 0.05) begin
         fail($sformatf("lnk_clk period %0.3f ns", $realtime - last_edge));
