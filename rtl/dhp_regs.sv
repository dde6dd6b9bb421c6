// Register file: configuration, status, counters and soft resets
module dhp_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_wr,
    input  logic        reg_rd,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,

    output logic        rb_valid,
    output logic [7:0]  rb_addr,
    output logic [15:0] rb_data,

    output logic [7:0]  ped_offset,
    output logic [7:0]  threshold,
    output logic        rx_reset,
    output logic        link_reset,
    output logic        retrain,

    input  logic        ped_fill_busy,
    input  logic        cmd_trained,
    input  logic [1:0]  cmd_phase,
    input  logic        in_frame,
    input  logic        rx_in_reset,
    input  logic        link_in_reset,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [9:0]  bist_fail_map,
    input  logic [7:0]  last_median,

    input  logic        frame_opened,
    input  logic        bad_row,
    input  logic        extra_row,
    input  logic        short_frame,
    input  logic        trigger_accepted,
    input  logic        trigger_miss,
    input  logic        trigger_overrun,
    input  logic        cmd_error,
    input  logic        ped_reject,
    input  logic        bist_refusal,
    input  logic [3:0]  discard_count,
    input  logic        rb_drop
);

    // addresses
    localparam logic [7:0] ADDR_ID            = 8'h00;
    localparam logic [7:0] ADDR_CONTROL       = 8'h01;
    localparam logic [7:0] ADDR_PED_OFFSET    = 8'h02;
    localparam logic [7:0] ADDR_THRESHOLD     = 8'h03;
    localparam logic [7:0] ADDR_STATUS        = 8'h04;
    localparam logic [7:0] ADDR_CMD_PHASE     = 8'h05;
    localparam logic [7:0] ADDR_FRAMES        = 8'h06;
    localparam logic [7:0] ADDR_BAD_ROWS      = 8'h07;
    localparam logic [7:0] ADDR_EXTRA_ROWS    = 8'h08;
    localparam logic [7:0] ADDR_SHORT_FRAMES  = 8'h09;
    localparam logic [7:0] ADDR_TRIGGERS      = 8'h0A;
    localparam logic [7:0] ADDR_MISSES        = 8'h0B;
    localparam logic [7:0] ADDR_OVERRUNS      = 8'h0C;
    localparam logic [7:0] ADDR_CMD_ERRORS    = 8'h0D;
    localparam logic [7:0] ADDR_PED_REJECTS   = 8'h0E;
    localparam logic [7:0] ADDR_LINK_DISCARDS = 8'h0F;
    localparam logic [7:0] ADDR_SCRATCH       = 8'h10;
    localparam logic [7:0] ADDR_LAST_MEDIAN   = 8'h11;
    localparam logic [7:0] ADDR_BIST_FAIL     = 8'h12;
    localparam logic [7:0] ADDR_BIST_REFUSALS = 8'h13;

    localparam logic [15:0] CHIP_ID = 16'hD4B1;

    localparam int COUNTERS = 9;

    logic write_control;
    logic clear_counters;
    logic [COUNTERS-1:0] count_pulse;
    logic [15:0] counter [COUNTERS];
    logic [15:0] bist_refusals;
    logic [15:0] refusals_read;
    logic [16:0] discard_sum;
    logic [15:0] link_discards;
    logic [15:0] scratch;
    logic [15:0] read_value;

    // writes
    assign write_control = reg_wr && (reg_addr == ADDR_CONTROL);
    assign clear_counters = write_control && reg_wdata[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_reset <= 1'b0;
            link_reset <= 1'b0;
            retrain <= 1'b0;
            ped_offset <= 8'd32;
            threshold <= 8'd10;
            scratch <= 16'h0000;
        end else begin
            retrain <= write_control && reg_wdata[2];
            if (write_control) begin
                rx_reset <= reg_wdata[0];
                link_reset <= reg_wdata[1];
            end
            if (reg_wr && (reg_addr == ADDR_PED_OFFSET)) begin
                ped_offset <= reg_wdata[7:0];
            end
            if (reg_wr && (reg_addr == ADDR_THRESHOLD)) begin
                threshold <= reg_wdata[7:0];
            end
            if (reg_wr && (reg_addr == ADDR_SCRATCH)) begin
                scratch <= reg_wdata;
            end
        end
    end

    // event counters, FRAMES to PED_REJECTS in address order
    assign count_pulse = {ped_reject, cmd_error, trigger_overrun, trigger_miss, trigger_accepted,
                          short_frame, extra_row, bad_row, frame_opened};

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                counter[i] <= 16'h0000;
            end else if (clear_counters) begin
                counter[i] <= 16'h0000;
            end else if (count_pulse[i] && (counter[i] != 16'hFFFF)) begin
                counter[i] <= counter[i] + 16'd1;
            end
        end
    end

    // Commands refused under the BIST hold count like the events above. The counter stays out of
    // the array, since a tenth element would move every other counter's flops in the netlist.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_refusals <= 16'h0000;
        end else if (clear_counters) begin
            bist_refusals <= 16'h0000;
        end else if (bist_refusal && (bist_refusals != 16'hFFFF)) begin
            bist_refusals <= bist_refusals + 16'd1;
        end
    end

    // link discards add up to eleven a cycle
    assign discard_sum = {1'b0, link_discards} + {13'd0, discard_count} + {16'd0, rb_drop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_discards <= 16'h0000;
        end else if (clear_counters) begin
            link_discards <= 16'h0000;
        end else if (discard_sum[16]) begin
            link_discards <= 16'hFFFF;
        end else begin
            link_discards <= discard_sum[15:0];
        end
    end

    // read mux
    always_comb begin
        case (reg_addr)
            ADDR_ID:            read_value = CHIP_ID;
            ADDR_CONTROL:       read_value = {14'd0, link_reset, rx_reset};
            ADDR_PED_OFFSET:    read_value = {8'd0, ped_offset};
            ADDR_THRESHOLD:     read_value = {8'd0, threshold};
            ADDR_STATUS:        read_value = {9'd0, link_in_reset, rx_in_reset, bist_fail, bist_done,
                                              in_frame, cmd_trained, ped_fill_busy};
            ADDR_CMD_PHASE:     read_value = {14'd0, cmd_phase};
            ADDR_FRAMES:        read_value = counter[0];
            ADDR_BAD_ROWS:      read_value = counter[1];
            ADDR_EXTRA_ROWS:    read_value = counter[2];
            ADDR_SHORT_FRAMES:  read_value = counter[3];
            ADDR_TRIGGERS:      read_value = counter[4];
            ADDR_MISSES:        read_value = counter[5];
            ADDR_OVERRUNS:      read_value = counter[6];
            ADDR_CMD_ERRORS:    read_value = counter[7];
            ADDR_PED_REJECTS:   read_value = counter[8];
            ADDR_LINK_DISCARDS: read_value = link_discards;
            ADDR_SCRATCH:       read_value = scratch;
            ADDR_LAST_MEDIAN:   read_value = {8'd0, last_median};
            ADDR_BIST_FAIL:     read_value = {6'd0, bist_fail_map};
            default:            read_value = 16'h0000;
        endcase
    end

    // BIST_REFUSALS is read beside the multiplexer, so that a gate-level change leaves the
    // multiplexer as it is.
    assign refusals_read = (reg_addr == ADDR_BIST_REFUSALS) ? bist_refusals : 16'h0000;

    // read-back answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
            rb_addr <= 8'h00;
            rb_data <= 16'h0000;
        end else begin
            rb_valid <= reg_rd;
            if (reg_rd) begin
                rb_addr <= reg_addr;
                rb_data <= read_value | refusals_read;
            end
        end
    end

endmodule
