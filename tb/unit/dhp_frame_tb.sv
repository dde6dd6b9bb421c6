// Unit bench for dhp_frame with copies, misses, an overrun and a link reset
`timescale 1ns/1ps
module dhp_frame_tb;

    localparam int COPY = 0;
    localparam int MISS = 1;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rec_valid = 1'b0;
    logic [63:0] rec_data = '0;
    logic        rec_last = 1'b0;
    logic        fev_valid = 1'b0;
    logic        fev_kind = 1'b0;
    logic [15:0] fev_frame = '0;
    logic        fev_short = 1'b0;
    logic        trig_valid = 1'b0;
    logic [15:0] trig_frame = '0;
    logic        desc_valid;
    logic        desc_ready;
    logic [15:0] desc_frame;
    logic [7:0]  desc_trigger;
    logic        desc_miss;
    logic        desc_short;
    logic [8:0]  desc_words;
    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic        link_reset = 1'b0;
    logic [2:0]  discard_count;
    logic        trigger_accepted;
    logic        trigger_miss;
    logic        trigger_overrun;
    logic [63:0] ring_bist_rdata;
    logic [63:0] fifo_bist_rdata;

    dhp_frame dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_core_n       (rst_n),
        .macro_idle       (1'b0),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rec_last         (rec_last),
        .fev_valid        (fev_valid),
        .fev_kind         (fev_kind),
        .fev_frame        (fev_frame),
        .fev_short        (fev_short),
        .trig_valid       (trig_valid),
        .trig_frame       (trig_frame),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_frame       (desc_frame),
        .desc_trigger     (desc_trigger),
        .desc_miss        (desc_miss),
        .desc_short       (desc_short),
        .desc_words       (desc_words),
        .word_valid       (word_valid),
        .word_ready       (word_ready),
        .word_data        (word_data),
        .link_reset       (link_reset),
        .hold_starting    (1'b0),
        .discard_count    (discard_count),
        .trigger_accepted (trigger_accepted),
        .trigger_miss     (trigger_miss),
        .trigger_overrun  (trigger_overrun),
        .bist_en          (1'b0),
        .bist_a_men       (1'b0),
        .bist_a_wen       (1'b0),
        .bist_a_ren       (1'b0),
        .bist_b_men       (1'b0),
        .bist_b_ren       (1'b0),
        .bist_addr        (9'd0),
        .bist_data        (1'b0),
        .ring_bist_rdata  (ring_bist_rdata),
        .fifo_bist_rdata  (fifo_bist_rdata)
    );

    always #4.1665 clk = ~clk;

    // model
    logic [63:0] frame_words [int][$];
    bit          frame_short [int];
    int          outcome [int];
    int          trig_of [int];
    int          errors = 0;
    int          accepted = 0;
    int          overruns = 0;
    int          misses = 0;
    int          discarded = 0;
    int          received = 0;
    int          copied = 0;
    int          last_trigger = -1;
    bit          link_hold = 1'b0;
    int          serial = 0;

    task automatic check(input bit condition, input string text);
        if (!condition) begin
            errors++;
            $display("ERROR at %0t: %s", $realtime, text);
        end
    endtask

    // writer
    task automatic frame_event(input logic kind, input int number, input logic short_flag);
        @(negedge clk);
        fev_valid <= 1'b1;
        fev_kind <= kind;
        fev_frame <= 16'(number);
        fev_short <= short_flag;
        @(negedge clk);
        fev_valid <= 1'b0;
    endtask

    task automatic write_row(input int number, input int row, input int words, input int gap);
        for (int w = 0; w < words; w++) begin
            logic [63:0] word;
            word = {16'(number), 6'(row), 2'(w), 8'h3C, 32'(serial)};
            serial++;
            frame_words[number].push_back(word);
            @(negedge clk);
            rec_valid <= 1'b1;
            rec_data <= word;
            rec_last <= (w == words - 1);
        end
        @(negedge clk);
        rec_valid <= 1'b0;
        rec_last <= 1'b0;
        repeat (gap) @(negedge clk);
    endtask

    task automatic write_frame(input int number, input int rows, input int words, input bit short_flag,
                               input int gap);
        frame_words[number] = {};
        frame_short[number] = short_flag;
        frame_event(1'b0, number, 1'b0);
        for (int r = 0; r < rows; r++) begin
            write_row(number, r, (words == 0) ? 1 + (r % 4) : words, gap);
        end
        frame_event(1'b1, number, short_flag);
    endtask

    // triggers
    task automatic trigger(input int number, input int expect_outcome);
        @(negedge clk);
        trig_valid <= 1'b1;
        trig_frame <= 16'(number);
        @(negedge clk);
        trig_valid <= 1'b0;
        if (trigger_accepted) begin
            outcome[accepted] = expect_outcome;
            trig_of[accepted] = number;
            accepted++;
        end
        if (trigger_overrun) begin
            overruns++;
        end
    endtask

    always_ff @(posedge clk) begin
        if (trigger_miss) misses <= misses + 1;
        if (discard_count != 3'd0) discarded <= discarded + int'(discard_count);
    end

    // link model, sampling and driving on the falling edge
    initial begin
        desc_ready = 1'b0;
        word_ready = 1'b0;
        forever begin
            int          trig;
            int          number;
            int          words;
            logic [63:0] want;
            @(negedge clk);
            desc_ready = ~link_hold & ~link_reset;
            #0.1;
            if (desc_valid && desc_ready) begin
                trig = int'(desc_trigger);
                number = int'(desc_frame);
                words = int'(desc_words);
                received++;
                check(trig > last_trigger, "descriptor out of trigger order");
                last_trigger = trig;
                check(trig_of.exists(trig) && trig_of[trig] == number, $sformatf("descriptor %0d frame %0d", trig, number));
                if (outcome.exists(trig) && outcome[trig] == MISS) begin
                    check(desc_miss && words == 0, $sformatf("trigger %0d frame %0d should miss", trig, number));
                end else begin
                    check(!desc_miss, $sformatf("trigger %0d frame %0d missed", trig, number));
                end
                if (!desc_miss) begin
                    copied++;
                    check(words == frame_words[number].size(), $sformatf("frame %0d: %0d words, expected %0d",
                          number, words, frame_words[number].size()));
                    check(desc_short == frame_short[number], "short flag");
                end
                @(negedge clk);
                desc_ready = 1'b0;
                for (int w = 0; w < words; w++) begin
                    word_ready = ($urandom_range(3) != 0);
                    #0.1;
                    while (!(word_valid && word_ready)) begin
                        @(negedge clk);
                        word_ready = ($urandom_range(3) != 0);
                        #0.1;
                    end
                    want = (w < frame_words[number].size()) ? frame_words[number][w] : 64'hx;
                    check(word_data == want, $sformatf("frame %0d word %0d: %h, expected %h", number, w,
                          word_data, want));
                    @(negedge clk);
                    word_ready = 1'b0;
                end
            end
        end
    end

    task automatic wait_idle(input int cycles);
        int quiet;
        quiet = 0;
        while (quiet < cycles) begin
            @(negedge clk);
            quiet = (desc_valid || word_valid) ? 0 : quiet + 1;
        end
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        repeat (5) @(negedge clk);

        // copy of the frame being written, and a frame that does not exist yet
        fork
            write_frame(0, 64, 0, 1'b0, 3);
            begin
                repeat (200) @(negedge clk);
                trigger(0, COPY);
                trigger(9, MISS);
            end
        join
        // short frame, then copies of closed frames
        write_frame(1, 20, 2, 1'b1, 2);
        trigger(1, COPY);
        trigger(0, COPY);
        wait_idle(400);
        check(received == 4, "first descriptors");

        // overrun with the link stalled, then a link reset
        link_hold = 1'b1;
        for (int t = 0; t < 10; t++) begin
            trigger((t % 2 == 0) ? 0 : 1, COPY);
        end
        repeat (400) @(negedge clk);
        check(overruns > 0, "no overrun with the link stalled");
        @(negedge clk);
        link_reset <= 1'b1;
        repeat (20) @(negedge clk);
        link_reset <= 1'b0;
        link_hold = 1'b0;
        wait_idle(400);
        check(discarded > 0, "link reset discarded nothing");
        check(received + discarded == accepted, $sformatf("received %0d + discarded %0d != accepted %0d",
              received, discarded, accepted));

        // overwritten frame: three frames at the hit limit
        write_frame(2, 64, 4, 1'b0, 1);
        write_frame(3, 64, 4, 1'b0, 1);
        fork
            write_frame(4, 64, 4, 1'b0, 1);
            begin
                repeat (300) @(negedge clk);
                trigger(3, COPY);
            end
        join
        trigger(2, MISS);
        trigger(4, COPY);
        wait_idle(400);
        check(received + discarded == accepted, "descriptors missing at the end");

        $display("accepted %0d, overruns %0d, misses %0d, copied %0d, discarded %0d", accepted, overruns,
                 misses, copied, discarded);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
