// Median search of a buffered row.
// One cycle after the row's last word is written, the coarse search finds the first cumulative bin
// count above rank 127 and the rank left inside that bin. At the same time the fine pass reads the
// 32 words of the row, one a cycle, and counts the pixels of that bin in cumulative fine counters.
// The fine search then picks the first fine counter above the remaining rank. The median is out
// 38 cycles after the last word is written: 1 to let the write land, 32 reads, 3 of read latency,
// 2 of counting and 1 of fine search.
module dhp_cm_median #(
    parameter int COARSE_BINS = 16
) (
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        start,
    input  logic [2:0]                  start_slot,
    input  logic [COARSE_BINS-1:0][8:0] cum_count,

    output logic                        fine_rd_en,
    output logic [7:0]                  fine_rd_addr,
    input  logic [63:0]                 rd_data,

    output logic                        median_valid,
    output logic [7:0]                  median,
    output logic [2:0]                  median_slot
);

    localparam int BIN_BITS = $clog2(COARSE_BINS);
    localparam int FINE_BITS = 8 - BIN_BITS;
    localparam int FINE_BINS = 256 / COARSE_BINS;

    logic                        search;
    logic [2:0]                  slot;
    logic [4:0]                  word;
    logic [BIN_BITS-1:0]         coarse_bin;
    logic [6:0]                  rank;

    logic [COARSE_BINS-1:0]      coarse_above;
    logic [COARSE_BINS-1:0]      coarse_first;
    logic [6:0]                  below_count;
    logic [BIN_BITS-1:0]         first_bin;

    logic [2:0]                  read_valid;
    logic [2:0]                  read_first;
    logic [2:0]                  read_last;

    logic [FINE_BINS-1:0][3:0]   fine_increment;
    logic [FINE_BINS-1:0][3:0]   increment_q;
    logic                        increment_valid;
    logic                        increment_first;
    logic                        increment_last;

    logic [FINE_BINS-1:0][8:0]   fine_count;
    logic                        fine_done;

    logic [FINE_BINS-1:0]        fine_above;
    logic [FINE_BINS-1:0]        fine_first;
    logic [FINE_BITS-1:0]        first_fine;

    // Coarse search
    always_comb begin
        for (int i = 0; i < COARSE_BINS; i++) begin
            coarse_above[i] = |cum_count[i][8:7];
        end
        coarse_first = coarse_above & ~{coarse_above[COARSE_BINS-2:0], 1'b0};
        below_count = 7'd0;
        first_bin = '0;
        for (int i = 1; i < COARSE_BINS; i++) begin
            below_count = below_count | (coarse_first[i] ? cum_count[i - 1][6:0] : 7'd0);
        end
        for (int i = 0; i < COARSE_BINS; i++) begin
            first_bin = first_bin | (coarse_first[i] ? BIN_BITS'(i) : '0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search <= 1'b0;
            slot <= '0;
            coarse_bin <= '0;
            rank <= '0;
        end else begin
            search <= start;
            if (start) begin
                slot <= start_slot;
            end
            // Rank 127 less the pixels below the bin, which are fewer than 128
            if (search) begin
                coarse_bin <= first_bin;
                rank <= ~below_count;
            end
        end
    end

    // Fine pass reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fine_rd_en <= 1'b0;
            word <= '0;
        end else begin
            if (start) begin
                fine_rd_en <= 1'b1;
                word <= '0;
            end else if (fine_rd_en) begin
                word <= word + 5'd1;
                if (word == 5'd31) begin
                    fine_rd_en <= 1'b0;
                end
            end
        end
    end

    assign fine_rd_addr = {slot, word};

    // Read latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
            read_first <= '0;
            read_last <= '0;
        end else begin
            read_valid <= {read_valid[1:0], fine_rd_en};
            read_first <= {read_first[1:0], fine_rd_en && word == 5'd0};
            read_last <= {read_last[1:0], fine_rd_en && word == 5'd31};
        end
    end

    // Pixels of the coarse bin at or below each fine value
    always_comb begin
        for (int k = 0; k < FINE_BINS; k++) begin
            fine_increment[k] = 4'd0;
            for (int p = 0; p < 8; p++) begin
                fine_increment[k] = fine_increment[k]
                                  + {3'd0, rd_data[8 * p + 7 -: BIN_BITS] == coarse_bin
                                           && 32'(rd_data[8 * p +: FINE_BITS]) <= k};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment_q <= '0;
            increment_valid <= 1'b0;
            increment_first <= 1'b0;
            increment_last <= 1'b0;
        end else begin
            increment_valid <= read_valid[2];
            increment_first <= read_first[2];
            increment_last <= read_last[2];
            if (read_valid[2]) begin
                increment_q <= fine_increment;
            end
        end
    end

    // Fine counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fine_count <= '0;
            fine_done <= 1'b0;
        end else begin
            fine_done <= increment_valid && increment_last;
            if (increment_valid) begin
                for (int k = 0; k < FINE_BINS; k++) begin
                    fine_count[k] <= (increment_first ? 9'd0 : fine_count[k]) + {5'd0, increment_q[k]};
                end
            end
        end
    end

    // Fine search
    always_comb begin
        for (int k = 0; k < FINE_BINS; k++) begin
            fine_above[k] = fine_count[k] > {2'd0, rank};
        end
        fine_first = fine_above & ~{fine_above[FINE_BINS-2:0], 1'b0};
        first_fine = '0;
        for (int k = 0; k < FINE_BINS; k++) begin
            first_fine = first_fine | (fine_first[k] ? FINE_BITS'(k) : '0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            median_valid <= 1'b0;
            median <= '0;
            median_slot <= '0;
        end else begin
            median_valid <= fine_done;
            if (fine_done) begin
                median <= {coarse_bin, first_fine};
                median_slot <= slot;
            end
        end
    end

    // A new row may not start while the fine pass of the previous one is reading
    fine_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(start && (fine_rd_en || search)));

endmodule
