// Unit testbench of dhp_chip: memory BIST from the bist_en pad to the link pads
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

    always #4.1665 core_clk = ~core_clk;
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

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
