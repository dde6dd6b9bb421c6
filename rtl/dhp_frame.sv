// Frame manager.
// Row records are written into the hit ring, and an index keeps the start, committed end and flags
// of the last eight frames, with pointers that count words since reset. Each queued trigger is
// looked up in the index; a frame that is found and not yet overwritten is copied a word a cycle
// into the triggered-frame FIFO, and its descriptor is queued for the link once all its words are
// in the FIFO. Any other trigger is answered by a miss descriptor with no words.
module dhp_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_core_n,
    input  logic        macro_idle,

    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    input  logic        rec_last,
    input  logic        fev_valid,
    input  logic        fev_kind,
    input  logic [15:0] fev_frame,
    input  logic        fev_short,

    input  logic        trig_valid,
    input  logic [15:0] trig_frame,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [15:0] desc_frame,
    output logic [7:0]  desc_trigger,
    output logic        desc_miss,
    output logic        desc_short,
    output logic [8:0]  desc_words,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [63:0] word_data,

    input  logic        link_reset,
    input  logic        hold_starting,
    output logic [2:0]  discard_count,
    output logic        trigger_accepted,
    output logic        trigger_miss,
    output logic        trigger_overrun,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic [63:0] ring_bist_rdata,
    output logic [63:0] fifo_bist_rdata
);

    // Ring pointers count words since reset modulo 4096. The index spans at most eight frames of
    // 256 words, so differences between them never wrap.
    localparam int PTR_W = 12;

    // A copy starts only if its first word is at most this far behind the writer. The margin
    // covers the cycles between the age test and the first read; after that the copy moves a
    // word every cycle and the writer cannot gain on it.
    localparam logic [PTR_W-1:0] AGE_LIMIT = PTR_W'(512 - 8);

    typedef enum logic [2:0] {
        IDLE,
        MATCH,
        SELECT,
        AGE,
        DECIDE,
        COPY,
        DRAIN
    } state_t;

    state_t state;

    logic frame_start_event;
    logic frame_end_event;

    assign frame_start_event = fev_valid & ~fev_kind;
    assign frame_end_event = fev_valid & fev_kind;

    // ring writer
    logic [PTR_W-1:0] wr_abs;
    logic [PTR_W-1:0] commit_abs;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_abs <= '0;
            commit_abs <= '0;
        end else if (rec_valid) begin
            wr_abs <= wr_abs + PTR_W'(1);
            if (rec_last) begin
                commit_abs <= wr_abs + PTR_W'(1);
            end
        end
    end

    // frame index
    logic             idx_valid [8];
    logic [15:0]      idx_number [8];
    logic [PTR_W-1:0] idx_start [8];
    logic [PTR_W-1:0] idx_end [8];
    logic             idx_closed [8];
    logic             idx_short [8];
    logic [2:0]       idx_head;
    logic [2:0]       open_slot;
    logic             frame_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idx_head <= '0;
            open_slot <= '0;
            frame_open <= 1'b0;
            for (int i = 0; i < 8; i++) begin
                idx_valid[i] <= 1'b0;
                idx_number[i] <= '0;
                idx_start[i] <= '0;
                idx_end[i] <= '0;
                idx_closed[i] <= 1'b0;
                idx_short[i] <= 1'b0;
            end
        end else if (frame_start_event) begin
            idx_valid[idx_head] <= 1'b1;
            idx_number[idx_head] <= fev_frame;
            idx_start[idx_head] <= commit_abs;
            idx_end[idx_head] <= commit_abs;
            idx_closed[idx_head] <= 1'b0;
            idx_short[idx_head] <= 1'b0;
            open_slot <= idx_head;
            idx_head <= idx_head + 3'd1;
            frame_open <= 1'b1;
        end else if (frame_end_event && frame_open) begin
            idx_end[open_slot] <= commit_abs;
            idx_closed[open_slot] <= 1'b1;
            idx_short[open_slot] <= fev_short;
            frame_open <= 1'b0;
        end
    end

    // trigger queue
    logic [15:0] tq_frame [4];
    logic [7:0]  tq_trigger [4];
    logic [1:0]  tq_head;
    logic [2:0]  tq_count;
    logic [7:0]  trigger_number;
    logic        tq_push;
    logic        tq_pop;
    logic [1:0]  tq_tail;

    assign tq_push = trig_valid & (tq_count != 3'd4);
    assign tq_tail = tq_head + tq_count[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tq_head <= '0;
            tq_count <= '0;
            trigger_number <= '0;
            for (int q = 0; q < 4; q++) begin
                tq_frame[q] <= '0;
                tq_trigger[q] <= '0;
            end
        end else begin
            if (tq_push) begin
                tq_frame[tq_tail] <= trig_frame;
                tq_trigger[tq_tail] <= trigger_number;
                trigger_number <= trigger_number + 8'd1;
            end
            if (tq_pop) begin
                tq_head <= tq_head + 2'd1;
            end
            if (tq_push && !tq_pop) begin
                tq_count <= tq_count + 3'd1;
            end else if (tq_pop && !tq_push) begin
                tq_count <= tq_count - 3'd1;
            end
        end
    end

    // FIFO pointers
    logic [9:0] fifo_wr;
    logic [9:0] fifo_rd;
    logic [9:0] fifo_done;
    logic [9:0] fifo_used;
    logic       fifo_room;

    assign fifo_used = fifo_wr - fifo_rd;
    assign fifo_room = (fifo_used <= 10'd256);

    // descriptor queue
    logic [15:0] dq_frame [4];
    logic [7:0]  dq_trigger [4];
    logic        dq_miss [4];
    logic        dq_short [4];
    logic [8:0]  dq_words [4];
    logic [1:0]  dq_head;
    logic [2:0]  dq_count;
    logic        dq_push;
    logic        dq_pop;
    logic        dq_push_miss;
    logic [1:0]  dq_tail;

    // copy engine
    logic [15:0]      cp_frame;
    logic [7:0]       cp_trigger;
    logic [7:0]       match;
    logic             found;
    logic [2:0]       cp_slot;
    logic [PTR_W-1:0] cp_start;
    logic             too_old;
    logic             index_changed;
    logic             changed_now;
    logic [PTR_W-1:0] cp_read;
    logic [8:0]       cp_count;
    logic             cp_closed;
    logic [PTR_W-1:0] cp_end;
    logic             cp_short;
    logic             cp_follow;
    logic             follow_now;
    logic [PTR_W-1:0] cp_limit;
    logic             ring_rd_en;
    logic [2:0]       copy_pipe;
    logic             copy_active;
    logic             can_start;

    assign can_start = (tq_count != 3'd0) & fifo_room & (dq_count != 3'd4);
    assign changed_now = index_changed | frame_start_event;
    assign follow_now = (state == DECIDE) ? (frame_open & (open_slot == cp_slot)) : cp_follow;
    assign cp_limit = cp_closed ? cp_end : commit_abs;
    assign ring_rd_en = (state == COPY) & (cp_read != cp_limit) & ~link_reset;
    assign copy_active = (state == COPY) | (state == DRAIN);
    assign tq_pop = (state == DECIDE) & ~changed_now & ~link_reset;
    assign dq_push_miss = tq_pop & (~found | too_old);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cp_frame <= '0;
            cp_trigger <= '0;
            match <= '0;
            found <= 1'b0;
            cp_slot <= '0;
            cp_start <= '0;
            too_old <= 1'b0;
            index_changed <= 1'b0;
            cp_read <= '0;
            cp_count <= '0;
            cp_closed <= 1'b0;
            cp_end <= '0;
            cp_short <= 1'b0;
            cp_follow <= 1'b0;
            copy_pipe <= '0;
        end else if (link_reset) begin
            state <= IDLE;
            cp_follow <= 1'b0;
            copy_pipe <= '0;
        end else begin
            copy_pipe <= {copy_pipe[1:0], ring_rd_en};
            case (state)
                IDLE: begin
                    if (can_start) begin
                        state <= MATCH;
                        cp_frame <= tq_frame[tq_head];
                        cp_trigger <= tq_trigger[tq_head];
                    end
                end
                MATCH: begin
                    for (int i = 0; i < 8; i++) begin
                        match[i] <= idx_valid[i] && (idx_number[i] == cp_frame);
                    end
                    state <= SELECT;
                end
                SELECT: begin
                    found <= |match;
                    for (int i = 7; i >= 0; i--) begin
                        if (match[i]) begin
                            cp_slot <= 3'(i);
                            cp_start <= idx_start[i];
                        end
                    end
                    state <= AGE;
                end
                AGE: begin
                    too_old <= (wr_abs - cp_start) > AGE_LIMIT;
                    state <= DECIDE;
                end
                DECIDE: begin
                    if (changed_now) begin
                        state <= MATCH;
                    end else if (dq_push_miss) begin
                        state <= IDLE;
                    end else begin
                        state <= COPY;
                        cp_read <= cp_start;
                        cp_count <= '0;
                        cp_end <= idx_end[cp_slot];
                        cp_closed <= idx_closed[cp_slot];
                        cp_short <= idx_short[cp_slot];
                        cp_follow <= frame_open && (open_slot == cp_slot);
                    end
                end
                COPY: begin
                    if (ring_rd_en) begin
                        cp_read <= cp_read + PTR_W'(1);
                        cp_count <= cp_count + 9'd1;
                    end else if (cp_closed) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (copy_pipe == 3'b000) begin
                        state <= IDLE;
                    end
                end
            endcase
            // an index entry written during the lookup restarts it
            if (state == MATCH) begin
                index_changed <= frame_start_event;
            end else if (state == SELECT || state == AGE) begin
                index_changed <= index_changed | frame_start_event;
            end
            // The frame being copied may close while the copy runs. Once closed, its slot can be
            // reused by a newer frame, so only this one end event is followed.
            if (follow_now && frame_end_event) begin
                cp_closed <= 1'b1;
                cp_end <= commit_abs;
                cp_short <= fev_short;
                cp_follow <= 1'b0;
            end
        end
    end

    assign dq_push = dq_push_miss | ((state == DRAIN) & (copy_pipe == 3'b000) & ~link_reset);
    assign dq_pop = desc_valid & desc_ready;
    assign dq_tail = dq_head + dq_count[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dq_head <= '0;
            dq_count <= '0;
            for (int q = 0; q < 4; q++) begin
                dq_frame[q] <= '0;
                dq_trigger[q] <= '0;
                dq_miss[q] <= 1'b0;
                dq_short[q] <= 1'b0;
                dq_words[q] <= '0;
            end
        end else if (link_reset) begin
            dq_head <= '0;
            dq_count <= '0;
        end else begin
            if (dq_push) begin
                dq_frame[dq_tail] <= cp_frame;
                dq_trigger[dq_tail] <= cp_trigger;
                dq_miss[dq_tail] <= dq_push_miss;
                dq_short[dq_tail] <= ~dq_push_miss & cp_short;
                dq_words[dq_tail] <= dq_push_miss ? 9'd0 : cp_count;
            end
            if (dq_pop) begin
                dq_head <= dq_head + 2'd1;
            end
            if (dq_push && !dq_pop) begin
                dq_count <= dq_count + 3'd1;
            end else if (dq_pop && !dq_push) begin
                dq_count <= dq_count - 3'd1;
            end
        end
    end

    assign desc_valid = (dq_count != 3'd0) & ~link_reset;
    assign desc_frame = dq_frame[dq_head];
    assign desc_trigger = dq_trigger[dq_head];
    assign desc_miss = dq_miss[dq_head];
    assign desc_short = dq_short[dq_head];
    assign desc_words = dq_words[dq_head];

    // FIFO side
    logic        fifo_wr_en;
    logic        fifo_rd_en;
    logic [1:0]  read_pipe;
    logic        word_held;
    logic [63:0] ring_rd_data;
    logic [63:0] fifo_rd_data;

    assign fifo_wr_en = copy_pipe[2] & ~link_reset;
    assign fifo_rd_en = ~word_held & (read_pipe == 2'b00) & (fifo_rd != fifo_done) & ~link_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr <= '0;
            fifo_rd <= '0;
            fifo_done <= '0;
            read_pipe <= '0;
            word_held <= 1'b0;
        end else if (link_reset) begin
            fifo_wr <= '0;
            fifo_rd <= '0;
            fifo_done <= '0;
            read_pipe <= '0;
            word_held <= 1'b0;
        end else begin
            if (fifo_wr_en) begin
                fifo_wr <= fifo_wr + 10'd1;
            end
            if (dq_push && !dq_push_miss) begin
                fifo_done <= fifo_wr;
            end
            if (fifo_rd_en) begin
                fifo_rd <= fifo_rd + 10'd1;
            end
            read_pipe <= {read_pipe[0], fifo_rd_en};
            if (read_pipe[1]) begin
                word_held <= 1'b1;
            end else if (word_ready) begin
                word_held <= 1'b0;
            end
        end
    end

    // The read data stays on the wrapper output until the next read, which waits for word_ready.
    assign word_valid = word_held & ~link_reset;
    assign word_data = fifo_rd_data;

    // memories
    dhp_sram_ring u_ring (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .idle       (macro_idle),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .wr_en      (rec_valid),
        .wr_addr    (wr_abs[8:0]),
        .wr_data    (rec_data),
        .rd_en      (ring_rd_en),
        .rd_addr    (cp_read[8:0]),
        .rd_data    (ring_rd_data)
    );

    dhp_sram_ring u_fifo (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .idle       (macro_idle),
        .bist_en    (bist_en),
        .bist_a_men (bist_a_men),
        .bist_a_wen (bist_a_wen),
        .bist_a_ren (bist_a_ren),
        .bist_b_men (bist_b_men),
        .bist_b_ren (bist_b_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .wr_en      (fifo_wr_en),
        .wr_addr    (fifo_wr[8:0]),
        .wr_data    (ring_rd_data),
        .rd_en      (fifo_rd_en),
        .rd_addr    (fifo_rd[8:0]),
        .rd_data    (fifo_rd_data)
    );

    assign ring_bist_rdata = ring_rd_data;
    assign fifo_bist_rdata = fifo_rd_data;

    // link reset and counter pulses
    logic link_reset_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset_q <= 1'b0;
            trigger_accepted <= 1'b0;
            trigger_miss <= 1'b0;
            trigger_overrun <= 1'b0;
        end else begin
            link_reset_q <= link_reset;
            trigger_accepted <= tq_push;
            trigger_miss <= dq_push_miss;
            trigger_overrun <= trig_valid & ~tq_push;
        end
    end

    assign discard_count = ((link_reset & ~link_reset_q) | hold_starting) ? (dq_count + {2'b00, copy_active}) : 3'd0;

    // two-port macros have no collision handling
    a_ring_collision: assert property (@(posedge clk) disable iff (!rst_n) !(rec_valid && ring_rd_en && wr_abs[8:0] == cp_read[8:0]));
    a_fifo_collision: assert property (@(posedge clk) disable iff (!rst_n) !(fifo_wr_en && fifo_rd_en && fifo_wr[8:0] == fifo_rd[8:0]));
    a_ring_committed: assert property (@(posedge clk) disable iff (!rst_n) !(ring_rd_en && (wr_abs - cp_read) > PTR_W'(511)));
    a_fifo_bound: assert property (@(posedge clk) disable iff (!rst_n) fifo_used <= 10'd512);

endmodule
