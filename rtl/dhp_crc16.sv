// CRC-16/CCITT-FALSE, one byte a cycle, most significant bit first
module dhp_crc16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init,
    input  logic        valid,
    input  logic [7:0]  data,
    output logic [15:0] crc
);

    logic [15:0] crc_next;

    always_comb begin
        crc_next = crc;
        for (int i = 7; i >= 0; i--) begin
            if (crc_next[15] ^ data[i]) begin
                crc_next = {crc_next[14:0], 1'b0} ^ 16'h1021;
            end else begin
                crc_next = {crc_next[14:0], 1'b0};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= 16'hFFFF;
        end else if (init) begin
            crc <= 16'hFFFF;
        end else if (valid) begin
            crc <= crc_next;
        end
    end

endmodule
