// Unit bench for dhp_rx with short and long rows, extra rows, an early marker and a soft reset
`timescale 1ns/1ps
module dhp_rx_tb;

    typedef struct packed {
        logic [1:0]  kind;
        logic [5:0]  row;
        logic [4:0]  col;
        logic [63:0] data;
        logic        flag;
        logic [15:0] frame;
    } event_t;

    logic        clk = 1'b0;
    logic        clk_adc = 1'b0;
    logic        rst_n = 1'b0;
    logic        rx_soft_reset = 1'b0;
    logic [31:0] adc_data = '0;
    logic        adc_strobe = 1'b0;

    logic        rx_valid;
    logic        rx_ready;
    logic [1:0]  rx_kind;
    logic [5:0]  rx_row;
    logic [4:0]  rx_col;
    logic [63:0] rx_data;
    logic        rx_flag;
    logic [15:0] rx_frame;
    logic        rx_in_reset;
    logic        in_frame;
    logic        frame_opened;
    logic        bad_row;
    logic        extra_row;
    logic        short_frame;

    realtime adc_half;

    dhp_rx dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .clk_adc       (clk_adc),
        .rst_async_n   (rst_n),
        .test_mode     (1'b0),
        .bist_hold     (1'b0),
        .rx_soft_reset (rx_soft_reset),
        .adc_data      (adc_data),
        .adc_strobe    (adc_strobe),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_kind       (rx_kind),
        .rx_row        (rx_row),
        .rx_col        (rx_col),
        .rx_data       (rx_data),
        .rx_flag       (rx_flag),
        .rx_frame      (rx_frame),
        .rx_in_reset   (rx_in_reset),
        .in_frame      (in_frame),
        .frame_opened  (frame_opened),
        .bad_row       (bad_row),
        .extra_row     (extra_row),
        .short_frame   (short_frame)
    );

    // clocks
    initial begin
        int adc_ps;
        if (!$value$plusargs("adc_ps=%d", adc_ps)) begin
            adc_ps = 19750;
        end
        adc_half = adc_ps / 2000.0;
        #3.1;
        forever begin
            #(adc_half) clk_adc = ~clk_adc;
        end
    end

    always #4.1665 clk = ~clk;

    // pedestal-unit model: no word in the cycle after a word
    logic ready_q = 1'b0;
    assign rx_ready = ready_q;
    always_ff @(posedge clk) begin
        ready_q <= rst_n & ~(rx_valid & rx_ready & (rx_kind == 2'd0));
    end

    // reference framing model
    event_t expected [$];
    int     errors = 0;
    int     model_in_frame = 0;
    int     model_rows = 0;
    int     model_frame = 0;
    int     model_extra = 0;
    int     row_serial = 0;

    function automatic logic [63:0] word_of(int serial, int col);
        return {16'(serial), 8'(col), 8'hC3, ~16'(serial), 8'(col), 8'h5A};
    endfunction

    function automatic event_t make_event(logic [1:0] kind, int row, int col, logic [63:0] data,
                                          logic flag, int frame);
        event_t e;
        e.kind = kind;
        e.row = 6'(row);
        e.col = 5'(col);
        e.data = data;
        e.flag = flag;
        e.frame = 16'(frame);
        return e;
    endfunction

    task automatic model_row(input bit marker, input int words, input int serial);
        if (marker) begin
            if (model_in_frame != 0) begin
                expected.push_back(make_event(2'd3, model_rows, 0, '0, 1'b1, model_frame - 1));
            end
            expected.push_back(make_event(2'd2, 0, 0, '0, 1'b0, model_frame));
            model_frame++;
            model_in_frame = 1;
            model_rows = 0;
        end
        if (model_in_frame != 0) begin
            for (int c = 0; c < words && c < 32; c++) begin
                expected.push_back(make_event(2'd0, model_rows, c, word_of(serial, c), 1'b0, model_frame - 1));
            end
            expected.push_back(make_event(2'd1, model_rows, 0, '0, words != 32, model_frame - 1));
            model_rows++;
            if (model_rows == 64) begin
                expected.push_back(make_event(2'd3, 0, 0, '0, 1'b0, model_frame - 1));
                model_in_frame = 0;
            end
        end else begin
            model_extra++;
        end
    endtask

    // ADC driver: the rising half is launched 2 ns after the rising edge, the falling half 2 ns
    // after the falling edge
    task automatic adc_cycle(input logic sa, input logic sb, input logic [63:0] word);
        @(posedge clk_adc);
        #2.0;
        adc_data = word[31:0];
        adc_strobe = sa;
        @(negedge clk_adc);
        #2.0;
        adc_data = word[63:32];
        adc_strobe = sb;
    endtask

    task automatic send_row(input bit marker, input int words, input int gap, input bit model);
        int serial;
        serial = row_serial;
        row_serial++;
        if (model) begin
            model_row(marker, words, serial);
        end
        for (int c = 0; c < words; c++) begin
            if (c == 0) begin
                adc_cycle(~marker, 1'b1, word_of(serial, c));
            end else begin
                adc_cycle(1'b1, 1'b0, word_of(serial, c));
            end
        end
        for (int g = 0; g < gap; g++) begin
            adc_cycle(1'b0, 1'b0, 64'h0);
        end
    endtask

    // checker
    int  seen_bad = 0;
    int  seen_short = 0;
    int  seen_start = 0;
    int  pulse_bad = 0;
    int  pulse_short = 0;
    int  pulse_start = 0;
    int  pulse_extra = 0;
    int  taken = 0;
    bit  flushing = 1'b0;
    bit  reset_done = 1'b0;

    always_ff @(posedge clk) begin
        pulse_bad <= pulse_bad + int'(bad_row);
        pulse_short <= pulse_short + int'(short_frame);
        pulse_start <= pulse_start + int'(frame_opened);
        pulse_extra <= pulse_extra + int'(extra_row);
        if (rx_valid && rx_ready) begin
            event_t got;
            event_t want;
            got = make_event(rx_kind, int'(rx_row), int'(rx_col), rx_data, rx_flag, int'(rx_frame));
            taken <= taken + 1;
            if (got.kind == 2'd1 && got.flag) seen_bad <= seen_bad + 1;
            if (got.kind == 2'd3 && got.flag) seen_short <= seen_short + 1;
            if (got.kind == 2'd2) seen_start <= seen_start + 1;
            if (expected.size() != 0 && same(got, expected[0])) begin
                void'(expected.pop_front());
            end else if (flushing && got.kind == 2'd1 && got.flag) begin
                // row cut by the soft reset
            end else if (flushing && got.kind == 2'd3 && got.flag) begin
                expected.delete();
                reset_done <= 1'b1;
            end else begin
                errors++;
                $display("ERROR at %0t: got kind %0d row %0d col %0d flag %0d frame %0d data %h",
                         $realtime, got.kind, got.row, got.col, got.flag, got.frame, got.data);
                if (expected.size() != 0) begin
                    want = expected[0];
                    $display("      expected kind %0d row %0d col %0d flag %0d frame %0d data %h",
                             want.kind, want.row, want.col, want.flag, want.frame, want.data);
                end
            end
        end
    end

    function automatic bit same(event_t a, event_t b);
        if (a.kind != b.kind || a.flag != b.flag || a.frame != b.frame) return 1'b0;
        if (a.kind == 2'd0) return (a.row == b.row) && (a.col == b.col) && (a.data == b.data);
        if (a.kind == 2'd1) return a.row == b.row;
        return 1'b1;
    endfunction

    task automatic wait_drained();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            quiet = rx_valid ? 0 : quiet + 1;
        end
    endtask

    task automatic check(input bit condition, input string text);
        if (!condition) begin
            errors++;
            $display("ERROR: %s", text);
        end
    endtask

    // stimulus
    int reset_word;

    initial begin
        #100;
        rst_n = 1'b1;
        wait (!rx_in_reset);
        repeat (4) adc_cycle(1'b0, 1'b0, 64'h0);

        // rows before the first marker
        send_row(1'b0, 32, 0, 1'b1);
        send_row(1'b0, 32, 2, 1'b1);

        // full frame, back to back, with one short and one long row
        for (int r = 0; r < 64; r++) begin
            send_row(r == 0, (r == 10) ? 20 : (r == 20) ? 34 : 32, (r % 16 == 15) ? 1 : 0, 1'b1);
        end
        send_row(1'b0, 32, 1, 1'b1);
        wait_drained();
        check(expected.size() == 0, "events missing after the first frame");
        check(!in_frame, "frame still open after 64 rows");

        // early marker closes a short frame
        for (int r = 0; r < 10; r++) begin
            send_row(r == 0, 32, 0, 1'b1);
        end
        for (int r = 0; r < 5; r++) begin
            send_row(r == 0, 32, 0, 1'b1);
        end

        // soft reset in mid-row, by default at word 15
        if (!$value$plusargs("reset_word=%d", reset_word)) begin
            reset_word = 15;
        end
        fork
            send_row(1'b0, 32, 0, 1'b1);
            begin
                repeat (reset_word) @(posedge clk_adc);
                @(posedge clk);
                flushing = 1'b1;
                rx_soft_reset = 1'b1;
            end
        join
        for (int r = 0; r < 3; r++) begin
            send_row(r == 0, 32, 0, 1'b0);
        end
        wait_drained();
        check(reset_done, "soft reset did not close the frame short");
        check(rx_in_reset, "rx_in_reset low during the soft reset");
        check(!in_frame, "frame open during the soft reset");
        @(posedge clk);
        rx_soft_reset = 1'b0;
        wait (!rx_in_reset);
        flushing = 1'b0;
        model_in_frame = 0;

        // resume: an extra row, then a full frame
        send_row(1'b0, 32, 0, 1'b1);
        for (int r = 0; r < 64; r++) begin
            send_row(r == 0, 32, 0, 1'b1);
        end
        repeat (4) adc_cycle(1'b0, 1'b0, 64'h0);
        wait_drained();

        check(expected.size() == 0, "events missing at the end");
        check(pulse_bad == seen_bad, "bad_row pulses differ from flagged row ends");
        check(pulse_short == seen_short, "short_frame pulses differ from flagged frame ends");
        check(pulse_start == seen_start, "frame_opened pulses differ from frame starts");
        check(pulse_extra == model_extra, "extra_row pulses differ from the model");
        check(seen_start == 4, "frame starts");
        check(seen_short == 2, "short frames");
        $display("events %0d, bad rows %0d, short frames %0d, extra rows %0d", taken, seen_bad,
                 seen_short, pulse_extra);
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
