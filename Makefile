TOP := minorca_chip
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQUIV_DIR := $(BUILD)/equiv
STAMPS := $(BUILD)/stamps
THREADS ?= 6

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC ?= constraints/func.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v
MODES := func shift capture mbist

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when they change,
# so a step runs again when its inputs' content changes, whatever their dates.
# $(call stamp,NAME,FILES)
define stamp
$(STAMPS)/$(1).sha: FORCE $(filter $(BUILD)/%,$(2))
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
.PHONY: synth
synth: $(NETLIST)

$(eval $(call stamp,synth,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk))
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/summary.txt

# layout stages
# Each stage reads the database of the one before and writes its own under build/flow.
# $(call layout_stage,NAME,SCRIPT,INPUTS)
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) THREADS=$(THREADS)
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3)))
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT_RUN) $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

SETTINGS := flow/settings/common.tcl
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SETTINGS) flow/settings/floorplan.tcl $(NETLIST)))
$(eval $(call layout_stage,2_pads,flow/pads.tcl,$(SETTINGS) flow/settings/floorplan.tcl $(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,flow/macros.tcl,$(SETTINGS) flow/settings/floorplan.tcl flow/settings/macros.tcl $(FLOW_DIR)/2_pads.odb))
$(eval $(call layout_stage,4_scan,flow/scan_swap.tcl,$(SETTINGS) flow/settings/scan.tcl $(FLOW_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_grid,flow/grid.tcl,$(SETTINGS) flow/settings/grid.tcl $(FLOW_DIR)/4_scan.odb))
$(eval $(call layout_stage,6_global,flow/global_place.tcl,$(SETTINGS) flow/settings/place.tcl $(FLOW_DIR)/5_grid.odb))
$(eval $(call layout_stage,7_stitch,flow/scan_stitch.tcl,$(SETTINGS) flow/settings/scan.tcl $(FLOW_DIR)/6_global.odb))
$(eval $(call layout_stage,8_place,flow/detail_place.tcl,$(SETTINGS) flow/settings/place.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/7_stitch.odb))
$(FLOW_DIR)/8_place.def $(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_place.odb ;

.PHONY: floorplan pads macros scan-swap grid global-place scan-stitch place
floorplan: $(FLOW_DIR)/1_floorplan.odb
pads: $(FLOW_DIR)/2_pads.odb
macros: $(FLOW_DIR)/3_macros.odb
scan-swap: $(FLOW_DIR)/4_scan.odb
grid: $(FLOW_DIR)/5_grid.odb
global-place: $(FLOW_DIR)/6_global.odb
scan-stitch: $(FLOW_DIR)/7_stitch.odb
place: $(FLOW_DIR)/8_place.odb

# placed timing, slow corner, every mode
.PHONY: timing
timing: runs/placed-timing.txt

$(eval $(call stamp,timing,flow/timing.tcl $(SETTINGS) flow/settings/place.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/8_place.odb))
$(FLOW_DIR)/timing/%.summary: $(STAMPS)/timing.sha
	@mkdir -p $(FLOW_DIR)/timing
	$(FLOW_ENV) MODE=$* $(LAYOUT_RUN) flow/timing.tcl > $(FLOW_DIR)/timing/$*.log 2>&1 || { tail -n 30 $(FLOW_DIR)/timing/$*.log; exit 1; }

runs/placed-timing.txt: $(foreach mode,$(MODES),$(FLOW_DIR)/timing/$(mode).summary)
	{ echo "placed, slow corner, ideal clocks (ns)"; \
	  printf '%-8s %9s %10s %9s %10s\n' mode setup_wns setup_tns hold_wns hold_tns; \
	  cat $^; } > $@
	cat $@

# picture of the placed chip
.PHONY: picture
picture: runs/minorca-placed.png

$(eval $(call stamp,picture,flow/picture.tcl $(SETTINGS) $(FLOW_DIR)/8_place.def))
runs/minorca-placed.png: $(STAMPS)/picture.sha
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 30 $(FLOW_DIR)/picture.log; exit 1; }

# equivalence of the synthesized and the placed netlists with the RTL
.PHONY: eqcheck
eqcheck: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/place.pass

$(eval $(call stamp,equiv_synth,$(RTL_FILES) tools/equiv.sh $(NETLIST)))
$(EQUIV_DIR)/synth.pass: $(STAMPS)/equiv_synth.sha
	@rm -f $@
	$(EQUIV_RUN) $(NETLIST) $(EQUIV_DIR)/synth $(SYNTH_DIR)/stages
	@touch $@

$(eval $(call stamp,equiv_place,$(RTL_FILES) tools/equiv.sh $(FLOW_DIR)/8_place.v))
$(EQUIV_DIR)/place.pass: $(STAMPS)/equiv_place.sha
	@rm -f $@
	$(EQUIV_RUN) $(FLOW_DIR)/8_place.v $(EQUIV_DIR)/place
	@touch $@

# floorplan and scan targets on the placed design
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_DIR)/8_place.odb
	$(FLOW_ENV) openroad -no_init -threads $(THREADS) -exit checks/floorplan.tcl

# the check must fail on a placed design with a pad in the keep-out and a turned SRAM
check-floorplan-bad: $(FLOW_DIR)/8_place.odb
	@if $(FLOW_ENV) CHECK_EDITS=tests/cases/floorplan_bad.tcl \
	    openroad -no_init -threads $(THREADS) -exit checks/floorplan.tcl; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed, as it must"; \
	fi
