// 8b/10b decoder with running disparity.
// We look the symbol up in the reverse tables, then encode the result again at both disparities
// and compare: a match at the current disparity is a good symbol, a match only at the other one is
// a disparity error, and no match is a code violation. Three stages, one symbol every ten bits.
module dhp_dec8b10b (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       in_valid,
    input  logic       in_resync,
    input  logic [9:0] in_code,
    output logic       out_valid,
    output logic [7:0] out_data,
    output logic       out_k,
    output logic       out_code_error,
    output logic       out_disp_error
);

    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_plain;
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic       k_alternate;

    logic       lookup_valid;
    logic       lookup_resync;
    logic [9:0] lookup_code;
    logic [7:0] lookup_data;
    logic       lookup_k;

    logic [9:0] code_neg;
    logic [9:0] code_pos;
    logic       rd_after_neg;
    logic       rd_after_pos;

    logic       check_valid;
    logic       check_resync;
    logic [7:0] check_data;
    logic       check_k;
    logic       match_neg;
    logic       match_pos;
    logic       next_rd_neg;
    logic       next_rd_pos;

    logic       rd;
    logic       match_current;
    logic       match_other;

    // reverse 5b/6b
    assign six = in_code[9:4];
    assign four = in_code[3:0];

    always_comb begin
        k28 = 1'b0;
        case (six)
            6'b100111, 6'b011000: x = 5'd0;
            6'b011101, 6'b100010: x = 5'd1;
            6'b101101, 6'b010010: x = 5'd2;
            6'b110001:            x = 5'd3;
            6'b110101, 6'b001010: x = 5'd4;
            6'b101001:            x = 5'd5;
            6'b011001:            x = 5'd6;
            6'b111000, 6'b000111: x = 5'd7;
            6'b111001, 6'b000110: x = 5'd8;
            6'b100101:            x = 5'd9;
            6'b010101:            x = 5'd10;
            6'b110100:            x = 5'd11;
            6'b001101:            x = 5'd12;
            6'b101100:            x = 5'd13;
            6'b011100:            x = 5'd14;
            6'b010111, 6'b101000: x = 5'd15;
            6'b011011, 6'b100100: x = 5'd16;
            6'b100011:            x = 5'd17;
            6'b010011:            x = 5'd18;
            6'b110010:            x = 5'd19;
            6'b001011:            x = 5'd20;
            6'b101010:            x = 5'd21;
            6'b011010:            x = 5'd22;
            6'b111010, 6'b000101: x = 5'd23;
            6'b110011, 6'b001100: x = 5'd24;
            6'b100110:            x = 5'd25;
            6'b010110:            x = 5'd26;
            6'b110110, 6'b001001: x = 5'd27;
            6'b001110:            x = 5'd28;
            6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
            6'b101110, 6'b010001: x = 5'd29;
            6'b011110, 6'b100001: x = 5'd30;
            default:              x = 5'd31;
        endcase
    end

    // K28 sent at positive disparity carries the 4b group inverted
    assign four_plain = (six == 6'b110000) ? ~four : four;

    // reverse 3b/4b
    always_comb begin
        case (four_plain)
            4'b1011, 4'b0100: y = 3'd0;
            4'b1001:          y = 3'd1;
            4'b0101:          y = 3'd2;
            4'b1100, 4'b0011: y = 3'd3;
            4'b1101, 4'b0010: y = 3'd4;
            4'b1010:          y = 3'd5;
            4'b0110:          y = 3'd6;
            default:          y = 3'd7;
        endcase
    end

    assign k_alternate = (four == 4'b0111 || four == 4'b1000)
        && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

    // stage 1: table lookup
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_resync <= 1'b0;
            lookup_code <= 10'd0;
            lookup_data <= 8'd0;
            lookup_k <= 1'b0;
        end else begin
            lookup_valid <= in_valid && !clear;
            lookup_resync <= in_resync;
            if (in_valid) begin
                lookup_code <= in_code;
                lookup_data <= {y, x};
                lookup_k <= k28 || k_alternate;
            end
        end
    end

    // stage 2: encode again at both disparities
    dhp_enc8b10b u_enc_neg (
        .data(lookup_data),
        .k(lookup_k),
        .rd(1'b0),
        .code(code_neg),
        .rd_out(rd_after_neg)
    );

    dhp_enc8b10b u_enc_pos (
        .data(lookup_data),
        .k(lookup_k),
        .rd(1'b1),
        .code(code_pos),
        .rd_out(rd_after_pos)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_resync <= 1'b0;
            check_data <= 8'd0;
            check_k <= 1'b0;
            match_neg <= 1'b0;
            match_pos <= 1'b0;
            next_rd_neg <= 1'b0;
            next_rd_pos <= 1'b0;
        end else begin
            check_valid <= lookup_valid && !clear;
            check_resync <= lookup_resync;
            if (lookup_valid) begin
                check_data <= lookup_data;
                check_k <= lookup_k;
                match_neg <= (code_neg == lookup_code);
                match_pos <= (code_pos == lookup_code);
                next_rd_neg <= rd_after_neg;
                next_rd_pos <= rd_after_pos;
            end
        end
    end

    // stage 3: disparity check
    assign match_current = rd ? match_pos : match_neg;
    assign match_other = rd ? match_neg : match_pos;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd <= 1'b0;
            out_valid <= 1'b0;
            out_data <= 8'd0;
            out_k <= 1'b0;
            out_code_error <= 1'b0;
            out_disp_error <= 1'b0;
        end else if (clear) begin
            rd <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= check_valid;
            if (check_valid) begin
                out_data <= check_data;
                out_k <= check_k;
                out_code_error <= !match_neg && !match_pos;
                out_disp_error <= !match_current && match_other && !check_resync;
                if (match_current) begin
                    rd <= rd ? next_rd_pos : next_rd_neg;
                end else if (match_other) begin
                    rd <= rd ? next_rd_neg : next_rd_pos;
                end
            end
        end
    end

endmodule
