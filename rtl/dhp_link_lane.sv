// One link lane: 8b/10b encoder with its running disparity on clk_core, serializer on clk_link
module dhp_link_lane (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rst_core_n,
    input  logic       clear,
    input  logic       byte_load,
    input  logic [7:0] byte_data,
    input  logic       byte_k,
    input  logic       encode,

    input  logic       clk_link,
    input  logic       rst_link_n,
    input  logic       symbol_load,
    output logic       lane_bit
);

    logic [7:0] data_q;
    logic       k_q;
    logic       rd_q;
    logic [9:0] code;
    logic       rd_next;
    logic [9:0] symbol_q;
    logic [9:0] shift_q;

    // byte and encode stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 8'd0;
            k_q <= 1'b0;
        end else if (byte_load) begin
            data_q <= byte_data;
            k_q <= byte_k;
        end
    end

    dhp_enc8b10b u_enc (
        .data(data_q),
        .k(k_q),
        .rd(rd_q),
        .code(code),
        .rd_out(rd_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_q <= 1'b0;
        end else if (clear) begin
            rd_q <= 1'b0;
        end else if (encode) begin
            rd_q <= rd_next;
        end
    end

    // symbol_q crosses to clk_link, so the BIST hold's reset, which can assert at an edge with a
    // clk_link edge, does not reach it.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            symbol_q <= 10'd0;
        end else if (encode) begin
            symbol_q <= code;
        end
    end

    // serializer, bit a first
    always_ff @(posedge clk_link or negedge rst_link_n) begin
        if (!rst_link_n) begin
            shift_q <= 10'd0;
        end else if (symbol_load) begin
            shift_q <= symbol_q;
        end else begin
            shift_q <= {shift_q[8:0], 1'b0};
        end
    end

    assign lane_bit = shift_q[9];

endmodule
