# Waikato-DHP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(abspath .)
BUILD := $(PROJECT)/build/dhp
LOGS := $(BUILD)/logs

# Flow runs are pinned to eight cores.
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
PIN := taskset -c $(FLOW_CPUS)

# Implementation flow
# Each stage reads the database of the stage before and writes its own, so
# make restarts from the first stage whose script or input changed.
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SDC := $(PROJECT)/constraints/func.sdc
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/dhp/base
STAGE_ENV := FLOW_DIR=$(PROJECT)/flow BUILD_DIR=$(BUILD) FLOW_THREADS=$(FLOW_THREADS) \
  SDC_FILE=$(SDC) NETLIST=$(BUILD)/synth.v
OPENROAD := $(STAGE_ENV) $(PIN) openroad -no_init -exit

# Runs one stage script into its log and records its run time.
define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(3) $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: synth floorplan macros scan pdn place stitch spares dplace cts scan-enable cts-repair report check-floorplan early ci-flow clean-flow
.PHONY: route eco electrical final gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
macros: $(BUILD)/2_macros.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/5_stitch.odb
spares: $(BUILD)/5_spare.odb
dplace: $(BUILD)/6_dplace.odb
cts: $(BUILD)/7_1_tree.odb
scan-enable: $(BUILD)/7_2_scan_enable.odb
cts-repair: $(BUILD)/7_cts.odb
report: $(BUILD)/reports/6_dplace.txt

# The platform's make does not see a change of our synthesis script, so its
# result goes first.
$(BUILD)/synth.v: $(RTL) design.json flow/config.mk flow/synth.tcl $(SDC)
	@mkdir -p $(LOGS)
	@rm -f $(ORFS_RESULTS)/1_2_yosys.v
	@start=$$(date +%s); \
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(SDC) \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(LOGS)/0_synth.log 2>&1 || { tail -30 $(LOGS)/0_synth.log; exit 1; }; \
	echo "0_synth: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/setup.tcl
	$(call run_stage,floorplan,1_floorplan)

$(BUILD)/2_macros.odb: $(BUILD)/1_floorplan.odb flow/macros.tcl
	$(call run_stage,macros,2_macros)

$(BUILD)/3_scan.odb: $(BUILD)/2_macros.odb flow/scan.tcl
	$(call run_stage,scan,3_scan)

$(BUILD)/4_grid.odb: $(BUILD)/3_scan.odb flow/pdn.tcl
	$(call run_stage,pdn,4_grid)

$(BUILD)/4_pdn.odb: $(BUILD)/4_grid.odb flow/pad_straps.tcl
	$(call run_stage,pad_straps,4_pdn)

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb flow/place.tcl $(SDC)
	$(call run_stage,place,5_place)

$(BUILD)/5_stitch.odb: $(BUILD)/5_place.odb flow/stitch.tcl $(SDC)
	$(call run_stage,stitch,5_stitch)

$(BUILD)/5_spare.odb: $(BUILD)/5_stitch.odb flow/spares.tcl
	$(call run_stage,spares,5_spare)

$(BUILD)/6_dplace.odb: $(BUILD)/5_spare.odb flow/dplace.tcl
	$(call run_stage,dplace,6_dplace)

$(BUILD)/7_1_tree.odb: $(BUILD)/6_dplace.odb flow/cts.tcl $(SDC)
	$(call run_stage,cts,7_1_tree)

# The scan enable tree's hold delay is sized in shift mode once the clock
# tree stands.
$(BUILD)/7_2_scan_enable.odb: $(BUILD)/7_1_tree.odb flow/scan_enable.tcl constraints/shift.sdc
	$(call run_stage,scan_enable,7_2_scan_enable)

$(BUILD)/7_cts.odb: $(BUILD)/7_2_scan_enable.odb flow/cts_repair.tcl $(SDC)
	$(call run_stage,cts_repair,7_cts)

# The report stage fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal placement or an unconnected supply.
$(BUILD)/reports/6_dplace.txt: $(BUILD)/6_dplace.odb flow/report.tcl $(SDC)
	@mkdir -p $(BUILD)/reports
	$(call run_stage,report,report)

check-floorplan: $(BUILD)/6_dplace.odb
	$(PIN) openroad -no_init -python -exit flow/check_floorplan.py $(BUILD)/6_dplace.odb

early: $(BUILD)/6_dplace.odb
	signoff run signoff/dhp.toml --early $(BUILD)/6_dplace.odb

