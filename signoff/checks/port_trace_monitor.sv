// Port and clock-gate enable monitors of dhp_chip, bound in by port_trace.py

// Every port of dhp_chip at each rising edge of core_clk and adc_clk, as sampled just before
// the edge (#1step), so that the order of events inside the edge's time step does not matter.
module port_trace_monitor (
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
  timeunit 1ps;
  timeprecision 1ps;

  clocking core_edge @(posedge core_clk);
    default input #1step;
    input adc_data, adc_strobe, adc_clk, lnk_data, lnk_clk, cmd_in, core_clk;
    input rst_n, test_mode, scan_en, bist_en;
  endclocking

  clocking adc_edge @(posedge adc_clk);
    default input #1step;
    input adc_data, adc_strobe, adc_clk, lnk_data, lnk_clk, cmd_in, core_clk;
    input rst_n, test_mode, scan_en, bist_en;
  endclocking

  int trace = 0;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $fatal(1, "port trace: cannot open %s", path);
      $fwrite(trace, "# time_ps clock adc_data adc_strobe adc_clk lnk_data lnk_clk cmd_in core_clk %s\n",
              "rst_n test_mode scan_en bist_en");
    end
  end

  always @(core_edge)
    if (trace != 0)
      $fwrite(trace, "%0d core_clk %h %b %b %h %b %b %b %b %b %b %b\n", $time,
              core_edge.adc_data, core_edge.adc_strobe, core_edge.adc_clk, core_edge.lnk_data,
              core_edge.lnk_clk, core_edge.cmd_in, core_edge.core_clk, core_edge.rst_n,
              core_edge.test_mode, core_edge.scan_en, core_edge.bist_en);

  always @(adc_edge)
    if (trace != 0)
      $fwrite(trace, "%0d adc_clk %h %b %b %h %b %b %b %b %b %b %b\n", $time,
              adc_edge.adc_data, adc_edge.adc_strobe, adc_edge.adc_clk, adc_edge.lnk_data,
              adc_edge.lnk_clk, adc_edge.cmd_in, adc_edge.core_clk, adc_edge.rst_n,
              adc_edge.test_mode, adc_edge.scan_en, adc_edge.bist_en);

  final
    if (trace != 0) $fclose(trace);
endmodule

// GATE pins of the netlist's clock gates, sampled just before each rising edge of core_clk,
// which is the value that the gate's latch holds through that clock pulse
module gate_duty_monitor #(
  parameter int COUNT = 1
) (
  input wire             core_clk,
  input wire [COUNT-1:0] gate
);
  clocking core_edge @(posedge core_clk);
    default input #1step;
    input gate;
  endclocking

  longint unsigned cycles = 0;
  longint unsigned high [COUNT];
  string path;

  initial
    for (int i = 0; i < COUNT; i++) high[i] = 0;

  always @(core_edge) begin
    cycles++;
    for (int i = 0; i < COUNT; i++)
      if (core_edge.gate[i]) high[i]++;
  end

  final begin
    int report;
    if ($value$plusargs("gate_duty=%s", path)) begin
      report = $fopen(path, "w");
      for (int i = 0; i < COUNT; i++) $fwrite(report, "%0d %0d %0d\n", i, cycles, high[i]);
      $fclose(report);
    end
  end
endmodule

// Every change of the inputs of dhp_chip with its time, so that a timed netlist simulation in
// another simulator can replay the stimulus of a run (port_trace_sdf.py)
module port_stimulus_monitor (
  input wire [31:0] adc_data,
  input wire        adc_strobe,
  input wire        adc_clk,
  input wire        cmd_in,
  input wire        core_clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire        bist_en
);
  timeunit 1ps;
  timeprecision 1ps;

  int stimulus = 0;
  string path;

  initial begin
    if ($value$plusargs("port_stimulus=%s", path)) begin
      stimulus = $fopen(path, "w");
      if (stimulus == 0) $fatal(1, "port stimulus: cannot open %s", path);
      $fwrite(stimulus, "# time_ps adc_data adc_strobe adc_clk cmd_in core_clk rst_n test_mode scan_en bist_en\n");
    end
  end

  always @(adc_data or adc_strobe or adc_clk or cmd_in or core_clk or rst_n or test_mode or scan_en or bist_en)
    if (stimulus != 0)
      $fwrite(stimulus, "%0d %h %b %b %b %b %b %b %b %b\n", $time, adc_data, adc_strobe, adc_clk, cmd_in,
              core_clk, rst_n, test_mode, scan_en, bist_en);

  final
    if (stimulus != 0) $fclose(stimulus);
endmodule
