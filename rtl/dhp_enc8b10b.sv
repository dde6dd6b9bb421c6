// 8b/10b code table: one symbol for a given running disparity, bit a in code[9]
module dhp_enc8b10b (
    input  logic [7:0] data,
    input  logic       k,
    input  logic       rd,
    output logic [9:0] code,
    output logic       rd_out
);

    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic [5:0] six_neg;
    logic       six_unbalanced;
    logic       six_complement;
    logic [3:0] four_neg;
    logic       four_unbalanced;
    logic       four_complement;
    logic       rd_mid;
    logic       alternate;
    logic [5:0] six;
    logic [3:0] four;

    assign x = data[4:0];
    assign y = data[7:5];
    assign k28 = k && (x == 5'd28);

    // 5b/6b, column for negative disparity
    always_comb begin
        six_unbalanced = 1'b0;
        case (x)
            5'd0:  begin six_neg = 6'b100111; six_unbalanced = 1'b1; end
            5'd1:  begin six_neg = 6'b011101; six_unbalanced = 1'b1; end
            5'd2:  begin six_neg = 6'b101101; six_unbalanced = 1'b1; end
            5'd3:  six_neg = 6'b110001;
            5'd4:  begin six_neg = 6'b110101; six_unbalanced = 1'b1; end
            5'd5:  six_neg = 6'b101001;
            5'd6:  six_neg = 6'b011001;
            5'd7:  six_neg = 6'b111000;
            5'd8:  begin six_neg = 6'b111001; six_unbalanced = 1'b1; end
            5'd9:  six_neg = 6'b100101;
            5'd10: six_neg = 6'b010101;
            5'd11: six_neg = 6'b110100;
            5'd12: six_neg = 6'b001101;
            5'd13: six_neg = 6'b101100;
            5'd14: six_neg = 6'b011100;
            5'd15: begin six_neg = 6'b010111; six_unbalanced = 1'b1; end
            5'd16: begin six_neg = 6'b011011; six_unbalanced = 1'b1; end
            5'd17: six_neg = 6'b100011;
            5'd18: six_neg = 6'b010011;
            5'd19: six_neg = 6'b110010;
            5'd20: six_neg = 6'b001011;
            5'd21: six_neg = 6'b101010;
            5'd22: six_neg = 6'b011010;
            5'd23: begin six_neg = 6'b111010; six_unbalanced = 1'b1; end
            5'd24: begin six_neg = 6'b110011; six_unbalanced = 1'b1; end
            5'd25: six_neg = 6'b100110;
            5'd26: six_neg = 6'b010110;
            5'd27: begin six_neg = 6'b110110; six_unbalanced = 1'b1; end
            5'd28: begin six_neg = k ? 6'b001111 : 6'b001110; six_unbalanced = k; end
            5'd29: begin six_neg = 6'b101110; six_unbalanced = 1'b1; end
            5'd30: begin six_neg = 6'b011110; six_unbalanced = 1'b1; end
            default: begin six_neg = 6'b101011; six_unbalanced = 1'b1; end
        endcase
    end

    assign six_complement = six_unbalanced || (x == 5'd7);
    assign rd_mid = rd ^ six_unbalanced;

    // D.x.A7 keeps the run length at five; every K.x.7 uses it
    assign alternate = k
        || (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
        || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));

    // 3b/4b, column for negative disparity
    always_comb begin
        four_unbalanced = (y == 3'd0) || (y == 3'd4) || (y == 3'd7);
        four_complement = four_unbalanced || (y == 3'd3) || k28;
        case (y)
            3'd0: four_neg = 4'b1011;
            3'd1: four_neg = k28 ? 4'b0110 : 4'b1001;
            3'd2: four_neg = k28 ? 4'b1010 : 4'b0101;
            3'd3: four_neg = 4'b1100;
            3'd4: four_neg = 4'b1101;
            3'd5: four_neg = k28 ? 4'b0101 : 4'b1010;
            3'd6: four_neg = k28 ? 4'b1001 : 4'b0110;
            default: four_neg = alternate ? 4'b0111 : 4'b1110;
        endcase
    end

    assign six = (rd && six_complement) ? ~six_neg : six_neg;
    assign four = (rd_mid && four_complement) ? ~four_neg : four_neg;
    assign code = {six, four};
    assign rd_out = rd_mid ^ four_unbalanced;

endmodule
