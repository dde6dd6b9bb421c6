// Unit bench for dhp_ped with uploads and a fill under traffic
`timescale 1ns/1ps
module dhp_ped_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rx_valid = 1'b0;
    logic        rx_ready;
    logic [1:0]  rx_kind = '0;
    logic [5:0]  rx_row = '0;
    logic [4:0]  rx_col = '0;
    logic [63:0] rx_data = '0;
    logic        rx_flag = 1'b0;
    logic [15:0] rx_frame = '0;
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
    logic        ped_wr_valid = 1'b0;
    logic [5:0]  ped_wr_row = '0;
    logic [4:0]  ped_wr_col = '0;
    logic [63:0] ped_wr_data = '0;
    logic        ped_fill_start = 1'b0;
    logic [7:0]  ped_fill_value = '0;
    logic        ped_fill_busy;
    logic [7:0]  ped_offset = 8'd32;
    logic [63:0] rdata [4];

    dhp_ped dut (
        .clk (clk), .rst_n (rst_n), .rst_core_n (rst_n), .macro_idle (1'b0),
        .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_kind (rx_kind), .rx_row (rx_row),
        .rx_col (rx_col), .rx_data (rx_data), .rx_flag (rx_flag), .rx_frame (rx_frame),
        .px_valid (px_valid), .px_data (px_data), .px_half (px_half), .px_col (px_col),
        .px_row (px_row), .ev_valid (ev_valid), .ev_kind (ev_kind), .ev_flag (ev_flag),
        .ev_row (ev_row), .ev_frame (ev_frame),
        .ped_wr_valid (ped_wr_valid), .ped_wr_row (ped_wr_row), .ped_wr_col (ped_wr_col),
        .ped_wr_data (ped_wr_data), .ped_fill_start (ped_fill_start),
        .ped_fill_value (ped_fill_value), .ped_fill_busy (ped_fill_busy), .ped_offset (ped_offset),
        .bist_en (1'b0), .bist_a_men (1'b0), .bist_a_wen (1'b0), .bist_a_ren (1'b0),
        .bist_b_men (1'b0), .bist_b_ren (1'b0), .bist_addr (9'd0), .bist_data (1'b0),
        .ped_bist_rdata_0 (rdata[0]), .ped_bist_rdata_1 (rdata[1]),
        .ped_bist_rdata_2 (rdata[2]), .ped_bist_rdata_3 (rdata[3])
    );

    always #4.1665 clk = ~clk;

    // expected output items: kind 4 is a pixel half, due is the cycle that it must leave in
    typedef struct {
        int          kind;
        int          due;
        int          row;
        int          col;
        int          half;
        logic [31:0] data;
        logic [31:0] alt;
        int          flag;
        int          frame;
    } item_t;

    item_t       expected [$];
    logic [63:0] table_now [64][32];
    logic [63:0] table_old [64][32];
    bit          either = 1'b0;
    int          errors = 0;
    int          items = 0;
    int          cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic check(input bit condition, input string text);
        if (!condition) begin
            errors++;
            $display("ERROR at %0t: %s", $realtime, text);
        end
    endtask

    function automatic logic [31:0] correct(logic [31:0] pixels, logic [31:0] peds);
        logic [31:0] result;
        for (int j = 0; j < 4; j++) begin
            int value;
            value = int'(pixels[8*j +: 8]) - int'(peds[8*j +: 8]) + int'(ped_offset);
            result[8*j +: 8] = (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
        end
        return result;
    endfunction

    // source, driving on the falling edge
    task automatic send(input logic [1:0] kind, input int row, input int col, input logic [63:0] data,
                        input logic flag, input int frame);
        item_t it;
        @(negedge clk);
        rx_valid = 1'b1;
        rx_kind = kind;
        rx_row = 6'(row);
        rx_col = 5'(col);
        rx_data = data;
        rx_flag = flag;
        rx_frame = 16'(frame);
        #0.1;
        while (!rx_ready) begin
            @(negedge clk);
            #0.1;
        end
        if (kind == 2'd0) begin
            for (int h = 0; h < 2; h++) begin
                it.kind = 4;
                it.due = cycle + 6 + h;
                it.row = row;
                it.col = col;
                it.half = h;
                it.data = correct(data[32*h +: 32], table_now[row][col][32*h +: 32]);
                it.alt = either ? correct(data[32*h +: 32], table_old[row][col][32*h +: 32]) : it.data;
                expected.push_back(it);
            end
        end else begin
            it.kind = int'(kind);
            it.due = cycle + 6;
            it.row = row;
            it.flag = int'(flag);
            it.frame = frame;
            expected.push_back(it);
        end
        @(negedge clk);
        rx_valid = 1'b0;
    endtask

    task automatic send_row(input int row, input int frame);
        for (int c = 0; c < 32; c++) begin
            send(2'd0, row, c, {$urandom, $urandom}, 1'b0, frame);
        end
        send(2'd1, row, 0, '0, 1'b0, frame);
    endtask

    // sink
    always @(posedge clk) begin
        if (rst_n) begin
            check(!(px_valid && ev_valid), "pixels and event in one cycle");
            if (px_valid || ev_valid) begin
                item_t want;
                items++;
                if (expected.size() == 0) begin
                    check(1'b0, "unexpected output");
                end else begin
                    want = expected.pop_front();
                    check(cycle == want.due, $sformatf("output in cycle %0d, due in %0d", cycle, want.due));
                    if (px_valid) begin
                        check(want.kind == 4 && want.row == int'(px_row) && want.col == int'(px_col)
                              && want.half == int'(px_half), $sformatf("pixel order row %0d col %0d half %0d",
                              px_row, px_col, px_half));
                        check(px_data == want.data || px_data == want.alt, $sformatf(
                              "row %0d col %0d half %0d: %h, expected %h", px_row, px_col, px_half,
                              px_data, want.data));
                    end else begin
                        check(want.kind == int'(ev_kind) && want.row == int'(ev_row)
                              && want.flag == int'(ev_flag) && want.frame == int'(ev_frame), "event");
                    end
                end
            end
        end
    end

    task automatic fill(input logic [7:0] value);
        @(negedge clk);
        ped_fill_start = 1'b1;
        ped_fill_value = value;
        @(negedge clk);
        ped_fill_start = 1'b0;
        for (int r = 0; r < 64; r++) begin
            for (int c = 0; c < 32; c++) begin
                table_old[r][c] = table_now[r][c];
                table_now[r][c] = {8{value}};
            end
        end
    endtask

    task automatic upload(input int row, input int col, input logic [63:0] value);
        @(negedge clk);
        ped_wr_valid = 1'b1;
        ped_wr_row = 6'(row);
        ped_wr_col = 5'(col);
        ped_wr_data = value;
        @(negedge clk);
        ped_wr_valid = 1'b0;
        table_now[row][col] = value;
        repeat (4) @(negedge clk);
    endtask

    int busy_cycles = 0;
    bit fill_request = 1'b0;

    // fill started while rows stream
    initial begin
        wait (fill_request);
        repeat (50) @(negedge clk);
        fill(8'd200);
        repeat (3) @(negedge clk);
        wait (!ped_fill_busy);
        fill_request = 1'b0;
    end
    always @(posedge clk) begin
        if (ped_fill_busy) busy_cycles <= busy_cycles + 1;
    end

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        fill(8'd20);
        wait (!ped_fill_busy);
        check(busy_cycles <= 1024, "idle fill too long");
        for (int k = 0; k < 40; k++) begin
            upload($urandom_range(63), $urandom_range(31), {$urandom, $urandom});
        end
        upload(17, 4, 64'hFF00_8040_2010_0800);

        // a frame of pixels against the uploaded table
        send(2'd2, 0, 0, '0, 1'b0, 7);
        for (int r = 0; r < 64; r++) begin
            send_row(r, 7);
        end
        send(2'd3, 0, 0, '0, 1'b1, 7);
        repeat (20) @(negedge clk);
        check(expected.size() == 0, "outputs missing");

        // fill while rows stream; each word sees the old or the new pedestals
        either = 1'b1;
        busy_cycles = 0;
        fill_request = 1'b1;
        for (int r = 0; r < 40; r++) begin
            send_row(r, 8);
        end
        wait (fill_request == 1'b0);
        check(busy_cycles <= 1024, $sformatf("fill under traffic took %0d cycles", busy_cycles));
        either = 1'b0;
        send_row(3, 8);
        repeat (20) @(negedge clk);
        check(expected.size() == 0, "outputs missing at the end");
        $display("outputs %0d, fill busy %0d cycles", items, busy_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