ci-flow: report
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

# Routing and layout
# Routing starts from the clock tree's database. ROUTE_INPUT=6_dplace brings
# the route stage up on the placed design alone.
ROUTE_INPUT ?= 7_cts
KLAYOUT := $(PIN) env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout

route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
electrical: $(BUILD)/9_6_electrical.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/8_route.odb: export ROUTE_INPUT := $(ROUTE_INPUT)
$(BUILD)/8_route.odb: $(BUILD)/$(ROUTE_INPUT).odb flow/route.tcl
	$(call run_stage,route,8_route)

# Hold in every mode at every corner, and what detailed routing left of slew
# and capacitance, repaired on the routed database: shift first, then func
# (shared by bist), so that func setup is repaired with the shift round's hold
# cells in place. In run p6 the shift round came last and its hold chain on
# adc_strobe (3.5 ns at slow) took func setup of trail_cap[32] to -0.021 ns.
ECO_DEPS := flow/eco.tcl flow/estimate.tcl flow/setup.tcl flow/rc_calibrated.tcl
# Both hold rounds, shift here and func at fast below, keep 0.1 ns to spare:
# with 0.05 ns, trial t3 ended at +0.052 ns at sign-off, on the shift-mode
# paths from the receiver FIFO to its read register.
$(BUILD)/9_1_eco_shift.odb: $(BUILD)/8_route.odb $(ECO_DEPS) constraints/shift.sdc
	$(call run_stage,eco,9_1_eco_shift,FLOW_CORNERS='slow typ fast' ECO_MODE=shift ECO_INPUT=8_route ECO_OUTPUT=9_1_eco_shift ECO_ROUTE=0 ECO_HOLD_MARGIN=0.1)

$(BUILD)/9_2_eco_func.odb: $(BUILD)/9_1_eco_shift.odb $(ECO_DEPS) constraints/func.sdc
	$(call run_stage,eco,9_2_eco_func,FLOW_CORNERS='slow typ fast' ECO_MODE=func ECO_INPUT=9_1_eco_shift ECO_OUTPUT=9_2_eco_func ECO_ROUTE=0)

# The link clock's paths are left out of hold repair with several corners
# loaded, so func is repaired once more at each corner alone, where their
# removal and hold checks bind: -0.78 ns at slow, -0.32 at fast on the reset
# synchronizer of the link domain in the release build of 51435eb, and
# -0.002 ns at typ from a lane's symbol register into its shift register in
# run p7. The last round, at the slow corner, routes.
$(BUILD)/9_3_eco_typ.odb: $(BUILD)/9_2_eco_func.odb $(ECO_DEPS) constraints/func.sdc
	$(call run_stage,eco,9_3_eco_typ,FLOW_CORNERS=typ ECO_MODE=func ECO_INPUT=9_2_eco_func ECO_OUTPUT=9_3_eco_typ ECO_ROUTE=0)

# The fast round repairs hold with 0.1 ns to spare as well, since the last
# route took up to 0.08 ns of hold from the link's divider paths in release
# 1.3's runs, and release 2.0 must keep 0.05 ns at sign-off.
$(BUILD)/9_4_eco_fast.odb: $(BUILD)/9_3_eco_typ.odb $(ECO_DEPS) constraints/func.sdc
	$(call run_stage,eco,9_4_eco_fast,FLOW_CORNERS=fast ECO_MODE=func ECO_INPUT=9_3_eco_typ ECO_OUTPUT=9_4_eco_fast ECO_ROUTE=0 ECO_HOLD_MARGIN=0.1)

# Shift hold once more after the func rounds, which can take it from the
# shift round's margin. Judging the earlier rounds' nets on their estimates,
# the func rounds add fewer hold cells, and on release run r9's routed
# database the receiver's scan input paths (adc_data to trail_cap) then read
# +0.019 ns at fast after the fast round and -0.013 ns after the last route.
$(BUILD)/9_5_eco_shift.odb: $(BUILD)/9_4_eco_fast.odb $(ECO_DEPS) constraints/shift.sdc
	$(call run_stage,eco,9_5_eco_shift,FLOW_CORNERS='slow typ fast' ECO_MODE=shift ECO_INPUT=9_4_eco_fast ECO_OUTPUT=9_5_eco_shift ECO_ROUTE=0 ECO_HOLD_MARGIN=0.1)

