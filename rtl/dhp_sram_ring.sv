// 512-word, 64-bit two-port memory from two 512x32 macros (upper half in macro 1)
module dhp_sram_ring (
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

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [63:0] rd_data
);

    logic        wr_en_q;
    logic [8:0]  wr_addr_q;
    logic [63:0] wr_data_q;
    logic        rd_en_q;
    logic [8:0]  rd_addr_q;

    logic        bist_en_q;
    logic        bist_a_men_q;
    logic        bist_a_wen_q;
    logic        bist_a_ren_q;
    logic        bist_b_men_q;
    logic        bist_b_ren_q;
    logic [8:0]  bist_addr_q;
    logic        bist_data_q;
    logic        port_a_sel_1;
    logic        port_a_sel_2;
    logic        port_a_sel_3;

    logic [63:0] a_dout;
    logic [63:0] b_dout;
    logic [63:0] a_dout_q;
    logic [63:0] b_dout_q;

    // functional inputs
    // These are on the core reset, and the enables go low at the BIST hold's first edge, because
    // the hold's asynchronous clear of the units can reach them after the macros' next edge.
    // Address and data hold meanwhile, since the macro ignores them while its enables are low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en_q <= 1'b0;
            rd_en_q <= 1'b0;
        end else if (idle) begin
            wr_en_q <= 1'b0;
            rd_en_q <= 1'b0;
        end else begin
            wr_en_q <= wr_en;
            rd_en_q <= rd_en;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr_q <= '0;
            wr_data_q <= '0;
            rd_addr_q <= '0;
        end else if (!idle) begin
            wr_addr_q <= wr_addr;
            wr_data_q <= wr_data;
            rd_addr_q <= rd_addr;
        end
    end

    // The functional reset is held low for the whole BIST run, so the BIST inputs and the read
    // data registers have no reset. Port A data is kept only for the BIST, which reads port A
    // except while bist_b_ren is used.
    // Every wrapper keeps its own BIST registers next to its macro, since merged copies drove
    // the BIST pins of all ten macros from one set.
    (* keep *)
    always_ff @(posedge clk) begin
        bist_en_q <= bist_en;
        bist_a_men_q <= bist_a_men;
        bist_a_wen_q <= bist_a_wen;
        bist_a_ren_q <= bist_a_ren;
        bist_b_men_q <= bist_b_men;
        bist_b_ren_q <= bist_b_ren;
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
        port_a_sel_1 <= bist_en & ~bist_b_ren;
        port_a_sel_2 <= port_a_sel_1;
        port_a_sel_3 <= port_a_sel_2;
        a_dout_q <= a_dout;
        b_dout_q <= b_dout;
    end

    assign rd_data = port_a_sel_3 ? a_dout_q : b_dout_q;

    // low half
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro_0 (
        .A_CLK       (clk),
        .A_MEN       (wr_en_q),
        .A_WEN       (wr_en_q),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr_q),
        .A_DIN       (wr_data_q[31:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout[31:0]),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_a_men_q),
        .A_BIST_WEN  (bist_a_wen_q),
        .A_BIST_REN  (bist_a_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  ({32{bist_data_q}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (rd_en_q),
        .B_WEN       (1'b0),
        .B_REN       (rd_en_q),
        .B_ADDR      (rd_addr_q),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout[31:0]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_q),
        .B_BIST_MEN  (bist_b_men_q),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_b_ren_q),
        .B_BIST_ADDR (bist_addr_q),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // high half
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro_1 (
        .A_CLK       (clk),
        .A_MEN       (wr_en_q),
        .A_WEN       (wr_en_q),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr_q),
        .A_DIN       (wr_data_q[63:32]),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout[63:32]),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_a_men_q),
        .A_BIST_WEN  (bist_a_wen_q),
        .A_BIST_REN  (bist_a_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  ({32{bist_data_q}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (rd_en_q),
        .B_WEN       (1'b0),
        .B_REN       (rd_en_q),
        .B_ADDR      (rd_addr_q),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout[63:32]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_q),
        .B_BIST_MEN  (bist_b_men_q),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_b_ren_q),
        .B_BIST_ADDR (bist_addr_q),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
