// ADC companion chip: forwarded clock and double data rate pixel bus
`timescale 1ns / 1ps
module dhp_tb_adc (
  output logic        adc_clk,
  output logic [31:0] adc_data,
  output logic        adc_strobe
);

  typedef struct packed {
    logic        sa;
    logic        sb;
    logic [63:0] data;
    logic        row_start;
  } cycle_t;

  realtime period = 20.0;
  realtime settle = 4.0;
  bit running = 1'b0;
  // bus held at 0, with no glitches before it settles
  bit quiet = 1'b0;

  cycle_t queue [$];
  realtime stop_before [$];
  int unsigned stop_index [$];

  // stream position, for tests that time a command against the ADC
  int unsigned issued = 0;
  int unsigned queued = 0;
  realtime row_times [$];
  realtime last_edge = 0.0;
  event edge_event;

  function automatic void push(input logic sa, input logic sb, input logic [63:0] data);
    cycle_t entry;
    entry.sa = sa;
    entry.sb = sb;
    entry.data = data;
    entry.row_start = sb;
    queue.push_back(entry);
    queued++;
  endfunction

  // drop the cycles not sent yet, keeping the stream position of those that were
  function automatic void flush();
    queued -= queue.size();
    queue.delete();
  endfunction

  // hold the clock low for a while before the next queued cycle
  function automatic void pause(input realtime length);
    stop_before.push_back(length);
    stop_index.push_back(queued);
  endfunction

  function automatic bit idle();
    return queue.size() == 0;
  endfunction

  task automatic drive_half(input logic [31:0] value, input logic strobe);
    if (quiet) begin
      adc_data = '0;
      adc_strobe = 1'b0;
      return;
    end
    #0.25;
    adc_data = $urandom();
    adc_strobe = 1'($urandom());
    #(settle - 0.25);
    adc_data = value;
    adc_strobe = strobe;
  endtask

  initial begin
    cycle_t entry;
    adc_clk = 1'b0;
    adc_data = '0;
    adc_strobe = 1'b0;
    wait (running);
    forever begin
      if (stop_index.size() > 0 && stop_index[0] == issued) begin
        #(stop_before[0]);
        void'(stop_index.pop_front());
        void'(stop_before.pop_front());
      end
      if (queue.size() > 0) begin
        entry = queue.pop_front();
        issued++;
      end else begin
        entry.sa = 1'b0;
        entry.sb = 1'b0;
        entry.data = {$urandom(), $urandom()};
        entry.row_start = 1'b0;
      end
      adc_clk = 1'b1;
      last_edge = $realtime;
      if (entry.row_start) row_times.push_back($realtime);
      -> edge_event;
      fork
        drive_half(entry.data[31:0], entry.sa);
      join_none
      #(period / 2.0);
      adc_clk = 1'b0;
      fork
        drive_half(entry.data[63:32], entry.sb);
      join_none
      #(period / 2.0);
    end
  end

endmodule