# The last round keeps 0.5 ns of setup where the others keep 0.3, since its
# full route took 0.15 to 0.18 ns from the histogram's paths (px_data_q to
# cum_count) in two trials on release run r9's routed database, where they
# had started at +0.314 ns, and left func setup at +0.137 ns at slow.
$(BUILD)/9_eco.odb: $(BUILD)/9_5_eco_shift.odb $(ECO_DEPS) constraints/func.sdc
	$(call run_stage,eco,9_eco,FLOW_CORNERS=slow ECO_MODE=func ECO_INPUT=9_5_eco_shift ECO_OUTPUT=9_eco ECO_ROUTE=1 ECO_SETUP_MARGIN=0.5)

# Slew, capacitance and fanout on the extracted wires in every mode at every
# corner, with the offending drivers buffered and their nets routed again
# until none is left. The rounds above judge bist mode only through func's
# constraints, and the last route can lengthen a net that a round judged on
# its estimate.
$(BUILD)/9_6_electrical.odb: $(BUILD)/9_eco.odb flow/electrical.tcl $(ECO_DEPS) constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
	$(call run_stage,electrical,9_6_electrical,ELECTRICAL_STAGE=9_6_electrical ELECTRICAL_INPUT=9_eco)

$(BUILD)/final.odb: $(BUILD)/9_6_electrical.odb flow/final.tcl flow/notch_fill.tcl
	$(call run_stage,final,9_final)

# The kit's sealring.py takes its width along y and its height along x, so the
# die's height goes in as the width.
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	@start=$$(date +%s); \
	$(KLAYOUT) -n sg13g2 -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd output=$(BUILD)/10_fill.gds \
	  > $(LOGS)/10_gds.log 2>&1 || { tail -20 $(LOGS)/10_gds.log; exit 1; }; \
	read x0 y0 x1 y1 < <(sed -n 's/^DIEAREA ( \([0-9]*\) \([0-9]*\) ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2 \3 \4/p' $(BUILD)/final.def); \
	$(KLAYOUT) -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$(echo "($$y1 - $$y0) / 1000" | bc -l) -rd height=$$(echo "($$x1 - $$x0) / 1000" | bc -l) \
	  -rd input=$(BUILD)/10_fill.gds -rd output=$@ >> $(LOGS)/10_gds.log 2>&1 || { tail -20 $(LOGS)/10_gds.log; exit 1; }; \
	echo "10_gds: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/synth.v $(BUILD)/orfs $(BUILD)/reports $(LOGS)

# Landing checks
# The bench, coverage and mutants in sign-off, the model's own tests, and the
# flow through global placement with its checks and the early sign-off.
.PHONY: ci ci-deps model-test bench
SIGNOFF_CORES ?= 8

ci: ci-deps model-test unit formal bench ci-flow

ci-deps:
	python3 -m pip install --quiet --disable-pip-version-check pytest

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# Equivalence proofs of the reset mutants that sign-off's draw leaves
.PHONY: formal
formal:
	tests/formal/prove.sh

# Unit benches, each with the kit's models of the three macros, the pads and
# the cells that the RTL instantiates
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_DIR := build/unit
.PHONY: unit
unit: $(addprefix $(UNIT_DIR)/,$(addsuffix .pass,$(UNIT_BENCHES)))

# The top-level bench's package and its ADC, command and link models, compiled ahead of a
# unit bench that drives the chip's pins with them
UNIT_MODELS_dhp_status_tb := tb/dhp_tb_pkg.sv tb/dhp_tb_adc.sv tb/dhp_tb_cmd.sv tb/dhp_tb_link.sv
$(UNIT_DIR)/dhp_status_tb.pass: $(UNIT_MODELS_dhp_status_tb)

$(UNIT_DIR)/%.pass: tb/unit/%.sv $(RTL)
	@mkdir -p $(UNIT_DIR)/$*
	verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module $* -Mdir $(UNIT_DIR)/$* \
	  $(SRAM_MODELS) $(RTL) $(UNIT_MODELS_$*) $< > $(UNIT_DIR)/$*.log 2>&1 || { tail -20 $(UNIT_DIR)/$*.log; exit 1; }
	$(UNIT_DIR)/$*/V$* > $(UNIT_DIR)/$*.run 2>&1; grep -q "BENCH PASS" $(UNIT_DIR)/$*.run || { tail -20 $(UNIT_DIR)/$*.run; exit 1; }
	@touch $@

bench:
	signoff run signoff/dhp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

