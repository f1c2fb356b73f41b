TOP := minorca_chip

# the chip to build: minorca, the released chip; minorca_compact, its derivative
# in a smaller die; or minorca_eco1, revision 2 of the released chip by ECO on its
# routed database. Each has its own build folder, run records and sign-off.
CHIP ?= minorca
ifeq ($(CHIP),minorca)
BUILD := build
RUNS := runs
else
BUILD := build/$(CHIP)
RUNS := runs/$(CHIP)
endif
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQUIV_DIR := $(BUILD)/equiv
STAMPS := $(BUILD)/stamps
THREADS ?= 6

# Revision 2 is built from copies of the RTL, model and bench with the patches
# under eco/ applied, and is laid out with the released chip's settings.
LAYOUT_CHIP := $(CHIP)
ifeq ($(CHIP),minorca_eco1)
ECO_SOURCE := $(BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))
LAYOUT_CHIP := minorca
endif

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

# patched sources of revision 2
ifeq ($(CHIP),minorca_eco1)
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

$(eval $(call stamp,eco_source,$(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/unit/*)) $(ECO_PATCHES)))
$(ECO_SOURCE)/patched: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(RTL_FILES): $(ECO_SOURCE)/patched ;
endif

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
# A layout stage repeats exactly only at a fixed thread count, so each chip pins its own.
LAYOUT_THREADS_minorca := 8
LAYOUT_THREADS_minorca_compact := 6
LAYOUT_THREADS := $(LAYOUT_THREADS_$(LAYOUT_CHIP))

# the derivative's denser core needs denser Metal2 and GatPoly fill to meet the global minimums
FILL_DENSE_minorca := 0
FILL_DENSE_minorca_compact := 1
FILL_DENSE := $(FILL_DENSE_$(LAYOUT_CHIP))
FLOW_ENV = FLOW_CHIP=$(LAYOUT_CHIP) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3)))
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT_RUN) $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

SETTINGS := flow/settings/common.tcl flow/settings/chips/$(LAYOUT_CHIP).tcl
ifneq ($(CHIP),minorca_eco1)
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SETTINGS) flow/settings/floorplan.tcl $(NETLIST)))
$(eval $(call layout_stage,2_pads,flow/pads.tcl,$(SETTINGS) flow/settings/floorplan.tcl $(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,flow/macros.tcl,$(SETTINGS) flow/settings/floorplan.tcl flow/settings/macros.tcl $(FLOW_DIR)/2_pads.odb))
$(eval $(call layout_stage,4_scan,flow/scan_swap.tcl,$(SETTINGS) flow/settings/scan.tcl $(FLOW_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_grid,flow/grid.tcl,$(SETTINGS) flow/settings/grid.tcl $(FLOW_DIR)/4_scan.odb))
$(eval $(call layout_stage,6_global,flow/global_place.tcl,$(SETTINGS) flow/settings/place.tcl $(FLOW_DIR)/5_grid.odb))
$(eval $(call layout_stage,7_stitch,flow/scan_stitch.tcl,$(SETTINGS) flow/settings/scan.tcl $(FLOW_DIR)/6_global.odb))
$(eval $(call layout_stage,8_place,flow/detail_place.tcl,$(SETTINGS) flow/settings/place.tcl flow/fanout_trees.tcl flow/settings/trees.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/7_stitch.odb))
$(FLOW_DIR)/8_place.def $(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_place.odb ;
endif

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
timing: $(RUNS)/placed-timing.txt

$(eval $(call stamp,timing,flow/timing.tcl $(SETTINGS) flow/settings/place.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/8_place.odb))
$(FLOW_DIR)/timing/%.summary: $(STAMPS)/timing.sha
	@mkdir -p $(FLOW_DIR)/timing
	$(FLOW_ENV) MODE=$* $(LAYOUT_RUN) flow/timing.tcl > $(FLOW_DIR)/timing/$*.log 2>&1 || { tail -n 30 $(FLOW_DIR)/timing/$*.log; exit 1; }

$(FLOW_DIR)/timing/%.paths: $(FLOW_DIR)/timing/%.summary ;

TIMING_SUMMARIES := $(foreach mode,$(MODES),$(FLOW_DIR)/timing/$(mode).summary)
$(RUNS)/placed-timing.txt: $(TIMING_SUMMARIES) $(FLOW_DIR)/timing/func.paths
	@mkdir -p $(RUNS)
	{ echo "placed, slow corner, ideal clocks (ns)"; \
	  printf '%-8s %9s %10s %9s %10s\n' mode setup_wns setup_tns hold_wns hold_tns; \
	  cat $(TIMING_SUMMARIES); \
	  echo; echo "worst 20 func setup paths, by start and end unit (ns)"; \
	  head -n 1 $(FLOW_DIR)/timing/func.paths; \
	  tail -n +2 $(FLOW_DIR)/timing/func.paths | sort -k3,3 -k4,4 -k1,1n; } > $@
	cat $@

# picture of the placed chip
.PHONY: picture
picture: $(RUNS)/$(CHIP)-placed.png

$(eval $(call stamp,picture,flow/picture.tcl $(SETTINGS) $(FLOW_DIR)/8_place.def))
$(RUNS)/$(CHIP)-placed.png: $(STAMPS)/picture.sha
	@mkdir -p $(RUNS)
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 30 $(FLOW_DIR)/picture.log; exit 1; }

# equivalence of the synthesized and the placed netlists with the RTL
.PHONY: equivalence
equivalence: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/place.pass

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

# floorplan and scan targets on the placed design, or on revision 2's final layout
ifeq ($(CHIP),minorca_eco1)
FLOORPLAN_DEF := $(FLOW_DIR)/final.def
else
FLOORPLAN_DEF := $(FLOW_DIR)/8_place.def
endif
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOORPLAN_DEF)
	$(FLOW_ENV) CHECK_DEF=$(FLOORPLAN_DEF) openroad -no_init -threads $(THREADS) -exit checks/floorplan.tcl

# the check must fail on a placed design with a pad in the keep-out, a turned SRAM, a
# scan flop enabled past test_mode and a reset flop behind a chain of buffers
check-floorplan-bad: $(FLOORPLAN_DEF)
	@if $(FLOW_ENV) CHECK_DEF=$(FLOORPLAN_DEF) CHECK_EDITS=tests/cases/floorplan_bad.tcl \
	    openroad -no_init -threads $(THREADS) -exit checks/floorplan.tcl; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed, as it must"; \
	fi

# flow checks on the placed design: constraints of every mode, macros and supplies
.PHONY: ci-flow ci-flow-bad
ci-flow: $(FLOW_DIR)/8_place.odb
	$(FLOW_ENV) CHECK_DIR=$(FLOW_DIR)/checks $(LAYOUT_RUN) flow/check_ci.tcl > $(FLOW_DIR)/checks.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|check:)' $(FLOW_DIR)/checks.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(FLOW_DIR)/checks.log; exit 1; fi

# Each case under tests/cases/flow_KIND_*.tcl edits the placed design or its
# constraints, and the checks must fail on it with a finding of that kind.
FLOW_CASES := $(sort $(wildcard tests/cases/flow_*.tcl))
CASE_DIR := $(BUILD)/ci-check
ci-flow-bad: $(FLOW_DIR)/8_place.odb
	@mkdir -p $(CASE_DIR); status=0; \
	for case in $(FLOW_CASES); do \
	  name=$$(basename $$case .tcl); kind=$$(echo $$name | cut -d_ -f2); log=$(CASE_DIR)/$$name.log; \
	  if $(FLOW_ENV) CHECK_DIR=$(CASE_DIR)/$$name CHECK_EDITS=$$case $(LAYOUT_RUN) flow/check_ci.tcl > $$log 2>&1; then \
	    echo "$$name: the checks passed a bad design"; status=1; \
	  elif ! grep -q "^FAIL $$kind:" $$log; then \
	    echo "$$name: the checks failed, but with no $$kind finding (see $$log)"; status=1; \
	  else \
	    echo "$$name: $$(grep -m 1 "^FAIL $$kind:" $$log)"; \
	  fi; \
	done; exit $$status

# continuous integration: every part runs, in this order, and any failure fails the whole
CI_PARTS := ci-bench ci-flow ci-equiv ci-early check-floorplan ci-lock ci-eco
SIGNOFF_RUN = signoff run signoff/$(CHIP).toml -j $(THREADS)
.PHONY: ci $(CI_PARTS)
ci:
	$(MAKE) --keep-going $(CI_PARTS)

ci-bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

ci-equiv: $(EQUIV_DIR)/place.pass

ci-early: $(FLOW_DIR)/8_place.def
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/8_place.def --out $(BUILD)/signoff/ci-early

# the derivative's locked files and design file (with no lock to compare, a lock check
# alone judges nothing and fails), and revision 2's sources and bench on its patched RTL
ci-lock:
	signoff run signoff/minorca_compact.toml -j $(THREADS) --only lock,design --out build/minorca_compact/signoff/ci-lock

ci-eco:
	$(MAKE) CHIP=minorca_eco1 eco-source
	signoff run signoff/minorca_eco1.toml -j $(THREADS) --only lock,design,bench --out build/minorca_eco1/signoff/ci-bench

# clock tree, routing and finishing
ROUTE_SETTINGS := $(SETTINGS) flow/settings/place.tcl flow/modes.tcl
ifneq ($(CHIP),minorca_eco1)
$(eval $(call layout_stage,9_cts,flow/cts.tcl,$(ROUTE_SETTINGS) flow/settings/cts.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/8_place.odb))
$(eval $(call layout_stage,10_groute,flow/global_route.tcl,$(ROUTE_SETTINGS) flow/settings/route.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/9_cts.odb))
$(eval $(call layout_stage,11_route,flow/route.tcl,$(ROUTE_SETTINGS) flow/settings/route.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/10_groute.odb))
# repair on extracted wires at both corners, then hold and the SRAMs' input slews on
# wires extracted as at sign-off
$(eval $(call stamp,12_eco,flow/eco.tcl flow/eco_extract.tcl flow/eco_hold.tcl flow/eco_slew.tcl $(ROUTE_SETTINGS) tools/hooks/extract_routed.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/finish.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/11_route.odb))
$(FLOW_DIR)/12_eco.odb: $(STAMPS)/12_eco.sha
	@mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/12_eco.log 2>&1 || { tail -n 30 $(FLOW_DIR)/12_eco.log; exit 1; }
	$(FLOW_ENV) EXTRACT_STAGE=12_eco_repair EXTRACT_CORNERS=fast openroad -no_init -threads $(THREADS) -exit flow/eco_extract.tcl > $(FLOW_DIR)/12_eco_extract.log 2>&1 || { tail -n 30 $(FLOW_DIR)/12_eco_extract.log; exit 1; }
	$(FLOW_ENV) $(LAYOUT_RUN) flow/eco_hold.tcl > $(FLOW_DIR)/12_eco_hold.log 2>&1 || { tail -n 30 $(FLOW_DIR)/12_eco_hold.log; exit 1; }
	$(FLOW_ENV) EXTRACT_STAGE=12_eco_hold EXTRACT_CORNERS="slow typ fast" openroad -no_init -threads $(THREADS) -exit flow/eco_extract.tcl > $(FLOW_DIR)/12_eco_slew_extract.log 2>&1 || { tail -n 30 $(FLOW_DIR)/12_eco_slew_extract.log; exit 1; }
	$(FLOW_ENV) $(LAYOUT_RUN) flow/eco_slew.tcl > $(FLOW_DIR)/12_eco_slew.log 2>&1 || { tail -n 30 $(FLOW_DIR)/12_eco_slew.log; exit 1; }
else
# Revision 2 starts from the released chip's database before fill, which make
# brings up to date first.
BASE_FLOW := build/flow
FLOW_ENV += ECO_BASE_DIR=$(BASE_FLOW)
$(BASE_FLOW)/12_eco.odb: FORCE
	$(MAKE) CHIP=minorca eco

# nets of the patched netlist whose function a start net already computes,
# found by simulating the patched netlist and the released chip's routed one,
# whose repairs change some nets that keep their synthesized names; every
# address of the register file is run through, since the change is in its decode
BASE_NETLIST := $(BASE_FLOW)/final.v
ECO_TWINS := $(FLOW_DIR)/twins.txt
FLOW_ENV += ECO_TWINS=$(ECO_TWINS)
$(BASE_NETLIST): $(BASE_FLOW)/12_eco.odb FORCE
	$(MAKE) CHIP=minorca $@
# the stage reads the released chip's scan chains, and the leaf arrivals its
# extracted wires, which make brings up to date in the released chip's build too
$(BASE_FLOW)/scan_chains.txt: $(BASE_FLOW)/12_eco.odb ;
# after the base's own stage, since two calls into its build at once race on
# its stamp files under -j
$(BASE_FLOW)/final.spef: $(BASE_NETLIST) FORCE
	$(MAKE) CHIP=minorca $@
$(eval $(call stamp,eco_twins,flow/eco_match.py $(NETLIST) $(BASE_NETLIST)))
$(STAMPS)/eco_twins.sha: $(BASE_NETLIST)
$(ECO_TWINS): $(STAMPS)/eco_twins.sha
	@mkdir -p $(FLOW_DIR)
	python3 flow/eco_match.py $(NETLIST) $(BASE_NETLIST) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --enumerate u_core.u_reg_file.held_address > $@

$(eval $(call layout_stage,12_eco,flow/revision2.tcl,$(ROUTE_SETTINGS) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/finish.tcl flow/settings/revision2.tcl $(CONSTRAINT_FILES) $(NETLIST) $(ECO_TWINS) $(BASE_FLOW)/12_eco.odb $(BASE_FLOW)/scan_chains.txt))
$(STAMPS)/12_eco.sha: $(BASE_FLOW)/12_eco.odb
$(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/start.def: $(FLOW_DIR)/12_eco.odb ;

# The frozen check's exceptions name every cell that the stage removed. The list is
# committed, since the sign-off configuration includes it, and make signoff fails
# when the stage's list differs from it.
ECO_EXCEPT := eco/frozen_except.toml
.PHONY: eco-except eco-except-check
eco-except: $(FLOW_DIR)/12_eco.odb flow/frozen_except.tcl
	tclsh flow/frozen_except.tcl $(FLOW_DIR)/12_eco_removed.txt > $(ECO_EXCEPT)

eco-except-check: $(FLOW_DIR)/12_eco.odb flow/frozen_except.tcl
	tclsh flow/frozen_except.tcl $(FLOW_DIR)/12_eco_removed.txt > $(FLOW_DIR)/frozen_except.toml
	@if cmp -s $(FLOW_DIR)/frozen_except.toml $(ECO_EXCEPT); then \
	  echo "eco-except-check: the committed exceptions match the layout stage's removed cells"; \
	else \
	  echo "eco-except-check: $(ECO_EXCEPT) differs from the layout stage's list; run make CHIP=$(CHIP) eco-except"; exit 1; \
	fi

# picture of the change: added cells and the places of removed ones
ECO_DRAWING := $(BUILD)/reports/$(CHIP)-eco.mvg
.PHONY: eco-picture
eco-picture: $(RUNS)/$(CHIP)-eco.png

$(eval $(call stamp,eco_picture,flow/eco_picture.tcl $(SETTINGS) $(FLOW_DIR)/final.odb $(FLOW_DIR)/12_eco_added.txt $(FLOW_DIR)/12_eco_removed_places.txt))
$(ECO_DRAWING): $(STAMPS)/eco_picture.sha
	@mkdir -p $(dir $@)
	$(FLOW_ENV) PICTURE_DRAWING=$@ openroad -no_init -threads 1 -exit flow/eco_picture.tcl \
	  > $(BUILD)/reports/eco_picture.log 2>&1 || { tail -n 30 $(BUILD)/reports/eco_picture.log; exit 1; }

$(RUNS)/$(CHIP)-eco.png: $(ECO_DRAWING)
	@mkdir -p $(RUNS)
	magick mvg:$< -define png:exclude-chunks=date,time PNG8:$@

$(FLOW_DIR)/12_eco_added.txt $(FLOW_DIR)/12_eco_removed_places.txt $(FLOW_DIR)/12_eco_removed.txt: $(FLOW_DIR)/12_eco.odb ;

# clock arrival at the sinks of the leaves that the new flops joined, before and after
LEAF_ARRIVALS := $(RUNS)/leaf-arrivals.txt
.PHONY: eco-leaf-arrivals
eco-leaf-arrivals: $(LEAF_ARRIVALS)

$(LEAF_ARRIVALS): flow/leaf_arrivals.tcl $(FLOW_DIR)/12_eco.odb $(FLOW_DIR)/final.spef $(BASE_FLOW)/final.spef
	@mkdir -p $(BUILD)/reports $(RUNS)
	for corner in slow fast; do \
	  for side in base:$(BASE_FLOW) eco:$(FLOW_DIR); do \
	    FLOW_CHIP=$(LAYOUT_CHIP) FLOW_DIR=$${side#*:} FLOW_NETLIST=$(NETLIST) THREADS=1 CORNER=$$corner \
	      LEAF_LIST=$(FLOW_DIR)/12_eco_taps.txt LEAF_ARRIVALS=$(BUILD)/reports/leaves_$${side%%:*}_$$corner.txt \
	      openroad -no_init -threads 1 -exit flow/leaf_arrivals.tcl > $(BUILD)/reports/leaves_$${side%%:*}_$$corner.log 2>&1 \
	      || { tail -n 30 $(BUILD)/reports/leaves_$${side%%:*}_$$corner.log; exit 1; }; \
	  done; \
	done
	{ echo "clock arrival (ns) at the sinks of the core_clk leaves that the new flops joined, func mode"; \
	  printf '%-7s %-58s %8s %8s %8s\n' corner pin base eco change_ps; \
	  for corner in slow fast; do \
	    awk -v corner=$$corner 'NR == FNR {base[$$2] = $$3; next} \
	      {if ($$2 in base) printf "%-7s %-58s %8.4f %8.4f %8.1f\n", corner, $$2, base[$$2], $$3, 1000 * ($$3 - base[$$2]); \
	       else printf "%-7s %-58s %8s %8.4f %8s\n", corner, $$2, "new", $$3, "-"}' \
	      $(BUILD)/reports/leaves_base_$$corner.txt $(BUILD)/reports/leaves_eco_$$corner.txt; \
	  done; } > $@
	@tail -n 3 $@

# the start of the ECO as OpenROAD and sign-off read it
$(eval $(call stamp,start_db,flow/start_db.tcl $(SETTINGS) $(FLOW_DIR)/start.def))
$(FLOW_DIR)/start.odb: $(STAMPS)/start_db.sha
	$(FLOW_ENV) openroad -no_init -threads $(THREADS) -exit flow/start_db.tcl > $(FLOW_DIR)/start_db.log 2>&1 || { tail -n 30 $(FLOW_DIR)/start_db.log; exit 1; }
endif
$(eval $(call layout_stage,13_finish,flow/finish.tcl,$(ROUTE_SETTINGS) flow/settings/finish.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/12_eco.odb))
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/13_finish.odb ;

.PHONY: cts groute route eco finish gds
cts: $(FLOW_DIR)/9_cts.odb
groute: $(FLOW_DIR)/10_groute.odb
route: $(FLOW_DIR)/11_route.odb
eco: $(FLOW_DIR)/12_eco.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# The layout tool's database is its own, so OpenROAD and sign-off get one built from the DEF.
$(eval $(call stamp,final_db,flow/final_db.tcl $(SETTINGS) $(FLOW_DIR)/final.def))
$(FLOW_DIR)/final.odb: $(STAMPS)/final_db.sha
	$(FLOW_ENV) openroad -no_init -threads $(THREADS) -exit flow/final_db.tcl > $(FLOW_DIR)/final_db.log 2>&1 || { tail -n 30 $(FLOW_DIR)/final_db.log; exit 1; }

# parasitics for the routed timing and the hand-off, extracted as at sign-off
$(eval $(call stamp,extract,flow/extract.tcl $(SETTINGS) flow/settings/finish.tcl $(FLOW_DIR)/final.odb))
$(FLOW_DIR)/final.spef: $(STAMPS)/extract.sha
	$(FLOW_ENV) openroad -no_init -threads $(THREADS) -exit flow/extract.tcl > $(FLOW_DIR)/extract.log 2>&1 || { tail -n 30 $(FLOW_DIR)/extract.log; exit 1; }
$(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/final.spef ;

# GDS: the kit's cell layouts, seal ring and fill
# Fill is drawn in tiles by flow/gds_fill.py on GDS_THREADS forked workers, since the kit's
# filler.py took about 40 minutes and 32 GB on this die.
GDS_DIR := $(BUILD)/gds
GDS_THREADS ?= 4
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts
$(eval $(call stamp,gds,flow/gds_merge.py flow/gds_fill.py $(FLOW_DIR)/final.def))
$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sha
	@mkdir -p $(GDS_DIR)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/final.def -rd top=$(TOP) \
	  -rd output=$(GDS_DIR)/merged.gds > $(GDS_DIR)/merge.log 2>&1 || { tail -n 30 $(GDS_DIR)/merge.log; exit 1; }
	side=$$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print $$7 / units; exit}' $(FLOW_DIR)/final.def); \
	  $(KIT_LAYOUT_RUN)/sealring.py -rd width=$$side -rd height=$$side -rd input=$(GDS_DIR)/merged.gds \
	  -rd output=$(GDS_DIR)/sealed.gds > $(GDS_DIR)/sealring.log 2>&1 || { tail -n 30 $(GDS_DIR)/sealring.log; exit 1; }
	klayout -zz -r flow/gds_fill.py -rd input_file=$(GDS_DIR)/sealed.gds -rd def_file=$(FLOW_DIR)/final.def -rd top=$(TOP) \
	  -rd threads=$(GDS_THREADS) -rd dense=$(FILL_DENSE) -rd output=$@ > $(GDS_DIR)/fill.log 2>&1 || { tail -n 30 $(GDS_DIR)/fill.log; exit 1; }

include flow/handoff.mk
include flow/tree_report.mk
include checks/power_grid.mk
include checks/link_window.mk

# routed timing, every mode at the slow and fast corners, extracted wires
CORNERS := slow fast
ROUTED_SUMMARIES := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_DIR)/routed_timing/$(mode).$(corner).summary))
.PHONY: routed-timing
routed-timing: $(RUNS)/routed-timing.txt

$(eval $(call stamp,routed_timing,flow/routed_timing.tcl $(ROUTE_SETTINGS) flow/settings/cts.tcl flow/settings/finish.tcl $(CONSTRAINT_FILES) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef))
$(FLOW_DIR)/routed_timing/%.summary: $(STAMPS)/routed_timing.sha
	@mkdir -p $(FLOW_DIR)/routed_timing
	$(FLOW_ENV) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) openroad -no_init -threads 1 -exit flow/routed_timing.tcl \
	  > $(FLOW_DIR)/routed_timing/$*.log 2>&1 || { tail -n 30 $(FLOW_DIR)/routed_timing/$*.log; exit 1; }

$(RUNS)/routed-timing.txt: $(ROUTED_SUMMARIES)
	@mkdir -p $(RUNS)
	{ echo "routed, propagated clocks, extracted wires (ns)"; \
	  printf '%-8s %-5s %9s %10s %9s %10s\n' mode corner setup_wns setup_tns hold_wns hold_tns; \
	  cat $^; } > $@
	cat $@

# picture of the routed chip
.PHONY: routed-picture
routed-picture: $(RUNS)/$(CHIP)-routed.png

$(RUNS)/$(CHIP)-routed.png: $(FLOW_DIR)/final.odb flow/routed_picture.tcl
	@mkdir -p $(RUNS)
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/routed_picture.tcl \
	  > $(FLOW_DIR)/routed_picture.log 2>&1 || { tail -n 30 $(FLOW_DIR)/routed_picture.log; exit 1; }

# gate-level checks
# A check exits 1 when the netlist fails it and 2 when it cannot run. Each -bad twin
# gives its check a broken copy of the input and passes only on an exit status of 1.
CHECK_NETLIST ?= $(FLOW_DIR)/8_place.v
BIST_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_DIR := $(BUILD)/checks
GATESIM_FILES := checks/gatesim.tcl tools/tools.mk
SCAN_CHECK := $(GATESIM_FILES) checks/scan_shift/run.tcl checks/scan_shift/scan_shift_tb.sv
RESET_CHECK := $(GATESIM_FILES) checks/reset_x/run.tcl checks/reset_x/reset_x_tb.sv
BIST_CHECK := $(GATESIM_FILES) checks/bist_gate/run.tcl checks/bist_gate/bist_gate_tb.sv

# $(call gate_check,NAME,BENCH,SCRIPT,NETLIST,MORE_ENVIRONMENT)
gate_check = CHECK_DIR=$(CHECK_DIR)/$(1) CHECK_FILES=$(CHECK_DIR)/$(1)/files.f CHECK_NETLIST=$(4) \
  SIM_COMMAND='$(call GATESIM_RUN,$(2),$(CHECK_DIR)/$(1)/files.f)' $(5) tclsh $(3)

# $(call expect_failure,TARGET,CASE,COMMAND)
define expect_failure
@status=0; $(3) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "$(1): the check failed on $(2), as it must"; \
	else \
	  echo "$(1): the check gave exit status $$status on $(2), not 1"; exit 1; \
	fi
endef

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-bist-gate check-bist-gate-bad
check-scan: $(CHECK_DIR)/scan.pass
check-scan-bad: $(CHECK_DIR)/scan_bad.pass
check-reset-x: $(CHECK_DIR)/reset_x.pass
check-reset-x-bad: $(CHECK_DIR)/reset_x_bad.pass
check-bist-gate: $(CHECK_DIR)/bist_gate.pass
check-bist-gate-bad: $(CHECK_DIR)/bist_gate_bad.pass

# scan shift through every chain
$(eval $(call stamp,check_scan,$(SCAN_CHECK) $(CHECK_NETLIST) $(SCAN_CHAINS)))
$(CHECK_DIR)/scan.pass: $(STAMPS)/check_scan.sha
	@rm -f $@
	$(call gate_check,scan,scan_shift_tb,checks/scan_shift/run.tcl,$(CHECK_NETLIST),SCAN_CHAINS=$(SCAN_CHAINS))
	@touch $@

# chain 6 cut before its last flop
$(eval $(call stamp,check_scan_bad,$(SCAN_CHECK) tests/cases/scan_break.tcl $(CHECK_NETLIST) $(SCAN_CHAINS)))
$(CHECK_DIR)/scan_bad.pass: $(STAMPS)/check_scan_bad.sha
	@rm -f $@
	tclsh tests/cases/scan_break.tcl $(SCAN_CHAINS) 6 $(CHECK_NETLIST) $(CHECK_DIR)/scan_bad.v
	$(call expect_failure,check-scan-bad,a cut chain,$(call gate_check,scan_bad,scan_shift_tb,checks/scan_shift/run.tcl,$(CHECK_DIR)/scan_bad.v,SCAN_CHAINS=$(SCAN_CHAINS)))
	@touch $@

# control outputs known after reset
$(eval $(call stamp,check_reset_x,$(RESET_CHECK) $(CHECK_NETLIST)))
$(CHECK_DIR)/reset_x.pass: $(STAMPS)/check_reset_x.sha
	@rm -f $@
	$(call gate_check,reset_x,reset_x_tb,checks/reset_x/run.tcl,$(CHECK_NETLIST))
	@touch $@

# the done flop of the memory BIST without its reset
$(eval $(call stamp,check_reset_x_bad,$(RESET_CHECK) tests/cases/reset_tie.tcl $(CHECK_NETLIST)))
$(CHECK_DIR)/reset_x_bad.pass: $(STAMPS)/check_reset_x_bad.sha
	@rm -f $@
	tclsh tests/cases/reset_tie.tcl u_core.u_mbist.done $(CHECK_NETLIST) $(CHECK_DIR)/reset_x_bad.v
	$(call expect_failure,check-reset-x-bad,a flop without reset,$(call gate_check,reset_x_bad,reset_x_tb,checks/reset_x/run.tcl,$(CHECK_DIR)/reset_x_bad.v))
	@touch $@

# memory BIST from reset release to STATUS
$(eval $(call stamp,check_bist_gate,$(BIST_CHECK) $(BIST_NETLIST)))
$(CHECK_DIR)/bist_gate.pass: $(STAMPS)/check_bist_gate.sha
	@rm -f $@
	$(call gate_check,bist_gate,bist_gate_tb,checks/bist_gate/run.tcl,$(BIST_NETLIST))
	@touch $@

# the 64x64 SRAMs with read data bit 17 stuck at 1
$(eval $(call stamp,check_bist_gate_bad,$(BIST_CHECK) tests/cases/sram_stuck_bit.tcl $(BIST_NETLIST)))
$(CHECK_DIR)/bist_gate_bad.pass: $(STAMPS)/check_bist_gate_bad.sha
	@rm -f $@
	tclsh tests/cases/sram_stuck_bit.tcl 64 17 $(CHECK_DIR)/bist_gate_bad/sram
	$(call expect_failure,check-bist-gate-bad,a stuck SRAM bit,$(call gate_check,bist_gate_bad,bist_gate_tb,checks/bist_gate/run.tcl,$(BIST_NETLIST),SRAM_MODEL_DIR=$(CHECK_DIR)/bist_gate_bad/sram))
	@touch $@

include checks/scan_capture.mk

# protocol and heap pipeline models, outside CI
MODEL_DIR := $(BUILD)/model
MODELS := messages heap_pipeline

.PHONY: model
model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).pass)

$(MODEL_DIR)/%.pass: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is missing; .ci/install installs it"; exit 2; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	$(MODEL_CHECK) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	$(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 30 $(MODEL_DIR)/$*.log; exit 1; }
	@tail -n 5 $(MODEL_DIR)/$*.log
	@touch $@

# the whole chip to GDS, the sign-off command and the project's own checks
.PHONY: signoff
FINAL_CHECKS := check-scan check-scan-capture check-reset-x check-bist-gate
# revision 2's run also reads its frozen start database
SIGNOFF_EXTRAS_minorca_eco1 := eco-except-check eco-picture eco-leaf-arrivals $(FLOW_DIR)/start.odb
signoff: finish gds routed-timing handoff check-floorplan check-floorplan-bad model $(SIGNOFF_EXTRAS_$(CHIP))
	$(MAKE) $(FINAL_CHECKS) $(addsuffix -bad,$(FINAL_CHECKS)) CHECK_NETLIST=$(FLOW_DIR)/final.v BIST_NETLIST=$(FLOW_DIR)/final.v
	$(SIGNOFF_RUN) --record --out $(BUILD)/signoff/$(CHIP)
	$(MAKE) power-storm power-corners
	$(MAKE) check-power-grid check-power-grid-bad drop-pictures POWER_GRID_SIGNOFF=$(BUILD)/signoff/$(CHIP)
	$(MAKE) tree-report tree-report-bad link-window link-window-bad unit-picture routed-picture
ifeq ($(CHIP),minorca)
	$(MAKE) CHIP=minorca_eco1 signoff
endif

# the release bars, on the chip that make signoff built and recorded; nothing may
# be open. The sign-off command compares the figures with the record, which it
# writes only in a run of its own.
.PHONY: release
release:
	$(SIGNOFF_RUN) --release --out $(BUILD)/signoff/release

# the kit's extra DRC rules on the GDS that make gds built, which the release
# deck leaves out over 10,000 cells: a run of its own, on one core as the rules
# run flat, with its own output folder
.PHONY: drc-extra
drc-extra:
	signoff run signoff/$(CHIP)_extra_rules.toml -j 1 --only drc --out $(BUILD)/signoff/extra-rules

# small picture for the README
$(RUNS)/$(CHIP)-small.png: $(RUNS)/$(CHIP)-routed.png
	convert $< -resize 320x320 $@
