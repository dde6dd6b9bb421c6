// Link unit: frames read-back values and triggered frames, adds the CRC and sends them on six lanes.
// The framer fills one beat of six bytes at a time and hands it to the six encoders once every 20
// core cycles. Each lane serializer runs on clk_link, the core clock divided by two, and loads its
// next symbol at a beat boundary that the core side counts from the divider itself.
module dhp_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_raw_n,
    input  logic        test_mode,
    input  logic        link_reset,
    input  logic        bist_hold,
    input  logic        hold_starting,
    input  logic        units_reset,

    input  logic        rb_valid,
    input  logic [7:0]  rb_addr,
    input  logic [15:0] rb_data,
    output logic        rb_drop,

    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [15:0] desc_frame,
    input  logic [7:0]  desc_trigger,
    input  logic        desc_miss,
    input  logic        desc_short,
    input  logic [8:0]  desc_words,
    input  logic        word_valid,
    output logic        word_ready,
    input  logic [63:0] word_data,

    output logic        link_in_reset,
    output logic [2:0]  frame_cut,

    input  logic        bist_active,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [5:0]  scan_out,
    output logic [5:0]  lnk_data,
    output logic        lnk_clk
);

    localparam logic [7:0] K28_5 = 8'hBC;
    localparam logic [7:0] K27_7 = 8'hFB;

    localparam logic [1:0] STAGE_WORDS    = 2'd0;
    localparam logic [1:0] STAGE_CRC_HIGH = 2'd1;
    localparam logic [1:0] STAGE_CRC_LOW  = 2'd2;
    localparam logic [1:0] STAGE_FILL     = 2'd3;

    logic        rst_divider_n;
    logic        divider_q;
    logic        clk_link;

    logic        stop_request;
    logic        stop_q;
    logic        stop_link_q;
    logic        hold_q;
    logic        rst_link_in_n;
    logic        rst_link_n;
    logic        rst_status_n;
    logic        link_ready;
    logic        in_reset_q;
    logic        halt;

    logic [3:0]  link_count_q;
    logic        handoff;
    logic        encode_q;
    logic        symbol_encode;
    logic        sending_q;
    logic        load_q;

    logic [7:0]  rb_addr_q [4];
    logic [15:0] rb_data_q [4];
    logic [1:0]  rb_write_q;
    logic [1:0]  rb_read_q;
    logic [2:0]  rb_count_q;
    logic        rb_push;
    logic        rb_pop;
    logic        rb_drop_q;

    logic        in_frame_q;
    logic        link_reset_q;
    logic        last_beat_q;
    logic        last_beat_out_q;
    logic        cut_now;
    logic        frame_tail;
    logic [2:0]  idle_beats_q;
    logic        frame_allowed;
    logic        start_readback;
    logic        start_data;
    logic        frame_start;
    logic [63:0] header;
    logic [1:0]  stage_q;
    logic [63:0] word_q;
    logic [3:0]  byte_left_q;
    logic [63:0] next_q;
    logic        next_valid_q;
    logic [8:0]  fetch_left_q;
    logic        word_take;
    logic [47:0] beat_q;
    logic [5:0]  beat_k_q;
    logic [2:0]  slot_q;
    logic        produce;
    logic        emit;
    logic [7:0]  emit_byte;
    logic        emit_k;
    logic        crc_update;
    logic [15:0] crc;

    logic [7:0]  lane_byte [6];
    logic        lane_k [6];
    logic [5:0]  lane_bit;
    logic        done_core_q;
    logic        fail_core_q;
    logic        active_core_q;
    logic        done_q;
    logic        fail_q;
    logic        active_q;

    // link clock
    dhp_reset_sync u_rst_divider (
        .clk(clk),
        .rst_n(rst_raw_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_divider_n)
    );

    always_ff @(posedge clk or negedge rst_divider_n) begin
        if (!rst_divider_n) begin
            divider_q <= 1'b0;
        end else begin
            divider_q <= !divider_q;
        end
    end

    dhp_clock_mux u_clk_mux (
        .clk_0(divider_q),
        .clk_1(clk),
        .select(test_mode),
        .clk_out(clk_link)
    );

    assign lnk_clk = clk_link;

    // link domain resets
    // The hold flop toggles during scan shift, so test mode masks it before the synchronizer.
    // stop_q and hold_q move only at core edges without a clk_link edge, so stop_link_q takes
    // stop_q at the same link edge in a zero-delay simulation as in the layout. hold_q rises one
    // core cycle after the link edge that sets stop_link_q, so the asynchronous clear of the
    // serializers reaches the pads only while the lanes are already forced low. Both use the raw
    // reset, since the functional reset of the BIST hold would set them asynchronously. A request
    // that has ended by then still sets hold_q once, and stop_q stays with it, so the lanes are
    // forced low for as long as the asynchronous clear can take to reach them.
    // units_reset stands in for !rst_n during the BIST hold, since the hold's clear of rst_n can
    // arrive after the next edge.
    assign stop_request = link_reset || bist_hold || hold_starting || !rst_n || units_reset;

    always_ff @(posedge clk or negedge rst_divider_n) begin
        if (!rst_divider_n) begin
            stop_q <= 1'b1;
            hold_q <= 1'b1;
        end else if (divider_q) begin
            stop_q <= stop_request || (stop_q && !hold_q);
            if (stop_q && !hold_q) begin
                hold_q <= 1'b1;
            end else if (!stop_request) begin
                hold_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_link or negedge rst_status_n) begin
        if (!rst_status_n) begin
            stop_link_q <= 1'b1;
        end else begin
            stop_link_q <= stop_q;
        end
    end

    assign rst_link_in_n = rst_raw_n && (test_mode || !hold_q);

    // frames and read-backs cut by a link reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset_q <= 1'b0;
        end else begin
            link_reset_q <= link_reset;
        end
    end

    // A frame still on its way and a read-back frame that has started after it are two frames.
    // The BIST hold clears the link at once, so it counts in the cycle before, like a link reset.
    assign cut_now = (link_reset && !link_reset_q) || hold_starting;
    assign frame_tail = last_beat_q || last_beat_out_q;
    assign frame_cut = cut_now ? ({2'b00, in_frame_q} + {2'b00, frame_tail} + rb_count_q) : 3'd0;

    dhp_reset_sync u_rst_link (
        .clk(clk_link),
        .rst_n(rst_link_in_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_link_n)
    );

    dhp_reset_sync u_rst_status (
        .clk(clk_link),
        .rst_n(rst_raw_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_status_n)
    );

    dhp_sync u_ready_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(rst_link_n),
        .q(link_ready)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset_q <= 1'b1;
        end else begin
            in_reset_q <= link_reset || stop_q || !link_ready;
        end
    end

    assign link_in_reset = in_reset_q;
    assign halt = link_reset || in_reset_q;

    // beat timing
    // A clk_link edge follows every core edge at which divider_q is low, so link_count_q steps with
    // the serializers. A beat is 20 core cycles: phase 2 * link_count_q while divider_q is high and
    // 2 * link_count_q + 1 while it is low. Bytes reach the lanes at the end of phase 7 and the
    // symbols change at the end of phase 8. The serializers load at the clk_link edge that ends
    // phase 19, eleven core cycles later and nine before the next change.
    // load_q and the symbols change only at core edges without a clk_link edge, so the link side
    // never captures them in the cycle that they change, even in a zero-delay simulation.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_count_q <= 4'd0;
        end else if (!divider_q) begin
            if (link_count_q == 4'd9) begin
                link_count_q <= 4'd0;
            end else begin
                link_count_q <= link_count_q + 4'd1;
            end
        end
    end

    assign handoff = !divider_q && (link_count_q == 4'd3);

    // last beat of a frame until its last bit has left the lanes
    // The beat goes to the encoders at the end of phase 7 and its last bit is sampled at the end of
    // phase 19 of the next beat, 32 core cycles later. The lanes go low at the first clk_link edge
    // after the core edge that takes the reset, so a reset taken at the end of phase 17 of the next
    // beat or later leaves the frame whole. last_beat_q covers the beat up to the next handoff, and
    // last_beat_out_q the symbols on the lanes up to the end of phase 16 of the next beat.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_beat_q <= 1'b0;
            last_beat_out_q <= 1'b0;
        end else if (halt) begin
            // A reset counts the tail once, in its first cycle, so the marks go with it. Kept
            // through the reset, they counted the same tail again when a BIST hold followed.
            last_beat_q <= 1'b0;
            last_beat_out_q <= 1'b0;
        end else begin
            if (handoff) begin
                last_beat_q <= in_frame_q && (stage_q == STAGE_FILL);
            end
            if (divider_q && (link_count_q == 4'd8)) begin
                last_beat_out_q <= last_beat_q;
            end
        end
    end

    // idle beats after a reset
    // A receiver takes its lane alignment after four commas in a row, so the first four beats
    // after halt falls are idle beats and a frame starts at the fifth at the earliest.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_beats_q <= 3'd0;
        end else if (halt) begin
            idle_beats_q <= 3'd0;
        end else if (handoff && !idle_beats_q[2]) begin
            idle_beats_q <= idle_beats_q + 3'd1;
        end
    end

    assign frame_allowed = idle_beats_q[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            encode_q <= 1'b0;
            sending_q <= 1'b0;
        end else begin
            encode_q <= handoff;
            if (halt) begin
                sending_q <= 1'b0;
            end else if (encode_q) begin
                sending_q <= 1'b1;
            end
        end
    end

    // load_q and symbol_q cross to clk_link, so they stay out of the BIST hold's reset. While the
    // hold's clear is on its way they take units_reset in place of the cleared sending_q and
    // encode_q.
    always_ff @(posedge clk or negedge rst_divider_n) begin
        if (!rst_divider_n) begin
            load_q <= 1'b0;
        end else if (divider_q) begin
            load_q <= (link_count_q == 4'd9) && sending_q && !units_reset;
        end
    end

    assign symbol_encode = encode_q && !units_reset;

    // read-back queue
    assign rb_push = rb_valid && !halt && (rb_count_q != 3'd4);
    assign rb_pop = start_readback;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_write_q <= 2'd0;
            rb_read_q <= 2'd0;
            rb_count_q <= 3'd0;
            rb_drop_q <= 1'b0;
        end else begin
            rb_drop_q <= rb_valid && !rb_push;
            if (halt) begin
                rb_write_q <= 2'd0;
                rb_read_q <= 2'd0;
                rb_count_q <= 3'd0;
            end else begin
                if (rb_push) begin
                    rb_write_q <= rb_write_q + 2'd1;
                end
                if (rb_pop) begin
                    rb_read_q <= rb_read_q + 2'd1;
                end
                if (rb_push && !rb_pop) begin
                    rb_count_q <= rb_count_q + 3'd1;
                end else if (rb_pop && !rb_push) begin
                    rb_count_q <= rb_count_q - 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                rb_addr_q[i] <= 8'd0;
                rb_data_q[i] <= 16'd0;
            end
        end else if (rb_push) begin
            rb_addr_q[rb_write_q] <= rb_addr;
            rb_data_q[rb_write_q] <= rb_data;
        end
    end

    assign rb_drop = rb_drop_q;

    // frame choice at a beat boundary, read-back first
    assign start_readback = handoff && frame_allowed && !in_frame_q && !halt && (rb_count_q != 3'd0);
    assign desc_ready = handoff && frame_allowed && !in_frame_q && !halt && (rb_count_q == 3'd0);
    assign start_data = desc_ready && desc_valid;
    assign frame_start = start_readback || start_data;

    always_comb begin
        if (start_readback) begin
            header = {4'h6, rb_addr_q[rb_read_q], rb_data_q[rb_read_q], 36'd0};
        end else begin
            header = {4'h5, desc_frame, desc_trigger, desc_miss, desc_short, 25'd0, desc_words};
        end
    end

    // word prefetch
    assign word_ready = in_frame_q && !halt && !next_valid_q && (fetch_left_q != 9'd0);
    assign word_take = word_ready && word_valid;

    // byte producer
    assign produce = in_frame_q && (slot_q != 3'd6);

    always_comb begin
        emit = 1'b0;
        emit_byte = K28_5;
        emit_k = 1'b1;
        crc_update = 1'b0;
        case (stage_q)
            STAGE_WORDS: begin
                emit = produce && (byte_left_q != 4'd0);
                emit_byte = word_q[63:56];
                emit_k = 1'b0;
                crc_update = emit;
            end
            STAGE_CRC_HIGH: begin
                emit = produce;
                emit_byte = crc[15:8];
                emit_k = 1'b0;
            end
            STAGE_CRC_LOW: begin
                emit = produce;
                emit_byte = crc[7:0];
                emit_k = 1'b0;
            end
            default: begin
                emit = produce;
            end
        endcase
    end

    dhp_crc16 u_crc (
        .clk(clk),
        .rst_n(rst_n),
        .init(frame_start),
        .valid(crc_update),
        .data(word_q[63:56]),
        .crc(crc)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame_q <= 1'b0;
            stage_q <= STAGE_WORDS;
            word_q <= 64'd0;
            byte_left_q <= 4'd0;
            next_q <= 64'd0;
            next_valid_q <= 1'b0;
            fetch_left_q <= 9'd0;
            beat_q <= 48'd0;
            beat_k_q <= 6'd0;
            slot_q <= 3'd0;
        end else if (halt) begin
            in_frame_q <= 1'b0;
            stage_q <= STAGE_WORDS;
            byte_left_q <= 4'd0;
            next_valid_q <= 1'b0;
            fetch_left_q <= 9'd0;
            slot_q <= 3'd0;
        end else begin
            // frame start and beat handoff
            if (frame_start) begin
                in_frame_q <= 1'b1;
                stage_q <= STAGE_WORDS;
                word_q <= header;
                byte_left_q <= 4'd8;
                fetch_left_q <= start_data ? desc_words : 9'd0;
            end else if (handoff && in_frame_q && stage_q == STAGE_FILL) begin
                in_frame_q <= 1'b0;
            end

            // bytes into the beat
            if (handoff) begin
                slot_q <= 3'd0;
            end else if (emit) begin
                slot_q <= slot_q + 3'd1;
                beat_q <= {beat_q[39:0], emit_byte};
                beat_k_q <= {beat_k_q[4:0], emit_k};
            end

            // word stepping
            if (!frame_start) begin
                if (emit && stage_q == STAGE_WORDS) begin
                    word_q <= {word_q[55:0], 8'd0};
                    byte_left_q <= byte_left_q - 4'd1;
                end else if (produce && stage_q == STAGE_WORDS && byte_left_q == 4'd0) begin
                    if (next_valid_q) begin
                        word_q <= next_q;
                        byte_left_q <= 4'd8;
                    end else if (fetch_left_q == 9'd0) begin
                        stage_q <= STAGE_CRC_HIGH;
                    end
                end else if (emit && stage_q == STAGE_CRC_HIGH) begin
                    stage_q <= STAGE_CRC_LOW;
                end else if (emit && stage_q == STAGE_CRC_LOW) begin
                    stage_q <= STAGE_FILL;
                end
            end

            // prefetch buffer
            if (word_take) begin
                next_q <= word_data;
                next_valid_q <= 1'b1;
                fetch_left_q <= fetch_left_q - 9'd1;
            end else if (produce && stage_q == STAGE_WORDS && byte_left_q == 4'd0) begin
                next_valid_q <= 1'b0;
            end
        end
    end

    // A frame never starts before four idle beats after a reset.
    idle_before_frame: assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && !idle_beats_q[2]));

    // An incomplete beat at its handoff would put stale bytes on the lanes.
    beat_complete: assert property (@(posedge clk) disable iff (!rst_n) !(rst_n && handoff && in_frame_q && !halt) || slot_q == 3'd6);

    // lanes
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            if (in_frame_q) begin
                lane_byte[i] = beat_q[8 * (5 - i) +: 8];
                lane_k[i] = beat_k_q[5 - i];
            end else begin
                lane_byte[i] = frame_start ? K27_7 : K28_5;
                lane_k[i] = 1'b1;
            end
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_lane
        dhp_link_lane u_lane (
            .clk(clk),
            .rst_n(rst_n),
            .rst_core_n(rst_divider_n),
            .clear(halt),
            .byte_load(handoff),
            .byte_data(lane_byte[i]),
            .byte_k(lane_k[i]),
            .encode(symbol_encode),
            .clk_link(clk_link),
            .rst_link_n(rst_link_n),
            .symbol_load(load_q),
            .lane_bit(lane_bit[i])
        );
    end

    // BIST status toward clk_link
    // The controller changes these at any core edge. The core copies move only at edges without a
    // clk_link edge, so the flops next to the pads never sample a value in the edge that changes it.
    always_ff @(posedge clk or negedge rst_divider_n) begin
        if (!rst_divider_n) begin
            done_core_q <= 1'b0;
            fail_core_q <= 1'b0;
            active_core_q <= 1'b0;
        end else if (divider_q) begin
            done_core_q <= bist_done;
            fail_core_q <= bist_fail;
            active_core_q <= bist_active;
        end
    end

    // BIST status next to the pads
    always_ff @(posedge clk_link or negedge rst_status_n) begin
        if (!rst_status_n) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
            active_q <= 1'b0;
        end else begin
            done_q <= done_core_q;
            fail_q <= fail_core_q;
            active_q <= active_core_q;
        end
    end

    // output select
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            if (test_mode) begin
                lnk_data[i] = scan_out[i];
            end else if (active_q) begin
                lnk_data[i] = (i == 0) ? done_q : ((i == 1) ? fail_q : 1'b0);
            end else if (stop_link_q) begin
                lnk_data[i] = 1'b0;
            end else begin
                lnk_data[i] = lane_bit[i];
            end
        end
    end

endmodule
