// 8b/10b encoder and decoder against the 5b/6b and 3b/4b tables, both disparities
`timescale 1ns/1ps
module dhp_dec8b10b_tb;

    // 5b/6b and 3b/4b code tables, abcdei and fghj, columns for RD- and RD+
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

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_resync = 1'b0;
    logic [9:0]  in_code = '0;
    logic        out_valid;
    logic [7:0]  out_data;
    logic        out_k;
    logic        out_code_error;
    logic        out_disp_error;

    logic [7:0]  enc_data;
    logic        enc_k;
    logic        enc_rd;
    logic [9:0]  enc_code;
    logic        enc_rd_out;

    int errors = 0;
    int checks = 0;

    always #4.1667 clk = !clk;

    dhp_enc8b10b u_enc (
        .data(enc_data), .k(enc_k), .rd(enc_rd), .code(enc_code), .rd_out(enc_rd_out));

    dhp_dec8b10b dut (
        .clk(clk), .rst_n(rst_n), .clear(clear), .in_valid(in_valid), .in_resync(in_resync),
        .in_code(in_code), .out_valid(out_valid), .out_data(out_data), .out_k(out_k),
        .out_code_error(out_code_error), .out_disp_error(out_disp_error));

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

    // table encoding: returns {rd_after, code}; the column is picked by the running disparity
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

    logic [7:0] k_codes [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                 8'hF7, 8'hFB, 8'hFD, 8'hFE};

    task automatic check(bit ok, string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors < 20) $display("FAIL %s", what);
        end
    endtask

    // send one code to the decoder and wait for its result
    task automatic decode(logic [9:0] code, logic resync);
        @(negedge clk);
        in_valid = 1'b1;
        in_code = code;
        in_resync = resync;
        @(negedge clk);
        in_valid = 1'b0;
        in_resync = 1'b0;
        while (!out_valid) @(negedge clk);
    endtask

    task automatic restart(logic rd);
        @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        if (rd) decode(10'b0011111010, 1'b0);
    endtask

    logic [10:0] r;
    logic [10:0] r2;
    bit valid_neg;
    bit valid_pos;
    logic [7:0] sym_data;
    logic sym_k;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // known symbols
        r = table_encode(8'hBC, 1'b1, 1'b0);
        check(r[9:0] == 10'b0011111010, "table K28.5-");
        r = table_encode(8'hBC, 1'b1, 1'b1);
        check(r[9:0] == 10'b1100000101, "table K28.5+");
        r = table_encode(8'hFB, 1'b1, 1'b0);
        check(r[9:0] == 10'b1101101000, "table K27.7-");
        r = table_encode(8'hFD, 1'b1, 1'b1);
        check(r[9:0] == 10'b0100010111, "table K29.7+");
        r = table_encode(8'hB5, 1'b0, 1'b0);
        check(r[9:0] == 10'b1010101010, "table D21.5");

        // encoder: every data byte and the K codes in use, both disparities
        for (int rd = 0; rd < 2; rd++) begin
            for (int n = 0; n < 259; n++) begin
                enc_data = (n < 256) ? n[7:0] : (n == 256) ? 8'hBC : (n == 257) ? 8'hFB : 8'hFD;
                enc_k = (n >= 256);
                enc_rd = rd[0];
                #1;
                r = table_encode(enc_data, enc_k, enc_rd);
                check({enc_rd_out, enc_code} == r, $sformatf("encode %02x k%0d rd%0d: %b %b",
                      enc_data, enc_k, rd, enc_code, r[9:0]));
                check(ones({enc_code}, 10) >= 4 && ones({enc_code}, 10) <= 6, "balance");
            end
        end

        // decoder: every data byte and the K codes in use, both disparities
        for (int rd = 0; rd < 2; rd++) begin
            for (int n = 0; n < 259; n++) begin
                sym_data = (n < 256) ? n[7:0] : (n == 256) ? 8'hBC : (n == 257) ? 8'hFB : 8'hFD;
                sym_k = (n >= 256);
                restart(rd[0]);
                r = table_encode(sym_data, sym_k, rd[0]);
                decode(r[9:0], 1'b0);
                check(out_data == sym_data && out_k == sym_k && !out_code_error && !out_disp_error,
                      $sformatf("decode %02x k%0d rd%0d: %02x k%0d cv%0d de%0d", sym_data, sym_k, rd,
                      out_data, out_k, out_code_error, out_disp_error));
                // the decoder's disparity must follow, checked with K28.5 of the expected sign
                r2 = table_encode(8'hBC, 1'b1, r[10]);
                decode(r2[9:0], 1'b0);
                check(out_k && out_data == 8'hBC && !out_code_error && !out_disp_error,
                      $sformatf("disparity after %02x k%0d rd%0d", sym_data, sym_k, rd));
            end
        end

        // every 10-bit pattern at both disparities: violation, disparity error or good symbol
        for (int rd = 0; rd < 2; rd++) begin
            for (int code = 0; code < 1024; code++) begin
                valid_neg = 0;
                valid_pos = 0;
                for (int n = 0; n < 268; n++) begin
                    sym_data = (n < 256) ? n[7:0] : k_codes[n - 256];
                    sym_k = (n >= 256);
                    r = table_encode(sym_data, sym_k, 1'b0);
                    if (r[9:0] == code[9:0]) valid_neg = 1;
                    r = table_encode(sym_data, sym_k, 1'b1);
                    if (r[9:0] == code[9:0]) valid_pos = 1;
                end
                restart(rd[0]);
                decode(code[9:0], 1'b0);
                if (!valid_neg && !valid_pos) begin
                    check(out_code_error, $sformatf("violation %b rd%0d not flagged", code[9:0], rd));
                end else if ((rd == 0) ? valid_neg : valid_pos) begin
                    check(!out_code_error && !out_disp_error, $sformatf("good %b rd%0d flagged", code[9:0], rd));
                end else begin
                    check(!out_code_error && out_disp_error, $sformatf("disparity %b rd%0d not flagged", code[9:0], rd));
                end
            end
        end

        // resynchronized comma takes its disparity from the line
        restart(1'b0);
        decode(10'b1100000101, 1'b1);
        check(!out_disp_error && !out_code_error, "resync comma");
        decode(10'b0011111010, 1'b0);
        check(!out_disp_error && !out_code_error, "comma after resync");

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
