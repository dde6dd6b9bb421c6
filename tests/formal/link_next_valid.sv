// dhp_link against a copy with one flop's reset taken off, from a start of zeros with free inputs
module link_next_valid (
    input logic        rst_n,
    input logic        rst_raw_n,
    input logic        test_mode,
    input logic        link_reset,
    input logic        bist_hold,
    input logic        hold_starting,
    input logic        units_reset,
    input logic        rb_valid,
    input logic [7:0]  rb_addr,
    input logic [15:0] rb_data,
    input logic        desc_valid,
    input logic [15:0] desc_frame,
    input logic [7:0]  desc_trigger,
    input logic        desc_miss,
    input logic        desc_short,
    input logic [8:0]  desc_words,
    input logic        word_valid,
    input logic [63:0] word_data,
    input logic        bist_active,
    input logic        bist_done,
    input logic        bist_fail,
    input logic [5:0]  scan_out
);

    // core clock, one edge a step
    logic clk = 1'b0;
    always @($global_clock) clk <= !clk;

    logic        rb_drop [2];
    logic        desc_ready [2];
    logic        word_ready [2];
    logic        link_in_reset [2];
    logic [2:0]  frame_cut [2];
    logic [5:0]  lnk_data [2];
    logic        lnk_clk [2];

    dhp_link u_reference (
        .clk(clk), .rst_n(rst_n), .rst_raw_n(rst_raw_n), .test_mode(test_mode), .link_reset(link_reset),
        .bist_hold(bist_hold), .hold_starting(hold_starting), .units_reset(units_reset), .rb_valid(rb_valid), .rb_addr(rb_addr),
        .rb_data(rb_data), .rb_drop(rb_drop[0]), .desc_valid(desc_valid), .desc_ready(desc_ready[0]),
        .desc_frame(desc_frame), .desc_trigger(desc_trigger), .desc_miss(desc_miss), .desc_short(desc_short),
        .desc_words(desc_words), .word_valid(word_valid), .word_ready(word_ready[0]), .word_data(word_data),
        .link_in_reset(link_in_reset[0]), .frame_cut(frame_cut[0]), .bist_active(bist_active),
        .bist_done(bist_done), .bist_fail(bist_fail), .scan_out(scan_out), .lnk_data(lnk_data[0]),
        .lnk_clk(lnk_clk[0])
    );

    dhp_link_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .rst_raw_n(rst_raw_n), .test_mode(test_mode), .link_reset(link_reset),
        .bist_hold(bist_hold), .hold_starting(hold_starting), .units_reset(units_reset), .rb_valid(rb_valid), .rb_addr(rb_addr),
        .rb_data(rb_data), .rb_drop(rb_drop[1]), .desc_valid(desc_valid), .desc_ready(desc_ready[1]),
        .desc_frame(desc_frame), .desc_trigger(desc_trigger), .desc_miss(desc_miss), .desc_short(desc_short),
        .desc_words(desc_words), .word_valid(word_valid), .word_ready(word_ready[1]), .word_data(word_data),
        .link_in_reset(link_in_reset[1]), .frame_cut(frame_cut[1]), .bist_active(bist_active),
        .bist_done(bist_done), .bist_fail(bist_fail), .scan_out(scan_out), .lnk_data(lnk_data[1]),
        .lnk_clk(lnk_clk[1])
    );

    // every output in every step
    always @* begin
        assert (rb_drop[0] == rb_drop[1]);
        assert (desc_ready[0] == desc_ready[1]);
        assert (word_ready[0] == word_ready[1]);
        assert (link_in_reset[0] == link_in_reset[1]);
        assert (frame_cut[0] == frame_cut[1]);
        assert (lnk_data[0] == lnk_data[1]);
        assert (lnk_clk[0] == lnk_clk[1]);
    end

endmodule
