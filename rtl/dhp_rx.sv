// ADC receiver.
// The ADC side captures both halves of each DDR cycle, assembles 64-bit words with their column and
// row or frame marker, and writes them with an end token after each row into an 8-entry
// asynchronous FIFO. The core side reads the FIFO and builds the event stream for the pedestal
// unit: it checks the column sequence and the row length, opens and closes frames, and drops rows
// that arrive outside a frame. A soft reset closes the open row and frame, resets the ADC side,
// and releases the core side only once the ADC side has come back out of reset.
module dhp_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clk_adc,
    input  logic        rst_async_n,
    input  logic        test_mode,
    input  logic        bist_hold,
    input  logic        rx_soft_reset,

    input  logic [31:0] adc_data,
    input  logic        adc_strobe,

    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [1:0]  rx_kind,
    output logic [5:0]  rx_row,
    output logic [4:0]  rx_col,
    output logic [63:0] rx_data,
    output logic        rx_flag,
    output logic [15:0] rx_frame,

    output logic        rx_in_reset,
    output logic        in_frame,
    output logic        frame_opened,
    output logic        bad_row,
    output logic        extra_row,
    output logic        short_frame
);

    localparam logic [1:0] KIND_WORD = 2'd0;
    localparam logic [1:0] KIND_ROW_END = 2'd1;
    localparam logic [1:0] KIND_FRAME_START = 2'd2;
    localparam logic [1:0] KIND_FRAME_END = 2'd3;

    // FIFO entry: data, column, row start, frame marker, end token
    localparam int ENTRY_W = 72;

    typedef enum logic [1:0] {
        WAKE,
        RUN,
        FLUSH,
        HOLD
    } state_t;

    state_t state;
    logic   adc_reset_req;

    // ADC domain reset
    // Soft reset and BIST hold are flop outputs in the core domain. They are masked in test mode so
    // that shifted data never resets the ADC side.
    logic adc_reset_src_n;
    logic adc_rst_n;

    assign adc_reset_src_n = rst_async_n & ~(~test_mode & (adc_reset_req | bist_hold));

    dhp_reset_sync u_rst_adc (
        .clk        (clk_adc),
        .rst_n      (adc_reset_src_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_rst_n)
    );

    // DDR capture
    logic [32:0] lead_cap;
    logic [32:0] lead_q;
    logic [32:0] trail_cap;

    always_ff @(negedge clk_adc or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            lead_cap <= '0;
        end else begin
            lead_cap <= {adc_strobe, adc_data};
        end
    end

    always_ff @(posedge clk_adc or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            trail_cap <= '0;
            lead_q <= '0;
        end else begin
            trail_cap <= {adc_strobe, adc_data};
            lead_q <= lead_cap;
        end
    end

    // word assembly
    logic                 strobe_a;
    logic                 strobe_b;
    logic                 word_first;
    logic                 word_next;
    logic                 row_active;
    logic [4:0]           adc_col;
    logic                 push;
    logic [ENTRY_W-1:0]   push_entry;
    logic                 adc_alive;

    assign strobe_a = lead_q[32];
    assign strobe_b = trail_cap[32];
    assign word_first = strobe_b;
    assign word_next = strobe_a & ~strobe_b & row_active;

    always_comb begin
        push = 1'b0;
        push_entry = {trail_cap[31:0], lead_q[31:0], 5'd0, 1'b0, 1'b0, 1'b0};
        if (word_first) begin
            push = 1'b1;
            push_entry[2] = 1'b1;
            push_entry[1] = ~strobe_a;
        end else if (word_next) begin
            push = 1'b1;
            push_entry[7:3] = adc_col;
        end else if (~strobe_a & row_active) begin
            push = 1'b1;
            push_entry[0] = 1'b1;
        end
    end

    always_ff @(posedge clk_adc or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            row_active <= 1'b0;
            adc_col <= '0;
            adc_alive <= 1'b0;
        end else begin
            adc_alive <= 1'b1;
            if (word_first) begin
                row_active <= 1'b1;
                adc_col <= 5'd1;
            end else if (word_next) begin
                adc_col <= adc_col + 5'd1;
            end else begin
                row_active <= 1'b0;
            end
        end
    end

    // FIFO write side
    logic [ENTRY_W-1:0] fifo_mem [8];
    logic [3:0]         wr_bin;
    logic [3:0]         wr_bin_next;
    logic [3:0]         wr_gray;
    logic [3:0]         rd_gray;
    logic [3:0]         rd_gray_adc;
    logic               full;
    logic               write;

    assign full = (wr_gray == {~rd_gray_adc[3:2], rd_gray_adc[1:0]});
    assign write = push & ~full;
    assign wr_bin_next = wr_bin + 4'd1;

    always_ff @(posedge clk_adc or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (write) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always_ff @(posedge clk_adc) begin
        if (write) begin
            fifo_mem[wr_bin[2:0]] <= push_entry;
        end
    end

    dhp_sync #(.WIDTH(4)) u_rd_gray_sync (
        .clk   (clk_adc),
        .rst_n (adc_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_adc)
    );

    // crossings into the core
    logic [3:0] wr_gray_core;
    logic       adc_alive_core;

    dhp_sync #(.WIDTH(4)) u_wr_gray_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_gray),
        .q     (wr_gray_core)
    );

    dhp_sync u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (adc_alive),
        .q     (adc_alive_core)
    );

    // FIFO read side, first word fall-through
    logic [3:0]         rd_bin;
    logic [3:0]         rd_bin_next;
    logic               head_valid;
    logic [ENTRY_W-1:0] head;
    logic [63:0]        head_data;
    logic [4:0]         head_col;
    logic               head_first;
    logic               head_frame;
    logic               head_end;
    logic               consume;

    assign head_valid = (state == RUN) & (rd_gray != wr_gray_core);
    assign head = fifo_mem[rd_bin[2:0]];
    assign head_data = head[71:8];
    assign head_col = head[7:3];
    assign head_first = head[2];
    assign head_frame = head[1];
    assign head_end = head[0];
    assign rd_bin_next = rd_bin + 4'd1;

    // framing state
    logic        row_open;
    logic        row_bad;
    logic [6:0]  row_count;
    logic [5:0]  word_count;
    logic        head_opened;
    logic [15:0] frame_number;
    logic [15:0] frame_next;
    logic        out_free;
    logic        frame_full;
    logic        row_short;

    assign out_free = ~rx_valid | rx_ready;
    assign frame_full = in_frame & row_count[6];
    assign row_short = (word_count != 6'd32);

    // framing decision
    logic       emit;
    logic [1:0] emit_kind;
    logic       emit_flag;
    logic       do_row_start;
    logic       do_word;
    logic       do_row_end;
    logic       do_frame_start;
    logic       do_frame_end;
    logic       do_mark_bad;
    logic       do_extra;

    always_comb begin
        emit = 1'b0;
        emit_kind = KIND_WORD;
        emit_flag = 1'b0;
        consume = 1'b0;
        do_row_start = 1'b0;
        do_word = 1'b0;
        do_row_end = 1'b0;
        do_frame_start = 1'b0;
        do_frame_end = 1'b0;
        do_mark_bad = 1'b0;
        do_extra = 1'b0;
        if (out_free) begin
            if (frame_full) begin
                do_frame_end = 1'b1;
            end else if (state == FLUSH) begin
                if (row_open) begin
                    do_row_end = 1'b1;
                    emit_flag = 1'b1;
                end else if (in_frame) begin
                    do_frame_end = 1'b1;
                    emit_flag = 1'b1;
                end
            end else if (head_valid) begin
                if (head_end) begin
                    consume = 1'b1;
                    if (row_open) begin
                        do_row_end = 1'b1;
                        emit_flag = row_bad | row_short;
                    end
                end else if (head_first) begin
                    if (row_open) begin
                        do_row_end = 1'b1;
                        emit_flag = row_bad | row_short;
                    end else if (head_frame & in_frame & ~head_opened) begin
                        do_frame_end = 1'b1;
                        emit_flag = 1'b1;
                    end else if (head_frame & ~in_frame) begin
                        do_frame_start = 1'b1;
                    end else if (in_frame) begin
                        do_row_start = 1'b1;
                        consume = 1'b1;
                    end else begin
                        do_extra = 1'b1;
                        consume = 1'b1;
                    end
                end else begin
                    consume = 1'b1;
                    if (row_open & row_short & (head_col == word_count[4:0])) begin
                        do_word = 1'b1;
                    end else if (row_open) begin
                        do_mark_bad = 1'b1;
                    end
                end
            end
        end
        if (do_row_start | do_word) begin
            emit = 1'b1;
            emit_kind = KIND_WORD;
        end
        if (do_row_end) begin
            emit = 1'b1;
            emit_kind = KIND_ROW_END;
        end
        if (do_frame_start) begin
            emit = 1'b1;
            emit_kind = KIND_FRAME_START;
        end
        if (do_frame_end) begin
            emit = 1'b1;
            emit_kind = KIND_FRAME_END;
        end
    end

    // framing state update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_open <= 1'b0;
            row_bad <= 1'b0;
            row_count <= '0;
            word_count <= '0;
            head_opened <= 1'b0;
            in_frame <= 1'b0;
            frame_number <= '0;
            frame_next <= '0;
        end else begin
            if (do_row_start) begin
                row_open <= 1'b1;
                row_bad <= 1'b0;
                word_count <= 6'd1;
            end
            if (do_word) begin
                word_count <= word_count + 6'd1;
            end
            if (do_mark_bad) begin
                row_bad <= 1'b1;
            end
            if (do_row_end) begin
                row_open <= 1'b0;
                row_count <= row_count + 7'd1;
            end
            if (do_frame_start) begin
                in_frame <= 1'b1;
                row_count <= '0;
                frame_number <= frame_next;
                frame_next <= frame_next + 16'd1;
            end
            if (do_frame_end) begin
                in_frame <= 1'b0;
            end
            if (do_frame_start) begin
                head_opened <= 1'b1;
            end else if (consume || state == HOLD) begin
                head_opened <= 1'b0;
            end
        end
    end

    // read pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_bin <= '0;
            rd_gray <= '0;
        end else if (state == HOLD) begin
            rd_bin <= '0;
            rd_gray <= '0;
        end else if (consume) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // soft reset sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAKE;
            adc_reset_req <= 1'b0;
        end else begin
            case (state)
                RUN, WAKE: begin
                    if (rx_soft_reset) begin
                        state <= FLUSH;
                        adc_reset_req <= 1'b1;
                    end else if (state == WAKE && adc_alive_core) begin
                        state <= RUN;
                    end
                end
                FLUSH: begin
                    if (!row_open && !in_frame) begin
                        state <= HOLD;
                    end
                end
                default: begin
                    if (!rx_soft_reset && !adc_alive_core) begin
                        state <= WAKE;
                        adc_reset_req <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign rx_in_reset = (state != RUN);

    // event register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
            rx_kind <= KIND_WORD;
            rx_row <= '0;
            rx_col <= '0;
            rx_data <= '0;
            rx_flag <= 1'b0;
            rx_frame <= '0;
        end else if (out_free) begin
            rx_valid <= emit;
            // rx_data is defined on word events only, and a word event always
            // carries the head word. The data register therefore takes the head
            // whenever one is present, so that its 64 load enables depend on the
            // pointers and not on the head's flags through the framing logic,
            // which crossed the chip twice within the 6 ns bound of the FIFO.
            if (head_valid) begin
                rx_data <= head_data;
            end
            if (emit) begin
                rx_kind <= emit_kind;
                rx_row <= row_count[5:0];
                rx_col <= do_row_start ? 5'd0 : word_count[4:0];
                rx_flag <= emit_flag;
                rx_frame <= do_frame_start ? frame_next : frame_number;
            end
        end
    end

    // counter pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_opened <= 1'b0;
            bad_row <= 1'b0;
            extra_row <= 1'b0;
            short_frame <= 1'b0;
        end else begin
            frame_opened <= do_frame_start;
            bad_row <= do_row_end & emit_flag;
            extra_row <= do_extra;
            short_frame <= do_frame_end & emit_flag;
        end
    end

    // At full rate the core side drains a word every two cycles, faster than the ADC writes them.
    // In test mode the write side runs on clk_core, which is faster, so the bound does not hold.
    // The pointer checks are off while a reset clears the pointers, and in the reset cycle itself,
    // which starts from an unknown state.
    a_no_overflow: assert property (@(posedge clk_adc) disable iff (!adc_rst_n || test_mode) !(push && full));
    a_wr_gray_step: assert property (@(posedge clk_adc) disable iff (!adc_rst_n || !adc_alive)
        $countones(wr_gray ^ $past(wr_gray)) <= 1);
    a_rd_gray_step: assert property (@(posedge clk) disable iff (!rst_n || state == WAKE)
        $past(state) == HOLD || $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
