// Command lane sender: 8b/10b symbols at three core cycles a bit
`timescale 1ns / 1ps
module dhp_tb_cmd
  import dhp_tb_pkg::*;
(
  input  logic core_clk,
  output logic cmd_in
);

  typedef struct packed {
    logic       k;
    logic [7:0] value;
    logic [1:0] error;
  } symbol_t;

  localparam logic [1:0] SEND_GOOD = 2'd0;
  localparam logic [1:0] SEND_VIOLATION = 2'd1;
  localparam logic [1:0] SEND_DISPARITY = 2'd2;

  // bit boundary on every third rising edge, at cycle phase `phase`
  int phase = 0;
  realtime delay_min = 3.0;
  realtime delay_max = 3.0;

  symbol_t queue [$];
  bit rd_pos = 1'b0;
  logic [9:0] shift = '0;
  int bit_index = 10;
  logic [29:0] history = '0;
  int unsigned cycle = 0;
  // core edge at which the latest symbol started; symbols start every 30 edges
  int unsigned load_cycle = 0;
  int unsigned symbols_sent = 0;
  int unsigned data_sent = 0;
  int bench_errors = 0;
  bit busy = 1'b0;

  function automatic void push(input logic k, input logic [7:0] value, input logic [1:0] error);
    symbol_t entry;
    entry.k = k;
    entry.value = value;
    entry.error = error;
    queue.push_back(entry);
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  function automatic logic [9:0] next_code();
    symbol_t entry;
    logic [9:0] code;
    logic [9:0] candidate [2];
    bit sending_data;
    sending_data = queue.size() > 0;
    if (sending_data) begin
      entry = queue.pop_front();
    end else begin
      entry.k = 1'b1;
      entry.value = K28_5;
      entry.error = SEND_GOOD;
    end
    busy = sending_data;
    case (entry.error)
      SEND_VIOLATION: begin
        // two invalid 6b sub-blocks; take one that makes no comma with its neighbour
        candidate[0] = 10'b0000110101;
        candidate[1] = 10'b1111001010;
        code = candidate[0];
        if (false_comma({history[19:0], code})) code = candidate[1];
      end
      SEND_DISPARITY: code = encode(entry.value, entry.k, !rd_pos);
      default: code = encode(entry.value, entry.k, rd_pos);
    endcase
    if (false_comma({history[19:0], code})) begin
      $display("BENCH ERROR %0t: command symbol %h makes a false comma", $realtime, code);
      bench_errors++;
    end
    rd_pos = next_rd(code, rd_pos);
    history = {history[19:0], code};
    symbols_sent++;
    if (sending_data) data_sent++;
    return code;
  endfunction

  task automatic drive_bit(input logic value, input realtime arrival);
    realtime elapsed;
    #0.05;
    elapsed = 0.05;
    while (elapsed + 1.0 < arrival) begin
      cmd_in = 1'($urandom());
      #1.0;
      elapsed += 1.0;
    end
    if (arrival > elapsed) #(arrival - elapsed);
    cmd_in = value;
  endtask

  initial cmd_in = 1'b0;

  always @(posedge core_clk) begin
    realtime arrival;
    logic value;
    if (int'(cycle % 3) == phase) begin
      if (bit_index == 10) begin
        load_cycle = cycle;
        shift = next_code();
        bit_index = 0;
      end
      value = shift[9 - bit_index];
      bit_index++;
      arrival = delay_min + (delay_max - delay_min) * real'($urandom_range(1000)) / 1000.0;
      fork
        drive_bit(value, arrival);
      join_none
    end
    cycle++;
  end

  // returns once the last queued symbol has left the line
  task automatic wait_sent();
    while (queue.size() != 0 || busy) @(posedge core_clk);
  endtask

endmodule