# Sign-off
# make signoff builds the GDS, runs the sign-off command on it, then the
# project's own checks of what sign-off does not judge. Every check runs even
# when one before it fails, and any failure fails the target.
SIGNOFF_DIR ?= build/signoff/dhp
OPENROAD_PY := $(PIN) openroad -no_init -python -exit
OWN_CHECKS := check-reset check-reset-netlist check-scan check-bist check-current \
  check-tm2 check-pad-ring-drc check-utilization check-port-skew check-clock-skew check-clock-gates check-async-clear \
  check-port-trace check-spares
.PHONY: signoff signoff-run own-checks $(OWN_CHECKS)

signoff: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/dhp.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) \
	  -D layout=$(patsubst $(PROJECT)/%,%,$(BUILD)) $(SIGNOFF_FLAGS)

own-checks: $(OWN_CHECKS)

# Power by unit and the IR-drop map of a sign-off run
.PHONY: power-report
POWER_REPORT := $(BUILD)/power
IR_MAP_IMAGE ?= doc/images/ir_map.png
power-report:
	@mkdir -p $(POWER_REPORT)
	$(OPENROAD_PY) flow/power_units.py $(SIGNOFF_DIR) $(POWER_REPORT) > $(POWER_REPORT)/units.log 2>&1 \
	  || { tail -20 $(POWER_REPORT)/units.log; exit 1; }
	$(OPENROAD_PY) flow/ir_map.py $(SIGNOFF_DIR) $(POWER_REPORT)/ir_map.png > $(POWER_REPORT)/ir_map.log 2>&1 \
	  || { tail -20 $(POWER_REPORT)/ir_map.log; exit 1; }
	cp $(POWER_REPORT)/ir_map.png $(IR_MAP_IMAGE)
	@cat $(POWER_REPORT)/units.txt

check-reset:
	python3 signoff/checks/reset_xcheck.py

check-reset-netlist: $(BUILD)/final.odb
	python3 signoff/checks/reset_xcheck.py --netlist $(BUILD)/final.v

check-scan: $(BUILD)/final.odb
	python3 signoff/checks/scan_shift.py $(BUILD)/final.v --chains $(BUILD)/scan_chains.json --simulator verilator

# Gate-level runs with the routed SDF of the slow and fast corners, in Icarus
# (Verilator reads no SDF). They take about 80 minutes one after another, so
# make signoff leaves them out and make check-sdf -j 4 runs them.
SIM_SDF := $(BUILD)/sdf
SDF_CHECKS := check-scan-slow check-scan-fast check-bist-slow check-bist-fast
.PHONY: check-sdf $(SDF_CHECKS)
check-sdf: $(SDF_CHECKS)

$(SIM_SDF)/%.sdf: $(BUILD)/final.odb $(SIGNOFF_DIR)/parasitics/%.spef signoff/checks/scan_shift_sdf.py \
    signoff/checks/scan_shift_sdf.tcl
	$(PIN) python3 signoff/checks/scan_shift_sdf.py $(BUILD)/final.v $(SIGNOFF_DIR)/parasitics/$*.spef $* $@

check-scan-slow: $(SIM_SDF)/slow_1p08V_125C.sdf
	$(PIN) python3 signoff/checks/scan_shift.py $(BUILD)/final.v --chains $(BUILD)/scan_chains.json \
	  --sdf $< --delay max --patterns random --flush-cycles 1100

check-scan-fast: $(SIM_SDF)/fast_1p32V_m40C.sdf
	$(PIN) python3 signoff/checks/scan_shift.py $(BUILD)/final.v --chains $(BUILD)/scan_chains.json \
	  --sdf $< --delay min --patterns random --flush-cycles 1100

check-bist-slow: $(SIM_SDF)/slow_1p08V_125C.sdf
	$(PIN) python3 signoff/checks/mbist.py --netlist $(BUILD)/final.v --sdf $< --delay max

check-bist-fast: $(SIM_SDF)/fast_1p32V_m40C.sdf
	$(PIN) python3 signoff/checks/mbist.py --netlist $(BUILD)/final.v --sdf $< --delay min

