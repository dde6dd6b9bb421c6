// Common-mode unit: row buffer, median, second pass and row records.
// Pixels fill the coarse histogram and, two halves to a 64-bit word, one of eight row slots of the
// row buffer. The last word of a row starts the median search at once, and the median starts the
// second pass. Row ends and frame events enter one queue in stream order, and the record writer
// sends each row's record as soon as the row's result is there.
module dhp_cm #(
    parameter int COARSE_BINS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_core_n,
    input  logic        macro_idle,

    input  logic        px_valid,
    input  logic [31:0] px_data,
    input  logic        px_half,
    input  logic [4:0]  px_col,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]  px_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ev_valid,
    input  logic [1:0]  ev_kind,
    input  logic        ev_flag,
    input  logic [5:0]  ev_row,
    input  logic [15:0] ev_frame,

    input  logic [7:0]  threshold,

    output logic        rec_valid,
    output logic [63:0] rec_data,
    output logic        rec_last,
    output logic        fev_valid,
    output logic        fev_kind,
    output logic [15:0] fev_frame,
    output logic        fev_short,
    output logic [7:0]  last_median,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic [63:0] rowbuf_bist_rdata
);

    localparam int QUEUE_DEPTH = 8;
    localparam int MEDIAN_BUDGET = 48;

    localparam logic [1:0] KIND_ROW_END = 2'd1;
    localparam logic [1:0] KIND_FRAME_START = 2'd2;

    typedef struct packed {
        logic [1:0]  kind;
        logic        flag;
        logic        job;
        logic [5:0]  row;
        logic [15:0] frame;
    } token_t;

    logic        px_valid_q;
    logic [31:0] px_data_q;
    logic        px_half_q;
    logic [4:0]  px_col_q;
    logic        ev_valid_q;
    logic [1:0]  ev_kind_q;
    logic        ev_flag_q;
    logic [5:0]  ev_row_q;
    logic [15:0] ev_frame_q;

    logic        px_first;
    logic        px_last;
    logic [31:0] low_half;
    logic [2:0]  write_slot;
    logic        row_job;

    logic                        wr_en;
    logic [7:0]                  wr_addr;
    logic [63:0]                 wr_data;
    logic                        rd_en;
    logic [7:0]                  rd_addr;
    logic [63:0]                 rd_data;

    logic [COARSE_BINS-1:0][8:0] cum_count;

    logic                        fine_rd_en;
    logic [7:0]                  fine_rd_addr;
    logic                        median_valid;
    logic [7:0]                  median;
    logic [2:0]                  median_slot;

    logic                        hit_rd_en;
    logic [7:0]                  hit_rd_addr;
    logic                        result_valid;
    logic [7:0]                  result_median;
    logic [8:0]                  result_total;
    logic [11:0][15:0]           result_hits;
    logic                        result_pop;

    token_t [QUEUE_DEPTH-1:0]    queue;
    logic [2:0]                  queue_write;
    logic [2:0]                  queue_read;
    logic [3:0]                  queue_count;
    logic                        queue_push;
    logic                        queue_pop;
    token_t                      head;
    token_t                      incoming;

    logic                        sending;
    logic [1:0]                  word_index;
    logic [1:0]                  word_count;
    logic [3:0]                  recorded;
    logic                        overflow;
    logic [1:0]                  hit_words;
    logic                        good_row;
    logic [63:0]                 hit_word;

    logic                        median_pending;
    logic [5:0]                  median_age;

    // Input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid_q <= 1'b0;
            px_data_q <= '0;
            px_half_q <= 1'b0;
            px_col_q <= '0;
            ev_valid_q <= 1'b0;
            ev_kind_q <= '0;
            ev_flag_q <= 1'b0;
            ev_row_q <= '0;
            ev_frame_q <= '0;
        end else begin
            px_valid_q <= px_valid;
            ev_valid_q <= ev_valid;
            if (px_valid) begin
                px_data_q <= px_data;
                px_half_q <= px_half;
                px_col_q <= px_col;
            end
            if (ev_valid) begin
                ev_kind_q <= ev_kind;
                ev_flag_q <= ev_flag;
                ev_row_q <= ev_row;
                ev_frame_q <= ev_frame;
            end
        end
    end

    assign px_first = px_valid_q && !px_half_q && px_col_q == 5'd0;
    assign px_last = px_valid_q && px_half_q && px_col_q == 5'd31;

    // Row buffer writes, one word per two pixel cycles. A row that never reaches its last word
    // leaves its slot to the next row.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_half <= '0;
            write_slot <= '0;
            row_job <= 1'b0;
        end else begin
            if (px_valid_q && !px_half_q) begin
                low_half <= px_data_q;
            end
            if (px_last) begin
                write_slot <= write_slot + 3'd1;
                row_job <= 1'b1;
            end else if (ev_valid_q && ev_kind_q == KIND_ROW_END) begin
                row_job <= 1'b0;
            end
        end
    end

    assign wr_en = px_valid_q && px_half_q;
    assign wr_addr = {write_slot, px_col_q};
    assign wr_data = {px_data_q, low_half};

    // Port B, with the fine pass first
    assign rd_en = fine_rd_en || hit_rd_en;
    assign rd_addr = fine_rd_en ? fine_rd_addr : hit_rd_addr;

    dhp_sram_rowbuf u_rowbuf (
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
        .wr_en      (wr_en),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .rd_en      (rd_en),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data)
    );

    assign rowbuf_bist_rdata = rd_data;

    dhp_cm_hist #(
        .COARSE_BINS (COARSE_BINS)
    ) u_hist (
        .clk       (clk),
        .rst_n     (rst_n),
        .px_valid  (px_valid_q),
        .px_data   (px_data_q),
        .px_first  (px_first),
        .px_last   (px_last),
        .cum_count (cum_count)
    );

    dhp_cm_median #(
        .COARSE_BINS (COARSE_BINS)
    ) u_median (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (px_last),
        .start_slot   (write_slot),
        .cum_count    (cum_count),
        .fine_rd_en   (fine_rd_en),
        .fine_rd_addr (fine_rd_addr),
        .rd_data      (rd_data),
        .median_valid (median_valid),
        .median       (median),
        .median_slot  (median_slot)
    );

    dhp_cm_hits u_hits (
        .clk           (clk),
        .rst_n         (rst_n),
        .median_valid  (median_valid),
        .median        (median),
        .median_slot   (median_slot),
        .threshold     (threshold),
        .fine_rd_en    (fine_rd_en),
        .hit_rd_en     (hit_rd_en),
        .hit_rd_addr   (hit_rd_addr),
        .rd_data       (rd_data),
        .result_valid  (result_valid),
        .result_median (result_median),
        .result_total  (result_total),
        .result_hits   (result_hits),
        .result_pop    (result_pop)
    );

    // Token queue of row ends and frame events
    assign incoming.kind = ev_kind_q;
    assign incoming.flag = ev_flag_q;
    assign incoming.job = ev_kind_q == KIND_ROW_END && row_job;
    assign incoming.row = ev_row_q;
    assign incoming.frame = ev_frame_q;

    assign queue_push = ev_valid_q && queue_count != 4'(QUEUE_DEPTH);
    assign head = queue[queue_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= '0;
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue[queue_write] <= incoming;
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Record writer. A token waits at the head only for its own row's result.
    assign recorded = result_total > 9'd12 ? 4'd12 : result_total[3:0];
    assign overflow = result_total > 9'd12;
    assign hit_words = 2'((recorded + 4'd3) >> 2);
    assign good_row = head.job && !head.flag;

    assign queue_pop = !sending && queue_count != 4'd0 && (!head.job || result_valid);
    assign result_pop = (queue_pop && head.job && (head.flag || hit_words == 2'd0))
                     || (sending && word_index == word_count);

    always_comb begin
        hit_word = '0;
        for (int w = 1; w <= 3; w++) begin
            if (word_index == 2'(w)) begin
                hit_word = {result_hits[4 * w - 4], result_hits[4 * w - 3],
                            result_hits[4 * w - 2], result_hits[4 * w - 1]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            word_index <= '0;
            word_count <= '0;
            rec_valid <= 1'b0;
            rec_data <= '0;
            rec_last <= 1'b0;
            fev_valid <= 1'b0;
            fev_kind <= 1'b0;
            fev_frame <= '0;
            fev_short <= 1'b0;
            last_median <= '0;
        end else begin
            rec_valid <= 1'b0;
            rec_last <= 1'b0;
            fev_valid <= 1'b0;
            if (sending) begin
                rec_valid <= 1'b1;
                rec_data <= hit_word;
                rec_last <= word_index == word_count;
                word_index <= word_index + 2'd1;
                if (word_index == word_count) begin
                    sending <= 1'b0;
                end
            end else if (queue_pop) begin
                if (head.kind == KIND_ROW_END) begin
                    rec_valid <= 1'b1;
                    rec_data <= {4'hA, head.frame, head.row,
                                 good_row ? recorded : 4'd0,
                                 good_row && overflow,
                                 !good_row,
                                 good_row ? result_median : 8'd0,
                                 good_row ? result_total : 9'd0,
                                 15'd0};
                    rec_last <= !good_row || hit_words == 2'd0;
                    if (good_row) begin
                        last_median <= result_median;
                        if (hit_words != 2'd0) begin
                            sending <= 1'b1;
                            word_index <= 2'd1;
                            word_count <= hit_words;
                        end
                    end
                end else begin
                    fev_valid <= 1'b1;
                    fev_kind <= head.kind != KIND_FRAME_START;
                    fev_frame <= head.frame;
                    fev_short <= head.kind != KIND_FRAME_START && head.flag;
                end
            end
        end
    end

    // Median latency from the last word written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            median_pending <= 1'b0;
            median_age <= '0;
        end else begin
            if (px_last) begin
                median_pending <= 1'b1;
                median_age <= '0;
            end else if (median_valid) begin
                median_pending <= 1'b0;
            end else if (median_pending) begin
                median_age <= median_age + 6'd1;
            end
        end
    end

    median_budget: assert property (@(posedge clk) disable iff (!rst_n) !median_pending || median_age < 6'(MEDIAN_BUDGET));
    median_order: assert property (@(posedge clk) disable iff (!rst_n) !(px_last && median_pending));
    queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(ev_valid_q && queue_count == 4'(QUEUE_DEPTH)));
    row_without_job: assert property (@(posedge clk) disable iff (!rst_n) !(queue_pop && head.kind == KIND_ROW_END && !head.job && !head.flag));
    double_row_end: assert property (@(posedge clk) disable iff (!rst_n) !(px_last && row_job));

endmodule
