// Unit testbench of dhp_mbist with the memory wrappers and the kit's SRAM models
`timescale 1ns/1ps
module dhp_mbist_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic bist_req = 1'b0;

    logic        bist_hold;
    logic        bist_en;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;
    logic        bist_b_men;
    logic        bist_b_ren;
    logic [8:0]  bist_addr;
    logic        bist_data;
    logic [63:0] ped_rdata [4];
    logic [63:0] rowbuf_rdata;
    logic [63:0] ring_rdata;
    logic [63:0] fifo_rdata;
    logic        bist_active;
    logic        bist_done;
    logic        bist_fail;
    logic [9:0]  bist_fail_map;

    logic        func_rst_n;
    logic        stuck_ped;
    logic        stuck_rowbuf;
    logic        stuck_ring;
    int          errors = 0;

    always #4.1665 clk = ~clk;

    assign func_rst_n = rst_n & ~bist_hold;

    dhp_mbist dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .bist_req          (bist_req),
        .bist_hold         (bist_hold),
        .bist_en           (bist_en),
        .bist_a_men        (bist_a_men),
        .bist_a_wen        (bist_a_wen),
        .bist_a_ren        (bist_a_ren),
        .bist_b_men        (bist_b_men),
        .bist_b_ren        (bist_b_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .ped_bist_rdata_0  (ped_rdata[0]),
        .ped_bist_rdata_1  (ped_rdata[1]),
        .ped_bist_rdata_2  (ped_rdata[2]),
        .ped_bist_rdata_3  (ped_rdata[3]),
        .rowbuf_bist_rdata (rowbuf_rdata),
        .ring_bist_rdata   (ring_rdata),
        .fifo_bist_rdata   (fifo_rdata),
        .bist_active       (bist_active),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_map     (bist_fail_map)
    );

    // wrappers with idle functional ports
    for (genvar i = 0; i < 4; i++) begin : g_ped
        dhp_sram_ped u_bank (
            .clk        (clk),
            .rst_n      (func_rst_n),
            .idle       (1'b0),
            .bist_en    (bist_en),
            .bist_a_men (bist_a_men),
            .bist_a_wen (bist_a_wen),
            .bist_a_ren (bist_a_ren),
            .bist_b_men (bist_b_men),
            .bist_b_ren (bist_b_ren),
            .bist_addr  (bist_addr),
            .bist_data  (bist_data),
            .men        (1'b0),
            .wen        (1'b0),
            .addr       (9'd0),
            .wdata      (64'd0),
            .rdata      (ped_rdata[i])
        );
    end

    dhp_sram_rowbuf u_rowbuf (
        .clk        (clk),
        .rst_n      (func_rst_n),
            .idle       (1'b0),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .wr_en      (1'b0),
        .wr_addr    (8'd0),
        .wr_data    (64'd0),
        .rd_en      (1'b0),
        .rd_addr    (8'd0),
        .rd_data    (rowbuf_rdata)
    );

    dhp_sram_ring u_ring (
        .clk        (clk),
        .rst_n      (func_rst_n),
            .idle       (1'b0),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .wr_en      (1'b0),
        .wr_addr    (9'd0),
        .wr_data    (64'd0),
        .rd_en      (1'b0),
        .rd_addr    (9'd0),
        .rd_data    (ring_rdata)
    );

    dhp_sram_ring u_fifo (
        .clk        (clk),
        .rst_n      (func_rst_n),
            .idle       (1'b0),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .wr_en      (1'b0),
        .wr_addr    (9'd0),
        .wr_data    (64'd0),
        .rd_en      (1'b0),
        .rd_addr    (9'd0),
        .rd_data    (fifo_rdata)
    );

    // planted cell faults: bank 1 word 137 bit 40 stuck at 1, row buffer word 200 bit 50 stuck at 0,
    // hit ring word 300 bit 7 stuck at 0
    always @(negedge clk) begin
        if (stuck_ped) begin
            g_ped[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[137][40] = 1'b1;
        end
        if (stuck_rowbuf) begin
            u_rowbuf.u_macro_1.i_SRAM_2P_behavioral_bm_bist.mem_arr[200][18] = 1'b0;
        end
        if (stuck_ring) begin
            u_ring.u_macro_0.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][7] = 1'b0;
        end
    end

    // bus rules, sampled between edges
    logic [2:0] en_history;
    logic [2:0] access_history;
    int a_reads;
    int a_writes;
    int b_reads;
    int hold_cycles_before_enable;
    int lead_cycles;
    int lead_at_enable;
    logic enable_seen;

    always @(negedge clk) begin
        en_history <= {en_history[1:0], bist_en};
        access_history <= {access_history[1:0], bist_a_men | bist_b_men};
        if (bist_a_men && bist_a_ren) a_reads <= a_reads + 1;
        if (bist_a_men && bist_a_wen) a_writes <= a_writes + 1;
        if (bist_b_men && bist_b_ren) b_reads <= b_reads + 1;
        if (bist_hold && !bist_en) hold_cycles_before_enable <= hold_cycles_before_enable + 1;
        if (!bist_hold) enable_seen <= 1'b0;
        if (bist_en) enable_seen <= 1'b1;
        if (bist_en && !enable_seen) lead_at_enable <= lead_cycles;
        if (bist_hold && !bist_en && !enable_seen) lead_cycles <= lead_cycles + 1;
        if ((bist_a_men || bist_b_men) && !bist_en) begin
            $display("ERROR: access with bist_en low at %0t", $time);
            errors++;
        end
        if ((bist_a_men || bist_b_men || bist_en) && !bist_hold) begin
            $display("ERROR: BIST bus active without bist_hold at %0t", $time);
            errors++;
        end
        if (bist_en && func_rst_n) begin
            $display("ERROR: functional reset released with bist_en high at %0t", $time);
            errors++;
        end
        // a change into the previous cycle: no access in the cycle before it, in it, or now
        if ((en_history[0] != en_history[1]) && (access_history[1] || access_history[0] || bist_a_men || bist_b_men)) begin
            $display("ERROR: access next to a bist_en change at %0t", $time);
            errors++;
        end
    end

    task automatic reset_chip();
        rst_n = 1'b0;
        bist_req = 1'b0;
        a_reads = 0;
        a_writes = 0;
        b_reads = 0;
        hold_cycles_before_enable = 0;
        en_history = 3'd0;
        access_history = 3'd0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (3) @(posedge clk);
    endtask

    task automatic check(input string what, input logic ok);
        if (!ok) begin
            $display("ERROR: %s", what);
            errors++;
        end
    endtask

    // full run; returns the cycles from the request to done
    task automatic full_run(input logic [9:0] expect_map, input string name);
        int cycles;
        cycles = 0;
        #1 bist_req = 1'b1;
        while (!bist_done && cycles < 8000) begin
            @(posedge clk);
            cycles++;
        end
        #1;
        check({name, ": done"}, bist_done);
        check({name, ": active while requested"}, bist_active && bist_hold);
        check({name, ": enable low at done"}, !bist_en);
        check({name, ": fail map"}, bist_fail_map == expect_map);
        check({name, ": fail flag"}, bist_fail == (expect_map != 10'd0));
        check({name, ": port A reads"}, a_reads == 5 * 512);
        check({name, ": port A writes"}, a_writes == 5 * 512);
        check({name, ": port B reads"}, b_reads == 512);
        check({name, ": idle cycles before enable"}, hold_cycles_before_enable >= 3);
        $display("%s: done after %0d cycles, fail map %b", name, cycles, bist_fail_map);
        repeat (20) @(posedge clk);
        #1 bist_req = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        check({name, ": hold falls after the request"}, !bist_hold && !bist_active);
        check({name, ": result kept"}, bist_done && (bist_fail_map == expect_map));
        // a second request after the end shows the result and does not run again
        bist_req = 1'b1;
        repeat (50) @(posedge clk);
        #1;
        check({name, ": no second run"}, !bist_en && bist_done && (a_reads == 5 * 512));
        check({name, ": hold with a late request"}, bist_hold && bist_active);
        bist_req = 1'b0;
        repeat (3) @(posedge clk);
    endtask

    initial begin
        stuck_ped = 1'b0;
        stuck_rowbuf = 1'b0;
        stuck_ring = 1'b0;

        // clean macros
        reset_chip();
        full_run(10'd0, "clean");

        // Planted faults: bank 1 stuck at 1, row buffer macro 1 stuck at 0, hit ring macro 0 stuck at 0,
        // FIFO macro 0 port B read bit 3. The port B pass reads 0 from every word, so the ring's
        // cell shows only in the r1 reads of the march on port A.
        reset_chip();
        stuck_ped = 1'b1;
        stuck_rowbuf = 1'b1;
        stuck_ring = 1'b1;
        force u_fifo.b_dout[3] = 1'b1;
        full_run(10'b01_01_10_0010, "faults");
        stuck_ped = 1'b0;
        stuck_rowbuf = 1'b0;
        stuck_ring = 1'b0;
        release u_fifo.b_dout[3];

        // request withdrawn in mid-march
        reset_chip();
        #1 bist_req = 1'b1;
        repeat (2000) @(posedge clk);
        #1 bist_req = 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check("abort: enable low", !bist_en);
        check("abort: hold released", !bist_hold && !bist_active);
        check("abort: not done", !bist_done);
        check("abort: no fail", !bist_fail);
        repeat (20) @(posedge clk);

        // request withdrawn before the enable rises
        reset_chip();
        #1 bist_req = 1'b1;
        @(posedge clk);
        @(posedge clk);
        #1 bist_req = 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check("early abort: enable never raised", (a_reads == 0) && !bist_en && !bist_hold);
        check("early abort: not done", !bist_done);

        // A run stopped in mid-march keeps its faults, and the next request runs the whole test
        // from the start and clears them first.
        reset_chip();
        stuck_ped = 1'b1;
        #1 bist_req = 1'b1;
        repeat (2000) @(posedge clk);
        #1 bist_req = 1'b0;
        stuck_ped = 1'b0;
        g_ped[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[137][40] = 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check("stopped run: fault kept", bist_fail_map == 10'b00_00_00_0010);
        check("stopped run: not done", !bist_done);
        lead_cycles = 0;
        a_reads = 0;
        a_writes = 0;
        b_reads = 0;
        hold_cycles_before_enable = 0;
        bist_req = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check("restart: fail map cleared at the start", bist_fail_map == 10'd0);
        full_run(10'd0, "restart after a stopped run");
        check($sformatf("restart: %0d hold cycles before the enable, expected 5", lead_at_enable), lead_at_enable == 5);

        // A request that the synchronizer passes for one cycle, then one of two cycles, leave the
        // run unused, and the following run waits its whole hold before the enable rises.
        reset_chip();
        #1 bist_req = 1'b1;
        @(posedge clk);
        #1 bist_req = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        check("one-cycle request: hold released", !bist_hold);
        repeat (6) @(posedge clk);
        #1 bist_req = 1'b1;
        repeat (2) @(posedge clk);
        #1 bist_req = 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check("short requests: no access", (a_reads == 0) && (a_writes == 0) && !bist_done);
        lead_cycles = 0;
        hold_cycles_before_enable = 0;
        full_run(10'd0, "run after short requests");
        check($sformatf("after short requests: %0d hold cycles before the enable, expected 5", lead_at_enable), lead_at_enable == 5);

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