# Port traces of the bist run and of the linkreset run on the final netlist with routed SDF, at
# slow and at fast, against the RTL. Icarus cannot compile the locked testbench, so the inputs
# that the RTL run of check-port-trace records are replayed at the pins. A whole run takes 1 to
# 1.5 hours (linkreset at fast: 70 minutes), so make signoff leaves them out, and
# make -j 2 check-port-trace-sdf with four CPUs takes about 1.5 hours.
# PORT_TRACE_SDF_FLAGS="--until-us 50" ends every run early and compares it up to there.
# port-trace-rtl records the RTL's inputs in a folder of its own, so that the runs can go side by
# side with check-port-trace.
PORT_TRACE_SDF_RUNS ?= bist linkreset
PORT_TRACE_SDF_FLAGS ?=
PORT_TRACE_SDF_CHECKS := check-port-trace-slow check-port-trace-fast
.PHONY: check-port-trace-sdf port-trace-rtl $(PORT_TRACE_SDF_CHECKS)
check-port-trace-sdf: $(PORT_TRACE_SDF_CHECKS)

port-trace-rtl:
	python3 signoff/checks/port_trace.py --rtl --label rtl_stimulus --cpus $(FLOW_CPUS)

check-port-trace-slow: $(SIM_SDF)/slow_1p08V_125C.sdf port-trace-rtl
	python3 signoff/checks/port_trace_sdf.py --netlist $(BUILD)/final.v --sdf $< --delay max \
	  --stimulus build/own/port_trace/rtl_stimulus --runs $(PORT_TRACE_SDF_RUNS) --cpus $(FLOW_CPUS) $(PORT_TRACE_SDF_FLAGS)

check-port-trace-fast: $(SIM_SDF)/fast_1p32V_m40C.sdf port-trace-rtl
	python3 signoff/checks/port_trace_sdf.py --netlist $(BUILD)/final.v --sdf $< --delay min \
	  --stimulus build/own/port_trace/rtl_stimulus --runs $(PORT_TRACE_SDF_RUNS) --cpus $(FLOW_CPUS) $(PORT_TRACE_SDF_FLAGS)

check-bist: $(BUILD)/final.odb
	python3 signoff/checks/mbist.py --netlist $(BUILD)/final.v

check-current: $(BUILD)/final.odb
	$(OPENROAD_PY) signoff/checks/current_density.py $(SIGNOFF_DIR)/ir $(BUILD)/final.odb

check-tm2: $(BUILD)/final.gds
	$(PYTHON_EXE) signoff/checks/tm2_spacing.py $(BUILD)/final.gds

# The kit's main and extra rules on the pad ring, inside whose cells sign-off's drc reads no cut
check-pad-ring-drc: $(BUILD)/final.gds
	$(PIN) $(PYTHON_EXE) signoff/checks/pad_ring_drc.py $(BUILD)/final.gds dhp_chip $(BUILD)/pad_ring_drc $(FLOW_THREADS)

# The target is the specification's 52% for the frozen netlist on its floorplan,
# scan flops included and spare cells left out, which are shown beside it; the
# placed figure, with repair and hold buffers, is sign-off's utilisation_pct.
check-utilization: $(BUILD)/4_pdn.odb $(BUILD)/5_spare.odb
	$(OPENROAD_PY) signoff/checks/utilization.py $(BUILD)/4_pdn.odb --spares $(BUILD)/5_spare.odb

# Every spare kind within 200 um of every logic cell, inputs tied within the
# island, outputs open, cells on the rows
check-spares: $(BUILD)/final.odb
	$(OPENROAD_PY) signoff/checks/spare_cells.py $(BUILD)/final.odb

check-port-skew: $(BUILD)/7_cts.odb
	python3 signoff/checks/port_skew.py $(BUILD)/7_cts.odb

# Core clock skew on the routed database with sign-off's extracted parasitics,
# one session per corner, the three corners side by side.
check-clock-skew: $(BUILD)/final.odb
	$(PIN) python3 signoff/checks/clock_skew.py --odb $(BUILD)/final.odb --signoff-dir $(SIGNOFF_DIR) --jobs 3

# Paths through the asynchronous clears that clocked logic asserts (the BIST hold, the lanes' stop
# and the receiver's soft reset), with sign-off's extracted parasitics, setup at slow and hold at fast.
check-async-clear: $(BUILD)/final.odb
	$(PIN) python3 signoff/checks/async_clear.py --odb $(BUILD)/final.odb --signoff-dir $(SIGNOFF_DIR) --jobs 4

# The core tree's clock gates against the plan: one copy for each leaf of
# gated flops, fed from a cluster buffer, with its test enable on scan_en.
check-clock-gates: $(BUILD)/final.odb
	$(OPENROAD_PY) flow/check_clock_gates.py $(BUILD)/final.odb

