// Row buffer: two 256x32 two-port macros as one 256-word, 64-bit memory.
// Every macro input comes from a register of this wrapper and both DOUT buses are registered with
// no logic in front, so a read requested in cycle t is on rd_data in cycle t + 3. Port A writes and
// port B reads. rd_data shows port B data, except after a BIST read on port A, which selects the
// port A register until the next BIST read on port B.
module dhp_sram_rowbuf (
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
    input  logic [7:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [63:0] rd_data
);

    logic        wr_en_q;
    logic [7:0]  wr_addr_q;
    logic [63:0] wr_data_q;
    logic        rd_en_q;
    logic [7:0]  rd_addr_q;

    logic        bist_en_q;
    logic        bist_a_men_q;
    logic        bist_a_wen_q;
    logic        bist_a_ren_q;
    logic        bist_b_men_q;
    logic        bist_b_ren_q;
    logic [7:0]  bist_addr_q;
    logic        bist_data_q;

    logic [63:0] a_dout;
    logic [63:0] b_dout;
    logic [63:0] a_dout_q;
    logic [63:0] b_dout_q;

    logic        bist_a_read;
    logic        bist_b_read;
    logic        bist_a_read_q;
    logic        bist_b_read_q;
    logic [7:0]  select_a;

    // Input registers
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

    // The unit reset is held for the whole BIST run, so the BIST registers, the output registers and
    // the port select have no reset. They follow their inputs from the first clock edge. The upper
    // half of the BIST address space does not exist here, so its enables are dropped.
    // Every wrapper keeps its own BIST registers next to its macro, since merged copies drove
    // the BIST pins of all ten macros from one set.
    (* keep *)
    always_ff @(posedge clk) begin
        bist_en_q <= bist_en;
        bist_a_men_q <= bist_a_men & ~bist_addr[8];
        bist_a_wen_q <= bist_a_wen & ~bist_addr[8];
        bist_a_ren_q <= bist_a_ren & ~bist_addr[8];
        bist_b_men_q <= bist_b_men & ~bist_addr[8];
        bist_b_ren_q <= bist_b_ren & ~bist_addr[8];
        bist_addr_q <= bist_addr[7:0];
        bist_data_q <= bist_data;
    end

    // Macros, lower half in macro 0
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro_0 (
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

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro_1 (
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

    // Output registers
    always_ff @(posedge clk) begin
        a_dout_q <= a_dout;
        b_dout_q <= b_dout;
    end

    // Port select for BIST reads, aligned with the output registers
    assign bist_a_read = bist_en_q & bist_a_men_q & bist_a_ren_q;
    assign bist_b_read = bist_en_q & bist_b_men_q & bist_b_ren_q;

    always_ff @(posedge clk) begin
        bist_a_read_q <= bist_a_read;
        bist_b_read_q <= bist_b_read;
    end

    // One select for every byte of the read word, so that no select runs
    // along both macros. The copies are equal, and each is a flop of its own
    // marked keep, which stops synthesis from merging them.
    for (genvar k = 0; k < 8; k++) begin : g_select
        (* keep *)
        always_ff @(posedge clk) begin
            if (bist_a_read_q) begin
                select_a[k] <= 1'b1;
            end else if (bist_b_read_q || !bist_en_q) begin
                select_a[k] <= 1'b0;
            end
        end

        assign rd_data[8*k +: 8] = select_a[k] ? a_dout_q[8*k +: 8] : b_dout_q[8*k +: 8];
    end

    // Collision check at the macro pins
    rowbuf_collision: assert property (@(posedge clk) disable iff (!rst_n) bist_en_q || !(wr_en_q && rd_en_q && wr_addr_q == rd_addr_q));

endmodule
