// Link unit: frames and read-back values decoded back from the six lanes
`timescale 1ns/1ps
module dhp_link_tb;

    string six_table [32] = '{
        "100111 011000", "011101 100010", "101101 010010", "110001 110001",
        "110101 001010", "101001 101001", "011001 011001", "111000 000111",
        "111001 000110", "100101 100101", "010101 010101", "110100 110100",
        "001101 001101", "101100 101100", "011100 011100", "010111 101000",
        "011011 100100", "100011 100011", "010011 010011", "110010 110010",
        "001011 001011", "101010 101010", "011010 011010", "111010 000101",
        "110011 001100", "100110 100110", "010110 010110", "110110 001001",
        "001110 001110", "101110 010001", "011110 100001", "101011 010100"};
    string four_table [8] = '{
        "1011 0100", "1001 1001", "0101 0101", "1100 0011",
        "1101 0010", "1010 1010", "0110 0110", "1110 0001"};
    string four_alt = "0111 1000";
    string six_k28 = "001111 110000";
    string four_k28 [8] = '{
        "1011 0100", "0110 1001", "1010 0101", "1100 0011",
        "1101 0010", "0101 1010", "1001 0110", "0111 1000"};

    function automatic logic [5:0] bits6(string s);
        logic [5:0] v;
        for (int i = 0; i < 6; i++) v[5 - i] = (s[i] == "1");
        return v;
    endfunction

    function automatic logic [3:0] bits4(string s);
        logic [3:0] v;
        for (int i = 0; i < 4; i++) v[3 - i] = (s[i] == "1");
        return v;
    endfunction

    function automatic int ones(logic [9:0] v, int n);
        int c = 0;
        for (int i = 0; i < n; i++) c += v[i];
        return c;
    endfunction

    function automatic logic [10:0] table_encode(logic [7:0] d, logic k, logic rd);
        int x = d[4:0];
        int y = d[7:5];
        string s6;
        string s4;
        logic [5:0] c6;
        logic [3:0] c4;
        logic rd_mid;
        logic rd_end;
        s6 = (k && x == 28) ? six_k28 : six_table[x];
        c6 = rd ? bits6(s6.substr(7, 12)) : bits6(s6.substr(0, 5));
        rd_mid = (ones({4'd0, c6}, 6) > 3) ? 1'b1 : (ones({4'd0, c6}, 6) < 3) ? 1'b0 : rd;
        if (k && x == 28) begin
            s4 = four_k28[y];
        end else if (y == 7 && (k || (!rd_mid && (x == 17 || x == 18 || x == 20))
                                 || (rd_mid && (x == 11 || x == 13 || x == 14)))) begin
            s4 = four_alt;
        end else begin
            s4 = four_table[y];
        end
        c4 = rd_mid ? bits4(s4.substr(5, 8)) : bits4(s4.substr(0, 3));
        rd_end = (ones({6'd0, c4}, 4) > 2) ? 1'b1 : (ones({6'd0, c4}, 4) < 2) ? 1'b0 : rd_mid;
        return {rd_end, c6, c4};
    endfunction

    function automatic logic [15:0] crc16(byte unsigned b [$]);
        logic [15:0] c = 16'hFFFF;
        foreach (b[n]) begin
            for (int i = 7; i >= 0; i--) begin
                c = (c[15] ^ b[n][i]) ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
            end
        end
        return c;
    endfunction

    // decoding map: {rd, code} -> {rd_after, k, data}
    logic [9:0] decode_map [logic [10:0]];

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        link_reset = 1'b0;
    logic        bist_hold = 1'b0;
    logic        rb_valid = 1'b0;
    logic [7:0]  rb_addr = '0;
    logic [15:0] rb_data = '0;
    logic        rb_drop;
    logic        desc_valid = 1'b0;
    logic        desc_ready;
    logic [15:0] desc_frame = '0;
    logic [7:0]  desc_trigger = '0;
    logic        desc_miss = 1'b0;
    logic        desc_short = 1'b0;
    logic [8:0]  desc_words = '0;
    logic        word_valid = 1'b0;
    logic        word_ready;
    logic [63:0] word_data = '0;
    logic        link_in_reset;
    logic [2:0]  frame_cut;
    logic        hold_start = 1'b0;
    logic        bist_active = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_fail = 1'b0;
    logic [5:0]  scan_out = '0;
    logic [5:0]  lnk_data;
    logic        lnk_clk;

    always #4.1667 clk = !clk;

    dhp_link dut (
        .clk(clk), .rst_n(rst_n), .rst_raw_n(rst_n), .test_mode(test_mode), .link_reset(link_reset),
        .bist_hold(bist_hold), .hold_starting(hold_start), .units_reset(1'b0), .rb_valid(rb_valid), .rb_addr(rb_addr), .rb_data(rb_data),
        .rb_drop(rb_drop), .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_frame(desc_frame),
        .desc_trigger(desc_trigger), .desc_miss(desc_miss), .desc_short(desc_short),
        .desc_words(desc_words), .word_valid(word_valid), .word_ready(word_ready),
        .word_data(word_data), .link_in_reset(link_in_reset), .frame_cut(frame_cut), .bist_active(bist_active),
        .bist_done(bist_done), .bist_fail(bist_fail), .scan_out(scan_out), .lnk_data(lnk_data),
        .lnk_clk(lnk_clk));

    int errors = 0;
    task automatic fail(string what);
        errors++;
        if (errors < 30) $display("%t FAIL %s", $realtime, what);
    endtask

    // frame source in the manner of the frame manager
    typedef struct {
        logic [15:0] frame;
        logic [7:0]  trigger;
        logic        miss;
        logic        short_frame;
        logic [63:0] words [$];
    } frame_t;

    frame_t source_q [$];
    frame_t current;
    int     words_sent = 0;
    bit     sending = 0;
    byte unsigned expect_data [$][$];
    byte unsigned expect_readback [$][$];
    int     trigger_count = 0;

    typedef byte unsigned bytes_t [$];
    function automatic bytes_t word_bytes(logic [63:0] w);
        bytes_t q;
        for (int i = 7; i >= 0; i--) q.push_back(w[8 * i +: 8]);
        return q;
    endfunction

    task automatic add_frame(int words, bit miss, bit short_frame);
        frame_t f;
        byte unsigned b [$];
        f.frame = 16'($urandom);
        f.trigger = 8'(trigger_count);
        trigger_count++;
        f.miss = miss;
        f.short_frame = short_frame;
        for (int i = 0; i < words; i++) f.words.push_back({$urandom, $urandom});
        b = {b, word_bytes({4'h5, f.frame, f.trigger, miss, short_frame, 25'd0, 9'(words)})};
        foreach (f.words[i]) b = {b, word_bytes(f.words[i])};
        expect_data.push_back(b);
        source_q.push_back(f);
    endtask

    always @(posedge clk) begin
        if (link_reset) begin
            source_q.delete();
            sending <= 0;
            desc_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (desc_valid && desc_ready) begin
                current = source_q.pop_front();
                words_sent = 0;
                sending <= (current.words.size() != 0);
                desc_valid <= 1'b0;
            end else if (!sending && source_q.size() != 0 && !desc_valid) begin
                desc_valid <= 1'b1;
                desc_frame <= source_q[0].frame;
                desc_trigger <= source_q[0].trigger;
                desc_miss <= source_q[0].miss;
                desc_short <= source_q[0].short_frame;
                desc_words <= 9'(source_q[0].words.size());
            end
            if (word_valid && word_ready) begin
                words_sent++;
                if (words_sent == current.words.size()) sending <= 0;
            end
            if (sending && words_sent < current.words.size() && ($urandom % 4 != 0)) begin
                word_valid <= 1'b1;
                word_data <= current.words[words_sent];
            end else begin
                word_valid <= 1'b0;
            end
            if (word_valid && word_ready && words_sent < current.words.size()) begin
                word_data <= current.words[words_sent];
            end
        end
    end

    task automatic readback(logic [7:0] addr, logic [15:0] value, bit expect_drop);
        byte unsigned b [$];
        @(negedge clk);
        rb_valid = 1'b1;
        rb_addr = addr;
        rb_data = value;
        @(negedge clk);
        rb_valid = 1'b0;
        if (rb_drop != expect_drop) fail($sformatf("rb_drop %0d for %02x", rb_drop, addr));
        if (!expect_drop) begin
            b = {b, word_bytes({4'h6, addr, value, 36'd0})};
            expect_readback.push_back(b);
        end
    endtask

    // lane receiver
    logic [9:0] window [6];
    bit         aligned = 0;
    int         bit_count = 0;
    logic       lane_rd [6];
    bit         in_frame = 0;
    byte unsigned frame_bytes [$];
    int         frame_length = 0;
    int         frames_data = 0;
    int         frames_readback = 0;
    int         frames_aborted = 0;
    int         idle_beats = 0;
    bit         tolerate = 1;
    bit         receiver_off = 0;
    string      order = "";

    // Symbols as a receiver sees them, each bit taken at the rising edge of lnk_clk that ends it.
    // The serializers' load marks where a symbol starts, and the symbol loaded is kept to compare.
    localparam logic [9:0] K28_5_NEGATIVE = 10'b0011111010;
    localparam logic [9:0] K28_5_POSITIVE = 10'b1100000101;
    localparam logic [9:0] K27_7_NEGATIVE = 10'b1101101000;
    localparam logic [9:0] K27_7_POSITIVE = 10'b0010010111;
    logic [9:0] sent_symbol [6];
    logic [9:0] seen_symbol [6];
    int         seen_bits = -1;
    string      lane_zero_symbols = "";
    bit         watch_symbol = 0;
    bit         watch_started = 0;
    bit         watched_done = 0;
    bit         watched_whole = 0;

    // lanes forced low before the edge: a stop launched at the sampling edge itself comes too late
    logic stopped_before = 1'b0;
    always @(negedge clk) stopped_before = dut.stop_link_q;

    always @(posedge lnk_clk) begin
        if (!rst_n || stopped_before) begin
            seen_bits = -1;
            if (watch_symbol) begin
                watch_symbol = 0;
                watched_done = 1;
            end
        end else begin
            if (seen_bits >= 0 && seen_bits < 10) begin
                for (int i = 0; i < 6; i++) seen_symbol[i] = {seen_symbol[i][8:0], lnk_data[i]};
                seen_bits++;
                if (seen_bits == 10) begin
                    if (seen_symbol[0] == K28_5_NEGATIVE || seen_symbol[0] == K28_5_POSITIVE) begin
                        lane_zero_symbols = {lane_zero_symbols, "i"};
                    end else if (seen_symbol[0] == K27_7_NEGATIVE || seen_symbol[0] == K27_7_POSITIVE) begin
                        lane_zero_symbols = {lane_zero_symbols, "s"};
                    end else begin
                        lane_zero_symbols = {lane_zero_symbols, "d"};
                    end
                    if (watch_symbol && watch_started) begin
                        watch_symbol = 0;
                        watched_done = 1;
                        watched_whole = 1;
                        for (int i = 0; i < 6; i++) if (seen_symbol[i] != sent_symbol[i]) watched_whole = 0;
                    end
                end
            end
            if (dut.load_q) begin
                if (watch_symbol) watch_started = 1;
                sent_symbol[0] = dut.g_lane[0].u_lane.symbol_q;
                sent_symbol[1] = dut.g_lane[1].u_lane.symbol_q;
                sent_symbol[2] = dut.g_lane[2].u_lane.symbol_q;
                sent_symbol[3] = dut.g_lane[3].u_lane.symbol_q;
                sent_symbol[4] = dut.g_lane[4].u_lane.symbol_q;
                sent_symbol[5] = dut.g_lane[5].u_lane.symbol_q;
                seen_bits = 0;
            end
        end
    end

    // discards counted by the link
    int cut_total = 0;
    always @(posedge clk) cut_total += int'(frame_cut);

    // clk_core to clk_link crossings
    // Values are taken in the middle of each core cycle, so the edge between two samples had
    // divider_before as its divider phase, and a clk_link edge follows it when that is 0.
    logic       divider_before = 1'b0;
    logic       hold_q_before = 1'b1;
    logic       stop_before = 1'b1;
    logic [5:0] lanes_before = 6'd0;
    logic       test_mode_before = 1'b0;
    logic       load_before = 1'b0;
    logic [9:0] symbol_before [6];
    logic [2:0] source_before = 3'd0;
    logic [2:0] source_older = 3'd0;
    bit         core_before = 0;
    bit         status_reset_before = 0;

    always @(negedge clk) begin
        logic [9:0] symbol_now [6];
        logic [2:0] status_now;
        bit core_now;
        bit status_reset_now;
        core_now = rst_n;
        status_reset_now = !dut.rst_status_n;
        status_now = {dut.active_q, dut.done_q, dut.fail_q};
        symbol_now[0] = dut.g_lane[0].u_lane.symbol_q;
        symbol_now[1] = dut.g_lane[1].u_lane.symbol_q;
        symbol_now[2] = dut.g_lane[2].u_lane.symbol_q;
        symbol_now[3] = dut.g_lane[3].u_lane.symbol_q;
        symbol_now[4] = dut.g_lane[4].u_lane.symbol_q;
        symbol_now[5] = dut.g_lane[5].u_lane.symbol_q;
        if (core_now && core_before && !test_mode && !divider_before) begin
            if (hold_q_before != dut.hold_q) fail("hold_q changed at a core edge with a clk_link edge");
            if (stop_before != dut.stop_q) fail("stop_q changed at a core edge with a clk_link edge");
            if (dut.load_q != load_before) fail("load_q changed at a core edge with a clk_link edge");
            for (int i = 0; i < 6; i++) begin
                if (symbol_now[i] != symbol_before[i]) fail($sformatf("lane %0d symbol changed at a core edge with a clk_link edge", i));
            end
            // The status flops take what their inputs held before the coincident core edge, or one
            // edge earlier through the core copies, never the value launched at that edge.
            if (!status_reset_now && !status_reset_before) begin
                for (int b = 0; b < 3; b++) begin
                    if (status_now[b] != source_before[b] && status_now[b] != source_older[b]) begin
                        fail($sformatf("status bit %0d on clk_link took the value launched at its own edge", b));
                    end
                end
            end
        end
        // The pads change only after clk_link edges, at a stop as in normal operation, and the
        // asynchronous clear of the serializers finds the lanes already forced low.
        if (core_now && core_before && !test_mode && !test_mode_before && divider_before && lnk_data != lanes_before) begin
            fail($sformatf("lnk_data changed from %b to %b at a core edge without a clk_link edge", lanes_before, lnk_data));
        end
        if (core_now && dut.rst_status_n && !test_mode && dut.hold_q && !dut.stop_link_q) fail("hold_q high while the lanes are not forced low");
        divider_before = dut.divider_q;
        hold_q_before = dut.hold_q;
        stop_before = dut.stop_q;
        lanes_before = lnk_data;
        test_mode_before = test_mode;
        load_before = dut.load_q;
        symbol_before = symbol_now;
        source_older = source_before;
        source_before = {bist_active, bist_done, bist_fail};
        core_before = core_now;
        status_reset_before = status_reset_now;
    end

    // BIST status inputs launched at core edges of one divider phase, as the controller's flops
    // launch them, each change held for `length` edges
    task automatic status_at_phase(int phase, int length);
        for (int step = 1; step < 8; step++) begin
            while (dut.divider_q != phase[0]) @(negedge clk);
            @(posedge clk);
            bist_active <= step[0];
            bist_done <= step[1];
            bist_fail <= step[2];
            repeat (length) @(negedge clk);
            if (lnk_data != (step[0] ? {4'd0, step[2], step[1]} : 6'd0)) begin
                fail($sformatf("status %03b launched at divider phase %0d: lanes %b", step[2:0], phase, lnk_data));
            end
        end
    endtask

    // last beat of a frame: its handoff edge, then a link reset a given number of edges later
    task automatic reset_after_last_beat(int edges, int words, int readbacks, int expect_cut, bit expect_whole);
        bit was_in_frame;
        int cut_before;
        add_frame(words, 0, 0);
        was_in_frame = 0;
        while (1) begin
            @(negedge clk);
            if (was_in_frame && !dut.in_frame_q) break;
            was_in_frame = dut.in_frame_q;
            if (dut.in_frame_q && readbacks != 0) begin
                for (int r = 0; r < readbacks; r++) readback(8'h30 + 8'(r), 16'(r), 0);
                readbacks = 0;
            end
        end
        watch_symbol = 1;
        watch_started = 0;
        watched_done = 0;
        watched_whole = 0;
        repeat (edges) @(negedge clk);
        cut_before = cut_total;
        link_reset = 1'b1;
        repeat (3) @(negedge clk);
        link_reset = 1'b0;
        repeat (30) @(negedge clk);
        watch_symbol = 0;
        if ((cut_total - cut_before != expect_cut) || (watched_whole != expect_whole)) begin
            fail($sformatf("reset %0d edges after the last beat of a frame: counted %0d, lanes whole %0d, expected %0d and %0d",
                           edges, cut_total - cut_before, watched_whole, expect_cut, expect_whole));
        end
        wait (!link_in_reset);
        repeat (200) @(negedge clk);
        expect_data.delete();
        expect_readback.delete();
    endtask

    // idle symbols on lane 0 from a reset to the first start symbol, with a frame waiting
    task automatic idle_beats_after_reset(string what, bit by_bist_hold);
        int idles;
        repeat (3) @(negedge clk);
        if (by_bist_hold) bist_hold = 1'b1;
        else link_reset = 1'b1;
        repeat (4) @(negedge clk);
        bist_hold = 1'b0;
        link_reset = 1'b0;
        lane_zero_symbols = "";
        add_frame(2, 0, 0);
        repeat (400) @(negedge clk);
        idles = 0;
        while (idles < lane_zero_symbols.len() && lane_zero_symbols[idles] == "i") idles++;
        if (idles == lane_zero_symbols.len() || idles != 4) begin
            fail($sformatf("%s: %0d idle symbols before the first start symbol (%s), expected 4", what, idles,
                           lane_zero_symbols));
        end
        expect_data.delete();
    endtask

    // link reset after a frame's last beat, then a BIST hold that starts while the link is still in reset
    task automatic reset_then_hold(int edges, int gap, int expect_cut);
        bit was_in_frame;
        int cut_before;
        add_frame(1, 0, 0);
        was_in_frame = 0;
        while (1) begin
            @(negedge clk);
            if (was_in_frame && !dut.in_frame_q) break;
            was_in_frame = dut.in_frame_q;
        end
        repeat (edges) @(negedge clk);
        cut_before = cut_total;
        link_reset = 1'b1;
        repeat (gap) @(negedge clk);
        hold_start = 1'b1;
        @(negedge clk);
        hold_start = 1'b0;
        repeat (30) @(negedge clk);
        link_reset = 1'b0;
        $display("reset %0d edges after the last beat, hold start %0d edges later: counted %0d", edges, gap, cut_total - cut_before);
        if (cut_total - cut_before != expect_cut) fail($sformatf("reset then hold: counted %0d, expected %0d", cut_total - cut_before, expect_cut));
        wait (!link_in_reset);
        repeat (200) @(negedge clk);
        expect_data.delete();
        expect_readback.delete();
    endtask

    task automatic check_frame();
        byte unsigned body [$];
        byte unsigned expected [$];
        logic [15:0] crc;
        body = frame_bytes[0:frame_bytes.size() - 3];
        crc = crc16(body);
        if ({frame_bytes[frame_bytes.size() - 2], frame_bytes[frame_bytes.size() - 1]} != crc) begin
            fail("frame CRC");
        end
        if (body[0][7:4] == 4'h6) begin
            frames_readback++;
            order = {order, "r"};
            if (expect_readback.size() == 0) begin
                fail("unexpected read-back frame");
            end else begin
                expected = expect_readback.pop_front();
                if (expected != body) fail("read-back frame contents");
            end
        end else begin
            frames_data++;
            order = {order, "d"};
            if (expect_data.size() == 0) begin
                fail("unexpected data frame");
            end else begin
                expected = expect_data.pop_front();
                if (expected != body) fail($sformatf("data frame contents, %0d bytes, expected %0d",
                                                     body.size(), expected.size()));
            end
        end
    endtask

    task automatic receive_beat();
        logic [9:0] entry;
        logic [7:0] data [6];
        logic       k [6];
        bit         bad = 0;
        for (int i = 0; i < 6; i++) begin
            if (!decode_map.exists({lane_rd[i], window[i]})) begin
                bad = 1;
                data[i] = 8'h00;
                k[i] = 1'b0;
            end else begin
                entry = decode_map[{lane_rd[i], window[i]}];
                lane_rd[i] = entry[9];
                k[i] = entry[8];
                data[i] = entry[7:0];
            end
        end
        if (bad) begin
            if (!tolerate) fail("lane symbol error");
            aligned = 0;
            if (in_frame) frames_aborted++;
            in_frame = 0;
            return;
        end
        if (!in_frame) begin
            if (k[0] && data[0] == 8'hFB) begin
                for (int i = 1; i < 6; i++) if (!(k[i] && data[i] == 8'hFB)) fail("start beat");
                in_frame = 1;
                frame_bytes.delete();
                frame_length = 0;
            end else begin
                for (int i = 0; i < 6; i++) if (!(k[i] && data[i] == 8'hBC)) fail("idle beat");
                idle_beats++;
            end
        end else begin
            for (int i = 0; i < 6; i++) begin
                if (frame_length == 0 || frame_bytes.size() < frame_length) begin
                    if (k[i]) begin
                        if (!tolerate) fail("K character inside a frame");
                        frames_aborted++;
                        in_frame = 0;
                        return;
                    end
                    frame_bytes.push_back(data[i]);
                    if (frame_bytes.size() == 8) begin
                        frame_length = 10 + ((frame_bytes[0][7:4] == 4'h5) ?
                                             8 * {frame_bytes[6][0], frame_bytes[7]} : 0);
                    end
                end else if (!(k[i] && data[i] == 8'hBC)) begin
                    fail("fill after the CRC");
                end
            end
            if (frame_length != 0 && frame_bytes.size() == frame_length) begin
                check_frame();
                in_frame = 0;
            end
        end
    endtask

    always @(negedge lnk_clk) begin
        if (rst_n && !test_mode && !bist_active && !receiver_off) begin
            for (int i = 0; i < 6; i++) window[i] = {window[i][8:0], lnk_data[i]};
            if (!aligned) begin
                if (window[0] == 10'b0011111010 || window[0] == 10'b1100000101) begin
                    aligned = 1;
                    bit_count = 0;
                    for (int i = 0; i < 6; i++) lane_rd[i] = !window[i][9];
                    for (int i = 0; i < 6; i++) if (window[i] != window[0]) fail("lanes not in step");
                end
            end else begin
                bit_count++;
                if (bit_count == 10) begin
                    bit_count = 0;
                    receive_beat();
                end
            end
        end
    end

    initial begin
        logic [10:0] r;
        for (int rd = 0; rd < 2; rd++) begin
            for (int n = 0; n < 268; n++) begin
                logic [7:0] d;
                logic k;
                d = (n < 256) ? n[7:0] : ((n - 256 < 8) ? 8'(8'h1C + 32 * (n - 256)) :
                     (n == 264) ? 8'hF7 : (n == 265) ? 8'hFB : (n == 266) ? 8'hFD : 8'hFE);
                k = (n >= 256);
                r = table_encode(d, k, rd[0]);
                decode_map[{rd[0], r[9:0]}] = {r[10], k, d};
            end
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        wait (!link_in_reset);
        repeat (200) @(negedge clk);
        tolerate = 0;
        if (!aligned) fail("no comma after reset");

        // single frames of each kind
        add_frame(0, 1, 0);
        add_frame(1, 0, 0);
        add_frame(2, 0, 1);
        readback(8'h04, 16'h1234, 0);
        repeat (3000) @(negedge clk);

        // every residue of the frame length on the beat, and the largest frame
        for (int w = 3; w < 12; w++) add_frame(w, 0, 0);
        add_frame(256, 0, 0);
        repeat (10000) @(negedge clk);
        while (expect_data.size() != 0) @(negedge clk);
        repeat (400) @(negedge clk);

        // read-back requests overtake a waiting data frame at the next boundary
        order = "";
        add_frame(40, 0, 0);
        add_frame(3, 0, 0);
        repeat (100) @(negedge clk);
        readback(8'h10, 16'hBEEF, 0);
        readback(8'h11, 16'h0055, 0);
        readback(8'h12, 16'hA5A5, 0);
        readback(8'h13, 16'h0001, 0);
        readback(8'h14, 16'h0002, 1);
        repeat (5000) @(negedge clk);
        if (order != "drrrrd") fail($sformatf("frame order %s", order));

        // link reset in the middle of a frame
        add_frame(100, 0, 0);
        repeat (2000) @(negedge clk);
        tolerate = 1;
        link_reset = 1'b1;
        expect_data.delete();
        repeat (13) @(negedge clk);
        if (!link_in_reset) fail("link_in_reset");
        readback(8'h20, 16'h0000, 1);
        link_reset = 1'b0;
        wait (!link_in_reset);
        repeat (100) @(negedge clk);
        tolerate = 0;
        if (!aligned) fail("no comma after link reset");
        add_frame(5, 0, 0);
        readback(8'h21, 16'h4321, 0);
        repeat (3000) @(negedge clk);
        if (expect_data.size() != 0 || expect_readback.size() != 0) fail("frames missing");

        // the link's own checks of the reset rules, with the frame receiver off
        receiver_off = 1;
        tolerate = 1;
        idle_beats_after_reset("link reset", 0);
        idle_beats_after_reset("BIST hold", 1);
        reset_after_last_beat(0, 1, 0, 1, 0);
        reset_after_last_beat(11, 1, 0, 1, 0);
        reset_after_last_beat(12, 1, 0, 1, 0);
        reset_after_last_beat(27, 1, 0, 1, 0);
        reset_after_last_beat(28, 1, 0, 1, 0);
        reset_after_last_beat(29, 1, 0, 0, 1);
        reset_after_last_beat(30, 1, 0, 0, 1);
        reset_after_last_beat(40, 1, 0, 0, 1);
        reset_after_last_beat(0, 40, 3, 4, 0);
        reset_after_last_beat(28, 40, 3, 4, 0);
        reset_after_last_beat(29, 40, 3, 3, 1);
        reset_then_hold(5, 5, 1);
        reset_then_hold(5, 20, 1);
        reset_then_hold(40, 5, 0);
        aligned = 0;
        in_frame = 0;
        receiver_off = 0;
        repeat (400) @(negedge clk);

        // BIST status launched at each divider phase, with the serializers in reset as in the hold
        receiver_off = 1;
        link_reset = 1'b1;
        repeat (4) @(negedge clk);
        status_at_phase(0, 5);
        status_at_phase(1, 5);
        status_at_phase(0, 6);
        status_at_phase(1, 6);
        bist_active <= 1'b0;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        @(negedge clk);
        link_reset = 1'b0;
        wait (!link_in_reset);
        repeat (400) @(negedge clk);

        // BIST status and scan outputs
        bist_active = 1'b1;
        bist_done = 1'b1;
        bist_fail = 1'b0;
        repeat (8) @(negedge clk);
        if (lnk_data != 6'b000001) fail($sformatf("bist lanes %b", lnk_data));
        bist_fail = 1'b1;
        repeat (8) @(negedge clk);
        if (lnk_data != 6'b000011) fail($sformatf("bist lanes %b", lnk_data));
        bist_active = 1'b0;
        test_mode = 1'b1;
        scan_out = 6'b101010;
        #1;
        if (lnk_data != 6'b101010) fail("scan outputs");

        $display("data frames %0d, read-back frames %0d, aborted %0d, idle beats %0d",
                 frames_data, frames_readback, frames_aborted, idle_beats);
        if (frames_data != 16 || frames_readback != 6) fail("frame count");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
