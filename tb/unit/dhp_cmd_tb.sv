// Command lane: training at every bit phase and arrival delay, then packets and their errors
`timescale 1ns/1ps
module dhp_cmd_tb;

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

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cmd_in = 1'b0;
    logic        retrain = 1'b0;
    logic        reg_wr;
    logic        reg_rd;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic        trig_valid;
    logic [15:0] trig_frame;
    logic        ped_wr_valid;
    logic [5:0]  ped_wr_row;
    logic [4:0]  ped_wr_col;
    logic [63:0] ped_wr_data;
    logic        ped_fill_start;
    logic [7:0]  ped_fill_value;
    logic        ped_fill_busy = 1'b0;
    logic        units_held;
    logic        upload_lost = 1'b0;
    logic        cmd_trained;
    logic [1:0]  cmd_phase;
    logic        cmd_error;
    logic        ped_reject;

    always #4.1665 clk = !clk;

    dhp_cmd dut (
        .clk(clk), .rst_n(rst_n), .cmd_in(cmd_in), .retrain(retrain), .reg_wr(reg_wr),
        .reg_rd(reg_rd), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .trig_valid(trig_valid),
        .trig_frame(trig_frame), .ped_wr_valid(ped_wr_valid), .ped_wr_row(ped_wr_row),
        .ped_wr_col(ped_wr_col), .ped_wr_data(ped_wr_data), .ped_fill_start(ped_fill_start),
        .ped_fill_value(ped_fill_value), .ped_fill_busy(ped_fill_busy), .units_held(units_held),
        .upload_lost(upload_lost), .cmd_trained(cmd_trained),
        .cmd_phase(cmd_phase), .cmd_error(cmd_error), .ped_reject(ped_reject));

    int errors = 0;
    task automatic fail(string what);
        errors++;
        if (errors < 30) $display("%t FAIL %s", $realtime, what);
    endtask

    // line driver: a bit every three core cycles, settling after a delay with a random value before
    bit   line [$];
    logic tx_rd = 1'b0;
    int   bit_offset = 0;
    real  arrival = 0.0;
    int   edge_count = 0;
    int   bit_start = 0;
    int   phase_checks = 0;
    bit   line_bit;

    task automatic send_code(logic [9:0] code);
        for (int i = 9; i >= 0; i--) line.push_back(code[i]);
    endtask

    task automatic send(logic [7:0] d, logic k);
        logic [10:0] r;
        r = table_encode(d, k, tx_rd);
        tx_rd = r[10];
        send_code(r[9:0]);
    endtask

    always @(posedge clk) begin
        edge_count++;
        if (edge_count % 3 == bit_offset) begin
            bit_start = edge_count;
            if (line.size() == 0) send(8'hBC, 1'b1);
            line_bit = line.pop_front();
            if (arrival == 0.0) begin
                cmd_in <= line_bit;
            end else begin
                cmd_in <= 1'($urandom);
                fork
                    begin
                        automatic bit settled = line_bit;
                        #(arrival) cmd_in = settled;
                    end
                join_none
            end
        end
    end

    // the bit in use must have been sampled two or three cycles after its start
    always @(posedge clk) begin
        #0.5;
        if (rst_n && dut.bit_take) begin
            phase_checks++;
            if (!(((edge_count - bit_offset) % 3 == 2) || ((edge_count - bit_offset) % 3 == 0))) begin
                fail($sformatf("sample %0d cycles after the bit start", (edge_count - bit_offset) % 3));
            end
        end
    end

    // output log
    string log_q [$];
    int    error_count = 0;
    int    reject_count = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (reg_wr) log_q.push_back($sformatf("wr %02x %04x", reg_addr, reg_wdata));
            if (reg_rd) log_q.push_back($sformatf("rd %02x", reg_addr));
            if (trig_valid) log_q.push_back($sformatf("trig %04x", trig_frame));
            if (ped_fill_start) log_q.push_back($sformatf("fill %02x", ped_fill_value));
            if (ped_wr_valid) log_q.push_back($sformatf("ped %0d %0d %016x", ped_wr_row, ped_wr_col, ped_wr_data));
            if (cmd_error) error_count++;
            if (ped_reject) reject_count++;
        end
    end

    string expect_q [$];

    // BIST hold seen from the command lane: held from a given word of a row packet, or a word
    // lost in the upload buffer two cycles after it was sent
    int   words_seen = 0;
    int   held_word = -1;
    int   lost_word = -1;
    int   hold_cycles = 0;

    assign units_held = (hold_cycles != 0) || (ped_wr_valid && (words_seen == held_word));

    always @(posedge clk) begin
        if (ped_wr_valid) words_seen <= words_seen + 1;
    end

    always @(negedge clk) begin
        if (hold_cycles != 0) hold_cycles <= hold_cycles - 1;
    end

    always @(negedge clk) begin
        if (ped_wr_valid && (words_seen == lost_word)) begin
            @(negedge clk);
            upload_lost = 1'b1;
            @(negedge clk);
            upload_lost = 1'b0;
        end
    end

    task automatic refused_row(string what, int held, int lost, int words_expected);
        logic [7:0] bytes [$];
        logic [63:0] word;
        words_seen = 0;
        held_word = held;
        lost_word = lost;
        bytes.push_back(8'h30);
        bytes.push_back(8'd9);
        for (int i = 0; i < 256; i++) bytes.push_back(8'(i * 3));
        for (int c = 0; c < words_expected; c++) begin
            for (int k = 0; k < 8; k++) word[8 * k +: 8] = bytes[2 + 8 * c + k];
            expect_q.push_back($sformatf("ped 9 %0d %016x", c, word));
        end
        packet(bytes);
        packet('{8'h10, 8'h02, 8'h00, 8'h21});
        expect_q.push_back("wr 02 0021");
        compare(what, 0, 0);
        held_word = -1;
        lost_word = -1;
    endtask

    task automatic packet(logic [7:0] bytes [$]);
        send(8'hFB, 1'b1);
        foreach (bytes[i]) send(bytes[i], 1'b0);
        send(8'hFD, 1'b1);
        send(8'hBC, 1'b1);
    endtask

    task automatic drain();
        while (line.size() != 0) @(negedge clk);
        repeat (200) @(negedge clk);
    endtask

    task automatic compare(string what, int errors_expected, int rejects_expected);
        drain();
        if (log_q != expect_q) begin
            fail($sformatf("%s: %0d outputs, expected %0d", what, log_q.size(), expect_q.size()));
            foreach (log_q[i]) $display("  got %s", log_q[i]);
            foreach (expect_q[i]) $display("  expected %s", expect_q[i]);
        end
        if (error_count != errors_expected) fail($sformatf("%s: %0d errors, expected %0d", what,
                                                           error_count, errors_expected));
        if (reject_count != rejects_expected) fail($sformatf("%s: %0d rejects", what, reject_count));
        log_q.delete();
        expect_q.delete();
        error_count = 0;
        reject_count = 0;
    endtask

    task automatic wait_trained(string what);
        int cycles = 0;
        while (!cmd_trained && cycles < 6000) begin
            @(negedge clk);
            cycles++;
        end
        if (!cmd_trained) fail($sformatf("%s: not trained", what));
    endtask

    task automatic basic_packets(string what);
        packet('{8'h10, 8'h12, 8'h34, 8'h56});
        expect_q.push_back("wr 12 3456");
        packet('{8'h11, 8'h04});
        expect_q.push_back("rd 04");
        packet('{8'h20, 8'hAB, 8'hCD});
        expect_q.push_back("trig abcd");
        packet('{8'h31, 8'h55});
        expect_q.push_back("fill 55");
        compare(what, 0, 0);
    endtask

    task automatic pedestal_row(int row, int length, logic [7:0] seed);
        logic [7:0] bytes [$];
        logic [63:0] word;
        bytes.push_back(8'h30);
        bytes.push_back(8'(row));
        for (int i = 0; i < length; i++) bytes.push_back(8'(seed + 8'(i * 7)));
        for (int c = 0; c < length / 8; c++) begin
            for (int k = 0; k < 8; k++) word[8 * k +: 8] = bytes[2 + 8 * c + k];
            if (row < 64) expect_q.push_back($sformatf("ped %0d %0d %016x", row, c, word));
        end
        packet(bytes);
    endtask

    real delays [12] = '{0.0, 1.0, 3.0, 5.0, 7.0, 8.0, 8.2, 8.5, 9.0, 10.0, 11.0, 12.0};
    logic [10:0] wrong;

    initial begin
        for (int offset = 0; offset < 3; offset++) begin
            foreach (delays[d]) begin
                string what;
                what = $sformatf("offset %0d delay %.1f", offset, delays[d]);
                rst_n = 1'b0;
                line.delete();
                tx_rd = 1'b0;
                bit_offset = offset;
                arrival = delays[d];
                repeat (4) @(negedge clk);
                rst_n = 1'b1;
                wait_trained(what);
                basic_packets(what);
            end
        end

        // error cases, at the largest delay
        bit_offset = 1;
        arrival = 12.0;
        rst_n = 1'b0;
        line.delete();
        tx_rd = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait_trained("errors");

        packet('{8'h42, 8'h00});
        compare("unknown opcode", 1, 0);
        packet('{8'h10, 8'h12});
        compare("short write", 1, 0);
        packet('{8'h10, 8'h12, 8'h34, 8'h56, 8'h78});
        compare("long write", 1, 0);
        packet('{});
        compare("empty packet", 1, 0);
        send(8'hFB, 1'b1);
        send(8'h10, 1'b0);
        send(8'h01, 1'b0);
        send(8'hBC, 1'b1);
        send(8'h02, 1'b0);
        send(8'hFD, 1'b1);
        compare("comma inside a packet", 2, 0);
        send(8'h00, 1'b0);
        send(8'h77, 1'b0);
        compare("stray data", 2, 0);
        send(8'hFB, 1'b1);
        send(8'h20, 1'b0);
        send_code(10'b1111000101);
        send(8'h01, 1'b0);
        send(8'hFD, 1'b1);
        compare("code violation", 1, 0);
        send(8'hFB, 1'b1);
        send(8'h20, 1'b0);
        wrong = table_encode(8'h00, 1'b0, !tx_rd);
        send_code(wrong[9:0]);
        tx_rd = wrong[10];
        send(8'h01, 1'b0);
        send(8'hFD, 1'b1);
        compare("disparity error", 1, 0);
        send(8'hFB, 1'b1);
        send(8'hFB, 1'b1);
        send(8'h11, 1'b0);
        send(8'h03, 1'b0);
        send(8'hFD, 1'b1);
        expect_q.push_back("rd 03");
        compare("start inside a packet", 1, 0);
        pedestal_row(64, 256, 8'h00);
        compare("row index 64", 1, 0);
        basic_packets("after errors");

        // pedestal rows
        pedestal_row(5, 256, 8'h3C);
        compare("pedestal row", 0, 0);
        pedestal_row(63, 20, 8'h11);
        compare("short pedestal row", 1, 0);
        ped_fill_busy = 1'b1;
        packet('{8'h30, 8'h07, 8'h01, 8'h02});
        compare("pedestal row during a fill", 0, 1);
        ped_fill_busy = 1'b0;

        // pedestal rows that meet the BIST hold: the rest of the packet is ignored, the next acts
        refused_row("row held at its first word", 0, -1, 1);
        refused_row("row held at word 13", 13, -1, 14);
        refused_row("row held at its last word", 31, -1, 32);
        refused_row("row with word 6 lost in the upload buffer", -1, 6, 7);
        refused_row("row with its last word lost in the upload buffer", -1, 31, 32);
        hold_cycles = 150;
        refused_row("row with its opcode in the hold", -1, -1, 32);

        // retrain at another phase and arrival
        drain();
        bit_offset = 2;
        arrival = 4.0;
        @(negedge clk);
        retrain = 1'b1;
        @(negedge clk);
        retrain = 1'b0;
        if (cmd_trained) fail("trained right after retrain");
        wait_trained("retrain");
        basic_packets("after retrain");

        // a silent line never trains
        drain();
        arrival = 0.0;
        line.delete();
        for (int i = 0; i < 1000; i++) line.push_back(1'b0);
        @(negedge clk);
        retrain = 1'b1;
        @(negedge clk);
        retrain = 1'b0;
        repeat (2500) @(negedge clk);
        if (cmd_trained || !dut.training_q) fail("trained on a silent line");
        line.delete();
        wait_trained("after silence");
        basic_packets("after silence");

        $display("%0d phase checks", phase_checks);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #100ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
