# Hand-off views, each read back by the tool that would use it

VIEWS := $(BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift bist
PARASITICS := $(SIGNOFF_DIR)/parasitics
BONDPAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

VIEWS_OPENROAD := $(PIN) openroad -no_init
VIEWS_STA := $(PIN) sta -no_splash -exit

VIEW_FILES := $(addprefix $(VIEWS)/dhp_chip,.gds .lef .v .pg.v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dhp_chip_$(corner).lib $(VIEWS)/dhp_chip_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/dhp_chip_$(mode).sdc)
VIEW_READS := $(VIEW_LOGS)/read_gds.done $(VIEW_LOGS)/read_physical_v.done $(VIEW_LOGS)/read_physical_pg.v.done \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_LOGS)/read_model_$(corner).done $(VIEW_LOGS)/read_timing_func_$(corner).done) \
  $(VIEW_LOGS)/read_timing_shift_slow_1p08V_125C.done $(VIEW_LOGS)/read_timing_bist_slow_1p08V_125C.done

.PHONY: views pad-order

views: $(VIEW_FILES) $(VIEWS)/pad_order.rst $(VIEW_READS)
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS), each read back"

# Runs one tool session into its log under $(VIEW_LOGS).
define view_session
	@mkdir -p $(VIEW_LOGS)
	@$(1) > $(VIEW_LOGS)/$(notdir $(basename $@)).log 2>&1 || \
	  { tail -20 $(VIEW_LOGS)/$(notdir $(basename $@)).log; echo "views: $(notdir $@) failed"; exit 1; }
endef

# Layout and netlists
$(VIEWS)/dhp_chip.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dhp_chip.v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(VIEWS)/dhp_chip.pg.v: $(BUILD)/final.odb flow/views/netlist.tcl
	$(call view_session,VIEWS_ODB=$(BUILD)/final.odb VIEWS_OUT=$@ $(VIEWS_OPENROAD) -exit flow/views/netlist.tcl)

$(VIEWS)/dhp_chip.lef: $(BUILD)/final.odb flow/views/abstract.py
	$(call view_session,$(VIEWS_OPENROAD) -python -exit flow/views/abstract.py $(BUILD)/final.odb $(BONDPAD_GDS) $@)

# Parasitics
# The views take sign-off's extraction, and only if sign-off read this very database.
$(VIEWS)/dhp_chip_%.spef: $(PARASITICS)/%.spef $(BUILD)/final.odb
	@mkdir -p $(@D)
	@cmp -s $(SIGNOFF_DIR)/layout/final.odb $(BUILD)/final.odb || \
	  { echo "views: $(PARASITICS) is not of $(BUILD)/final.odb, run make signoff-run first"; exit 1; }
	cp $< $@

# Timing models and constraints
# The model is written without the board's driving cell, which write_timing_model would count
# into every arc of the clock ports.
$(VIEWS)/work/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

$(VIEWS)/dhp_chip_%.lib: $(BUILD)/final.odb $(VIEWS)/dhp_chip_%.spef $(VIEWS)/work/func_model.sdc \
    flow/views/timing_model.tcl flow/views/kit.tcl
	$(call view_session,VIEWS_CORNER=$* VIEWS_ODB=$(BUILD)/final.odb VIEWS_SPEF=$(VIEWS)/dhp_chip_$*.spef \
	  VIEWS_SDC=$(VIEWS)/work/func_model.sdc VIEWS_OUT=$@ $(VIEWS_OPENROAD) -exit flow/views/timing_model.tcl)

$(VIEWS)/dhp_chip_%.sdc: $(BUILD)/final.odb constraints/%.sdc constraints/func.sdc flow/views/sdc.tcl \
    flow/views/kit.tcl
	$(call view_session,VIEWS_ODB=$(BUILD)/final.odb VIEWS_SDC=constraints/$*.sdc VIEWS_OUT=$@ \
	  $(VIEWS_OPENROAD) -exit flow/views/sdc.tcl)

# Pad order
# make views regenerates the table and compares it with the committed one. make pad-order
# rewrites the committed one.
$(VIEWS)/pad_order.rst: $(BUILD)/final.odb doc/interface.rst flow/views/pad_order.py
	$(call view_session,$(VIEWS_OPENROAD) -python -exit flow/views/pad_order.py $(BUILD)/final.odb \
	  doc/interface.rst $@)
	@diff -u doc/pad_order.rst $@ || { echo "views: doc/pad_order.rst is out of date, run make pad-order"; exit 1; }

pad-order: $(BUILD)/final.odb
	$(VIEWS_OPENROAD) -python -exit flow/views/pad_order.py $(BUILD)/final.odb doc/interface.rst doc/pad_order.rst

# Read-back
$(VIEW_LOGS)/read_gds.done: $(VIEWS)/dhp_chip.gds $(VIEWS)/dhp_chip.lef flow/views/read_gds.py
	$(call view_session,$(PIN) $(PYTHON_EXE) flow/views/read_gds.py $(VIEWS)/dhp_chip.gds $(VIEWS)/dhp_chip.lef)
	@touch $@

$(VIEW_LOGS)/read_physical_%.done: $(VIEWS)/dhp_chip.lef $(VIEWS)/dhp_chip.% flow/views/read_physical.tcl \
    flow/views/kit.tcl
	$(call view_session,VIEWS_LEF=$(VIEWS)/dhp_chip.lef VIEWS_NETLIST=$(VIEWS)/dhp_chip.$* \
	  $(VIEWS_OPENROAD) -exit flow/views/read_physical.tcl)
	@touch $@

$(VIEW_LOGS)/read_model_%.done: $(VIEWS)/dhp_chip_%.lib flow/views/read_model.tcl
	$(call view_session,VIEWS_LIBERTY=$< $(VIEWS_STA) flow/views/read_model.tcl)
	@touch $@

# Each mode's constraints with the netlist, at the slow corner and for func at every corner.
define view_timing_read
$(VIEW_LOGS)/read_timing_$(1)_$(2).done: $(VIEWS)/dhp_chip.v $(VIEWS)/dhp_chip_$(2).spef $(VIEWS)/dhp_chip_$(1).sdc \
    flow/views/read_timing.tcl flow/views/kit.tcl
	$$(call view_session,VIEWS_CORNER=$(2) VIEWS_NETLIST=$(VIEWS)/dhp_chip.v VIEWS_SPEF=$(VIEWS)/dhp_chip_$(2).spef \
	  VIEWS_SDC=$(VIEWS)/dhp_chip_$(1).sdc $(VIEWS_STA) flow/views/read_timing.tcl)
	@touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_read,func,$(corner))))
$(foreach mode,shift bist,$(eval $(call view_timing_read,$(mode),slow_1p08V_125C)))
