// dhp_rx behind the core's u_rst_func, with the flop u_alive_sync.meta of a mutant that has no reset
module rx_alive_meta (
    input logic        rst_n,
    input logic        bist_hold,
    input logic        rx_soft_reset,
    input logic [31:0] adc_data,
    input logic        adc_strobe,
    input logic        rx_ready,
    input logic        core_toggle,
    input logic        adc_toggle
);

    // Clocks
    // The core clock has one edge a step. Every level of adc_clk lasts at least two steps, a core
    // period, as the specification's 9.875 ns half period does against 8.333 ns, and it may stop.
    // ANY_CLOCKS lets both clocks toggle freely.
    logic clk = 1'b0;
    logic clk_adc = 1'b0;
    logic adc_level_long = 1'b0;

`ifdef ANY_CLOCKS
    always @($global_clock) if (core_toggle) clk <= !clk;
`else
    always @($global_clock) clk <= !clk;
`endif

    always @($global_clock) begin
`ifdef ANY_CLOCKS
        if (adc_toggle) begin
`else
        if (adc_toggle && adc_level_long) begin
`endif
            clk_adc <= !clk_adc;
            adc_level_long <= 1'b0;
        end else begin
            adc_level_long <= 1'b1;
        end
    end

    // reset of the receiver's core side, as in dhp_core with test_mode low
    logic rst_func_n;

    dhp_reset_sync u_rst_func (
        .clk        (clk),
        .rst_n      (rst_n & ~bist_hold),
        .test_mode  (1'b0),
        .rst_sync_n (rst_func_n)
    );

    logic alive_meta;
    logic adc_alive;

    dhp_rx u_rx (
        .clk           (clk),
        .rst_n         (rst_func_n),
        .clk_adc       (clk_adc),
        .rst_async_n   (rst_n),
        .test_mode     (1'b0),
        .bist_hold     (bist_hold),
        .rx_soft_reset (rx_soft_reset),
        .adc_data      (adc_data),
        .adc_strobe    (adc_strobe),
        .rx_ready      (rx_ready),
        .alive_meta    (alive_meta),
        .adc_alive     (adc_alive)
    );

    // The mutant's flop takes d at every core edge, also in reset. Its only load is u_alive_sync.q,
    // which reads it only while rst_func_n is high, so the mutant changes no output of dhp_rx exactly
    // when the two flops agree whenever rst_func_n is high.
    logic mutant_meta;

    always @(posedge clk) mutant_meta <= adc_alive;

    always @* begin
        if (rst_func_n) assert (mutant_meta == alive_meta);
    end

endmodule
