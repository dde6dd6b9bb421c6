// Replay of a recorded bench run into dhp_chip, for timed netlist simulation in Icarus Verilog
`timescale 1ps / 1ps

module port_trace_sdf_tb;

  reg  [31:0] adc_data;
  reg         adc_strobe;
  reg         adc_clk;
  reg         cmd_in;
  reg         core_clk;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg         bist_en;
  wire [5:0]  lnk_data;
  wire        lnk_clk;

  dhp_chip dut (
    .adc_data  (adc_data),
    .adc_strobe(adc_strobe),
    .adc_clk   (adc_clk),
    .lnk_data  (lnk_data),
    .lnk_clk   (lnk_clk),
    .cmd_in    (cmd_in),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_en   (bist_en)
  );

  port_trace_step_monitor port_trace (
    .adc_data  (adc_data),
    .adc_strobe(adc_strobe),
    .adc_clk   (adc_clk),
    .lnk_data  (lnk_data),
    .lnk_clk   (lnk_clk),
    .cmd_in    (cmd_in),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_en   (bist_en)
  );

  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // stimulus lines: time in ps, then adc_data adc_strobe adc_clk cmd_in core_clk rst_n test_mode
  // scan_en bist_en
  initial begin
    string path;
    string header;
    integer file;
    integer fields;
    integer lines;
    reg [63:0] when;
    reg [63:0] end_time;
    reg [31:0] data;
    reg [7:0] bits;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("REPLAY ERROR: no +stimulus=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REPLAY ERROR: cannot open %s", path);
      $finish;
    end
    if (!$value$plusargs("end_ps=%d", end_time)) begin
      $display("REPLAY ERROR: no +end_ps=TIME");
      $finish;
    end
    fields = $fgets(header, file);

    lines = 0;
    fields = $fscanf(file, "%d %h %b\n", when, data, bits);
    while (fields == 3) begin
      if (when > $time) #(when - $time);
      adc_data = data;
      {adc_strobe, adc_clk, cmd_in, core_clk, rst_n, test_mode, scan_en, bist_en} = bits;
      lines = lines + 1;
      fields = $fscanf(file, "%d %h %b\n", when, data, bits);
    end
    if (!$feof(file)) begin
      $display("REPLAY ERROR: unreadable stimulus after line %0d of %s", lines + 1, path);
      $finish;
    end
    $fclose(file);

    if (end_time > $time) #(end_time - $time);
    port_trace.close();
    $display("REPLAY END: %0d stimulus lines applied, ended at %0d ps", lines, $time);
    $finish;
  end

endmodule

// Every port at each rising edge of core_clk and adc_clk, as it stood at the end of the time
// step before the edge, in port_trace_monitor's format. Icarus has no clocking blocks, so each
// edge takes the value that was current before the first change in its own time step.
module port_trace_step_monitor (
  input wire [31:0] adc_data,
  input wire        adc_strobe,
  input wire        adc_clk,
  input wire [5:0]  lnk_data,
  input wire        lnk_clk,
  input wire        cmd_in,
  input wire        core_clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire        bist_en
);

  wire [46:0] ports = {adc_data, adc_strobe, adc_clk, lnk_data, lnk_clk, cmd_in, core_clk, rst_n,
                       test_mode, scan_en, bist_en};
  reg  [46:0] current;
  reg  [46:0] settled;
  reg  [63:0] changed = 64'hFFFF_FFFF_FFFF_FFFF;

  // current follows every change; settled keeps the value from before the current time step
  always @(ports) begin
    if ($time != changed) begin
      settled = current;
      changed = $time;
    end
    current = ports;
  end

  integer trace = 0;
  integer lines = 0;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $display("REPLAY ERROR: cannot open %s", path);
        $finish;
      end
      $fwrite(trace, "# time_ps clock adc_data adc_strobe adc_clk lnk_data lnk_clk cmd_in core_clk %s\n",
              "rst_n test_mode scan_en bist_en");
    end
  end

  task automatic write_line(input string clock);
    reg [46:0] value;
    value = ($time == changed) ? settled : current;
    $fwrite(trace, "%0d %s %h %b %b %h %b %b %b %b %b %b %b\n", $time, clock,
            value[46:15], value[14], value[13], value[12:7], value[6], value[5], value[4], value[3],
            value[2], value[1], value[0]);
    // flushed now and then, so that a long run shows its progress
    lines = lines + 1;
    if (lines % 4096 == 0) $fflush(trace);
  endtask

  always @(posedge core_clk)
    if (trace != 0) write_line("core_clk");

  always @(posedge adc_clk)
    if (trace != 0) write_line("adc_clk");

  task close;
    if (trace != 0) $fclose(trace);
    trace = 0;
  endtask

endmodule
