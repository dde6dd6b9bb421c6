// Unit testbench of dhp_chip: what the core registers and the macros take at H+1, with the BIST hold's clear on time and late
`timescale 1ns/1ps
module dhp_hold_clear_tb;

    logic        core_clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bist_en = 1'b0;
    logic [31:0] adc_data = 32'd0;
    logic        adc_strobe = 1'b0;
    wire  [5:0]  lnk_data;
    wire         lnk_clk;
    int          errors = 0;
    int          edge_count = 0;
    int          hold_rise = 0;
    bit          macro_enabled = 0;

    // Command pulses are forced where the command lane drives them.
    logic        force_read = 1'b0;
    logic        force_trigger = 1'b0;
    logic        force_word = 1'b0;
    logic [63:0] word_data = 64'd0;

    // pedestal word of case 2: row 37 is bank 2, word address {row[3:0], column}
    localparam logic [5:0]  WORD_ROW = 6'd37;
    localparam logic [4:0]  WORD_COLUMN = 5'd11;
    localparam int          WORD_ADDRESS = 171;
    localparam logic [63:0] OLD_WORD = 64'h0123_4567_89AB_CDEF;
    localparam logic [63:0] NEW_WORD = 64'hFEDC_BA98_7654_3210;

    always #4.1665 core_clk = ~core_clk;
    always #9.875 adc_clk = ~adc_clk;

    always @(posedge core_clk) begin
        edge_count++;
        #0.1;
        if (dut.u_core.bist_hold && hold_rise == 0) hold_rise = edge_count;
    end

    // The macros must keep their contents, so no test may reach the BIST enables.
    always @(posedge core_clk) begin
        if (dut.u_core.bist_bus_en || dut.u_core.u_ped.u_bank_2.bist_en_q) macro_enabled = 1;
    end

    // ADC words: 0 idle, 1 continuing word, 2 first word of a row, 3 frame marker
    int   adc_queue[$];
    logic strobe_b = 1'b0;

    always @(posedge adc_clk) begin
        int kind;
        kind = (adc_queue.size() > 0) ? adc_queue.pop_front() : 0;
        #1;
        adc_data = adc_data + 32'h01010101;
        adc_strobe = (kind == 1) || (kind == 2);
        strobe_b = (kind == 2) || (kind == 3);
    end

    always @(negedge adc_clk) begin
        #1;
        adc_data = adc_data + 32'h01010101;
        adc_strobe = strobe_b;
    end

    dhp_chip dut (
        .adc_data   (adc_data),
        .adc_strobe (adc_strobe),
        .adc_clk    (adc_clk),
        .lnk_data   (lnk_data),
        .lnk_clk    (lnk_clk),
        .cmd_in     (1'b0),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .bist_en    (bist_en)
    );

    task automatic error(string text);
        $display("ERROR: %0t: %s", $realtime, text);
        errors++;
    endtask

    // chip reset before every run, so that each starts from the same state with the counters at 0
    task automatic start_chip();
        adc_queue.delete();
        @(negedge core_clk);
        rst_n = 1'b0;
        #200 rst_n = 1'b1;
        hold_rise = 0;
        macro_enabled = 0;
        repeat (60) @(negedge core_clk);
    endtask

    // late clear
    // Called right after bist_en rises, before the first of the three edges up to H. The
    // functional reset is held off from before H until 2 ns after H+1, as a slow clear tree would.
    // Assertions are off meanwhile, since an RTL assertion may compare rst_func_n with the hold.
    task automatic late_clear();
        @(posedge core_clk);
        @(posedge core_clk);
        @(negedge core_clk);
        $assertoff;
        force dut.u_core.rst_func_n = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        #2;
        release dut.u_core.rst_func_n;
        #1;
        $asserton;
        if (dut.u_core.rst_func_n !== 1'b0) error("rst_func_n not low after the late clear was released");
        if (dut.u_core.u_link.rb_drop_q !== 1'b0 || dut.u_core.u_ped.u_bank_2.wen_q !== 1'b0) begin
            error("the late clear did not clear the units");
        end
    endtask

    // bist_en high from just after the edge H-3 to just after H, a stopped test
    task automatic raise_bist_en(bit late, output int rise_edge);
        bist_en = 1'b1;
        rise_edge = edge_count;
        if (late) begin
            fork
                late_clear();
            join_none
        end
    endtask

    task automatic end_hold(int rise_edge, string name);
        // now just after H
        if (hold_rise != rise_edge + 3) error($sformatf("%s: bist_hold rose at edge %0d, expected %0d", name, hold_rise, rise_edge + 3));
        bist_en = 1'b0;
        repeat (100) @(negedge core_clk);
        if (dut.u_core.bist_hold) error($sformatf("%s: the hold did not end", name));
        if (macro_enabled) error($sformatf("%s: the macros' BIST enables rose", name));
    endtask

    // Case 1: four read-backs wait in the full queue and a read acts at H-1, so its read-back
    // reaches the link at H and rb_drop_q takes it.
    task automatic read_at_hold(bit late, output int refusals, output int discards);
        int rise_edge;
        start_chip();
        while (dut.u_core.u_link.halt && edge_count < 100000) @(negedge core_clk);
        repeat (2) @(negedge core_clk);
        force_read = 1'b1;
        repeat (4) @(negedge core_clk);
        force_read = 1'b0;
        repeat (3) @(negedge core_clk);
        if (dut.u_core.u_link.rb_count_q != 3'd4) error($sformatf("read: %0d read-backs queued, expected 4", dut.u_core.u_link.rb_count_q));
        raise_bist_en(late, rise_edge);
        @(negedge core_clk);
        force_read = 1'b1;
        @(negedge core_clk);
        force_read = 1'b0;
        if (!dut.u_core.rb_valid || dut.u_core.u_link.halt || dut.u_core.u_link.rb_count_q != 3'd4) begin
            error("read: the read-back does not meet a full queue at H");
        end
        @(negedge core_clk);
        if (late && !dut.u_core.u_link.rb_drop_q) error("read: rb_drop_q not set at H");
        end_hold(rise_edge, "read");
        refusals = dut.u_core.u_regs.bist_refusals;
        discards = dut.u_core.u_regs.link_discards;
    endtask

    // Case 2: a pedestal word taken at H-1 is in a bank's input registers at H.
    task automatic word_at_hold(bit late, output logic [63:0] kept, output int refusals);
        int rise_edge;
        start_chip();
        word_data = OLD_WORD;
        force_word = 1'b1;
        @(negedge core_clk);
        force_word = 1'b0;
        repeat (10) @(negedge core_clk);
        if (dut.u_core.u_ped.u_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDRESS] !== OLD_WORD) begin
            error("word: the first upload was not written");
        end
        word_data = NEW_WORD;
        raise_bist_en(late, rise_edge);
        @(negedge core_clk);
        force_word = 1'b1;
        @(negedge core_clk);
        force_word = 1'b0;
        if (!dut.u_core.u_ped.upload_pending || !dut.u_core.u_ped.upload_write) error("word: the word is not written to its bank at H");
        @(negedge core_clk);
        // The bank may also refuse the word at H, so this is only shown.
        if (late) begin
            string place;
            place = "not in";
            if (dut.u_core.u_ped.u_bank_2.wen_q && dut.u_core.u_ped.u_bank_2.addr_q == 9'(WORD_ADDRESS)
                && dut.u_core.u_ped.u_bank_2.wdata_q == NEW_WORD) place = "in";
            $display("pedestal word at H-1, late clear: %s the bank's input registers from H to H+1", place);
        end
        end_hold(rise_edge, "word");
        kept = dut.u_core.u_ped.u_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDRESS];
        refusals = dut.u_core.u_regs.bist_refusals;
    endtask

    // Case 3: a trigger taken at H, refused, while its unit's accepted pulse is set at H.
    task automatic trigger_at_hold(bit late, output int triggers, output int refusals);
        int rise_edge;
        start_chip();
        raise_bist_en(late, rise_edge);
        @(negedge core_clk);
        @(negedge core_clk);
        force_trigger = 1'b1;
        @(negedge core_clk);
        force_trigger = 1'b0;
        if (late && !dut.u_core.u_frame.trigger_accepted) error("trigger: trigger_accepted not set at H");
        end_hold(rise_edge, "trigger");
        triggers = dut.u_core.u_regs.counter[4];
        refusals = dut.u_core.u_regs.bist_refusals;
    endtask

    // Case 4: a frame marker opens a frame at H. bist_en rises as the marker's word is written
    // into the receiver FIFO, three core edges before the receiver opens the frame. The ADC clock
    // is asynchronous, so a run that misses the edge is tried again.
    task automatic frame_at_hold(bit late, output int frames, output bit hit);
        int rise_edge;
        hit = 0;
        for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
            start_chip();
            while (dut.u_core.rx_in_reset && edge_count < 100000) @(negedge core_clk);
            repeat (attempt) @(negedge core_clk);
            adc_queue.push_back(3);
            repeat (31) adc_queue.push_back(1);
            @(dut.u_core.u_rx.wr_gray);
            raise_bist_en(late, rise_edge);
            @(posedge core_clk);
            @(posedge core_clk);
            #1;
            hit = dut.u_core.u_rx.do_frame_start && (dut.u_core.u_rx.frame_next == 16'd0);
            @(posedge core_clk);
            #1;
            if (late && hit && !dut.u_core.u_rx.frame_opened) error("frame: frame_opened not set at H");
            end_hold(rise_edge, "frame");
            frames = dut.u_core.u_regs.counter[0];
            if (hit) $display("frame opened at H in attempt %0d", attempt + 1);
        end
        if (!hit) error("frame: no run opened a frame at H");
    endtask

    initial begin
        int          refusals [2];
        int          discards [2];
        logic [63:0] kept [2];
        int          triggers [2];
        int          frames [2];
        bit          hit [2];
        string       clear_name [2];
        clear_name[0] = "clear on time";
        clear_name[1] = "late clear";

        force dut.u_core.reg_rd = force_read;
        force dut.u_core.reg_addr = 8'h00;
        force dut.u_core.trig_valid = force_trigger;
        force dut.u_core.ped_wr_valid = force_word;
        force dut.u_core.ped_wr_row = WORD_ROW;
        force dut.u_core.ped_wr_col = WORD_COLUMN;
        force dut.u_core.ped_wr_data = word_data;

        // read counted once
        for (int late = 0; late < 2; late++) begin
            read_at_hold(late[0], refusals[late], discards[late]);
            $display("read at H-1, %s: BIST_REFUSALS %0d, LINK_DISCARDS %0d", clear_name[late], refusals[late], discards[late]);
            if (refusals[late] != 1 || discards[late] != 4) begin
                error($sformatf("read, %s: BIST_REFUSALS %0d and LINK_DISCARDS %0d, expected 1 and 4", clear_name[late], refusals[late], discards[late]));
            end
        end
        if (refusals[0] != refusals[1] || discards[0] != discards[1]) error("read: the counters depend on when the clear arrives");

        // no macro write
        for (int late = 0; late < 2; late++) begin
            word_at_hold(late[0], kept[late], refusals[late]);
            $display("pedestal word at H-1, %s: word %h, BIST_REFUSALS %0d", clear_name[late], kept[late], refusals[late]);
            if (kept[late] !== OLD_WORD) error($sformatf("word, %s: the macro word is %h, expected %h", clear_name[late], kept[late], OLD_WORD));
            if (refusals[late] != 1) error($sformatf("word, %s: BIST_REFUSALS %0d, expected 1", clear_name[late], refusals[late]));
        end
        if (kept[0] !== kept[1]) error("word: the macro contents depend on when the clear arrives");

        // trigger refused at H
        for (int late = 0; late < 2; late++) begin
            trigger_at_hold(late[0], triggers[late], refusals[late]);
            $display("trigger at H, %s: TRIGGERS %0d, BIST_REFUSALS %0d", clear_name[late], triggers[late], refusals[late]);
            if (triggers[late] != 0 || refusals[late] != 1) begin
                error($sformatf("trigger, %s: TRIGGERS %0d and BIST_REFUSALS %0d, expected 0 and 1", clear_name[late], triggers[late], refusals[late]));
            end
        end
        if (triggers[0] != triggers[1]) error("trigger: TRIGGERS depends on when the clear arrives");

        // frame opened at H
        for (int late = 0; late < 2; late++) begin
            frame_at_hold(late[0], frames[late], hit[late]);
            $display("frame opened at H, %s: FRAMES %0d", clear_name[late], frames[late]);
            if (hit[late] && frames[late] != 0) error($sformatf("frame, %s: FRAMES %0d, expected 0", clear_name[late], frames[late]));
        end
        if (frames[0] != frames[1]) error("frame: FRAMES depends on when the clear arrives");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #500_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
