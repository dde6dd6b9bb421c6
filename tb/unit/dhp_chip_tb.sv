// Unit testbench of dhp_chip: memory BIST from the bist_en pad to the link pads, and commands under the hold
`timescale 1ns/1ps
module dhp_chip_tb;

    logic        core_clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bist_en = 1'b0;
    logic [31:0] adc_data = 32'd0;
    logic        adc_strobe = 1'b0;
    wire  [5:0]  lnk_data;
    wire         lnk_clk;
    int          errors = 0;
    int          cycles = 0;

    // Command pulses are forced where the command lane drives them, and the counters are read
    // through the register read mux with its address held at BIST_REFUSALS.
    logic        force_trigger = 1'b0;
    logic        force_fill = 1'b0;
    logic        force_readback = 1'b0;
    logic        force_word = 1'b0;
    int          edge_count = 0;
    int          hold_rise = 0;
    int          hold_fall = 0;

    always #4.1665 core_clk = ~core_clk;

    always @(posedge core_clk) begin
        edge_count++;
        #0.1;
        if (dut.u_core.bist_hold && (hold_rise < hold_fall || hold_rise == 0)) hold_rise = edge_count;
        if (!dut.u_core.bist_hold && hold_rise > hold_fall) hold_fall = edge_count;
    end

    // One command pulse taken at the edge that lies `offset` edges after the rise of bist_hold,
    // around a bist_en pulse of three cycles. Every command must either act or be counted once.
    task automatic refusal_trial(string kind, int offset);
        int refused_before;
        int discards_before;
        int queue_before;
        int refused;
        int discarded;
        int taken_edge;
        bit acted;
        bit in_window;
        repeat (700) @(negedge core_clk);
        refused_before = dut.u_core.u_regs.refusals_read;
        discards_before = dut.u_core.u_regs.link_discards;
        acted = 0;
        for (int k = 0; k < 20; k++) begin
            if (k == 6) bist_en = 1'b1;
            if (k == 9) bist_en = 1'b0;
            if (k == 8 + offset) begin
                queue_before = dut.u_core.u_link.rb_count_q;
                if (kind == "trigger") force_trigger = 1'b1;
                if (kind == "fill") force_fill = 1'b1;
                if (kind == "read") force_readback = 1'b1;
                if (kind == "word") force_word = 1'b1;
            end
            @(negedge core_clk);
            if (force_trigger || force_fill || force_readback || force_word) begin
                taken_edge = edge_count;
                force_trigger = 1'b0;
                force_fill = 1'b0;
                force_readback = 1'b0;
                force_word = 1'b0;
                if (kind == "trigger") acted = (dut.u_core.u_frame.tq_count != 3'd0);
                if (kind == "fill") acted = dut.u_core.ped_fill_busy;
                if (kind == "read") acted = (dut.u_core.u_link.rb_count_q > queue_before);
            end
            if (kind == "word" && dut.u_core.u_ped.u_bank_0.wen_q) acted = 1;
        end
        repeat (100) @(negedge core_clk);
        refused = dut.u_core.u_regs.refusals_read - refused_before;
        discarded = dut.u_core.u_regs.link_discards - discards_before;
        in_window = (taken_edge >= hold_rise) && (taken_edge <= hold_fall + 2);
        // A read-back still queued when the hold starts is discarded and counted, so it did not act.
        if ((kind == "read") && (discarded == 1) && (taken_edge < hold_rise)) acted = 0;
        if ((refused + discarded + int'(acted) != 1)
            || ((kind != "word") && (refused != int'(in_window)))
            || ((kind == "word") && in_window && (refused != 1))) begin
            $display("ERROR: %s taken %0d edges after bist_hold rose (held for %0d): refused %0d, acted %0d, discarded %0d",
                     kind, taken_edge - hold_rise, hold_fall - hold_rise, refused, acted, discarded);
            errors++;
        end
    endtask

    always #9.875 adc_clk = ~adc_clk;

    // ADC traffic keeps running while the test starts
    always @(posedge adc_clk or negedge adc_clk) begin
        adc_data <= adc_data + 32'h01010101;
        adc_strobe <= ~adc_strobe;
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

    initial begin
        #200 rst_n = 1'b1;
        #2000 bist_en = 1'b1;

        // all lanes low while the test runs
        repeat (50) @(posedge core_clk);
        cycles = 50;
        repeat (1000) begin
            @(posedge core_clk);
            cycles++;
            if (lnk_data !== 6'd0) begin
                $display("ERROR: lanes show %b while the test runs", lnk_data);
                errors++;
            end
        end

        // done shows on lane 0 and fail on lane 1 while bist_en is high
        while (lnk_data[0] !== 1'b1 && cycles < 8000) begin
            @(posedge core_clk);
            cycles++;
        end
        if (lnk_data[0] !== 1'b1) begin
            $display("ERROR: BIST done never shown on lnk_data[0]");
            errors++;
        end
        repeat (20) @(posedge lnk_clk);
        if ((lnk_data[1] !== 1'b0) || (lnk_data[5:2] !== 4'd0)) begin
            $display("ERROR: lanes in BIST mode show %b", lnk_data);
            errors++;
        end
        $display("BIST done on the link pads %0d cycles after bist_en", cycles);

        // back to functional mode: the lanes carry idle symbols again
        bist_en = 1'b0;
        repeat (200) @(posedge lnk_clk);
        if (lnk_data === 6'bx) begin
            $display("ERROR: lanes unknown after BIST");
            errors++;
        end

        // commands around short BIST holds, each a stopped test
        rst_n = 1'b0;
        #200 rst_n = 1'b1;
        force dut.u_core.trig_valid = force_trigger;
        force dut.u_core.ped_fill_start = force_fill;
        force dut.u_core.rb_valid = force_readback;
        force dut.u_core.ped_wr_valid = force_word;
        force dut.u_core.reg_addr = 8'h13;
        repeat (100) @(posedge core_clk);
        for (int offset = -4; offset <= 8; offset++) begin
            refusal_trial("trigger", offset);
            refusal_trial("fill", offset);
            refusal_trial("read", offset);
            refusal_trial("word", offset);
        end
        release dut.u_core.trig_valid;
        release dut.u_core.ped_fill_start;
        release dut.u_core.rb_valid;
        release dut.u_core.ped_wr_valid;
        release dut.u_core.reg_addr;

        // the stopped tests left the run unused: a whole test follows
        repeat (100) @(posedge core_clk);
        bist_en = 1'b1;
        cycles = 0;
        while (lnk_data[0] !== 1'b1 && cycles < 8000) begin
            @(posedge core_clk);
            cycles++;
        end
        if (lnk_data[0] !== 1'b1) begin
            $display("ERROR: BIST done never shown after stopped tests");
            errors++;
        end
        bist_en = 1'b0;
        repeat (200) @(posedge lnk_clk);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
