# Waikato-DHP chip, one flat level
include = "signoff/dhp.limits.toml"
design = "design.json"
# a full chip of 44,000 cells: every tool gets four times its usual time-out
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes of the interface document, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the kit's default corners, with the pad cells' Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the flow's build folder; another one is given with -D layout=FOLDER
[vars]
layout = "build/dhp"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Scan insertion after synthesis swaps the flops for scan flops that read scan_en, and stitches
# the six chains from adc_data[5:0] to lnk_data[5:0]. Synthesis folds dhp_link's tied scan_out
# away, so the layout puts a multiplexer on test_mode in front of each lnk_data pad. With
# test_mode low it passes the functional lane, so no port is added and none differs in
# functional mode.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chain wiring, lockup latches and the scan output multiplexers are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching clock is low"


# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released in each domain by its dhp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "the memory BIST request is asynchronous to every clock and enters through u_bist_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.wr_gray", "u_core.u_rx.rd_gray", "u_core.u_rx.rd_bin[3]", "u_core.u_rx.wr_bin[3]"]
reason = "Gray-coded pointers of the receiver FIFO, each into a two-flop dhp_sync on the other clock. A pointer's top Gray bit equals the binary count's, and synthesis keeps it as rd_bin[3] and wr_bin[3]"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.fifo_mem*"]
reason = "receiver FIFO words, written on clk_adc and read on clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.adc_alive"]
reason = "receiver reset handshake: the ADC side reports that it has left reset, and the core side releases its own side only then"

[[crossing]]
scheme = "reset"
from = ["u_core.u_rx.adc_reset_req", "u_core.u_mbist.bist_active"]
reason = "receiver soft reset and BIST hold from the core domain assert the ADC side's reset through its dhp_reset_sync. bist_hold and bist_active are one register after synthesis, kept under the name bist_active"

# The board's load is above the output pads' own capacitance limit, inside their delay tables.
[[timing.macro_pin]]
name = ["u_pad_lnk_data_*/pad", "u_pad_lnk_clk/pad"]
reason = "the board's 5 pF load on each link output exceeds the 2.1 pF max_capacitance of sg13g2_IOPadOut16mA, whose delay tables reach 15 pF"

# Release 2.0's own targets, against releases 1.2 (run r4) and 1.3 (run r7)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 2.0

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "clock_slew_ps"
max = 125

[[goal]]
figure = "power_mw"
max = 50.9

[[goal]]
figure = "wire_length_um"
max = 3200000

# Faults that the own tests must show
# STATUS.rx_in_reset read through the links (Waikato-DHP interface, Registers)
[[fault]]
patch = "tests/faults/rx_in_reset_seen.patch"
command = "rm -f build/unit/dhp_status_tb.pass && make build/unit/dhp_status_tb.pass"
says = "the first: rst_n released, adc_clk stopped: register 04 reads 0002, expected 0022"

# Extra TopVia2 cuts over a bond pad, inside the kit's cells where sign-off's drc reads no cut
[[fault]]
name = "bond_pad_topvia2"
build = "python3 tests/faults/bond_pad_vias.py build/dhp/final.gds dhp_chip"
command = "python3 signoff/checks/pad_ring_drc.py build/dhp/final.gds dhp_chip build/dhp/pad_ring_drc_fault 4"
says = "counted: TV2.a"
needs = ["build/dhp/final.gds"]