# Port traces of the final netlist in the twelve bench runs, cycle for cycle
# against the RTL (the clock gates and spare cells must not show at the
# ports), then the RTL's against release 2.0's, the first commit that holds
# release 1.3's behaviour in rtl/, where only the differences that
# tests/cases/port_trace_release_2_0.json predicts may occur.
RELEASE_2_0 := 140bf16
check-port-trace: $(BUILD)/final.odb
	python3 signoff/checks/port_trace.py --rtl --label rtl --cpus $(FLOW_CPUS)
	python3 signoff/checks/port_trace.py --netlist $(BUILD)/final.v --label final --cpus $(FLOW_CPUS) \
	  --gate-duty build/own/port_trace/final_duty.csv --reference build/own/port_trace/rtl
	python3 signoff/checks/port_trace.py --rtl-commit $(RELEASE_2_0) --label release_2_0 --cpus $(FLOW_CPUS)
	python3 signoff/checks/port_trace.py --compare build/own/port_trace/release_2_0 build/own/port_trace/rtl \
	  --predicted tests/cases/port_trace_release_2_0.json

# Long-wire buffers of the final database by the net that they repair
.PHONY: wire-census
wire-census: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/reports
	$(OPENROAD_PY) flow/wire_census.py $(BUILD)/final.odb $(BUILD)/reports/wire_census.txt > $(LOGS)/wire_census.log 2>&1 \
	  || { tail -20 $(LOGS)/wire_census.log; exit 1; }
	@cat $(BUILD)/reports/wire_census.txt

