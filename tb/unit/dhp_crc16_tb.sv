// CRC-16/CCITT-FALSE check value
`timescale 1ns/1ps
module dhp_crc16_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        init = 1'b0;
    logic        valid = 1'b0;
    logic [7:0]  data = '0;
    logic [15:0] crc;
    string       text = "123456789";

    always #4.1667 clk = !clk;

    dhp_crc16 dut (.clk(clk), .rst_n(rst_n), .init(init), .valid(valid), .data(data), .crc(crc));

    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        init = 1'b1;
        @(negedge clk);
        init = 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            valid = 1'b1;
            data = text[i];
            @(negedge clk);
        end
        valid = 1'b0;
        @(negedge clk);
        $display("crc %04x", crc);
        if (crc == 16'h29B1) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
