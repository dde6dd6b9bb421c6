// Command lane: samples cmd_in, finds the bit phase, aligns on commas, decodes 8b/10b and packets.
// Training watches every core cycle for 1,536 cycles and notes in which of the three phases the
// line changed. The chosen phase is the quiet one that follows a changing one, which puts the
// sample two or three cycles after the bit start. After that one sample in three is a bit, and
// every K28.5 in the bit stream sets the symbol boundary.
module dhp_cmd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cmd_in,
    input  logic        retrain,

    output logic        reg_wr,
    output logic        reg_rd,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    output logic        trig_valid,
    output logic [15:0] trig_frame,

    output logic        ped_wr_valid,
    output logic [5:0]  ped_wr_row,
    output logic [4:0]  ped_wr_col,
    output logic [63:0] ped_wr_data,
    output logic        ped_fill_start,
    output logic [7:0]  ped_fill_value,
    input  logic        ped_fill_busy,
    input  logic        units_held,
    input  logic        upload_lost,

    output logic        cmd_trained,
    output logic [1:0]  cmd_phase,
    output logic        cmd_error,
    output logic        ped_reject
);

    localparam logic [10:0] TRAIN_LAST = 11'd1535;
    localparam logic [9:0]  COMMA_NEG = 10'b0011111010;
    localparam logic [9:0]  COMMA_POS = 10'b1100000101;

    localparam logic [7:0] K28_5 = 8'hBC;
    localparam logic [7:0] K27_7 = 8'hFB;
    localparam logic [7:0] K29_7 = 8'hFD;

    localparam logic [7:0] OP_WRITE    = 8'h10;
    localparam logic [7:0] OP_READ     = 8'h11;
    localparam logic [7:0] OP_TRIGGER  = 8'h20;
    localparam logic [7:0] OP_PED_ROW  = 8'h30;
    localparam logic [7:0] OP_PED_FILL = 8'h31;

    localparam logic [2:0] STATE_IDLE    = 3'd0;
    localparam logic [2:0] STATE_OPCODE  = 3'd1;
    localparam logic [2:0] STATE_PAYLOAD = 3'd2;
    localparam logic [2:0] STATE_TAIL    = 3'd3;
    localparam logic [2:0] STATE_DISCARD = 3'd4;

    logic        sample_q;
    logic        previous_q;
    logic [1:0]  phase_q;

    logic        training_q;
    logic [10:0] train_count_q;
    logic [2:0]  seen_q;
    logic [2:0]  seen_next;
    logic [2:0]  qualify;
    logic        locked_q;
    logic [1:0]  chosen_q;

    logic        bit_take;
    logic [9:0]  window_next;
    logic [8:0]  window_q;
    logic        comma;
    logic        aligned_q;
    logic [3:0]  bit_count_q;
    logic        symbol_valid_q;
    logic        symbol_resync_q;
    logic [9:0]  symbol_q;

    logic        dec_valid;
    logic [7:0]  dec_data;
    logic        dec_k;
    logic        dec_code_error;
    logic        dec_disp_error;

    logic [2:0]  state_q;
    logic [7:0]  opcode_q;
    logic [8:0]  count_q;
    logic [8:0]  length;
    logic [23:0] payload_q;
    logic [7:0]  pedestal_index;
    logic [55:0] ped_word_q;
    logic [5:0]  ped_row_q;
    logic        symbol_error;
    logic        is_data;
    logic        is_start;
    logic        is_end;
    logic        is_idle;
    logic        known_opcode;
    logic        row_refused;

    // line sample: endpoint of the two-cycle path from cmd_in, nothing may sit in front of it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= 1'b0;
        end else begin
            sample_q <= cmd_in;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_q <= 1'b0;
            phase_q <= 2'd0;
        end else begin
            previous_q <= sample_q;
            phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
        end
    end

    // phase training
    // The first two cycles of a run compare against the reset value of the sample flops and are
    // left out.
    always_comb begin
        seen_next = seen_q;
        if (train_count_q >= 11'd2 && sample_q != previous_q) begin
            seen_next[phase_q] = 1'b1;
        end
    end

    assign qualify[0] = !seen_next[0] && seen_next[2];
    assign qualify[1] = !seen_next[1] && seen_next[0];
    assign qualify[2] = !seen_next[2] && seen_next[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            training_q <= 1'b1;
            train_count_q <= 11'd0;
            seen_q <= 3'd0;
            locked_q <= 1'b0;
            chosen_q <= 2'd0;
        end else if (retrain) begin
            training_q <= 1'b1;
            train_count_q <= 11'd0;
            seen_q <= 3'd0;
            locked_q <= 1'b0;
        end else if (training_q) begin
            if (train_count_q == TRAIN_LAST) begin
                train_count_q <= 11'd0;
                seen_q <= 3'd0;
                if (qualify != 3'd0) begin
                    training_q <= 1'b0;
                    locked_q <= 1'b1;
                    chosen_q <= qualify[1] ? 2'd1 : (qualify[2] ? 2'd2 : 2'd0);
                end
            end else begin
                train_count_q <= train_count_q + 11'd1;
                seen_q <= seen_next;
            end
        end
    end

    // bit stream and comma alignment
    assign bit_take = locked_q && (phase_q == chosen_q);
    assign window_next = {window_q, sample_q};
    assign comma = (window_next == COMMA_NEG) || (window_next == COMMA_POS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q <= 9'd0;
            aligned_q <= 1'b0;
            bit_count_q <= 4'd0;
            symbol_valid_q <= 1'b0;
            symbol_resync_q <= 1'b0;
            symbol_q <= 10'd0;
        end else if (retrain || !locked_q) begin
            aligned_q <= 1'b0;
            bit_count_q <= 4'd0;
            symbol_valid_q <= 1'b0;
        end else begin
            symbol_valid_q <= 1'b0;
            if (bit_take) begin
                window_q <= window_next[8:0];
                if (comma) begin
                    aligned_q <= 1'b1;
                    bit_count_q <= 4'd0;
                    symbol_valid_q <= 1'b1;
                    symbol_resync_q <= !aligned_q;
                    symbol_q <= window_next;
                end else if (aligned_q) begin
                    if (bit_count_q == 4'd9) begin
                        bit_count_q <= 4'd0;
                        symbol_valid_q <= 1'b1;
                        symbol_resync_q <= 1'b0;
                        symbol_q <= window_next;
                    end else begin
                        bit_count_q <= bit_count_q + 4'd1;
                    end
                end
            end
        end
    end

    assign cmd_trained = aligned_q;
    assign cmd_phase = chosen_q;

    // symbol decoding
    dhp_dec8b10b u_dec (
        .clk(clk),
        .rst_n(rst_n),
        .clear(!aligned_q),
        .in_valid(symbol_valid_q),
        .in_resync(symbol_resync_q),
        .in_code(symbol_q),
        .out_valid(dec_valid),
        .out_data(dec_data),
        .out_k(dec_k),
        .out_code_error(dec_code_error),
        .out_disp_error(dec_disp_error)
    );

    // packet decoding
    assign symbol_error = dec_code_error || dec_disp_error;
    assign is_data = !symbol_error && !dec_k;
    assign is_start = !symbol_error && dec_k && (dec_data == K27_7);
    assign is_end = !symbol_error && dec_k && (dec_data == K29_7);
    assign is_idle = !symbol_error && dec_k && (dec_data == K28_5);

    assign known_opcode = (dec_data == OP_WRITE) || (dec_data == OP_READ) || (dec_data == OP_TRIGGER)
        || (dec_data == OP_PED_ROW) || (dec_data == OP_PED_FILL);

    always_comb begin
        case (opcode_q)
            OP_WRITE:   length = 9'd3;
            OP_TRIGGER: length = 9'd2;
            OP_PED_ROW: length = 9'd257;
            default:    length = 9'd1;
        endcase
    end

    assign pedestal_index = count_q[7:0] - 8'd1;

    // A pedestal row packet is refused when one of its words meets the BIST hold: the word reaches
    // the pedestal unit while it is held, or it still waits in the unit's upload buffer when the
    // hold starts. The rest of the packet is then ignored as after an error.
    assign row_refused = (ped_wr_valid && units_held) || upload_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_IDLE;
            opcode_q <= 8'd0;
            count_q <= 9'd0;
            payload_q <= 24'd0;
            ped_word_q <= 56'd0;
            ped_row_q <= 6'd0;
            reg_wr <= 1'b0;
            reg_rd <= 1'b0;
            reg_addr <= 8'd0;
            reg_wdata <= 16'd0;
            trig_valid <= 1'b0;
            trig_frame <= 16'd0;
            ped_wr_valid <= 1'b0;
            ped_wr_row <= 6'd0;
            ped_wr_col <= 5'd0;
            ped_wr_data <= 64'd0;
            ped_fill_start <= 1'b0;
            ped_fill_value <= 8'd0;
            cmd_error <= 1'b0;
            ped_reject <= 1'b0;
        end else begin
            reg_wr <= 1'b0;
            reg_rd <= 1'b0;
            trig_valid <= 1'b0;
            ped_wr_valid <= 1'b0;
            ped_fill_start <= 1'b0;
            cmd_error <= 1'b0;
            ped_reject <= 1'b0;

            if (!aligned_q) begin
                state_q <= STATE_IDLE;
            end else if (dec_valid) begin
                case (state_q)
                    STATE_IDLE: begin
                        if (is_start) begin
                            state_q <= STATE_OPCODE;
                        end else if (is_data) begin
                            cmd_error <= 1'b1;
                        end
                    end

                    STATE_OPCODE: begin
                        count_q <= 9'd0;
                        opcode_q <= dec_data;
                        if (is_data && known_opcode) begin
                            if (dec_data == OP_PED_ROW && ped_fill_busy) begin
                                ped_reject <= 1'b1;
                                state_q <= STATE_DISCARD;
                            end else begin
                                state_q <= STATE_PAYLOAD;
                            end
                        end else begin
                            cmd_error <= 1'b1;
                            state_q <= is_start ? STATE_OPCODE : (is_idle || is_end) ? STATE_IDLE : STATE_DISCARD;
                        end
                    end

                    STATE_PAYLOAD: begin
                        if (is_data) begin
                            count_q <= count_q + 9'd1;
                            payload_q <= {payload_q[15:0], dec_data};
                            if (opcode_q == OP_PED_ROW) begin
                                ped_word_q <= {dec_data, ped_word_q[55:8]};
                                if (count_q == 9'd0) begin
                                    ped_row_q <= dec_data[5:0];
                                end
                                if (pedestal_index[2:0] == 3'd7 && count_q != 9'd0) begin
                                    ped_wr_valid <= 1'b1;
                                    ped_wr_row <= ped_row_q;
                                    ped_wr_col <= pedestal_index[7:3];
                                    ped_wr_data <= {dec_data, ped_word_q};
                                end
                            end
                            if (opcode_q == OP_PED_ROW && count_q == 9'd0 && dec_data > 8'd63) begin
                                cmd_error <= 1'b1;
                                state_q <= STATE_DISCARD;
                            end else if (count_q + 9'd1 == length) begin
                                state_q <= STATE_TAIL;
                            end
                        end else begin
                            cmd_error <= 1'b1;
                            state_q <= is_start ? STATE_OPCODE : (is_idle || is_end) ? STATE_IDLE : STATE_DISCARD;
                        end
                    end

                    STATE_TAIL: begin
                        if (is_end) begin
                            state_q <= STATE_IDLE;
                            case (opcode_q)
                                OP_WRITE: begin
                                    reg_wr <= 1'b1;
                                    reg_addr <= payload_q[23:16];
                                    reg_wdata <= payload_q[15:0];
                                end
                                OP_READ: begin
                                    reg_rd <= 1'b1;
                                    reg_addr <= payload_q[7:0];
                                end
                                OP_TRIGGER: begin
                                    trig_valid <= 1'b1;
                                    trig_frame <= payload_q[15:0];
                                end
                                OP_PED_FILL: begin
                                    ped_fill_start <= 1'b1;
                                    ped_fill_value <= payload_q[7:0];
                                end
                                default: begin
                                end
                            endcase
                        end else begin
                            cmd_error <= 1'b1;
                            state_q <= is_start ? STATE_OPCODE : is_idle ? STATE_IDLE : STATE_DISCARD;
                        end
                    end

                    default: begin
                        if (is_start) begin
                            state_q <= STATE_OPCODE;
                        end else if (is_end || is_idle) begin
                            state_q <= STATE_IDLE;
                        end
                    end
                endcase
            end

            // A refused row packet is ignored to its end, as after an error. The override comes last
            // and touches only the state, since a refusal never meets a symbol.
            if (aligned_q && row_refused) begin
                state_q <= STATE_DISCARD;
            end
        end
    end

    // Words come eight symbols apart, so a refusal never meets a symbol.
    refusal_between_symbols: assert property (@(posedge clk) disable iff (!rst_n) !(row_refused && dec_valid));

endmodule
