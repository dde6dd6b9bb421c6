// Unit testbench of dhp_regs
`timescale 1ns/1ps
module dhp_regs_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_wr = 1'b0;
    logic        reg_rd = 1'b0;
    logic [7:0]  reg_addr = 8'h00;
    logic [15:0] reg_wdata = 16'h0000;
    logic        rb_valid;
    logic [7:0]  rb_addr;
    logic [15:0] rb_data;
    logic [7:0]  ped_offset;
    logic [7:0]  threshold;
    logic        rx_reset;
    logic        link_reset;
    logic        retrain;

    logic [6:0]  status = 7'd0;
    logic [1:0]  cmd_phase = 2'd2;
    logic [9:0]  bist_fail_map = 10'h2A5;
    logic [7:0]  last_median = 8'h5C;
    logic [8:0]  pulses = 9'd0;
    logic [3:0]  discard_count = 4'd0;
    logic        rb_drop = 1'b0;
    logic        bist_refusal = 1'b0;
    int          errors = 0;

    always #4.1665 clk = ~clk;

    dhp_regs dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_wr           (reg_wr),
        .reg_rd           (reg_rd),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .rb_valid         (rb_valid),
        .rb_addr          (rb_addr),
        .rb_data          (rb_data),
        .ped_offset       (ped_offset),
        .threshold        (threshold),
        .rx_reset         (rx_reset),
        .link_reset       (link_reset),
        .retrain          (retrain),
        .ped_fill_busy    (status[0]),
        .cmd_trained      (status[1]),
        .cmd_phase        (cmd_phase),
        .in_frame         (status[2]),
        .rx_in_reset      (status[5]),
        .link_in_reset    (status[6]),
        .bist_done        (status[3]),
        .bist_fail        (status[4]),
        .bist_fail_map    (bist_fail_map),
        .last_median      (last_median),
        .frame_opened     (pulses[0]),
        .bad_row          (pulses[1]),
        .extra_row        (pulses[2]),
        .short_frame      (pulses[3]),
        .trigger_accepted (pulses[4]),
        .trigger_miss     (pulses[5]),
        .trigger_overrun  (pulses[6]),
        .cmd_error        (pulses[7]),
        .ped_reject       (pulses[8]),
        .bist_refusal     (bist_refusal),
        .discard_count    (discard_count),
        .rb_drop          (rb_drop)
    );

    task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
        @(posedge clk);
        #1;
        reg_wr = 1'b1;
        reg_addr = address;
        reg_wdata = value;
        @(posedge clk);
        #1;
        reg_wr = 1'b0;
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [15:0] value);
        @(posedge clk);
        #1;
        reg_rd = 1'b1;
        reg_addr = address;
        @(posedge clk);
        #1;
        reg_rd = 1'b0;
        if (!rb_valid || (rb_addr != address) || (rb_data != value)) begin
            $display("ERROR: read %02h gave valid %b addr %02h data %04h, expected %04h",
                     address, rb_valid, rb_addr, rb_data, value);
            errors++;
        end
        @(posedge clk);
        #1;
        if (rb_valid) begin
            $display("ERROR: rb_valid longer than one cycle");
            errors++;
        end
    endtask

    task automatic pulse(input int index, input int times);
        repeat (times) begin
            @(posedge clk);
            #1 pulses[index] = 1'b1;
        end
        @(posedge clk);
        #1 pulses = 9'd0;
    endtask

    initial begin
        int cycles_with_retrain;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // reset values
        expect_reg(8'h00, 16'hD4B1);
        expect_reg(8'h01, 16'h0000);
        expect_reg(8'h02, 16'd32);
        expect_reg(8'h03, 16'd10);
        expect_reg(8'h10, 16'h0000);
        expect_reg(8'h11, 16'h005C);
        expect_reg(8'h12, 16'h02A5);
        expect_reg(8'h05, 16'h0002);
        for (int a = 'h06; a <= 'h0F; a++) expect_reg(a[7:0], 16'h0000);
        for (int a = 'h13; a < 'h100; a += 17) expect_reg(a[7:0], 16'h0000);
        expect_reg(8'h14, 16'h0000);

        // read/write and read-only
        write_reg(8'h02, 16'hFF47);
        write_reg(8'h03, 16'h1203);
        write_reg(8'h10, 16'hBEEF);
        write_reg(8'h00, 16'h1234);
        write_reg(8'h06, 16'h1234);
        write_reg(8'h40, 16'h1234);
        expect_reg(8'h02, 16'h0047);
        expect_reg(8'h03, 16'h0003);
        expect_reg(8'h10, 16'hBEEF);
        expect_reg(8'h00, 16'hD4B1);
        expect_reg(8'h06, 16'h0000);
        expect_reg(8'h40, 16'h0000);
        if ((ped_offset != 8'h47) || (threshold != 8'h03)) begin
            $display("ERROR: configuration outputs");
            errors++;
        end

        // status bits
        status = 7'b1010101;
        expect_reg(8'h04, 16'h0055);
        status = 7'b0101010;
        expect_reg(8'h04, 16'h002A);

        // soft resets hold, retrain pulses once and reads 0
        cycles_with_retrain = 0;
        fork
            write_reg(8'h01, 16'h0007);
            repeat (6) @(negedge clk) if (retrain) cycles_with_retrain++;
        join
        if ((cycles_with_retrain != 1) || !rx_reset || !link_reset) begin
            $display("ERROR: CONTROL write: retrain %0d cycles, rx_reset %b, link_reset %b",
                     cycles_with_retrain, rx_reset, link_reset);
            errors++;
        end
        expect_reg(8'h01, 16'h0003);
        write_reg(8'h01, 16'h0002);
        expect_reg(8'h01, 16'h0002);
        write_reg(8'h01, 16'h0000);

        // counters
        for (int i = 0; i < 9; i++) pulse(i, i + 1);
        for (int i = 0; i < 9; i++) expect_reg(8'h06 + i[7:0], 16'(i + 1));
        @(posedge clk);
        #1 discard_count = 4'd5;
        rb_drop = 1'b1;
        @(posedge clk);
        #1 discard_count = 4'd7;
        rb_drop = 1'b0;
        @(posedge clk);
        #1 discard_count = 4'd0;
        rb_drop = 1'b1;
        @(posedge clk);
        #1 rb_drop = 1'b0;
        expect_reg(8'h0F, 16'd14);

        // clear_counters acts once and reads 0, other registers kept
        write_reg(8'h01, 16'h0008);
        for (int a = 'h06; a <= 'h0F; a++) expect_reg(a[7:0], 16'h0000);
        expect_reg(8'h01, 16'h0000);
        expect_reg(8'h10, 16'hBEEF);

        // saturation
        pulse(7, 65540);
        expect_reg(8'h0D, 16'hFFFF);
        expect_reg(8'h0C, 16'h0000);
        @(posedge clk);
        #1 discard_count = 4'd7;
        rb_drop = 1'b1;
        repeat (8200) @(posedge clk);
        #1 discard_count = 4'd0;
        rb_drop = 1'b0;
        expect_reg(8'h0F, 16'hFFFF);

        // a link reset that cuts a frame and four queued read-backs besides five queued frames
        write_reg(8'h01, 16'h0008);
        @(posedge clk);
        #1 discard_count = 4'd10;
        rb_drop = 1'b1;
        @(posedge clk);
        #1 discard_count = 4'd0;
        rb_drop = 1'b0;
        expect_reg(8'h0F, 16'd11);

        // BIST_REFUSALS counts, clears with the other counters and saturates
        expect_reg(8'h13, 16'h0000);
        repeat (3) begin
            @(posedge clk);
            #1 bist_refusal = 1'b1;
            @(posedge clk);
            #1 bist_refusal = 1'b0;
        end
        expect_reg(8'h13, 16'd3);
        expect_reg(8'h12, 16'h02A5);
        write_reg(8'h13, 16'h1234);
        expect_reg(8'h13, 16'd3);
        write_reg(8'h01, 16'h0008);
        expect_reg(8'h13, 16'h0000);
        @(posedge clk);
        #1 bist_refusal = 1'b1;
        repeat (65540) @(posedge clk);
        #1 bist_refusal = 1'b0;
        expect_reg(8'h13, 16'hFFFF);

        // rst_n clears everything
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        expect_reg(8'h0D, 16'h0000);
        expect_reg(8'h0F, 16'h0000);
        expect_reg(8'h13, 16'h0000);
        expect_reg(8'h02, 16'd32);
        expect_reg(8'h10, 16'h0000);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5_000_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
