// Pedestal subtraction.
// Each word event reads its eight pedestals from one of four banks, and six cycles later the
// word leaves as two halves of four corrected pixels, clamp(pixel - pedestal + offset, 0, 255).
// The other events pass through a delay line of the same length, so that they stay in stream
// order with the pixels. Uploads and fills write the banks in cycles in which they are not read.
module dhp_ped (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_core_n,
    input  logic        macro_idle,

    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [1:0]  rx_kind,
    input  logic [5:0]  rx_row,
    input  logic [4:0]  rx_col,
    input  logic [63:0] rx_data,
    input  logic        rx_flag,
    input  logic [15:0] rx_frame,

    output logic        px_valid,
    output logic [31:0] px_data,
    output logic        px_half,
    output logic [4:0]  px_col,
    output logic [5:0]  px_row,
    output logic        ev_valid,
    output logic [1:0]  ev_kind,
    output logic        ev_flag,
    output logic [5:0]  ev_row,
    output logic [15:0] ev_frame,

    input  logic        ped_wr_valid,
    input  logic [5:0]  ped_wr_row,
    input  logic [4:0]  ped_wr_col,
    input  logic [63:0] ped_wr_data,
    input  logic        ped_fill_start,
    input  logic [7:0]  ped_fill_value,
    output logic        ped_fill_busy,
    output logic        upload_pending,
    input  logic [7:0]  ped_offset,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic [63:0] ped_bist_rdata_0,
    output logic [63:0] ped_bist_rdata_1,
    output logic [63:0] ped_bist_rdata_2,
    output logic [63:0] ped_bist_rdata_3
);

    // A word taken in cycle t is read from its bank in the same cycle and its pedestals arrive at
    // t + 3, where they are registered per pair of banks and the pixel word is registered. Half 0
    // is staged at t + 4 and half 1 at t + 5, and the pixels leave at t + 6 and t + 7. Events taken
    // in cycle t leave at t + 6. Nothing is taken in the cycle after a word, so an event never
    // lands on the second half of a word.
    localparam int EVENT_DELAY = 6;

    logic word_take;
    logic event_take;

    assign word_take = rx_valid & rx_ready & (rx_kind == 2'd0);
    assign event_take = rx_valid & rx_ready & (rx_kind != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready <= 1'b0;
        end else begin
            rx_ready <= ~word_take;
        end
    end

    // upload buffer
    logic [1:0]  upload_bank;
    logic [8:0]  upload_addr;
    logic [63:0] upload_data;
    logic        upload_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upload_pending <= 1'b0;
            upload_bank <= '0;
            upload_addr <= '0;
            upload_data <= '0;
        end else begin
            if (ped_wr_valid) begin
                upload_pending <= 1'b1;
                upload_bank <= ped_wr_row[5:4];
                upload_addr <= {ped_wr_row[3:0], ped_wr_col};
                upload_data <= ped_wr_data;
            end else if (upload_write || ped_fill_start) begin
                // a fill overwrites every pedestal, so an upload that is still waiting is dropped
                upload_pending <= 1'b0;
            end
        end
    end

    // fill sequencer
    logic [8:0] fill_addr;
    logic [7:0] fill_value;
    logic       fill_write;

    assign fill_write = ped_fill_busy & ~word_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ped_fill_busy <= 1'b0;
            fill_addr <= '0;
            fill_value <= '0;
        end else if (ped_fill_start) begin
            ped_fill_busy <= 1'b1;
            fill_addr <= '0;
            fill_value <= ped_fill_value;
        end else if (fill_write) begin
            fill_addr <= fill_addr + 9'd1;
            if (fill_addr == 9'd511) begin
                ped_fill_busy <= 1'b0;
            end
        end
    end

    // bank access
    logic [1:0]  read_bank;
    logic [8:0]  read_addr;
    logic [3:0]  bank_men;
    logic [3:0]  bank_wen;
    logic [8:0]  bank_addr [4];
    logic [63:0] bank_wdata;
    logic [63:0] bank_rdata [4];

    assign read_bank = rx_row[5:4];
    assign read_addr = {rx_row[3:0], rx_col};
    assign upload_write = upload_pending & ~ped_fill_busy & ~(word_take & (read_bank == upload_bank));
    assign bank_wdata = ped_fill_busy ? {8{fill_value}} : upload_data;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_men[b] = 1'b0;
            bank_wen[b] = 1'b0;
            bank_addr[b] = read_addr;
            if (word_take && read_bank == 2'(b)) begin
                bank_men[b] = 1'b1;
            end else if (fill_write) begin
                bank_men[b] = 1'b1;
                bank_wen[b] = 1'b1;
                bank_addr[b] = fill_addr;
            end else if (upload_write && upload_bank == 2'(b)) begin
                bank_men[b] = 1'b1;
                bank_wen[b] = 1'b1;
                bank_addr[b] = upload_addr;
            end
        end
    end

    dhp_sram_ped u_bank_0 (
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
        .men        (bank_men[0]),
        .wen        (bank_wen[0]),
        .addr       (bank_addr[0]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[0])
    );

    dhp_sram_ped u_bank_1 (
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
        .men        (bank_men[1]),
        .wen        (bank_wen[1]),
        .addr       (bank_addr[1]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[1])
    );

    dhp_sram_ped u_bank_2 (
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
        .men        (bank_men[2]),
        .wen        (bank_wen[2]),
        .addr       (bank_addr[2]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[2])
    );

    dhp_sram_ped u_bank_3 (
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
        .men        (bank_men[3]),
        .wen        (bank_wen[3]),
        .addr       (bank_addr[3]),
        .wdata      (bank_wdata),
        .rdata      (bank_rdata[3])
    );

    assign ped_bist_rdata_0 = bank_rdata[0];
    assign ped_bist_rdata_1 = bank_rdata[1];
    assign ped_bist_rdata_2 = bank_rdata[2];
    assign ped_bist_rdata_3 = bank_rdata[3];

    // pixel word line
    // Each stage holds its word until the next word reaches it, at least two cycles later, so the
    // line needs no select. p_pixel is loaded at t + 3, with the pair registers.
    logic [63:0] line_data [2];
    logic [5:0]  line_row [2];
    logic [4:0]  line_col [2];
    logic [63:0] p_pixel;
    logic [5:0]  p_row;
    logic [4:0]  p_col;
    logic [4:0]  take_delay;
    logic [1:0]  bank_delay [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_delay <= '0;
            for (int s = 0; s < 2; s++) begin
                line_data[s] <= '0;
                line_row[s] <= '0;
                line_col[s] <= '0;
                bank_delay[s] <= '0;
            end
            p_pixel <= '0;
            p_row <= '0;
            p_col <= '0;
        end else begin
            take_delay <= {take_delay[3:0], word_take};
            bank_delay[0] <= read_bank;
            bank_delay[1] <= bank_delay[0];
            if (word_take) begin
                line_data[0] <= rx_data;
                line_row[0] <= rx_row;
                line_col[0] <= rx_col;
            end
            if (take_delay[0]) begin
                line_data[1] <= line_data[0];
                line_row[1] <= line_row[0];
                line_col[1] <= line_col[0];
            end
            if (take_delay[2]) begin
                p_pixel <= line_data[1];
                p_row <= line_row[1];
                p_col <= line_col[1];
            end
        end
    end

    // read enables, one per bank and byte
    // A copy for every byte of every bank keeps each enable next to the eight read bits that it
    // gates. The copies are equal, so each is a flop of its own marked keep, which stops
    // synthesis from merging them back into one flop that fans out along the whole bank.
    logic [7:0] read_enable [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        for (genvar k = 0; k < 8; k++) begin : g_byte
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_enable[b][k] <= 1'b0;
                end else begin
                    read_enable[b][k] <= take_delay[1] && bank_delay[1] == 2'(b);
                end
            end
        end
    end

    // pair combine
    // Banks 0 and 1, and banks 2 and 3, are combined and registered between the two banks of each
    // pair, so that no path crosses more than about half the row of banks. Only the read bank's
    // enable is high, and only in the one cycle of its data, so a pair register is zero in every
    // other cycle.
    logic [63:0] masked_ped [4];
    logic [63:0] pair_ped [2];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int k = 0; k < 8; k++) begin
                masked_ped[b][8*k +: 8] = bank_rdata[b][8*k +: 8] & {8{read_enable[b][k]}};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_ped[0] <= '0;
            pair_ped[1] <= '0;
        end else begin
            pair_ped[0] <= masked_ped[0] | masked_ped[1];
            pair_ped[1] <= masked_ped[2] | masked_ped[3];
        end
    end

    // stage A: select the half, add the offset to the pixels
    // The pedestal halves need no select. The pairs are ORed into the staged half directly, and
    // the upper half waits a cycle in ped_upper. Both are zero when no word is due.
    logic        stage_half_0;
    logic        stage_half_1;
    logic [31:0] stage_pixel_half;
    logic [31:0] ped_upper;

    logic        a_valid;
    logic        a_half;
    logic [5:0]  a_row;
    logic [4:0]  a_col;
    logic [35:0] a_biased;
    logic [31:0] a_ped;

    assign stage_half_0 = take_delay[3];
    assign stage_half_1 = take_delay[4];
    assign stage_pixel_half = stage_half_1 ? p_pixel[63:32] : p_pixel[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_half <= 1'b0;
            a_row <= '0;
            a_col <= '0;
            a_biased <= '0;
            a_ped <= '0;
            ped_upper <= '0;
        end else begin
            a_valid <= stage_half_0 | stage_half_1;
            a_half <= stage_half_1;
            a_row <= p_row;
            a_col <= p_col;
            a_ped <= pair_ped[0][31:0] | pair_ped[1][31:0] | ped_upper;
            ped_upper <= pair_ped[0][63:32] | pair_ped[1][63:32];
            for (int j = 0; j < 4; j++) begin
                a_biased[9*j +: 9] <= {1'b0, stage_pixel_half[8*j +: 8]} + {1'b0, ped_offset};
            end
        end
    end

    // stage B: subtract and clamp
    logic [9:0]  diff [4];
    logic [31:0] corrected;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            diff[j] = {1'b0, a_biased[9*j +: 9]} - {2'b00, a_ped[8*j +: 8]};
            if (diff[j][9]) begin
                corrected[8*j +: 8] = 8'd0;
            end else if (diff[j][8]) begin
                corrected[8*j +: 8] = 8'd255;
            end else begin
                corrected[8*j +: 8] = diff[j][7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid <= 1'b0;
            px_data <= '0;
            px_half <= 1'b0;
            px_col <= '0;
            px_row <= '0;
        end else begin
            px_valid <= a_valid;
            px_data <= corrected;
            px_half <= a_half;
            px_col <= a_col;
            px_row <= a_row;
        end
    end

    // event delay line
    logic        event_valid [EVENT_DELAY];
    logic [1:0]  event_kind [EVENT_DELAY];
    logic        event_flag [EVENT_DELAY];
    logic [5:0]  event_row [EVENT_DELAY];
    logic [15:0] event_frame [EVENT_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 0; d < EVENT_DELAY; d++) begin
                event_valid[d] <= 1'b0;
                event_kind[d] <= '0;
                event_flag[d] <= 1'b0;
                event_row[d] <= '0;
                event_frame[d] <= '0;
            end
        end else begin
            event_valid[0] <= event_take;
            event_kind[0] <= rx_kind;
            event_flag[0] <= rx_flag;
            event_row[0] <= rx_row;
            event_frame[0] <= rx_frame;
            for (int d = 1; d < EVENT_DELAY; d++) begin
                event_valid[d] <= event_valid[d-1];
                event_kind[d] <= event_kind[d-1];
                event_flag[d] <= event_flag[d-1];
                event_row[d] <= event_row[d-1];
                event_frame[d] <= event_frame[d-1];
            end
        end
    end

    assign ev_valid = event_valid[EVENT_DELAY-1];
    assign ev_kind = event_kind[EVENT_DELAY-1];
    assign ev_flag = event_flag[EVENT_DELAY-1];
    assign ev_row = event_row[EVENT_DELAY-1];
    assign ev_frame = event_frame[EVENT_DELAY-1];

    // one access per bank and cycle
    // The pair registers and ped_upper rely on words being at least two cycles apart.
    a_word_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(word_take && take_delay[0]));
    a_bank_single: assert property (@(posedge clk) disable iff (!rst_n) !(word_take && upload_write && read_bank == upload_bank));
    a_fill_free: assert property (@(posedge clk) disable iff (!rst_n) !(word_take && fill_write));
    a_no_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(px_valid && ev_valid));

endmodule
