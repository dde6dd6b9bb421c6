// Pedestal bank of one 512x64 single-port macro, with registered inputs and read data
module dhp_sram_ped (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        idle,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,

    input  logic        men,
    input  logic        wen,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;
    logic [63:0] wdata_q;

    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [8:0]  bist_addr_q;
    logic        bist_data_q;

    logic [63:0] dout;

    // functional inputs
    // These are on the core reset, and the enables go low at the BIST hold's first edge, because
    // the hold's asynchronous clear of the units can reach them after the macros' next edge.
    // Address and data hold meanwhile, since the macro ignores them while its enables are low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else if (idle) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= men;
            wen_q <= men & wen;
            ren_q <= men & ~wen;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= '0;
            wdata_q <= '0;
        end else if (!idle) begin
            addr_q <= addr;
            wdata_q <= wdata;
        end
    end

    // BIST inputs
    // The functional reset is held low for the whole BIST run, so the BIST inputs and the read
    // data register have no reset. The four banks' BIST registers are equal and are marked keep,
    // because synthesis would otherwise merge them into one set that drives all four macros
    // along the core.
    (* keep *)
    always_ff @(posedge clk) begin
        bist_en_q <= bist_en;
        bist_men_q <= bist_a_men;
        bist_wen_q <= bist_a_wen;
        bist_ren_q <= bist_a_ren;
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
    end

    // read data, with nothing but this register on DOUT
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_men_q),
        .A_BIST_WEN  (bist_wen_q),
        .A_BIST_REN  (bist_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  ({64{bist_data_q}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // single-port macro: port B of the BIST bus is unused
    logic unused_bist;
    assign unused_bist = bist_b_men ^ bist_b_ren;

endmodule
