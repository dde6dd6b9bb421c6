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

    // clk_core to clk_link crossings
    // Values are taken in the middle of each core cycle, so the edge between two samples had
    // divider_before as its divider phase, and a clk_link edge follows it when that is 0.
    logic       divider_before = 1'b0;
    logic       hold_q_before = 1'b1;
    logic       stop_before = 1'b1;
    logic [5:0] lanes_before = 6'd0;
    bit         raw_before = 0;
    logic       load_before = 1'b0;
    logic [9:0] symbol_before [6];
    logic [2:0] source_before = 3'd0;
    logic [2:0] source_older = 3'd0;
    bit         status_reset_before = 0;
    int         crossing_errors = 0;

    function automatic logic [2:0] status_source();
        return {dut.u_core.u_mbist.bist_hold, dut.u_core.u_mbist.bist_done, dut.u_core.u_mbist.bist_fail};
    endfunction

    function automatic logic [2:0] status_link();
        return {dut.u_core.u_link.active_q, dut.u_core.u_link.done_q, dut.u_core.u_link.fail_q};
    endfunction

    task automatic crossing_error(string what);
        crossing_errors++;
        errors++;
        if (crossing_errors <= 10) $display("ERROR: %0t edge %0d: %s", $realtime, edge_count, what);
    endtask

    always @(negedge core_clk) begin
        logic [9:0] symbol_now [6];
        bit status_reset_now;
        status_reset_now = !dut.u_core.u_link.rst_status_n;
        symbol_now[0] = dut.u_core.u_link.g_lane[0].u_lane.symbol_q;
        symbol_now[1] = dut.u_core.u_link.g_lane[1].u_lane.symbol_q;
        symbol_now[2] = dut.u_core.u_link.g_lane[2].u_lane.symbol_q;
        symbol_now[3] = dut.u_core.u_link.g_lane[3].u_lane.symbol_q;
        symbol_now[4] = dut.u_core.u_link.g_lane[4].u_lane.symbol_q;
        symbol_now[5] = dut.u_core.u_link.g_lane[5].u_lane.symbol_q;
        if (rst_n && edge_count > 2) begin
            // the serializers' reset and the lane stop
            if (hold_q_before != dut.u_core.u_link.hold_q && !divider_before) begin
                crossing_error("hold_q changed at a core edge with a clk_link edge");
            end
            if (stop_before != dut.u_core.u_link.stop_q && !divider_before) begin
                crossing_error("stop_q changed at a core edge with a clk_link edge");
            end
            if (dut.u_core.u_link.hold_q && !dut.u_core.u_link.stop_link_q && !status_reset_now) begin
                crossing_error("hold_q high while the lanes are not forced low");
            end

            // The pads change only after clk_link edges, at a stop as in normal operation.
            if (raw_before && divider_before && lnk_data !== lanes_before) begin
                crossing_error($sformatf("lnk_data changed from %b to %b at a core edge without a clk_link edge", lanes_before, lnk_data));
            end
            // symbol hand-off
            if (raw_before && !divider_before) begin
                if (dut.u_core.u_link.load_q != load_before) crossing_error("load_q changed at a core edge with a clk_link edge");
                for (int i = 0; i < 6; i++) begin
                    if (symbol_now[i] != symbol_before[i]) crossing_error($sformatf("lane %0d symbol changed at a core edge with a clk_link edge", i));
                end
            end
            // The status flops on clk_link take what the controller held before the coincident
            // core edge, or one edge earlier through the core copies, never its new value.
            if (!divider_before && !status_reset_now && !status_reset_before) begin
                for (int b = 0; b < 3; b++) begin
                    if (status_link()[b] != source_before[b] && status_link()[b] != source_older[b]) begin
                        crossing_error($sformatf("status bit %0d on clk_link took the value launched at its own edge", b));
                    end
                end
            end
        end
        divider_before = dut.u_core.u_link.divider_q;
        hold_q_before = dut.u_core.u_link.hold_q;
        stop_before = dut.u_core.u_link.stop_q;
        lanes_before = lnk_data;
        raw_before = rst_n;
        load_before = dut.u_core.u_link.load_q;
        symbol_before = symbol_now;
        source_older = source_before;
        source_before = status_source();
        status_reset_before = status_reset_now;
    end

    // first idle symbol after rst_n, counted in core edges from the rise of rst_n
    int reset_rise_edge = 0;
    always @(posedge rst_n) begin
        reset_rise_edge = edge_count;
        if (!bist_en) begin
            @(negedge core_clk);
            while (!(dut.u_core.u_link.rst_link_n && dut.u_core.u_link.load_q && !dut.u_core.u_link.divider_q)) begin
                @(negedge core_clk);
            end
            if (edge_count + 1 - reset_rise_edge != 41) begin
                $display("ERROR: first symbol loaded at core edge %0d after rst_n rose, expected 41", edge_count + 1 - reset_rise_edge);
                errors++;
            end
        end
    end

    // One short BIST hold after a whole test, so that lane 0 shows the kept done. `phase` is the
    // divider phase of H: 0 when a clk_link edge follows H, 1 when none does.
    task automatic hold_at_phase(int phase, int length);
        int rise_edge;
        int fall_edge;
        int fall_phase;
        int shown_edge;
        int stop_edge;
        int low_edge;
        int load_edge;
        repeat (400) @(negedge core_clk);
        while (dut.u_core.u_link.divider_q != phase[0]) @(negedge core_clk);
        bist_en = 1'b1;
        repeat (3) @(negedge core_clk);
        rise_edge = edge_count;
        if (!dut.u_core.bist_hold || dut.u_core.u_link.divider_q == phase[0]) begin
            $display("ERROR: hold at phase %0d did not start at the third edge", phase);
            errors++;
        end
        // The lanes are forced low at the first clk_link edge after H, so at H+1 when none
        // follows H and at H+2 when one does.
        stop_edge = rise_edge + 2 - phase;
        shown_edge = 0;
        while (edge_count < stop_edge - 1) @(negedge core_clk);
        if (dut.u_core.u_link.stop_link_q) begin
            $display("ERROR: hold at phase %0d: lanes forced low before H+%0d", phase, 2 - phase);
            errors++;
        end
        while (shown_edge == 0 && edge_count < rise_edge + 10) begin
            @(negedge core_clk);
            if (edge_count == stop_edge && !dut.u_core.u_link.stop_link_q) begin
                $display("ERROR: hold at phase %0d: lanes not forced low at H+%0d", phase, 2 - phase);
                errors++;
            end
            if (lnk_data === 6'b000001) shown_edge = edge_count;
            else if (lnk_data !== 6'd0) begin
                $display("ERROR: hold at phase %0d: lanes show %b at H+%0d", phase, lnk_data, edge_count - rise_edge);
                errors++;
            end
        end
        if (shown_edge - rise_edge != 2 + phase) begin
            $display("ERROR: hold at phase %0d: done shown at H+%0d, expected H+%0d", phase, shown_edge - rise_edge, 2 + phase);
            errors++;
        end
        repeat (length) @(negedge core_clk);
        bist_en = 1'b0;
        repeat (3) @(negedge core_clk);
        fall_edge = edge_count;
        fall_phase = !dut.u_core.u_link.divider_q;
        if (dut.u_core.bist_hold) begin
            $display("ERROR: hold at phase %0d did not end at the third edge", phase);
            errors++;
        end
        low_edge = 0;
        load_edge = 0;
        while (load_edge == 0 && edge_count < fall_edge + 100) begin
            @(negedge core_clk);
            if (low_edge == 0 && lnk_data === 6'd0) low_edge = edge_count;
            if (dut.u_core.u_link.rst_link_n && dut.u_core.u_link.load_q && dut.u_core.u_link.divider_q == 1'b0) begin
                load_edge = edge_count + 1;
            end
        end
        $display("hold with H at phase %0d, F at phase %0d: done from H+%0d, lanes low from F+%0d, first symbol loaded at F+%0d",
                 phase, fall_phase, shown_edge - rise_edge, low_edge - fall_edge, load_edge - fall_edge);
        if (low_edge - fall_edge != 2 + fall_phase) begin
            $display("ERROR: hold with F at phase %0d: done cleared at F+%0d, expected F+%0d", fall_phase, low_edge - fall_edge, 2 + fall_phase);
            errors++;
        end
        if (load_edge - fall_edge != ((fall_phase == 0) ? 22 : 41)) begin
            $display("ERROR: hold with F at phase %0d: first symbol loaded at F+%0d", fall_phase, load_edge - fall_edge);
            errors++;
        end
    endtask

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

        // short holds after the whole test, starting and ending at each divider phase
        hold_at_phase(0, 30);
        hold_at_phase(1, 30);
        hold_at_phase(0, 31);
        hold_at_phase(1, 31);

        // rst_n falling during a hold: the test runs again after the reset, and the lanes restart
        repeat (300) @(negedge core_clk);
        bist_en = 1'b1;
        repeat (600) @(negedge core_clk);
        #3.1 rst_n = 1'b0;
        #100 rst_n = 1'b1;
        cycles = 0;
        while (lnk_data[0] !== 1'b1 && cycles < 8000) begin
            @(posedge core_clk);
            cycles++;
        end
        if (lnk_data[0] !== 1'b1) begin
            $display("ERROR: BIST done never shown after rst_n during the hold");
            errors++;
        end
        bist_en = 1'b0;
        repeat (200) @(posedge lnk_clk);
        begin
            int ones_seen;
            ones_seen = 0;
            repeat (20) begin
                @(posedge lnk_clk);
                if (lnk_data === 6'b111111) ones_seen++;
                else if (lnk_data !== 6'd0) begin
                    $display("ERROR: lanes %b, not idle, after the hold that rst_n cut", lnk_data);
                    errors++;
                end
            end
            if (ones_seen == 0) begin
                $display("ERROR: no idle symbols after the hold that rst_n cut");
                errors++;
            end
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
