// Coarse histogram of a row, double-buffered.
// We keep the histogram in cumulative form: counter i holds the number of pixels whose coarse bin is
// at most i, so the median search needs no prefix adders. Four pixels update every counter in one
// cycle, each counter adding 0 to 4. The first pixel of a row loads the counters instead of adding,
// and the last pixel of a complete row also loads the finished counts into the search copy, which
// holds them until the next row completes. The search copy is a register of its own rather than
// the other half of a bank pair, so the search reads it with no bank select in front.
module dhp_cm_hist #(
    parameter int COARSE_BINS = 16
) (
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        px_valid,
    input  logic [31:0]                 px_data,
    input  logic                        px_first,
    input  logic                        px_last,

    output logic [COARSE_BINS-1:0][8:0] cum_count
);

    localparam int BIN_BITS = $clog2(COARSE_BINS);

    logic [COARSE_BINS-1:0][8:0]      count;
    logic [COARSE_BINS-1:0][8:0]      search_count;

    logic [3:0][BIN_BITS-1:0]         bin;
    logic [COARSE_BINS-1:0][2:0]      increment;
    logic [COARSE_BINS-1:0][8:0]      next_count;

    // Coarse bin of each pixel
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            bin[p] = px_data[8 * p + 7 -: BIN_BITS];
        end
    end

    // Pixels at or below each bin
    always_comb begin
        for (int i = 0; i < COARSE_BINS; i++) begin
            increment[i] = 3'd0;
            for (int p = 0; p < 4; p++) begin
                increment[i] = increment[i] + {2'd0, (32'(bin[p]) <= i)};
            end
        end
    end

    always_comb begin
        for (int i = 0; i < COARSE_BINS; i++) begin
            next_count[i] = (px_first ? 9'd0 : count[i]) + {6'd0, increment[i]};
        end
    end

    // Counter update and search copy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            search_count <= '0;
        end else if (px_valid) begin
            count <= next_count;
            if (px_last) begin
                search_count <= next_count;
            end
        end
    end

    assign cum_count = search_count;

endmodule
