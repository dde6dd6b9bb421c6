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
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: synth floorplan macros scan pdn place dplace report check-floorplan early ci-flow clean-flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
macros: $(BUILD)/2_macros.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
dplace: $(BUILD)/6_dplace.odb
report: $(BUILD)/reports/6_dplace.txt

$(BUILD)/synth.v: $(RTL) design.json flow/config.mk $(SDC)
	@mkdir -p $(LOGS)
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

$(BUILD)/6_dplace.odb: $(BUILD)/5_place.odb flow/dplace.tcl
	$(call run_stage,dplace,6_dplace)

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

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/synth.v $(BUILD)/orfs $(BUILD)/reports $(LOGS)