# Functional ECO on the routed database
# An ECO's RTL, bench and model changes are patches in eco/ (none at present;
# release 1.3's are at its commit, and are part of the RTL since release 2.0).
# The patches are applied to a copy, which is synthesized three times: with
# clock gates as the flow does (the netlist that sign-off's equiv proves
# against), and without them for the patched and the committed RTL, whose
# next-state cones the transplant compares and copies. The stages then work on
# the final database, each writing its own. An ECO brings its own sign-off
# configuration with a [frozen] table, as release 1.3's signoff/dhp_eco.toml.
ECO := $(PROJECT)/build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SIGNOFF_DIR ?= build/signoff/eco
ECO_OPENROAD := FLOW_DIR=$(PROJECT)/flow BUILD_DIR=$(ECO) FLOW_THREADS=$(FLOW_THREADS) \
  SDC_FILE=$(SDC) START_ODB=$(BUILD)/final.odb $(PIN) openroad -no_init -exit
ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: eco-src eco-synth eco-design
eco-src: $(ECO_SRC)/.patched
eco-design: $(ECO)/design.json
eco-synth: $(ECO)/synth.v $(ECO)/plain_old.json $(ECO)/plain_new.json

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/unit/*.sv model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO)/design.json: design.json eco/design.py $(ECO_SRC)/.patched
	python3 eco/design.py design.json $@ $(patsubst $(PROJECT)/%,%,$(ECO_SRC))

# One synthesis in the flow's way, into its own work folder
# $(1) target, $(2) work folder, $(3) sources, $(4) extra settings
define eco_synth
	@mkdir -p $(ECO)/logs
	@rm -f $(2)/results/ihp-sg13g2/dhp/base/1_2_yosys.v
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	  WORK_HOME=$(2) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(SDC) VERILOG_FILES="$(3)" $(4) \
	  $(2)/results/ihp-sg13g2/dhp/base/1_2_yosys.v > $(ECO)/logs/$(notdir $(1)).log 2>&1 \
	  || { tail -30 $(ECO)/logs/$(notdir $(1)).log; exit 1; }
	cp $(2)/results/ihp-sg13g2/dhp/base/1_2_yosys.v $(1)
endef

$(ECO)/synth.v: $(ECO_SRC)/.patched flow/config.mk flow/synth.tcl $(SDC)
	$(call eco_synth,$@,$(ECO)/orfs,$(ECO_RTL))

$(ECO)/plain_new.v: $(ECO_SRC)/.patched flow/config.mk eco/synth_plain.tcl $(SDC)
	$(call eco_synth,$@,$(ECO)/orfs_plain_new,$(ECO_RTL),SYNTH_SCRIPT=$(PROJECT)/eco/synth_plain.tcl ABC_AREA=0)

$(ECO)/plain_old.v: $(RTL) flow/config.mk eco/synth_plain.tcl $(SDC)
	$(call eco_synth,$@,$(ECO)/orfs_plain_old,$(addprefix $(PROJECT)/,$(RTL)),SYNTH_SCRIPT=$(PROJECT)/eco/synth_plain.tcl)

$(ECO)/%.json: $(ECO)/%.v
	yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $<; hierarchy -top dhp_chip; write_json $@" \
	  > $(ECO)/logs/$*_json.log 2>&1 || { tail -20 $(ECO)/logs/$*_json.log; exit 1; }

# ECO stages on release 1.2's final database
# transplant, placement of the new cells, a first route, repair in shift and
# then func (which bist shares) at every corner, a second route, setup repair
# on the wire model, a third route, setup repair on its extracted wires, the
# last route, and the flow's own final stage and GDS.
.PHONY: eco-gds
eco-gds: $(ECO)/final.gds

# $(1) stage script, $(2) database written, $(3) settings
define eco_stage
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); \
	$(3) $(ECO_OPENROAD) $(1) > $(ECO)/logs/$(2).log 2>&1 || { tail -20 $(ECO)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/times.txt
endef

$(ECO)/1_netlist.odb: $(BUILD)/final.odb $(ECO)/plain_old.json $(ECO)/plain_new.json $(ECO)/synth.json eco/transplant.py
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@start=$$(date +%s); \
	$(PIN) openroad -no_init -python -exit eco/transplant.py $(BUILD)/final.odb $(ECO)/plain_old.json \
	  $(ECO)/plain_new.json $(ECO)/synth.json $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@ \
	  $(ECO)/reports/transplant.txt $(BUILD)/scan_chains.json $(ECO)/scan_chains.json \
	  > $(ECO)/logs/1_netlist.log 2>&1 || { tail -20 $(ECO)/logs/1_netlist.log; exit 1; }; \
	echo "1_netlist: $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/times.txt

$(ECO)/2_place.odb: $(ECO)/1_netlist.odb eco/place.tcl
	$(call eco_stage,eco/place.tcl,2_place)

$(ECO)/3_route.odb: $(ECO)/2_place.odb eco/route.tcl
	$(call eco_stage,eco/route.tcl,3_route,ECO_INPUT=2_place ECO_OUTPUT=3_route ECO_REFERENCE=$(BUILD)/final.odb)

$(ECO)/4_shift.odb: $(ECO)/3_route.odb eco/repair.tcl $(ECO_DEPS) constraints/shift.sdc
	$(call eco_stage,eco/repair.tcl,4_shift,FLOW_CORNERS='slow typ fast' ECO_MODE=shift ECO_INPUT=3_route ECO_OUTPUT=4_shift)

$(ECO)/5_func.odb: $(ECO)/4_shift.odb eco/repair.tcl $(ECO_DEPS) constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,5_func,FLOW_CORNERS='slow typ fast' ECO_MODE=func ECO_INPUT=4_shift ECO_OUTPUT=5_func)

$(ECO)/6_route.odb: $(ECO)/5_func.odb eco/route.tcl
	$(call eco_stage,eco/route.tcl,6_route,ECO_INPUT=5_func ECO_OUTPUT=6_route ECO_REFERENCE=$(ECO)/3_route.odb)

# Setup once more after the second route, with 0.3 ns to spare for the last
# route and the calibrated wire model on every net. Repair in the func round
# sees the nets that it changes without wires: in the first run that round
# read +0.599 ns at slow, and after the route the new cone of the descriptor
# count read -2.58 ns.
$(ECO)/7_setup.odb: $(ECO)/6_route.odb eco/repair.tcl $(ECO_DEPS) constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,7_setup,FLOW_CORNERS=slow ECO_MODE=func ECO_SETUP_MARGIN=0.3 ECO_PARASITICS=placement ECO_INPUT=6_route ECO_OUTPUT=7_setup)

$(ECO)/8_route.odb: $(ECO)/7_setup.odb eco/route.tcl
	$(call eco_stage,eco/route.tcl,8_route,ECO_INPUT=7_setup ECO_OUTPUT=8_route ECO_REFERENCE=$(ECO)/6_route.odb)

# The wire model read the descriptor count's new cone 1.4 ns faster than the
# extracted wires did (+0.151 ns against -1.217 ns after the route in the
# first run), so a last round repairs setup at slow and hold at fast on the
# extracted wires before the last route. A last route of the changed nets
# alone stopped on kept wires that the router read back as diagonal steps
# (DRT-1010 on nets at the macros' pins), as release 1.2's ECO stage had
# found, so the last route takes every net again.
#
# Hold is repaired in a round of its own with the fast corner alone loaded:
# with several corners in one session a divided clock takes the slow
# corner's latency up to its divider at the fast one too, and in the first
# release run the round with slow and fast loaded read +0.054 ns of hold at
# fast, and sign-off, one corner at a time, read -0.0001 ns after the last
# route on a path from the link's clock divider.
$(ECO)/8_setup.odb: $(ECO)/8_route.odb eco/repair.tcl $(ECO_DEPS) constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,8_setup,FLOW_CORNERS=slow ECO_MODE=func ECO_STEPS='design setup' ECO_SETUP_MARGIN=0.3 ECO_INPUT=8_route ECO_OUTPUT=8_setup)

$(ECO)/8_hold.odb: $(ECO)/8_setup.odb eco/repair.tcl $(ECO_DEPS) constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,8_hold,FLOW_CORNERS=fast ECO_MODE=func ECO_STEPS=hold ECO_HOLD_MARGIN=0.08 ECO_INPUT=8_setup ECO_OUTPUT=8_hold)

$(ECO)/9_route.odb: $(ECO)/8_hold.odb eco/route.tcl
	$(call eco_stage,eco/route.tcl,9_route,ECO_INPUT=8_hold ECO_OUTPUT=9_route ECO_REFERENCE=$(ECO)/8_route.odb)

# A last fix round on the routed database: setup at slow and hold at fast,
# each with its corner alone, and a route that keeps the global routes of the
# unchanged nets, so that the route moves the timing little. In the first
# trial the last route on fresh global routes took the worst setup slack
# from +0.302 to -0.100 ns at slow, and hold at fast from +0.080 to -0.004 ns.
# In a trial on the first release database the round took setup from -0.100
# to +0.074 ns and hold from -0.004 to +0.010 ns at sign-off, the route losing
# 0.025 ns of setup and 0.070 ns of hold against what the repairs had read
# (with margins of 0.15 and 0.08 ns), so the round repairs with 0.3 and
# 0.12 ns. The fix round's route writes 9_eco, which the flow's final stage
# reads.
$(ECO)/9_setup.odb: $(ECO)/9_route.odb eco/repair.tcl $(ECO_DEPS) constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,9_setup,FLOW_CORNERS=slow ECO_MODE=func ECO_STEPS='design setup' ECO_SETUP_MARGIN=0.3 ECO_INPUT=9_route ECO_OUTPUT=9_setup)

$(ECO)/9_hold.odb: $(ECO)/9_setup.odb eco/repair.tcl $(ECO_DEPS) constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,9_hold,FLOW_CORNERS=fast ECO_MODE=func ECO_STEPS=hold ECO_HOLD_MARGIN=0.12 ECO_INPUT=9_setup ECO_OUTPUT=9_hold)

$(ECO)/9_eco.odb: $(ECO)/9_hold.odb eco/route.tcl
	$(call eco_stage,eco/route.tcl,9_eco,ECO_ROUTE_SCOPE=guides ECO_INPUT=9_hold ECO_OUTPUT=9_eco ECO_REFERENCE=$(ECO)/9_route.odb)

$(ECO)/final.odb: $(ECO)/9_eco.odb flow/final.tcl flow/notch_fill.tcl
	$(call eco_stage,flow/final.tcl,9_final)

$(ECO)/final.gds: $(ECO)/final.odb flow/gds.py
	@start=$$(date +%s); \
	$(KLAYOUT) -n sg13g2 -zz -r flow/gds.py -rd def_file=$(ECO)/final.def -rd output=$(ECO)/10_fill.gds \
	  > $(ECO)/logs/10_gds.log 2>&1 || { tail -20 $(ECO)/logs/10_gds.log; exit 1; }; \
	read x0 y0 x1 y1 < <(sed -n 's/^DIEAREA ( \([0-9]*\) \([0-9]*\) ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2 \3 \4/p' $(ECO)/final.def); \
	$(KLAYOUT) -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$(echo "($$y1 - $$y0) / 1000" | bc -l) -rd height=$$(echo "($$x1 - $$x0) / 1000" | bc -l) \
	  -rd input=$(ECO)/10_fill.gds -rd output=$@ >> $(ECO)/logs/10_gds.log 2>&1 || { tail -20 $(ECO)/logs/10_gds.log; exit 1; }; \
	echo "10_gds: $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/times.txt

include flow/views.mk
