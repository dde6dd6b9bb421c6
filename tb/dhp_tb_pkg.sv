// Testbench codes and reference computations for the Waikato-DHP top-level bench
`timescale 1ns / 1ps
package dhp_tb_pkg;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  localparam logic [9:0] COMMA_NEG = 10'b0011111010;
  localparam logic [9:0] COMMA_POS = 10'b1100000101;

  // 5b/6b and 3b/4b codes for a negative running disparity
  localparam logic [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] CODE4 [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  function automatic int ones(input logic [9:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) count += int'(value[i]);
    return count;
  endfunction

  // running disparity after a code, from its own sub-blocks
  function automatic bit next_rd(input logic [9:0] code, input bit rd_pos);
    int n6;
    int n4;
    bit rd;
    rd = rd_pos;
    n6 = ones({4'b0, code[9:4]}, 6);
    if (n6 > 3) rd = 1;
    if (n6 < 3) rd = 0;
    n4 = ones({6'b0, code[3:0]}, 4);
    if (n4 > 2) rd = 1;
    if (n4 < 2) rd = 0;
    return rd;
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input bit k, input bit rd_pos);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] c6;
    logic [3:0] c4;
    bit rd6;
    bit alternate;
    x = value[4:0];
    y = value[7:5];

    // 6b sub-block
    if (k && x == 5'd28) begin
      c6 = rd_pos ? 6'b110000 : 6'b001111;
    end else begin
      c6 = CODE6[x];
      if (rd_pos && (ones({4'b0, c6}, 6) != 3 || x == 5'd7)) c6 = ~c6;
    end
    rd6 = rd_pos;
    if (ones({4'b0, c6}, 6) > 3) rd6 = 1;
    if (ones({4'b0, c6}, 6) < 3) rd6 = 0;

    // 4b sub-block
    alternate = (y == 3'd7) &&
                (k || (!rd6 && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                 (rd6 && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    if (alternate) begin
      c4 = rd6 ? 4'b1000 : 4'b0111;
    end else begin
      c4 = CODE4[y];
      if (rd6 && (ones({6'b0, c4}, 4) != 2 || y == 3'd3)) c4 = ~c4;
      if (k && x == 5'd28 && !rd6 && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6)) c4 = ~c4;
    end
    return {c6, c4};
  endfunction

  // decode table: valid, control, byte, allowed with negative / positive disparity
  typedef struct packed {
    logic valid;
    logic k;
    logic [7:0] value;
    logic rd_neg;
    logic rd_pos;
  } decode_t;

  decode_t decode_table [1024];

  function automatic void add_code(input logic [7:0] value, input bit k);
    logic [9:0] code;
    for (int rd = 0; rd < 2; rd++) begin
      code = encode(value, k, rd[0]);
      decode_table[code].valid = 1'b1;
      decode_table[code].k = k;
      decode_table[code].value = value;
      if (rd == 0) decode_table[code].rd_neg = 1'b1;
      else decode_table[code].rd_pos = 1'b1;
    end
  endfunction

  function automatic void build_decode_table();
    for (int i = 0; i < 1024; i++) decode_table[i] = '0;
    for (int i = 0; i < 256; i++) add_code(8'(i), 1'b0);
    for (int y = 0; y < 8; y++) add_code({3'(y), 5'd28}, 1'b1);
    add_code(K23_7, 1'b1);
    add_code(K27_7, 1'b1);
    add_code(K29_7, 1'b1);
    add_code(K30_7, 1'b1);
  endfunction

  // true when a comma pattern starts at a bit that is not a symbol boundary
  function automatic bit false_comma(input logic [29:0] bits);
    logic [6:0] window;
    for (int start = 1; start < 20; start++) begin
      if (start == 10) continue;
      window = bits[29 - start -: 7];
      if (window == 7'b0011111 || window == 7'b1100000) return 1'b1;
    end
    return 1'b0;
  endfunction

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c;
    c = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  function automatic logic [7:0] clamp8(input int value);
    if (value < 0) return 8'd0;
    if (value > 255) return 8'd255;
    return 8'(value);
  endfunction

  function automatic logic [63:0] row_header(input logic [15:0] frame, input logic [5:0] row,
                                             input int recorded, input bit overflow, input bit bad,
                                             input logic [7:0] median, input int total);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'hA;
    word[59:44] = frame;
    word[43:38] = row;
    word[37:34] = 4'(recorded);
    word[33] = overflow;
    word[32] = bad;
    word[31:24] = median;
    word[23:15] = 9'(total);
    return word;
  endfunction

  // One row record, computed from the raw pixels and the pedestals of the row
  class RowRecord;
    logic [63:0] words [$];
    logic [7:0] median;
    int hits;

    function void compute(input logic [7:0] pixels [256], input logic [7:0] pedestals [256],
                          input logic [7:0] offset, input logic [7:0] threshold,
                          input logic [15:0] frame, input logic [5:0] row);
      logic [7:0] corrected [256];
      int histogram [256];
      int count;
      int d;
      int kept;
      logic [15:0] slots [12];
      logic [63:0] word;

      for (int v = 0; v < 256; v++) histogram[v] = 0;
      for (int ch = 0; ch < 256; ch++) begin
        corrected[ch] = clamp8(int'(pixels[ch]) - int'(pedestals[ch]) + int'(offset));
        histogram[corrected[ch]]++;
      end

      // rank 127 counting from 0
      count = 0;
      median = 8'd0;
      for (int v = 0; v < 256; v++) begin
        count += histogram[v];
        if (count >= 128) begin
          median = 8'(v);
          break;
        end
      end

      hits = 0;
      kept = 0;
      for (int ch = 0; ch < 256; ch++) begin
        d = int'(corrected[ch]) - int'(median);
        if (d >= int'(threshold)) begin
          hits++;
          if (kept < 12) begin
            slots[kept] = {8'(ch), 8'(d)};
            kept++;
          end
        end
      end

      words.delete();
      words.push_back(row_header(frame, row, kept, hits > 12, 1'b0, median, hits));
      for (int w = 0; w < (kept + 3) / 4; w++) begin
        word = '0;
        for (int s = 0; s < 4; s++) begin
          if (4 * w + s < kept) word[63 - 16 * s -: 16] = slots[4 * w + s];
        end
        words.push_back(word);
      end
    endfunction

    function void bad_row(input logic [15:0] frame, input logic [5:0] row);
      words.delete();
      median = 8'd0;
      hits = 0;
      words.push_back(row_header(frame, row, 0, 1'b0, 1'b1, 8'd0, 0));
    endfunction
  endclass

  // Expected contents of one frame in the hit ring
  class FrameRecord;
    int number;
    logic [63:0] words [$];
    int rows;
    bit closed;
    bit short_frame;
    bit uncertain;
    int unsigned open_index;
    int unsigned close_index;
    realtime close_time;
    int ring_start;
    int row_start [64];
  endclass

  // One frame seen on the links
  class LinkFrame;
    logic [63:0] header;
    logic [63:0] payload [$];
    bit crc_ok;
    realtime start_time;
    realtime end_time;
  endclass

endpackage
