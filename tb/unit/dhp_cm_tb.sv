// Unit testbench of dhp_cm against a sort-based model of median, hits and records
`timescale 1ns / 1ps

module dhp_cm_tb #(
    parameter int COARSE_BINS = 32
);

    localparam real PERIOD = 8.333;

    typedef struct {
        logic        is_record;
        logic [63:0] data;
        logic        last;
        logic        kind;
        logic [15:0] frame;
        logic        short_frame;
        logic        good;
        logic [7:0]  median;
    } item_t;

    logic        clk;
    logic        rst_n;

    logic        px_valid;
    logic [31:0] px_data;
    logic        px_half;
    logic [4:0]  px_col;
    logic [5:0]  px_row;
    logic        ev_valid;
    logic [1:0]  ev_kind;
    logic        ev_flag;
    logic [5:0]  ev_row;
    logic [15:0] ev_frame;
    logic [7:0]  threshold;

    logic        rec_valid;
    logic [63:0] rec_data;
    logic        rec_last;
    logic        fev_valid;
    logic        fev_kind;
    logic [15:0] fev_frame;
    logic        fev_short;
    logic [7:0]  last_median;
    logic [63:0] rowbuf_bist_rdata;

    item_t       expected[$];
    int          errors;
    bit          verbose;
    int          records;
    int          good_rows;
    int          cycle;
    int          last_px_cycle;
    int          latency_max;
    int          latency_min;
    int          record_delay_max;
    int          row_end_cycle[$];
    logic        check_median;
    logic        in_record;
    logic [7:0]  expected_median;
    logic [7:0]  pixels[256];

    dhp_cm #(
        .COARSE_BINS (COARSE_BINS)
    ) u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .rst_core_n        (rst_n),
        .macro_idle        (1'b0),
        .px_valid          (px_valid),
        .px_data           (px_data),
        .px_half           (px_half),
        .px_col            (px_col),
        .px_row            (px_row),
        .ev_valid          (ev_valid),
        .ev_kind           (ev_kind),
        .ev_flag           (ev_flag),
        .ev_row            (ev_row),
        .ev_frame          (ev_frame),
        .threshold         (threshold),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_last          (rec_last),
        .fev_valid         (fev_valid),
        .fev_kind          (fev_kind),
        .fev_frame         (fev_frame),
        .fev_short         (fev_short),
        .last_median       (last_median),
        .bist_en           (1'b0),
        .bist_a_men        (1'b0),
        .bist_a_wen        (1'b0),
        .bist_a_ren        (1'b0),
        .bist_b_men        (1'b0),
        .bist_b_ren        (1'b0),
        .bist_addr         (9'd0),
        .bist_data         (1'b0),
        .rowbuf_bist_rdata (rowbuf_bist_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = ~clk;
    end

    // Model
    function automatic logic [7:0] model_median();
        int sorted[256];
        int t;
        for (int i = 0; i < 256; i++) begin
            sorted[i] = int'(pixels[i]);
        end
        for (int i = 1; i < 256; i++) begin
            t = sorted[i];
            for (int j = i - 1; j >= 0; j--) begin
                if (sorted[j] > t) begin
                    sorted[j + 1] = sorted[j];
                    sorted[j] = t;
                end
            end
        end
        return 8'(sorted[127]);
    endfunction

    task automatic expect_row(input logic [15:0] frame, input logic [5:0] row, input logic bad);
        item_t header;
        item_t word;
        logic [7:0] m;
        int d;
        int total;
        int kept;
        logic [15:0] hits[12];
        header = '{1'b1, 64'd0, 1'b1, 1'b0, 16'd0, 1'b0, 1'b0, 8'd0};
        if (bad) begin
            header.data = {4'hA, frame, row, 4'd0, 1'b0, 1'b1, 8'd0, 9'd0, 15'd0};
            expected.push_back(header);
            return;
        end
        m = model_median();
        total = 0;
        for (int c = 0; c < 256; c++) begin
            d = int'(pixels[c]) - int'(m);
            if (d >= int'(threshold)) begin
                if (total < 12) begin
                    hits[total] = {8'(c), 8'(d)};
                end
                total++;
            end
        end
        kept = total > 12 ? 12 : total;
        header.data = {4'hA, frame, row, 4'(kept), total > 12, 1'b0, m, 9'(total), 15'd0};
        header.last = kept == 0;
        header.good = 1'b1;
        header.median = m;
        expected.push_back(header);
        for (int w = 0; w < (kept + 3) / 4; w++) begin
            word = '{1'b1, 64'd0, 1'b0, 1'b0, 16'd0, 1'b0, 1'b0, 8'd0};
            for (int s = 0; s < 4; s++) begin
                if (4 * w + s < kept) begin
                    word.data[63 - 16 * s -: 16] = hits[4 * w + s];
                end
            end
            word.last = w == (kept + 3) / 4 - 1;
            expected.push_back(word);
        end
    endtask

    // Stimulus
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            px_valid = 1'b0;
            ev_valid = 1'b0;
        end
    endtask

    task automatic event_cycle(input logic [1:0] kind, input logic flag, input logic [5:0] row,
                               input logic [15:0] frame);
        @(negedge clk);
        px_valid = 1'b0;
        ev_valid = 1'b1;
        ev_kind = kind;
        ev_flag = flag;
        ev_row = row;
        ev_frame = frame;
    endtask

    task automatic frame_event(input logic kind, input logic short_frame, input logic [15:0] frame);
        item_t item;
        event_cycle(kind ? 2'd3 : 2'd2, short_frame, 6'd0, frame);
        item = '{1'b0, 64'd0, 1'b0, kind, frame, kind && short_frame, 1'b0, 8'd0};
        expected.push_back(item);
    endtask

    // Sends the words of a row, its row end, and idle cycles up to the row period
    task automatic send_row(input logic [15:0] frame, input logic [5:0] row, input int words,
                            input logic bad, input int period);
        for (int c = 0; c < words; c++) begin
            for (int h = 0; h < 2; h++) begin
                @(negedge clk);
                ev_valid = 1'b0;
                px_valid = 1'b1;
                px_half = h[0];
                px_col = 5'(c);
                px_row = row;
                for (int j = 0; j < 4; j++) begin
                    px_data[8 * j +: 8] = pixels[8 * c + 4 * h + j];
                end
            end
        end
        event_cycle(2'd1, bad, row, frame);
        row_end_cycle.push_back(cycle + 1);
        expect_row(frame, row, bad || words != 32);
        idle(period - 2 * words - 1);
    endtask

    // Row contents
    task automatic make_row(input int kind, input int common, input int hit_count);
        int v;
        int c;
        for (int i = 0; i < 256; i++) begin
            case (kind)
                0: v = 32 + common + $urandom_range(0, 6) - 3;
                1: v = $urandom_range(0, 255);
                2: v = 32 + common;
                3: v = (i < 128) ? 0 : 255;
                default: v = 32 + common + $urandom_range(0, 30) - 15;
            endcase
            pixels[i] = v < 0 ? 8'd0 : v > 255 ? 8'd255 : 8'(v);
        end
        for (int k = 0; k < hit_count; k++) begin
            c = $urandom_range(0, 255);
            v = int'(pixels[c]) + $urandom_range(5, 200);
            pixels[c] = v > 255 ? 8'd255 : 8'(v);
        end
    endtask

    task automatic random_row(input logic [15:0] frame, input logic [5:0] row, input int period);
        int pick;
        int common;
        pick = $urandom_range(0, 99);
        common = $urandom_range(0, 60) - 30;
        if (pick < 50) begin
            make_row(0, common, $urandom_range(0, 20));
        end else if (pick < 65) begin
            make_row(0, common, $urandom_range(60, 120));
        end else if (pick < 75) begin
            make_row(4, common, $urandom_range(0, 12));
        end else if (pick < 85) begin
            make_row(1, 0, 0);
        end else if (pick < 90) begin
            make_row(2, common, 0);
        end else begin
            make_row(0, -30, $urandom_range(0, 40));
        end
        send_row(frame, row, 32, 1'b0, period);
    endtask

    // Monitor
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (check_median) begin
            if (last_median != expected_median) begin
                $display("ERROR last_median %0d, expected %0d", last_median, expected_median);
                errors++;
            end
        end
        check_median <= 1'b0;
        if (rst_n && rec_valid && fev_valid) begin
            $display("ERROR record and frame event in one cycle");
            errors++;
        end
        if (rst_n && (rec_valid || fev_valid)) begin
            if (expected.size() == 0) begin
                $display("ERROR unexpected output at cycle %0d", cycle);
                errors++;
            end else begin
                item_t e;
                e = expected.pop_front();
                if (rec_valid) begin
                    if (!e.is_record || rec_data != e.data || rec_last != e.last) begin
                        $display("ERROR cycle %0d record %h last %b, expected %0s %h last %b", cycle, rec_data,
                                 rec_last, e.is_record ? "record" : "frame event", e.data, e.last);
                        errors++;
                    end
                    if (e.good) begin
                        check_median <= 1'b1;
                        expected_median <= e.median;
                        good_rows++;
                    end
                    in_record <= !rec_last;
                    if (!in_record) begin
                        records++;
                        if (row_end_cycle.size() > 0) begin
                            int delay;
                            delay = cycle - row_end_cycle.pop_front();
                            if (verbose) begin
                                $display("row record delay %0d", delay);
                            end
                            if (delay > record_delay_max) begin
                                record_delay_max = delay;
                            end
                        end
                    end
                end else begin
                    if (e.is_record || fev_kind != e.kind || fev_frame != e.frame || fev_short != e.short_frame) begin
                        $display("ERROR cycle %0d frame event %b %h %b, expected %0s %b %h %b", cycle, fev_kind,
                                 fev_frame, fev_short, e.is_record ? "record" : "frame event", e.kind, e.frame,
                                 e.short_frame);
                        errors++;
                    end
                end
            end
        end
    end

    // Median latency, seen at the unit's own median pulse
    always @(posedge clk) begin
        if (rst_n && u_dut.px_last) begin
            last_px_cycle = cycle;
        end
        if (rst_n && u_dut.median_valid) begin
            if (cycle - last_px_cycle > latency_max) begin
                latency_max = cycle - last_px_cycle;
            end
            if (cycle - last_px_cycle < latency_min) begin
                latency_min = cycle - last_px_cycle;
            end
        end
    end

    initial begin
        errors = 0;
        verbose = $test$plusargs("verbose");
        records = 0;
        good_rows = 0;
        cycle = 0;
        latency_max = 0;
        latency_min = 1000;
        record_delay_max = 0;
        check_median = 1'b0;
        in_record = 1'b0;
        expected_median = '0;
        rst_n = 1'b0;
        px_valid = 1'b0;
        px_data = '0;
        px_half = 1'b0;
        px_col = '0;
        px_row = '0;
        ev_valid = 1'b0;
        ev_kind = '0;
        ev_flag = 1'b0;
        ev_row = '0;
        ev_frame = '0;
        threshold = 8'd10;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        idle(3);

        // A full frame at the 76-cycle rate with a short row and a long row
        frame_event(1'b0, 1'b0, 16'd0);
        for (int r = 0; r < 64; r++) begin
            if (r == 10) begin
                make_row(0, 0, 5);
                send_row(16'd0, 6'(r), 20, 1'b1, 76);
            end else if (r == 11) begin
                make_row(0, 0, 5);
                send_row(16'd0, 6'(r), 32, 1'b1, 76);
            end else if (r == 12) begin
                send_row(16'd0, 6'(r), 0, 1'b1, 76);
            end else if (r == 63) begin
                random_row(16'd0, 6'(r), 74);
            end else begin
                random_row(16'd0, 6'(r), 76);
            end
        end
        frame_event(1'b1, 1'b0, 16'd0);
        frame_event(1'b0, 1'b0, 16'd1);

        // Rows at the shortest possible spacing, a pixel word every other cycle and one row end
        for (int r = 0; r < 16; r++) begin
            random_row(16'd1, 6'(r), 65);
        end
        frame_event(1'b1, 1'b1, 16'd1);
        idle(150);

        // Extremes of the threshold
        frame_event(1'b0, 1'b0, 16'd2);
        threshold = 8'd0;
        make_row(2, 0, 0);
        send_row(16'd2, 6'd0, 32, 1'b0, 200);
        make_row(3, 0, 0);
        send_row(16'd2, 6'd1, 32, 1'b0, 200);
        threshold = 8'd255;
        make_row(3, 0, 0);
        pixels[7] = 8'd0;
        send_row(16'd2, 6'd2, 32, 1'b0, 200);
        threshold = 8'd1;
        make_row(0, -30, 200);
        send_row(16'd2, 6'd3, 32, 1'b0, 200);
        threshold = 8'd10;
        frame_event(1'b1, 1'b1, 16'd2);

        idle(200);
        if (expected.size() != 0) begin
            $display("ERROR %0d outputs missing", expected.size());
            errors++;
        end
        $display("records %0d, good rows %0d", records, good_rows);
        $display("median latency from last word written: %0d to %0d cycles", latency_min, latency_max);
        $display("row end to record header: at most %0d cycles", record_delay_max);
        if (errors == 0 && latency_max <= 48) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 20000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
