// Second pass over a buffered row: median subtraction, threshold and hit compaction.
// Each median queues a job that reads the row's 32 words again on port B whenever the fine pass
// leaves the port free. A word goes through three stages: threshold and amplitudes, hit positions
// against the running count, and the scatter of the first 12 hits into the result slots. Results
// wait in two entries until the record writer takes them.
module dhp_cm_hits (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              median_valid,
    input  logic [7:0]        median,
    input  logic [2:0]        median_slot,
    input  logic [7:0]        threshold,

    input  logic              fine_rd_en,
    output logic              hit_rd_en,
    output logic [7:0]        hit_rd_addr,
    input  logic [63:0]       rd_data,

    output logic              result_valid,
    output logic [7:0]        result_median,
    output logic [8:0]        result_total,
    output logic [11:0][15:0] result_hits,
    input  logic              result_pop
);

    localparam int HIT_LIMIT = 12;

    logic [1:0]             job_full;
    logic [1:0][7:0]        job_median;
    logic [1:0][2:0]        job_slot;
    logic                   job_write;
    logic                   job_read;
    logic                   job_write_sel;
    logic                   job_read_sel;

    logic                   active;
    logic [7:0]             active_median;
    logic [8:0]             active_level;
    logic [2:0]             active_slot;
    logic [4:0]             word;

    logic [2:0]             read_valid;
    logic [2:0]             read_first;
    logic [2:0]             read_last;
    logic [2:0][4:0]        read_col;
    logic [2:0][7:0]        read_median;
    logic [2:0][8:0]        read_level;

    logic [7:0]             hit;
    logic [7:0][7:0]        amplitude;
    logic [7:0][2:0]        position;
    logic [3:0]             word_hits;

    logic                   s1_valid;
    logic                   s1_first;
    logic                   s1_last;
    logic [4:0]             s1_col;
    logic [7:0]             s1_median;
    logic [7:0]             s1_hit;
    logic [7:0][7:0]        s1_amplitude;
    logic [7:0][2:0]        s1_position;
    logic [3:0]             s1_word_hits;

    logic [8:0]             base;
    logic [7:0]             keep;
    logic [7:0][3:0]        slot_index;

    logic                   s2_valid;
    logic                   s2_first;
    logic                   s2_last;
    logic [4:0]             s2_col;
    logic [7:0]             s2_median;
    logic [7:0]             s2_keep;
    logic [7:0][3:0]        s2_slot_index;
    logic [7:0][7:0]        s2_amplitude;
    logic [8:0]             total;

    logic [HIT_LIMIT-1:0]       scatter_enable;
    logic [HIT_LIMIT-1:0][15:0] scatter_data;

    logic                       write_entry;
    logic                       read_entry;
    logic [1:0]                 entry_full;
    logic [1:0][7:0]            entry_median;
    logic [1:0][8:0]            entry_total;
    logic [1:0][HIT_LIMIT-1:0][15:0] entry_hits;

    // Job queue, two entries written and read in turn
    assign job_write = median_valid;
    assign job_read = !active && job_full[job_read_sel];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_full <= '0;
            job_median <= '0;
            job_slot <= '0;
            job_write_sel <= 1'b0;
            job_read_sel <= 1'b0;
        end else begin
            if (job_write) begin
                job_full[job_write_sel] <= 1'b1;
                job_median[job_write_sel] <= median;
                job_slot[job_write_sel] <= median_slot;
                job_write_sel <= ~job_write_sel;
            end
            if (job_read) begin
                job_full[job_read_sel] <= 1'b0;
                job_read_sel <= ~job_read_sel;
            end
        end
    end

    // Reader, which yields port B to the fine pass
    assign hit_rd_en = active && !fine_rd_en;
    assign hit_rd_addr = {active_slot, word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            active_median <= '0;
            active_level <= '0;
            active_slot <= '0;
            word <= '0;
        end else begin
            if (job_read) begin
                active <= 1'b1;
                active_median <= job_median[job_read_sel];
                active_level <= {1'b0, job_median[job_read_sel]} + {1'b0, threshold};
                active_slot <= job_slot[job_read_sel];
                word <= '0;
            end else if (hit_rd_en) begin
                word <= word + 5'd1;
                if (word == 5'd31) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // Read latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
            read_first <= '0;
            read_last <= '0;
            read_col <= '0;
            read_median <= '0;
            read_level <= '0;
        end else begin
            read_valid <= {read_valid[1:0], hit_rd_en};
            read_first <= {read_first[1:0], hit_rd_en && word == 5'd0};
            read_last <= {read_last[1:0], hit_rd_en && word == 5'd31};
            read_col <= {read_col[1:0], word};
            read_median <= {read_median[1:0], active_median};
            read_level <= {read_level[1:0], active_level};
        end
    end

    // Stage 1: threshold, amplitudes and positions inside the word. A pixel is a hit when it is at
    // least median plus threshold, which equals d >= threshold for d = pixel - median.
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            hit[p] = {1'b0, rd_data[8 * p +: 8]} >= read_level[2];
            amplitude[p] = rd_data[8 * p +: 8] - read_median[2];
        end
        for (int p = 0; p < 8; p++) begin
            position[p] = 3'd0;
            for (int q = 0; q < p; q++) begin
                position[p] = position[p] + {2'd0, hit[q]};
            end
        end
        word_hits = 4'd0;
        for (int p = 0; p < 8; p++) begin
            word_hits = word_hits + {3'd0, hit[p]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_last <= 1'b0;
            s1_col <= '0;
            s1_median <= '0;
            s1_hit <= '0;
            s1_amplitude <= '0;
            s1_position <= '0;
            s1_word_hits <= '0;
        end else begin
            s1_valid <= read_valid[2];
            s1_first <= read_first[2];
            s1_last <= read_last[2];
            if (read_valid[2]) begin
                s1_col <= read_col[2];
                s1_median <= read_median[2];
                s1_hit <= hit;
                s1_amplitude <= amplitude;
                s1_position <= position;
                s1_word_hits <= word_hits;
            end
        end
    end

    // Stage 2: running count and result slot of every hit
    assign base = s1_first ? 9'd0 : total;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            slot_index[p] = base[3:0] + {1'b0, s1_position[p]};
            keep[p] = s1_hit[p]
                    && base[8:4] == 5'd0
                    && {1'b0, base[3:0]} + {2'd0, s1_position[p]} < 5'(HIT_LIMIT);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= '0;
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_last <= 1'b0;
            s2_col <= '0;
            s2_median <= '0;
            s2_keep <= '0;
            s2_slot_index <= '0;
            s2_amplitude <= '0;
        end else begin
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_last <= s1_last;
            if (s1_valid) begin
                total <= base + {5'd0, s1_word_hits};
                s2_col <= s1_col;
                s2_median <= s1_median;
                s2_keep <= keep;
                s2_slot_index <= slot_index;
                s2_amplitude <= s1_amplitude;
            end
        end
    end

    // Stage 3: scatter into the result slots, a hit being {channel, amplitude}
    always_comb begin
        for (int s = 0; s < HIT_LIMIT; s++) begin
            scatter_enable[s] = 1'b0;
            scatter_data[s] = '0;
            for (int p = 0; p < 8; p++) begin
                if (s2_keep[p] && s2_slot_index[p] == 4'(s)) begin
                    scatter_enable[s] = 1'b1;
                    scatter_data[s] = scatter_data[s] | {s2_col, 3'(p), s2_amplitude[p]};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_entry <= 1'b0;
            read_entry <= 1'b0;
            entry_full <= '0;
            entry_median <= '0;
            entry_total <= '0;
            entry_hits <= '0;
        end else begin
            if (s2_valid) begin
                for (int s = 0; s < HIT_LIMIT; s++) begin
                    if (scatter_enable[s]) begin
                        entry_hits[write_entry][s] <= scatter_data[s];
                    end else if (s2_first) begin
                        entry_hits[write_entry][s] <= '0;
                    end
                end
                if (s2_last) begin
                    entry_full[write_entry] <= 1'b1;
                    entry_median[write_entry] <= s2_median;
                    entry_total[write_entry] <= total;
                    write_entry <= ~write_entry;
                end
            end
            if (result_pop) begin
                entry_full[read_entry] <= 1'b0;
                read_entry <= ~read_entry;
            end
        end
    end

    assign result_valid = entry_full[read_entry];
    assign result_median = entry_median[read_entry];
    assign result_total = entry_total[read_entry];
    assign result_hits = entry_hits[read_entry];

    // Overflow checks
    job_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(job_write && job_full[job_write_sel]));
    result_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(s2_valid && s2_first && entry_full[write_entry]));
    result_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(result_pop && !entry_full[read_entry]));

endmodule
