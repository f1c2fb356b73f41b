# hand-off views of the routed chip, the GDS from its own rule
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_RUN = openroad -no_init -threads $(THREADS) -exit

HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_SPEFS := $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP).$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_MODELS)

.PHONY: handoff handoff-views
handoff: handoff-views $(FLOW_DIR)/final.gds
handoff-views: $(HANDOFF_DIR)/check.txt

# netlist and abstract
$(eval $(call stamp,handoff,flow/handoff.tcl $(SETTINGS) $(FLOW_DIR)/final.odb))
$(HANDOFF_DIR)/$(TOP).v: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/handoff.log; exit 1; }
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP).v ;

# constraints of each mode, as read after the tree
$(eval $(call stamp,handoff_sdc,flow/handoff_sdc.tcl $(SETTINGS) flow/settings/place.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/final.odb))
$(HANDOFF_DIR)/%.sdc: $(STAMPS)/handoff_sdc.sha
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) MODE=$* $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$*.sdc.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$*.sdc.log; exit 1; }

# parasitics at the slow and fast corners
$(eval $(call stamp,handoff_spef,flow/handoff_spef.tcl $(SETTINGS) flow/settings/finish.tcl $(FLOW_DIR)/final.odb))
$(HANDOFF_DIR)/$(TOP).%.spef: $(STAMPS)/handoff_spef.sha
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) CORNER=$* $(HANDOFF_RUN) flow/handoff_spef.tcl > $(HANDOFF_DIR)/$*.spef.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$*.spef.log; exit 1; }

# timing models, the typical one on the nominal parasitics
$(eval $(call stamp,handoff_model,flow/handoff_model.tcl $(SETTINGS) flow/settings/cts.tcl $(FLOW_DIR)/final.odb))
$(HANDOFF_DIR)/$(TOP).slow.lib: $(HANDOFF_DIR)/$(TOP).slow.spef
$(HANDOFF_DIR)/$(TOP).typ.lib: $(FLOW_DIR)/final.spef
$(HANDOFF_DIR)/$(TOP).fast.lib: $(HANDOFF_DIR)/$(TOP).fast.spef
$(HANDOFF_DIR)/$(TOP).%.lib: $(STAMPS)/handoff_model.sha $(HANDOFF_DIR)/func.sdc
	$(HANDOFF_ENV) CORNER=$* $(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF_DIR)/$*.lib.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$*.lib.log; exit 1; }

# every view read back
$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	$(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff_check.tcl > $(HANDOFF_DIR)/check.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/check.log; exit 1; }
	cat $@
